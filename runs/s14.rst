=========================================
Runs S14 and S15: release 1.4
=========================================

Run S14 is ``signoff run signoff/cetus_urpf_square.toml --release`` on the main build of the square derivative
(run W2's layout) at commit ``1a077ff``, whose design files are W2's (the commits between add sign-off's figures
and records). It passed with 29 checks in 23.9 minutes at 6 threads, while run S15 used 8 threads of the machine's
15 cores; frozen, antenna, rebuilt, levels and faults do not apply. Its report marks it as a release run
(``"release": true``), and its figures equal W2's, which the record check compared with the rows that W2 wrote.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... die_area_um2=45497 ... power_mw=93.791 period_ns=0.8 setup_slack_ns=0.045948 hold_slack_ns=0.006704 ...
   SIGNOFF PASS cetus_urpf_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run S15 is ``make signoff`` from a fresh clone of commit ``51de721`` with an empty build folder, on the build
machine, in 121.2 minutes at 8 threads, while runs S14 and CI shared the machine for part of it. It built release
1.0 from the sources to GDS and signed it off, then release 1.1's functional ECO, release 1.2's timing ECO, the
1.4 GHz grade, and then the square derivative from synthesis to GDS, each signed off under its own configuration,
with the project's checks on each final stage and each release's hand-off views written. The clone had no lock
folder beside it, so sign-off's lock check did not apply there; it passed in runs W2 and S14.

.. code-block:: text

   SIGNOFF PASS cetus_urpf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf_eco1/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL l4_aims: u_lane0 address setup 50.34 ps < 54.2 ps
   sign-off of build/cetus_urpf_eco2/signoff.log: SIGNOFF PASS, signed off
   project checks missed and pending, so their aims are NOT met: l4_aims
   SIGNOFF PASS cetus_urpf_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf_1400/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_square: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS scan_shift
   PASS reset_x
   PASS area
   PASS clock_skew
   PASS grid
   PASS floorplan_pins
   sign-off of build/cetus_urpf_square/signoff.log: SIGNOFF PASS, signed off

Every figure of the derivative's sign-off report equals run W2's: setup +45.948 ps at SS, hold +6.704 ps at FF,
93.79 mW, drop 1.7233% on VDD and 1.7501% on VSS, clock slew 29.998 ps at TT, port register skew 15.9 ps, die
45,496.89 um2, 26,587 cells. The L4 aims check of release 1.2 failed on lane 0's address setup as in run D2, and
``make signoff`` reported it as pending.

Byte for byte. The machine was replaced before this session, so the earlier releases were built anew here twice:
in S15's clone, and in a work tree of release 1.3's commit ``9c063e5`` (``make final eco1-final eco2-final
grade-final grade-handoff``, at 4 and 3 threads). Release 1.0's synthesized netlist, final DEF and final netlist,
release 1.1's synthesized netlist, final DEF and final netlist, release 1.2's final DEF and final netlist, and the
grade's synthesized netlist, final DEF, final netlist, hand-off LEF and slow Liberty are equal in both; the final
SPEFs differ only in their date line, and the GDS files only in the dates of their library and cell records
(compared with the dates cleared). The derivative's synthesized netlist, final DEF and netlist, GDS (dates
cleared), hand-off LEF and slow and fast Liberty in S15 equal the main build's, run W2's. ``make -n final
eco1-final eco2-final grade-final square-final`` in the clone afterwards runs no stage, only the stamps' content
checks.

CI
==

CI (``.ci/run``) on a fresh clone of ``72bf121`` with an empty home and the lock folder beside it passed all 20
steps in 955 s (15.9 minutes), against the aim of 20 minutes, while run S15 used 8 threads of the machine's 15
cores. The first fifteen steps are those of release 1.3's CI; the last five are the derivative's, 103 s of the run.

.. list-table:: CI steps and their cost (seconds, with run S15 beside it)
   :header-rows: 1

   * - step
     - what it runs
     - seconds
   * - bench
     - release 1.0: lock, design, bench, coverage and mutants
     - 163
   * - place, equiv, early, floorplan
     - release 1.0: synthesis and layout through placement, placed equivalence, early sign-off, floorplan check
     - 14, 7, 85, 3
   * - eco1_sources, eco1_bench
     - the patched copy and its lock, design, bench, coverage and mutants
     - 1, 223
   * - eco1_equiv
     - release 1.0's layout to its final stage, release 1.1's ECO and its proof
     - 113
   * - eco2_equiv
     - release 1.2's timing ECO and its proof, the copies merged
     - 83
   * - grade_sources, grade_bench
     - the grade's constraints at 714 ps, and its lock, design and bench
     - 1, 47
   * - grade_place, grade_floorplan, grade_early, grade_equiv
     - the grade's flow through placement, floorplan and scan check, early sign-off and placed equivalence
     - 16, 4, 84, 9
   * - square_lock
     - the derivative's lock check
     - 1
   * - square_place
     - the derivative's synthesis and flow through placement, with its outline, grid, chains and Vt step
     - 16
   * - square_floorplan
     - the floorplan and scan check with the square's targets on its placed design
     - 5
   * - square_early
     - sign-off's early checks on the derivative's placed DEF, both modes
     - 72
   * - square_equiv
     - the derivative's placed netlist against release 1.1's patched RTL
     - 9

The derivative's RTL is release 1.1's patched copy, whose bench, coverage and mutants the eco1_bench step runs, so
CI runs no bench of its own for the derivative.
