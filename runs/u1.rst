===========================
Run U1: every macro upright
===========================

U1 is ``make final THREADS=8`` with the flow of commit ``e1fdee7`` at ``WINDOW_DEPTH`` 48. It had to show that the
committed flow routes once the result and bitmap memories no longer lie turned under the lanes (run R1). Commit
``8bba63c`` stands all 14 macros upright with their pins facing the lane channel: the outer column holds the
result, root and L1 from south to north, and the inner column the bitmap, L4, L3 and L2. The Cetus-URPF floorplan
describes this layout in full and takes its figures from U1.

Every pin had an access point. Detailed routing started from 2,092 violations, mostly M2 spacing, and ended with
0 after nine passes. Global routing ended without overflow, at 10.2% of the M2 to M7 capacity, with its tightest
spot at 119% at the bottom of lane 0's L3 pin edge. The flow's timing of the extracted layout gave +33.7 ps of
setup at the slow corner, TNS 0, and +9.1 ps of hold at the fast corner.

Sign-off then ran its placement, macros, routing, antenna, slack, electrical and clocks checks on U1's final DEF.
Every item passed, and the antenna check does not apply because the kit states no antenna rules.

::

   PASS  routing      5 of 5 items passed, 341 s
   PASS  macros       19 of 19 items passed, 349 s
   PASS  clocks       16 of 16 items passed, 538 s
   figures: die_area_um2=45576 core_area_um2=44603 cell_area_um2=4187.8 wire_length_um=3.848e+05 period_ns=0.8 setup_slack_ns=0.035347 hold_slack_ns=0.008427

The worst setup path is a pipe port, ``req1_valid`` into ``u_window1.entry_accepted_q[2]`` (+35.3 ps at SS), and
the worst hold path another, ``req3_tag[7]`` into ``u_ingress3.entry_tag[0][7]`` (+8.4 ps at FF). Port register
skew on ``core_clk`` is 26.2 ps against sign-off's limit of 40 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R1 (turned row)
     - R1p (turned row on M5 tracks, prototype)
     - U1 (every macro upright)
   * - ``WINDOW_DEPTH``
     - 48
     - 32
     - 48
   * - pins without an access point
     - 276
     - 0
     - 0
   * - router violations
     - not reached
     - 1,514
     - 0
   * - setup, slow corner
     - +22.4 ps after global route
     - +67.6 ps at sign-off
     - +33.7 ps in the flow's timing, +35.3 ps at sign-off
   * - hold, fast corner
     - +10.0 ps after global route
     - +6.2 ps at sign-off
     - +9.1 ps in the flow's timing, +8.4 ps at sign-off
   * - design area, cells and macros
     - 24,462 um2 (55%)
     - 23,989 um2 (55%)
     - 24,515 um2 (55%)

R1p's figures come from a route with 1,514 violations at depth 32, so they do not compare directly with U1's. U1
ran no DRC, LVS, power grid or IR drop check. Run S1 ran them on this same layout.
