==================================
S6 and S7: release 1.0
==================================

Release 1.0 is commit ``42fdc3c``. Two whole sign-off runs were made at it, and both ended in ``SIGNOFF PASS``
with nothing open: ``signoff/pending`` is empty and no check failed.

- S6 is ``signoff run signoff/cetus_urpf.toml --release --out build/cetus_urpf/release -j 6`` on the main build,
  whose stages were current with the commit. Its report marks the run as a release run.
- S7 is ``make signoff`` in a fresh clone of the commit, with ``build/`` an empty folder. It rebuilt every stage
  from synthesis to GDS, ran the whole sign-off, the project's checks on the final stage and the hand-off views.
  It took 19.7 minutes on 8 threads, 17.3 of them in sign-off.

.. code-block:: text

   S6:  PASS  goals        3 of 3 items passed, 0 s
        PASS  record       21 of 21 items passed, 0 s
        SIGNOFF PASS cetus_urpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   S7:  SIGNOFF PASS cetus_urpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
        PASS scan_shift
        PASS reset_x
        PASS area
        PASS clock_skew
        PASS grid
        sign-off: SIGNOFF PASS, signed off

The fresh clone rebuilt the same design. Its synthesized netlist and its final DEF are byte-equal to those of the
main build, which S4 and S5 signed off, and all 104 figures of its sign-off report equal S5's. The GDS files have the same
size and differ only in the time stamps of the library and its cells (750 bytes). The hand-off folder holds the GDS, LEF, netlist, SPEF,
the two stand-alone SDCs, Liberty at SS, FF and TT and the scan chains.

.. list-table:: Main figures of S7 (equal in S5 and S6)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - setup, functional, SS
     - +40.4 ps, ``req1_valid`` to ``u_window1.entry_accepted_q[13]``
   * - hold, FF (both modes)
     - +9.1 ps, ``u_lane1.g_port[11].port_q[0]`` to ``u_lane1.g_port[10].port_q[4]``
   * - scan shift setup, SS
     - +1,367 ps
   * - port register skew, ``core_clk``
     - 27.0 ps (limit 40 ps)
   * - clock slew, TT
     - 33.5 ps (limit 60 ps)
   * - static drop
     - 1.64% on VDD and 2.18% on VSS (limit 2.4% at peak power)
   * - power, workload, TT
     - 92.97 mW, 75.14 mW of it in the macros
   * - die
     - 150.984 x 301.860 um, 45,576 um2 (goal at most 45,600)
   * - cells
     - 19,628 after synthesis, 25,730 after routing, 1.1% SLVT
   * - DRC and routing
     - 0 violations, 0 opens, 0 shorts
   * - bench
     - 2.000 lookups per cycle, latency 24 cycles, 0.996 writes per reserved cycle

The class-by-class account of margins and causes is in the record of S5, whose layout this is.

What was not checked
====================

The release rests on the same estimates and gaps as S5. Macro timing uses typical-only views and macro power the
specification's estimate. DRC ran on 100 of the die's 496 windows, LVS traced metal without extracting devices,
the kit has no antenna rules, glitch power is not counted, and 54 of the 19,037 compare points of the final
netlist's proof against the RTL rest on random simulation. The hand-off SDCs were not read by sign-off; run H1 timed
them alone against S5's figures.
