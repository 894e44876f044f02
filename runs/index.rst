===============
Cetus-URPF runs
===============

Cetus-URPF is laid out flat, from the synthesized netlist through floorplan, scan, power grid, placement, clock
tree and routing. This folder keeps the runs that decided something about that layout, failed ones included, with
a record of each under its id. All runs were made on 2026-12-20 and 2026-12-21, on the commit given. Setup is timed at the slow
corner (SS) with 5% OCV and 25 ps of uncertainty, hold at the fast corner (FF) with 8 ps. The macros have typical
timing views only, so every figure on a path that starts or ends at a macro is an estimate, under the constraints'
10% macro derate.

Layout runs
===========

.. list-table::
   :header-rows: 1
   :widths: 5 8 8 5 13 7 5 8 9 10 9 13

   * - id
     - date
     - commit
     - depth
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (gcell edges)
     - DRC count
     - design area (um2)
     - result
   * - P1
     - 2026-12-20
     - ``fd66ba7``
     - 32
     - global placement
     - +68.6
     - 0
     - not repaired
     - 1
     - not routed
     - not kept (53.4% of the core)
     - Outline and macro columns fit, node step met
   * - P2
     - 2026-12-20
     - ``35918d1``
     - 48
     - global placement
     - +92.5
     - 0
     - not repaired
     - 1, then 0
     - not routed
     - 23,995 (54%)
     - Depth 48 places and meets timing
   * - T1
     - 2026-12-20
     - ``6029fab``
     - 48
     - clock tree, hold repair
     - +33.0
     - 0
     - +10.0
     - not routed
     - not routed
     - 24,319 (55%)
     - Trees within their skew bound, hold repaired
   * - R1
     - 2026-12-20
     - ``6029fab``
     - 48
     - global route; detailed route stopped
     - +22.4
     - 0
     - +10.0
     - 0
     - not reached: 276 pins without access
     - 24,462 (55%)
     - Failed: bitmap memory pins cannot be reached
   * - R1p
     - 2026-12-20
     - prototype, not committed
     - 32
     - detailed route, extraction, sign-off timing
     - +67.6
     - 0
     - +6.2
     - 0
     - 1,514
     - 23,989 (55%)
     - Timing, electrical and clock checks pass; routing does not close
   * - U1
     - 2026-12-20
     - ``e1fdee7``
     - 48
     - detailed route, extraction, timing
     - +33.7
     - 0
     - +9.1
     - 0
     - 0
     - 24,515 (55%)
     - Every macro upright, routes without a violation
   * - S1
     - 2026-12-20
     - ``af31189``
     - 48
     - whole sign-off on U1's layout
     - +35.3
     - 0
     - +8.4
     - 0
     - 0, and 0 at sign-off
     - 24,515 (55%)
     - Failed: static drop 2.98% on VDD and 3.66% on VSS against 2.4%
   * - G1
     - 2026-12-20
     - ``90206d4``
     - 48
     - detailed route, extraction, timing, and sign-off's power and drop
     - +40.6
     - 0
     - +8.7
     - 0
     - 0
     - 24,517 (55%)
     - Strengthened grid: drop 1.75% and 2.37%
   * - S2
     - 2026-12-20
     - ``3632d5e``
     - 48
     - whole sign-off, SIGNOFF PASS
     - +40.1
     - 0
     - +8.9
     - 0
     - 0, and 0 at sign-off
     - 24,517 (55%)
     - Signed off
   * - S3
     - 2026-12-20
     - ``dee9b6e``
     - 48
     - ``make signoff``, SIGNOFF PASS
     - +40.1
     - 0
     - +8.9
     - 0
     - 0, and 0 at sign-off
     - 24,517 (55%)
     - Signed off from make, figures held to S2's
   * - G2
     - 2026-12-20
     - ``ffae3d1``
     - 48
     - routed trial build, drop check
     - +40.5
     - 0
     - +9.1
     - 0
     - 0
     - 24,517 (55%)
     - M8 lattice one pitch lower: drop 1.64% and 2.18%
   * - S4
     - 2026-12-20
     - ``ffae3d1``
     - 48
     - ``make signoff``, SIGNOFF PASS
     - +40.4
     - 0
     - +9.1
     - 0
     - 0, and 0 at sign-off
     - 24,517 (55%)
     - Signed off; VSS drop margin 1.5 mV where S2 had 0.2 mV
   * - X1
     - 2026-12-20
     - ``ad4272a``
     - 48
     - post-route repair of S4's routed layout at a 15 ps hold margin, scratch build; five sign-off checks
     - +40.4
     - 0
     - +15.3
     - 0
     - 0, and 0 at sign-off
     - 24,706 (55%)
     - Repair stage adds 2,449 hold buffers and reroutes clean
   * - S5
     - 2026-12-20
     - ``ad4272a``
     - 48
     - ``make signoff`` with the post-route repair stage, under the frozen limits, SIGNOFF PASS
     - +40.4
     - 0
     - +9.1
     - 0
     - 0, and 0 at sign-off
     - 24,517 (55%)
     - Signed off with the die area goal (45,576 of 45,600 um2); closure by class in ``s5.rst``
   * - S6
     - 2026-12-20
     - ``42fdc3c``
     - 48
     - ``signoff run --release`` on the main build, SIGNOFF PASS
     - +40.4
     - 0
     - +9.1
     - 0
     - 0, and 0 at sign-off
     - 24,517 (55%)
     - Release 1.0: nothing open
   * - S7
     - 2026-12-20
     - ``42fdc3c``
     - 48
     - ``make signoff`` from a fresh clone with an empty build, SIGNOFF PASS
     - +40.4
     - 0
     - +9.1
     - 0
     - 0, and 0 at sign-off
     - 24,517 (55%)
     - Release 1.0: the same DEF and figures as S5, rebuilt from the sources
   * - D1
     - 2026-12-21
     - ``04378e3``
     - 48
     - release 1.1: functional ECO on S7's final layout, post-route repair (nothing to do) and final stage;
       ``signoff run --record`` on the ECO's configuration, SIGNOFF PASS
     - +31.0
     - 0
     - +9.2
     - 31 after the first incremental pass, which rerouted around it
     - 0, and 0 at sign-off
     - 24,615 (55%)
     - ECO of 789 cells added and 27 removed, 1,996 nets rerouted, start cells unmoved
   * - S8
     - 2026-12-21
     - ``eb85ab3``
     - 48
     - ``make signoff`` from a fresh clone with an empty build: release 1.0, then the ECO, both SIGNOFF PASS
     - +31.0
     - 0
     - +9.2
     - as D1
     - 0, and 0 at sign-off
     - 24,615 (55%)
     - Release 1.1: both releases rebuilt byte for byte, every figure equal to S7's and D1's
   * - S9
     - 2026-12-21
     - ``90fa77f``
     - 48
     - ``signoff run --release`` on the ECO's configuration, main build
     - +31.0
     - 0
     - +9.2
     - as D1
     - 0, and 0 at sign-off
     - 24,615 (55%)
     - Release 1.1: nothing open
   * - D2
     - 2026-12-21
     - ``e377f24``
     - 48
     - release 1.2: timing ECO on D1's final layout, post-route repair (nothing to do) and final stage;
       ``signoff run --record`` on the ECO's configuration, SIGNOFF PASS
     - +40.3
     - 0
     - +9.2
     - none logged
     - 0, and 0 at sign-off
     - 24,625 (55%)
     - ECO of 113 cells added, 20 removed and 53 moved, 401 nets rerouted; lane 0's address aim missed (+50.3 ps
       against +54.2 ps)
   * - S10
     - 2026-12-21
     - ``be9306c``
     - 48
     - ``make signoff`` from a fresh clone with an empty build: release 1.0, then 1.1, then 1.2, each SIGNOFF PASS
     - +40.3
     - 0
     - +9.2
     - as D2
     - 0, and 0 at sign-off
     - 24,625 (55%)
     - Release 1.2: the three releases rebuilt byte for byte; lane 0's address aim missed and pending
   * - S11
     - 2026-12-21
     - ``80150bc``
     - 48
     - ``signoff run --release`` on release 1.2's configuration, main build
     - +40.3
     - 0
     - +9.2
     - as D2
     - 0, and 0 at sign-off
     - 24,625 (55%)
     - Release 1.2: SIGNOFF PASS, 30 checks
   * - K1
     - 2026-12-21
     - ``6488846``
     - 48
     - release 1.3, 714 ps: synthesis at 714 ps, release 1.2's outline, the grade's first grid, Vt step to 0 ps;
       final stage and ``signoff run``
     - +15.2
     - 0
     - +7.8
     - 1, then 0
     - 0, and 0 at sign-off
     - 24,422 (55%)
     - 29 checks passed, record failed (no row yet); not kept: 50 registers synthesized to SLVT
   * - K2
     - 2026-12-21
     - ``1087fe1``
     - 48
     - four builds to the final stage: synthesis at 714 or 800 ps, Vt step to 0, +40 or +60 ps
     - +7.9 to +25.9
     - 0
     - +6.7 to +8.8
     - 0
     - 0
     - not recorded
     - flow's own timing; kept: release 1.1's synthesized netlist and the Vt step to +60 ps
   * - K3
     - 2026-12-21
     - ``6593734``
     - 48
     - release 1.3 with the kept settings; ``signoff run --record`` (rows not kept)
     - +25.1
     - 0
     - +8.2
     - 0
     - 0, and 0 at sign-off
     - 24,454 (55%)
     - SIGNOFF PASS, but the grid generator had dropped 11 of the 12 new M9 straps; VSS drop 2.13%
   * - G3
     - 2026-12-21
     - ``62eb4d7``
     - 48
     - release 1.3 on release 1.0's grid, final stage; ``signoff run --only power,ir``
     - +20.5 (flow)
     - 0
     - not signed off
     - 0
     - not run
     - not recorded
     - VSS drop 2.44%, over the 2.4% limit, VDD 1.80%, at 103.87 mW
   * - K4
     - 2026-12-21
     - ``62eb4d7``
     - 48
     - release 1.3: the grade's build with the full M9 pairs, final stage; ``signoff run --record``
     - +24.7
     - 0
     - +8.3
     - 0
     - 0, and 0 at sign-off
     - 24,462 (55%)
     - SIGNOFF PASS, 29 checks; 714 ps, 103.89 mW, drop 1.64% and 1.96%, SLVT 9.5%
   * - S12
     - 2026-12-21
     - ``9c063e5``
     - 48
     - ``signoff run --release`` on the grade's configuration, main build (K4's layout)
     - +24.7
     - 0
     - +8.3
     - as K4
     - 0, and 0 at sign-off
     - 24,462 (55%)
     - Release 1.3: SIGNOFF PASS, 30 checks
   * - S13
     - 2026-12-21
     - ``9c063e5``
     - 48
     - ``make signoff`` from a fresh clone with an empty build: releases 1.0, 1.1, 1.2 and 1.3, each SIGNOFF PASS
     - +24.7
     - 0
     - +8.3
     - as K4
     - 0, and 0 at sign-off
     - 24,462 (55%)
     - The four releases rebuilt byte for byte in 101.4 minutes; release 1.2's lane 0 address aim pending
   * - W1
     - 2026-12-21
     - ``be69aec``
     - 48
     - release 1.4, the square derivative: first build to the final stage, congestion map and regions at placement;
       ``signoff run``
     - +66.3
     - 0
     - +8.7
     - 0
     - 0, and 0 at sign-off
     - not recorded
     - electrical (scan enable slew 364 ps), ir (2.45% and 2.56%) and record (no row yet) failed, the other checks
       passed; widths kept, no RTL fallback
   * - W2
     - 2026-12-21
     - ``1f0bfd3``
     - 48
     - release 1.4 after closure (scan enable repair, M8 copper, bitmaps off the corners), four builds to the final
       stage; ``signoff run --record`` on the last
     - +45.9
     - 0
     - +6.7
     - 0
     - 0, and 0 at sign-off
     - 24,416 (55%)
     - SIGNOFF PASS, 28 checks; drop 1.72% and 1.75%, 93.79 mW, SLVT 5.1%
   * - S14
     - 2026-12-21
     - ``1a077ff``
     - 48
     - ``signoff run --release`` on the derivative's configuration, main build (W2's layout)
     - +45.9
     - 0
     - +6.7
     - as W2
     - 0, and 0 at sign-off
     - 24,416 (55%)
     - Release 1.4: SIGNOFF PASS, 29 checks
   * - S15
     - 2026-12-21
     - ``51de721``
     - 48
     - ``make signoff`` from a fresh clone with an empty build: releases 1.0 to 1.3 and the square derivative, each
       SIGNOFF PASS
     - +45.9
     - 0
     - +6.7
     - as W2
     - 0, and 0 at sign-off
     - 24,416 (55%)
     - The five releases built in 121.2 minutes; 1.0 to 1.3 byte for byte as release 1.3's commit builds them;
       release 1.2's lane 0 address aim pending
   * - S16
     - 2026-12-21
     - ``0b5551e``
     - 48
     - release 1.5, the scan stitch on release 1.2's final layout: three builds of the stage, ``signoff run
       --record`` on the last
     - +40.3
     - 0
     - +9.2
     - 0 (the ten stitched nets alone)
     - 0, and 0 at sign-off
     - 24,625 (55%), as D2
     - SIGNOFF PASS, 29 checks; 0 cells changed, 10 nets rerouted on M1 to M5; lane 0's L4 address +50.4 ps
   * - S17
     - 2026-12-21
     - ``59236d4``
     - 48
     - ``signoff run --release`` on release 1.5's configuration, main build (S16's layout)
     - +40.3
     - 0
     - +9.2
     - as S16
     - 0, and 0 at sign-off
     - 24,625 (55%)
     - Release 1.5: SIGNOFF PASS, 30 checks
   * - S18
     - 2026-12-21
     - ``59236d4``
     - 48
     - ``make signoff`` from a fresh clone with an empty build: releases 1.0, 1.1, 1.2, 1.5, 1.3 and the square
       derivative, each SIGNOFF PASS
     - +40.3
     - 0
     - +9.2
     - as S16
     - 0, and 0 at sign-off
     - 24,625 (55%)
     - The six releases built in 135.9 minutes, equal to the main build's; release 1.5's stitched netlist proved
       equal; lane 0's L4 address aim pending in releases 1.2 and 1.5
   * - S19
     - 2026-12-22
     - ``6754e22``
     - 48
     - ``make signoff`` in the main build from an empty folder, beside the lock folder: the six releases, each
       SIGNOFF PASS
     - +40.3
     - 0
     - +9.2
     - as S16
     - 0, and 0 at sign-off
     - 24,625 (55%)
     - The six releases built in 102.2 minutes with S18's design files and figures; lane 0's L4 address aim
       pending in releases 1.2 and 1.5

Depth is ``WINDOW_DEPTH``. WNS and TNS are for ``core_clk`` setup. P1 and P2 give the timing of placement with ideal
clocks, T1 and R1 the timing of the flow's own stage reports with propagated clocks and estimated wires, U1 and G1
the flow's timing of the extracted layout, and R1p, S1 to S11, X1, D1, D2, K1, K3, K4, S12 and S13 sign-off's slack
check on it (G2's, K2's and G3's from the flow), as are W1, W2, S14 and S15 for the square derivative and S16 to
S19 for release 1.5. K1 to K4,
G3, S12 and S13 are timed at the grade's 714 ps. Overflow
is what the global router logged last, and P2's final congestion report shows none. The DRC count is the router's
violations after detailed routing, and for S1 to S19, X1, D1, D2, K1, K3, K4, W1 and W2 also the violations of sign-off's
routing and DRC checks, the latter leaving out the markers in rules that stock blocks break too. The design area
counts cells and macros over the core, taps and fill left out. Each run that decided something has a record under its
id in lower case (G2 and S4 share ``g2.rst``, S6 and S7 share ``s6.rst``, S8 and S9 share ``s8.rst``, S10 and S11
share ``s10.rst``, K1 and K2 share ``k1.rst``, K3, K4, G3, H5 and Q2 share ``k4.rst``, and S12 and S13 share
``s12.rst`` with the grade's CI run, W1 and W2 have ``w1.rst`` and ``w2.rst``, S14 and S15 share ``s14.rst``
with the derivative's CI run, S16 has ``s16.rst``, S17 and S18 share ``s17.rst`` with release 1.5's CI run, and S19 has ``s19.rst``
with the CI run of the same commit; S3
changed nothing and has none).

Verification runs
=================

These runs changed nothing in the design and have no record of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 8 8 30 49

   * - id
     - date
     - commit
     - run
     - result
   * - B1
     - 2026-12-20
     - ``6029fab``
     - ``signoff run signoff/cetus_urpf.toml --only design,bench,coverage,mutants``
     - Design 14 of 14, all ten bench runs pass. The workload gives ``lookups_per_cycle`` 2.000,
       ``latency_cycles`` 24 and ``writes_per_reserved_cycle`` 0.996. Lines 100% (417 of 417), branches 154 of 155
       (the untaken branch is a finished drain whose read has not been captured, in ``urpf_update_core``), mutants 30
       of 30 and control mutants 20 of 20.
   * - E1
     - 2026-12-20
     - ``6029fab``
     - ``signoff run --early`` on the placed DEF of P2
     - Lock, taps, sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) pass in both modes, with 26,992
       timed endpoints and 28 exceptions. Sign-off leaves the write-data bus multicycle (setup and hold) to the
       project, which covers it with the ``urpf_update_core`` assertions.
   * - C1
     - 2026-12-20
     - ``1dc36a8``
     - ``make own-checks`` on P2
     - Scan shift (16 chains), reset, area and grid pass. SLVT share 1.9% (404 of 20,970 cells), starting
       utilization 53.01%, outline 1.9993. Clock skew fails, since there is no routed database to read.
   * - F1
     - 2026-12-20
     - ``6029fab``
     - floorplan check on the placed DEF of P2, and the four-state reset check
     - Floorplan check 58 of 58 items pass, 0 failed. Reset check: no control output unknown in 575 core cycles
       after reset and 54 APB cycles.
   * - L1
     - 2026-12-20
     - ``8fa1358``
     - ``make equiv`` on a fresh checkout, at ``WINDOW_DEPTH`` 48
     - The placed netlist is equivalent to the RTL, with 5.6 s of proof and 21 s for the whole target. The proof
       lets the netlist take any value where the RTL leaves it open (x), as at the window's reads past its last
       entry, which only counts 48 to 63 reach. At ``06081eb`` the check still asked for every value of such an x
       and ended undecided after 536 s. A copy of the netlist with one gate changed before
       ``u_window0.rsp_tag_q[0]`` was found not equivalent, first at ``rsp0_tag[0]``.
   * - C2
     - 2026-12-20
     - ``c8ebb03``
     - ``make own-checks CHECK_STAGE=final`` on the final stage of S2
     - Scan shift (16 chains on the final netlist), reset, area, clock skew and grid pass. The grid check first
       failed on the strengthened grid, because it grouped the M9 straps by the pad's width and took every column
       for one bump. ``c8ebb03`` groups them by the grid's closest spacing, which changes no design file, and the
       check then passed. SLVT share 0.9% (233 of 25,736 cells), pipe-port registers within 7.2 ps of their mean
       (limit 30 ps), M2 to M7 track share 10.1% over the core and 8.7% in the south band, and bumps 3 by 6 at
       50 um, alternating.
   * - H1
     - 2026-12-20
     - ``07a8b80``
     - ``make final handoff handoff-timing`` on S5's layout: the final SPEF extracted in OpenROAD, the hand-off
       SDCs written, and each mode timed at SS, TT and FF from the hand-off netlist, SPEF and SDCs and the
       Liberty alone
     - Setup and hold in ps, hand-off session against S5's sign-off: functional SS +42.7 (+40.4) and +23.3
       (+22.8), TT +133.7 (+133.7) and +14.0 (+14.0), FF +178.9 (+178.1) and +9.1 (+9.1); scan shift SS
       +1,367.2 (+1,367.2) and +23.3 (+22.8), TT +1,539.8 (+1,539.8) and +14.0 (+14.0), FF +1,635.7 (+1,635.7)
       and +9.1 (+9.1). Sign-off resolves the port budgets' reference pin in each corner's own session, and the
       hand-off SDC names one register for every corner, chosen at SS and FF together. With sign-off's SS register
       named instead, the functional SS session read +40.4 and +22.8, equal to sign-off. With the router's own SPEF, which leaves the vias at zero ohms, the scan shift mode's APB path had
       read 10.3 ps optimistic. The SDC writer stopped with an error and wrote no file on source SDCs with an
       unknown variable, an extra ``source``, a ``foreach`` and an empty reference pin.
   * - H2
     - 2026-12-20
     - ``20aeb75``
     - ``make handoff handoff-timing HANDOFF_DIR=build/hs_dev/handoff`` on S5's layout, with one hand-off SDC for
       each mode and corner
     - Every mode and corner equals S5's sign-off to 0.001 ps, setup and hold: functional SS +40.440 and +22.835,
       TT +133.657 and +14.040, FF +178.083 and +9.123; scan shift SS +1,367.208 and +22.835, TT +1,539.778 and
       +14.040, FF +1,635.739 and +9.123. The reference pins are resolved for each corner in OpenROAD on the
       hand-off netlist, SPEF and LEF, which found sign-off's registers in all six sessions. The writer stopped on a
       missing corner's reference, a reference resolved at another corner, an old three-field reference line and an
       unknown corner, and the timing session on an SDC written for another corner.
   * - H3
     - 2026-12-21
     - ``eb85ab3``
     - ``make eco1-handoff-timing``: release 1.1's hand-off views from the ECO's final stage, each mode timed at
       SS, TT and FF from the hand-off netlist, SPEF and the SDC of its corner alone
     - Every mode and corner equals D1's sign-off to 0.001 ps, setup and hold: functional SS +31.031 and +27.015,
       TT +132.657 and +15.754, FF +178.354 and +9.199; scan shift SS +1,353.544 and +27.015, TT +1,529.972 and
       +15.754, FF +1,628.524 and +9.199. No hand-off session reads more slack than sign-off.
   * - H4
     - 2026-12-21
     - ``e377f24``
     - ``make eco2-handoff-timing``: release 1.2's hand-off views from the timing ECO's final stage, each mode
       timed at SS, TT and FF from the hand-off netlist, SPEF and the SDC of its corner alone
     - Every mode and corner equals D2's sign-off to 0.001 ps, setup and hold: functional SS +40.293 and +27.006,
       TT +132.454 and +15.754, FF +178.358 and +9.199; scan shift SS +1,353.544 and +27.006, TT +1,529.972 and
       +15.754, FF +1,628.524 and +9.199. No hand-off session reads more slack than sign-off.
   * - Q1
     - 2026-12-21
     - ``e69f6f9``
     - ``make eco2-equiv``: release 1.2's timing ECO netlist against the patched RTL, with the copies of launch
       registers and the second L4 gates merged into the cells they copy
     - ``EQUIVALENT (exit 0)`` in 11 s. Without the merge the checker ended ``INCONCLUSIVE (exit 2)`` after 9
       minutes, finding no partner for the copies, and again in three other settings. The merge refused a copy of
       the netlist in which one copy's data pin was moved to another net.
   * - B2
     - 2026-12-21
     - ``6488846``
     - ``make grade-bench``: ``signoff run signoff/cetus_urpf_1400.toml --only lock,design,bench``, the grade's
       design and bench at 714 ps
     - Lock 3 of 3, design 14 of 14, bench 16 of 16 in 82 s. The workload gives ``lookups_per_cycle`` 2.000,
       ``latency_cycles`` 24 and ``writes_per_reserved_cycle`` 0.996 at 714 ps, as at 800 ps; no bench run fails at
       the grade's period.
   * - H5
     - 2026-12-21
     - ``62eb4d7``
     - ``make grade-handoff-timing``: the grade's hand-off views from its final stage (run K4), each mode timed at
       SS, TT and FF from the hand-off netlist, SPEF and the SDC of its corner alone
     - Every mode and corner equals K4's sign-off to 0.001 ps, setup and hold: functional SS +24.705 and +21.862,
       TT +90.946 and +15.455, FF +122.556 and +8.280; scan shift SS +1,403.566 and +21.862, TT +1,563.086 and
       +15.455, FF +1,650.093 and +8.280. No hand-off session reads more slack than sign-off.
   * - Q2
     - 2026-12-21
     - ``62eb4d7``
     - ``make grade-equiv``: the grade's placed netlist (run K4) against its RTL, release 1.1's patched copy
     - ``EQUIVALENT (exit 0)`` in 9.5 s.
   * - H6
     - 2026-12-21
     - ``1f0bfd3``
     - ``make square-handoff-timing``: the square derivative's hand-off views from its final stage (run W2), each
       mode timed at SS, TT and FF from the hand-off netlist, SPEF and the SDC of its corner alone
     - Every mode and corner equals W2's sign-off within its report's resolution of 0.001 ps, setup and hold:
       functional SS +45.948 and +19.656, TT +132.611 and +11.333, FF +176.249 and +6.704; scan shift SS +1,490.367
       and +19.656, TT +1,632.784 and +11.333, FF +1,707.300 and +6.704 (sign-off: +1,490.366 in scan shift at SS).
       The LEF is 213.3 um square with 245 signal pins on the west edge and 121 on the east edge, on M4.
   * - Q3
     - 2026-12-21
     - ``1f0bfd3``
     - ``make square-equiv``: the square derivative's placed netlist (run W2) against its RTL, release 1.1's
       patched copy
     - ``EQUIVALENT (exit 0)`` in 24 s.
   * - B3
     - 2026-12-21
     - ``12e8af7``
     - ``signoff run --only lock,design,bench`` on release 1.0 (``cetus_urpf.toml``), release 1.1's patched copy
       (``cetus_urpf_eco1.toml``) and the grade (``cetus_urpf_1400.toml``), with ``core_reset_twice`` writing
       COMMAND between the two core-reset handshakes; the same with coverage and mutants on releases 1.0 and 1.1;
       and the benches of releases 1.0 and 1.1 on a scratch copy of the RTL in which a command started one
       ``apb_clk`` edge after the event acknowledge falls is exempt from the abort
     - Bench 14 of 14 (release 1.0, runs ``apb_map,core_reset_twice``), 16 of 16 (release 1.1 and the grade).
       Coverage and mutants as before the change: lines 417 of 417 and 426 of 426, branches 154 of 155 and 158 of
       159, mutants 30 of 30 and 20 of 20 on each. On the scratch copy only the new run failed, 13 of 14 and 15 of
       16, with ``STATUS 00000009 in a second core reset that began before the first acknowledge fell, with a write
       accepted between the events, expected d (busy, aborted, core_reset)``.
   * - Q4
     - 2026-12-21
     - ``6753fbc``
     - ``make eco3-equiv``: release 1.5's final netlist (run S16) against release 1.1's patched RTL, the copies
       merged with the scan input left out under ``scan_en`` held at 0; ``make merge-refusal``
     - ``EQUIVALENT (exit 0)``; each copy merged with the note ``scan inputs ... differ, scan enable held at 0``,
       and both second L4 gates merged. The merge refused the four bad small netlists (nothing held, another data
       net, another scan enable net, an inverted scan enable) and was seen to take each in when the rule it tests
       was left out of a scratch copy of the merge. Before the change it refused the stitched netlist (``copies 0
       cells, not one``).
   * - H7
     - 2026-12-21
     - ``1a74f8a``
     - ``make eco3-handoff-timing``: release 1.5's hand-off views from its final stage (run S16), each mode timed at
       SS, TT and FF from the hand-off netlist, SPEF and the SDC of its corner alone
     - Every mode and corner equals S16's sign-off to 0.001 ps, setup and hold: functional SS +40.291 and +27.006,
       TT +132.450 and +15.754, FF +177.899 and +9.199; scan shift SS +1,353.544 and +27.006, TT +1,529.972 and
       +15.754, FF +1,628.524 and +9.199.
