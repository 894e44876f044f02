================================
Run P2: placement at depth 48
================================

Commit ``35918d1`` set ``WINDOW_DEPTH`` to 48, the largest legal depth, since synthesis gave 19,628 instances at
48 against 17,169 at 32 and the statement of work plans about 50,000. P2 is ``make place`` on that netlist with
the floorplan and placement scripts of P1 unchanged. It had to show that the bigger windows still fit the
floorplan, which sizes its outline from the netlist, and that the south band and the channels do not congest.

They do fit. The outline grew to 150.984 by 301.860 um (height over width 1.9993) for a starting utilization of
53.01% (run C1), and the floorplan check passes on the placed DEF (run F1). Timing with ideal clocks at the slow corner
improved on P1. The worst path is now a pipe port, ``req3_valid`` into ``u_window3.entry_accepted_q[1]``, and the
worst node step is the read cycle into lane 1's L4 count register. Both close with margin.

::

   worst slack max 92.5
   tns max 0.0
   u_window3.entry_accepted_q[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  751.35  658.85   92.51 (MET)
   u_lane1.u_l4.leaf_low_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  742.83  642.02  100.81 (MET)
   Design area 23995 um^2 54% utilization.

The global route estimate at the end of placement uses 10.2% of the M2 to M7 capacity. Its first pass left
37,642 tracks of overflow on 6,369 gcell edges. The router's repair passes brought that down to one track on one
gcell edge, and the congestion report that ends the run shows no overflow on any layer. The tightest spot is
(51.3, 131.1) to (53.6, 133.4) um, over lane 0's L3 memory, at 117% of what detailed routing can fill, and 0.4%
of the die lies above 100%.

.. list-table:: P1 against P2
   :header-rows: 1

   * - figure
     - P1 (depth 32)
     - P2 (depth 48)
   * - instances after synthesis, macros aside
     - 17,169
     - 19,628
   * - flops
     - 5,061
     - 5,813
   * - die (um)
     - 149.472 x 298.890
     - 150.984 x 301.860
   * - utilization after placement, taps left out
     - 53.4%
     - 53.4%
   * - worst setup slack, ``core_clk``
     - +68.6 ps, lane 1 L3 count register
     - +92.5 ps, ``req3_valid`` to window 3
   * - worst node step
     - +68.6 ps
     - +100.8 ps, lane 1 L4 count register
   * - overflow after global route
     - 1 gcell edge
     - 1 gcell edge, none in the final report
   * - tightest spot
     - 110% at lane 0's L3 pins
     - 117% over lane 0's L3 memory
   * - design area, cells and macros
     - not kept
     - 23,995 um2 (54%)

.. image:: place.png
   :width: 360
   :alt: Placed layout of run P2

The picture shows P2's placed design without the supply straps: each lane's two macro columns with the turned
result and bitmap row under them, the lane logic along the inner columns and in the centre strip, and the port
logic filling the south band. It is a generated file. The project's picture script (``flow/picture.tcl``, run by
``openroad``) drew it 1000 px wide from P2's placed DEF, and ImageMagick reduced it with
``convert IN -resize 360x -strip -colors 64 PNG8:place.png``.

Hold was neither timed nor repaired at this stage. Node step figures rest on the macros' typical-only views and are
estimates. No equivalence run on P2's placed netlist is on record, since the last one in the build folder was made
on a placement at depth 32. The turned row that this run kept is the one that the router later could not reach
(run R1).
