=========================================
Runs S10 and S11: release 1.2
=========================================

Run S10 is ``make signoff`` from a fresh clone of commit ``be9306c`` with an empty build folder, on the build
machine, in 78.4 minutes. It built release 1.0 from the sources to GDS and signed it off, then release 1.1's
patched copy, its synthesis and functional ECO, signed off under ``signoff/cetus_urpf_eco1.toml``, then release
1.2's timing ECO on release 1.1's final database, signed off under ``signoff/cetus_urpf_eco2.toml``. The project's
checks passed on the three final stages, but for the L4 aims check on release 1.2's, and the three releases'
hand-off views were written. The clone had no lock folder beside it, so sign-off's lock check did not apply there.
It passed in runs D2 and S11.

.. code-block:: text

   SIGNOFF PASS cetus_urpf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf_eco1/signoff.log: SIGNOFF PASS, signed off
   PASS  frozen       8 of 8 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS cetus_urpf_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS scan_shift
   PASS reset_x
   PASS area
   PASS clock_skew
   PASS grid
   FAIL l4_aims: u_lane0 address setup 50.34 ps < 54.2 ps
   sign-off of build/cetus_urpf_eco2/signoff.log: SIGNOFF PASS, signed off
   project checks missed and pending, so their aims are NOT met: l4_aims

S10 rebuilt the three releases byte for byte. Release 1.0's synthesized netlist and final DEF, release 1.1's
synthesized netlist, plan and final DEF, and release 1.2's list of launch register slack, list of changes and final
DEF equal those of the main build (runs S7, D1 and D2). The record check of each ECO held its figures to its row
in ``runs/signoff.csv``, and the goals checks to each ECO's targets.

The L4 aims check failed on lane 0's address setup (+50.34 ps against +54.2 ps), as in run D2, and ``make
signoff`` reported it as pending, since ``signoff/pending`` lists it, and did not fail on it.

Run S11 is ``signoff run signoff/cetus_urpf_eco2.toml --release`` on the main build at commit ``80150bc``, whose
design files equal ``be9306c``'s (the commits between change documents, records and the README picture).

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       8 of 8 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS cetus_urpf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks it as a release run (``"release": true``), and its figures equal D2's. The figures, the closure of
each sign-off class and what went unchecked are those of run D2, whose record gives them. Open: lane 0's address
aim, in ``signoff/pending``.

CI (``.ci/run``) on a fresh clone of ``80150bc`` with an empty home passed all nine steps in 660 s: the bench with
coverage and mutants (164 s), placement, equivalence, early sign-off and the floorplan check, the patched copy's
bench with coverage and mutants (190 s, with the two new runs), release 1.1's equivalence (93 s) and release 1.2's
(101 s, which builds release 1.1's final stage and the timing ECO before an 11 s proof).
