=====================================
Run P1: first placement at depth 32
=====================================

P1 is the first placement of the block, ``make place`` with the flow of commit ``fd66ba7`` on the netlist of
``WINDOW_DEPTH`` 32 (17,169 cells and 5,061 flops after synthesis). An earlier version of the Cetus-URPF floorplan
called it run L1 and took every figure of its outline, macro table, straps and chains from it.

The design review (finding R8) found that the plan had sized the outline from twice the cell area, and that in
the smaller core that the real area gives, an inner column holding L2, L3, L4 and the result memory did not fit
with its halos. The floorplan that followed takes the result and bitmap memories out of the columns, lays them
turned in one row under each lane, and sizes the outline from the scan-swapped netlist. P1 showed that this
floorplan holds. All 14 macros sit inside the core with their 2 um keep-outs, the channels are 24 um wide and
empty of macros, every pipe pin is on the south edge, and utilization after placement is 53.4%.

P1 also gave the first timing of the node step (finding R2). With ideal clocks at the slow corner the worst path
runs from lane 1's L3 read data to its child count register (``u_lane1.u_l3.g_child.child_low_q[3]``) with
+68.6 ps. The plan's budget left 60 ps of the read cycle for the wire from the macro and the OCV, and the
placed path, which includes both, kept 68.6 ps, so the split of the count over two cycles holds. The read data
comes from a typical-only macro view, so the figure is an estimate.

.. list-table:: Plan against P1
   :header-rows: 1

   * - figure
     - plan (Cetus-URPF specification, Size estimate and Timing budget)
     - P1
   * - standard cells
     - about 15,000
     - 18,303 after placement (212 SLVT), taps left out
   * - cell area at the start
     - about 3,000 um2
     - 3,043.4 um2, flops counted as their scan twins
   * - starting utilization
     - 53%
     - 53.03%
   * - node step, read cycle
     - 60 ps left of 775 ps
     - +68.6 ps worst slack, lane 1 L3
   * - global route estimate
     -
     - 9.6% of M2 to M7 used, overflow on 1 gcell edge, tightest spot 110% at lane 0's L3 pins (41.0, 133.4)

The run's logs and database were overwritten by P2, which used the same build folder, so no report lines are
quoted here and the design area was not kept. The figures above are those that the Cetus-URPF floorplan recorded at the time. Hold
was not repaired at this stage and nothing was routed.
