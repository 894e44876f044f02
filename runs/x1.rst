=====================================================
X1: the post-route repair stage with work to do
=====================================================

Commit ``ad4272a`` adds the post-route repair stage (``flow/eco.tcl``, ``make eco``) between routing and the final
stage. On the signed-off layout of run S4 every figure meets the stage's margins (setup 4 ps, hold 2 ps, 10% of
the slew and capacitance limits), so in the main build it copied the routed database unchanged and nothing after
it was redone:

.. code-block:: text

   Routed layout (setup and hold slack in ps, slew and capacitance left in % of the limit):
     func_slow/max         40.5
     func_slow/min         22.8
     func_fast/max        178.3
     func_fast/min          9.1
     ...
     slew                  22.2
     capacitance           87.9
   Every figure meets its margin (setup 4 ps, hold 2 ps, slew 10%, capacitance 10%): the routed database is kept as it is

Run X1 tests the stage where it has work. In a scratch build, the same script ran on a copy of S4's routed
database with a hold margin of 15 ps, which S4 misses by about 6 ps at FF. The other margins were the released
ones. The released flow keeps the 2 ps margin that the specification's timing budget derives.

What the stage did
==================

The repair found 747 endpoints under 15 ps of hold, resized 442 cells and added 2,449 hold buffers (0.8% more cell
area). Of the 5,616 nets whose pins changed or whose cells moved or changed size, the repair itself had removed the
wires of 2,557, and the stage removed those of 723 more. The incremental global route and detailed route then
routed them again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing ended with no violation in its third pass, so the pin-access failure (DRT-1231) that an ECO route
can meet did not occur and needed no handling. The whole stage took 17 s on 8 threads.

Before and after
================

The flow's figures are the stage's own timing of its extraction before and after the repair. The final stage then
ran on the repaired database, and sign-off's parasitics, slack, electrical, routing and clocks checks ran on it from
a scratch copy of the configuration that names the scratch build's DEF. All five passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - S4's layout, flow
     - X1, flow
     - X1, sign-off
   * - setup, functional, SS
     - +40.5 ps
     - +40.5 ps
     - +40.4 ps
   * - hold, both modes, FF
     - +9.1 ps
     - +16.0 ps
     - +15.3 ps
   * - hold, both modes, SS
     - +22.8 ps
     - +35.8 ps
     - +36.2 ps
   * - worst slew, SS
     - 77.8% of the limit
     - 77.8% of the limit
     - 244.7 of 320 ps
   * - port register skew, ``core_clk``, SS
     - 
     - 
     - 26.9 ps (limit 40)
   * - signal nets, open or with a routing violation
     - 
     - 0
     - 0 of 30,286

The worst hold endpoint moved from a scan input in lane 1 (``u_lane1.g_route[6].route_q[2]``) to
``u_ingress1.write_ptr_q``, also a scan input. Sign-off read the repaired hold 0.7 ps below the flow at FF, inside
the 2 ps margin. Setup did not move, since hold buffers went only on paths with setup to spare.

What went unchecked
===================

The scratch layout is not kept. Sign-off ran only the five checks named above on it, and its GDS was not written.
