=========================================
Runs S12 and S13: release 1.3
=========================================

Run S12 is ``signoff run signoff/cetus_urpf_1400.toml --release`` on the main build of the 1.4 GHz grade (run K4's
layout) at commit ``9c063e5``, whose design files are K4's (the commits between add the floorplan and pins check to
``make signoff``, the grid check's grouping, documents and records). It passed with 30 checks; antenna, rebuilt,
levels and faults do not apply. Its report marks it as a release run (``"release": true``), and its figures equal
K4's.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       21 of 21 items passed
   figures: ... power_mw=103.89 period_ns=0.714 setup_slack_ns=0.024705 hold_slack_ns=0.00828 ...
   SIGNOFF PASS cetus_urpf_1400: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run S13 is ``make signoff`` from a fresh clone of commit ``9c063e5`` with an empty build folder, on the build
machine, in 101.4 minutes (6,085 s, exit 0). It built release 1.0 from the sources to GDS and signed it off, then
release 1.1's functional ECO, then release 1.2's timing ECO, then the 1.4 GHz grade from synthesis to GDS, each
signed off under its own configuration, with the project's checks on each final stage and each release's hand-off
views written. The clone had no lock folder beside it, so sign-off's lock check did not apply there; it passed in
runs K4 and S12.

.. code-block:: text

   SIGNOFF PASS cetus_urpf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS floorplan_pins
   sign-off of build/cetus_urpf/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf_eco1/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL l4_aims: u_lane0 address setup 50.34 ps < 54.2 ps
   sign-off of build/cetus_urpf_eco2/signoff.log: SIGNOFF PASS, signed off
   project checks missed and pending, so their aims are NOT met: l4_aims
   PASS  frozen       4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS cetus_urpf_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS scan_shift
   PASS reset_x
   PASS area
   PASS clock_skew
   PASS grid
   PASS floorplan_pins
   sign-off of build/cetus_urpf_1400/signoff.log: SIGNOFF PASS, signed off

S13 rebuilt the four releases byte for byte against the main build: release 1.0's synthesized netlist and final
DEF, release 1.1's synthesized netlist and final DEF, release 1.2's list of changes and final DEF, and the grade's
synthesized netlist, final DEF, hand-off LEF and slow Liberty are equal; the final SPEFs differ only in their date
line and the GDS files only in the dates of their library and cell records (compared with the dates cleared). Every
figure of the grade's sign-off report equals run S12's but the RTL simulation's run time, and the project's
checks wrote the same reports. The grade's frozen check ran against release 1.2's final DEF as the clone rebuilt
it. The L4 aims check of release 1.2 failed on lane 0's address setup as in run D2, and ``make signoff`` reported it
as pending.

CI
==

CI (``.ci/run``) on a fresh clone with an empty home and the lock folder beside it passed all 15 steps twice: on
``293e2b9`` in 867 s while run S13 used 8 threads of the machine's 15 cores, and on ``603e865``, whose files differ
from ``293e2b9``'s only in documents and records, in 729 s (12.2 minutes) on an otherwise idle machine, against the
aim of 20 minutes. The first nine steps are those of release 1.2's CI; the last six are the grade's (design
review, G4), 155 s of the idle run.

.. list-table:: CI steps and their cost
   :header-rows: 1

   * - step
     - what it runs
     - seconds, idle run (shared run)
   * - bench
     - release 1.0: lock, design, bench, coverage and mutants
     - 111 (148)
   * - place, equiv, early, floorplan
     - release 1.0: synthesis and layout through placement, placed equivalence, early sign-off, floorplan check
     - 13, 7, 79, 2 (13, 7, 83, 3)
   * - eco1_sources, eco1_bench
     - the patched copy and its lock, design, bench, coverage and mutants
     - 1, 173 (1, 218)
   * - eco1_equiv
     - release 1.0's layout to its final stage, release 1.1's ECO and its proof
     - 100 (102)
   * - eco2_equiv
     - release 1.2's timing ECO and its proof, the copies merged
     - 88 (94)
   * - grade_sources
     - the grade's constraints at 714 ps and design description
     - 0 (1)
   * - grade_bench
     - the grade's lock, design and bench at 714 ps
     - 43 (53)
   * - grade_place
     - the grade's synthesis and flow through placement, with its outline, grid and Vt step
     - 16 (22)
   * - grade_floorplan
     - the floorplan and scan check on the grade's placed design
     - 4 (5)
   * - grade_early
     - sign-off's early checks on the grade's placed DEF, both modes
     - 84 (108)
   * - grade_equiv
     - the grade's placed netlist against release 1.1's patched RTL
     - 8 (10)

The grade's RTL is release 1.1's patched copy, whose coverage and mutants the eco1_bench step runs, so CI runs no
coverage or mutant run for the grade. Should a grade patch the RTL, those runs join its bench step.
