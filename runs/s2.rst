=============================
Run S2: whole sign-off passes
=============================

S2 is the whole sign-off run at commit ``3632d5e``, ``signoff run signoff/cetus_urpf.toml --record``, on the layout
that ``make final`` built with the strengthened grid of run G1. Its final DEF is byte-equal to G1's. It ran every
check from the testbench on RTL and netlists to DRC and LVS, wrote its figures to ``runs/signoff.csv`` (committed
in ``a59bcd5``), and ended in ``SIGNOFF PASS``. The project's own checks then passed on the same final stage (run
C2), so the block is signed off at ``3632d5e``.

::

   PASS  slack        36 of 36 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 219 s
   PASS  routing      5 of 5 items passed, 436 s
   PASS  clocks       16 of 16 items passed, 476 s
   PASS  bench        14 of 14 items passed, 557 s
   PASS  ir           2 of 2 items passed, 808 s
   PASS  drc          3 of 3 items passed, 968 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cetus_urpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some items of its ``report.json``, each after its check's name:

::

   slack    setup/func/SS   0.040069 ns (at least 0), req1_valid to u_window1.entry_accepted_q[13]$_DFFE_PP_/D
   slack    hold/func/FF    0.008875 ns (at least 0), u_lane0.g_route[12].route_q[6]$_DFF_P_/QN to u_lane1.g_route[6].route_q[2]$_DFF_P_/SI
   clocks   port_skew/func/SS/core_clk   0.028346 ns (at most 0.04), u_lane1.u_l1.g_child.child_low_q[3]$_DFF_P_/CLK at 0.2579, mean 0.2296; 0 of 714 port registers over
   clocks   slew/func/TT    33.656 ps (at most 60), u_ingress0.entry_port[1][5]$_DFFE_PP_/CLK; 0 of 5813 pins over
   ir       drop/VDD        1.7451 % (at most 2.4), 12.2 mV at u_lane0.u_bitmap_ram.u_macro (53.77, 31.896)
   ir       drop/VSS        2.3669 % (at most 2.4), 16.6 mV at u_lane0.u_result_ram.u_macro (9.44, 24.912)
   routing  rules           0 violations
   routing  top_layer       0 nets above M7
   lvs      opens           0 of 27845 nets open
   drc      deck            ran 258 rules
   goals    bench_lookups_per_cycle   2 (at least 2)
   goals    bench_latency_cycles      24 (at most 24)

Worst paths
===========

The worst setup path at the slow corner is a pipe port. ``req1_valid`` arrives 420 ps after the launch edge,
passes its port buffer and one hold buffer, and runs through the acceptance logic into window 1's accepted bit. The node steps and macro paths all lie above it.

::

                              0.4200    0.6700 v input external delay
     1    0.6184    0.0128    0.0010    0.6710 v req1_valid (in)
     1    0.6051    0.0090    0.0222    0.6932 v port_buffer1917/Y (BUFx2_ASAP7_75t_L)
     1    0.9813    0.0104    0.0221    0.7153 v hold2990/Y (BUFx2_ASAP7_75t_L)
    ...
                    0.0187    0.0000    0.9189 ^ u_window1.entry_accepted_q[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                             -0.0250    0.9826   clock uncertainty
                                        0.9590   data required time
                                        0.0401   slack (MET)

The worst hold path at the fast corner is a scan link between the lanes, from ``QN`` of a lane 0 register straight
to the ``SI`` pin of a lane 1 register, with the capture clock 15 ps later than the launch clock.

::

                    0.0080    0.0004    0.1266 ^ u_lane0.g_route[12].route_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.4849    0.0153    0.0289    0.1555 v u_lane0.g_route[12].route_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0153    0.0001    0.1556 v u_lane1.g_route[6].route_q[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    0.0097    0.0007    0.1419 ^ u_lane1.g_route[6].route_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.1467   data required time
                                        0.0089   slack (MET)

Figures
=======

.. list-table:: Figures of S2
   :header-rows: 1

   * - figure
     - S1 (first grid)
     - S2
   * - setup WNS, ``core_clk``, SS
     - +35.3 ps
     - +40.1 ps, TNS 0
   * - hold WNS, FF
     - +8.4 ps
     - +8.9 ps
   * - setup, scan shift mode, SS
     - 
     - +1,380 ps
   * - ``core_clk`` latency and skew, SS
     - 
     - 229.6 ps, 40.2 ps
   * - port register skew, ``core_clk``
     - 26.2 ps (run U1, the same layout)
     - 28.3 ps, limit 40 ps
   * - power, workload window
     - 92.97 mW
     - 93.01 mW, 75.16 mW of it in the macros
   * - static drop, VDD and VSS
     - 2.98% and 3.66%
     - 1.75% and 2.37%, limit 2.4%
   * - cell area, core, die
     - 4,187.8 um2
     - 4,189.6 um2, 44,602.6 um2, 45,576 um2
   * - utilization (cells, taps, macros)
     - 55.0%
     - 55.0%
   * - wire, vias
     - 384,800 um
     - 385,544 um, 279,794 vias
   * - router violations, sign-off DRC violations
     - 0, 0
     - 0, 0
   * - timed endpoints, exceptions
     - 26,992, 28
     - 26,992, 28
   * - bench, coverage, mutants
     - passed
     - 10 of 10 runs, lines 100%, branches 154 of 155, mutants 30 of 30 and control mutants 20 of 20

.. image:: ../doc/layout.png
   :width: 360
   :alt: Routed layout of run S2

The picture is S2's routed layout, the README picture. Each lane's two macro columns stand at the sides of its
half, with the channel between them full of vertical wiring, and the port logic fills the south end. It is a
generated file, made by ``make doc/layout.png`` from the final stage's picture (commit ``1374c3a``).

What the run left out
=====================

Every path that starts or ends at a macro rests on the macros' typical-only timing views, and the macro power on
the read power that the specification estimates, so those slacks, the power and the drop are estimates. The DRC deck ran
on 100 of the die's 496 windows, and 110,798 markers in 13 rules that stock blocks also break were not judged. The
kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device, and it has
no antenna rules, so the antenna check does not apply. The final netlist's proof against the RTL is not complete:
53 of its 19,037 compare points rest on 64 random runs of 20,000 cycles, while the proof against the synthesized
netlist is complete. Activity for power comes from a run without cell delays, so glitch power is left out.

The hand-off views in the build were written by S1's ``make signoff`` from U1's layout, and ``make handoff`` has
not been run on S2's layout yet.
