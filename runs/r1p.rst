=====================================
Run R1p: prototype route
=====================================

R1p was made to learn whether the block closes timing once routed, while the first route (run R1) could not
reach the bitmap memories. It is a prototype, not a run of the committed flow. It lays out the netlist of
``WINDOW_DEPTH`` 32 (5,061 flops, the die of run P1), its floorplan script carries an uncommitted change that
shifts each turned result and bitmap memory so that its pins fall on M5 tracks, and its route stage is a copy that
lists the remaining violations instead of stopping on them. The final stage then extracted the layout, and
sign-off ran its slack, electrical and clock checks on the final DEF with a copy of the project's configuration
whose files point at the prototype.

Every pin had an access point and the detailed route ran to the end, with 1,514 violations left at the turned
row's pin edge (see run R1 for their breakdown). Sign-off's three checks passed on the extracted layout in both
modes and at all three corners.

::

   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        36 of 36 items passed, 132 s
           note: paths that touch fakeram7_128x64, fakeram7_2048x39, fakeram_256x128 and 1 more are estimates: the timing views are typical only
   PASS  clocks       16 of 16 items passed, 331 s
   figures: period_ns=0.8 setup_slack_ns=0.067643 hold_slack_ns=0.006205

.. list-table:: Sign-off figures of R1p, functional mode
   :header-rows: 1

   * - figure
     - value
   * - setup, SS
     - +67.6 ps, ``req0_valid`` into ``u_ingress0.entry_addr[1][5]``
   * - hold, FF
     - +6.2 ps, ``scan_in[4]`` into the scan input of ``u_lane0.rb_data[126]``
   * - ``core_clk`` mean insertion, SS
     - 241 ps
   * - ``core_clk`` skew
     - 28 ps
   * - port register skew, ``core_clk``
     - 15 ps from the mean at FF (limit 40 ps), 0 of 641 port registers over
   * - clock slew, TT
     - 36 ps (limit 60 ps)
   * - slew and capacitance
     - 0 pins over, worst slew 315.5 ps at SS (limit 320 ps), at a hold buffer's output

The worst setup path is now a pipe port, and every node step lies above it. The flow's own timing of the extracted
layout gave a little less than sign-off at both ends.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R1 (committed flow, depth 48)
     - R1p (prototype, depth 32)
   * - pins without an access point
     - 276
     - 0
   * - router violations
     - not reached
     - 1,514
   * - setup, slow corner
     - +22.4 ps after global route
     - +66.2 ps in the flow's timing of the SPEF, +67.6 ps at sign-off
   * - hold, fast corner
     - +10.0 ps after global route
     - +4.5 ps in the flow's timing of the SPEF, +6.2 ps at sign-off
   * - design area, cells and macros
     - 24,462 um2 (55%)
     - 23,989 um2 (55%)

The layout is not legal. Its parasitics come from a route with 554 shorts at the turned memories, the netlist is
not at the committed depth of 48, and its floorplan change was not committed. Sign-off ran nothing but slack,
electrical and clocks, so DRC, LVS, antennas, routing, the grid, IR drop and equivalence were not checked. The
figures of R1p stood only until a routed run of the committed flow replaced them, which runs U1 and S2 have done.
