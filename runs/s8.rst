=========================================
Runs S8 and S9: release 1.1
=========================================

Run S8 is ``make signoff`` from a fresh clone of commit ``eb85ab3`` with an empty build folder, on the build
machine, in 51.7 minutes. It built release 1.0 from the sources to GDS and signed it off, then built the patched
copy of the sources, its synthesis and the ECO on release 1.0's final database, and signed that off under
``signoff/cetus_urpf_eco1.toml``. The project's checks passed on both final stages, and both releases' hand-off
views were written. The clone had no lock folder beside it, so sign-off's lock check did not apply there. It passed
in runs D1 and S9.

.. code-block:: text

   SIGNOFF PASS cetus_urpf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS scan_shift
   PASS reset_x
   PASS area
   PASS clock_skew
   PASS grid
   sign-off of build/cetus_urpf_eco1/signoff.log: SIGNOFF PASS, signed off

S8 rebuilt both releases byte for byte. Release 1.0's synthesized netlist and final DEF equal those of the main
build (runs S5 and S7), and the ECO's synthesized netlist, plan and final DEF equal run D1's. Of the sign-off
figures, 103 of release 1.0's 104 equal S7's and 108 of the ECO's 109 equal D1's. The one that differs in each is
the simulator's run time. The ECO's record check held its figures to D1's row in ``runs/signoff.csv``, and its
goals check to the ECO's targets:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       0 figures are not in runs/signoff.csv, 0 recorded figures were not measured
   figures: cells_added=789 cells_removed=27 cells_resized=0 cells_moved=0 nets_rerouted=1996
            setup_slack_ns=0.031031 hold_slack_ns=0.009199 power_mw=93.497 clock_slew_ps=58.731

Run S9 is ``signoff run signoff/cetus_urpf_eco1.toml --release`` on the main build at commit ``90fa77f``, whose
design files equal ``eb85ab3``'s (the commits between change documents, records, two comments and the README
picture).

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS cetus_urpf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 22 minutes. Its report marks it as a release run (``"release": true``), and its figures equal
D1's.

Nothing is open: ``signoff/pending`` is empty. The figures, the closure of each sign-off class and what went
unchecked are those of run D1, whose record gives them.
