=================================================
Run S16: release 1.5, full scan in metal
=================================================

Run S16 built release 1.5 on release 1.2's final layout and signed it off, on the design files of commit
``0b5551e`` (``make eco3-final``, then ``signoff run signoff/cetus_urpf_eco3.toml --record``). Release 1.2 came
from an earlier build of its own commit's files in the same build folder. Figures are at SS with scan held off,
5% OCV and 25 ps of uncertainty, unless a corner is named.

What was rewired
================

The stitch stage found the five copies by query (scan flops in no chain whose data, clock and scan input nets are
those of exactly one chain register) and moved each register's scan input onto its copy's output, so each copy
now shifts just ahead of its register.

.. code-block:: text

   stitch: eco2_launch_1 ahead of u_lane0.u_l4.leaf_base_q\[1\]$_DFF_P_ in chain 2
   stitch: eco2_launch_2 ahead of u_lane0.u_l4.leaf_high_q\[1\]$_DFF_P_ in chain 2
   stitch: eco2_launch_3 ahead of u_lane1.u_l4.leaf_low_q\[1\]$_DFF_P_ in chain 12
   stitch: eco2_launch_4 ahead of u_lane1.u_l4.leaf_base_q\[1\]$_DFF_P_ in chain 13
   stitch: eco2_launch_5 ahead of u_lane1.u_l4.leaf_high_q\[1\]$_DFF_P_ in chain 12

That is five moved pins and ten nets: each old scan-in net (``_03389_``, ``net2879``, ``_03239_``, ``_03228_`` and
``_03246_``) lost a pin, and each copy output (``eco2_net_35``, ``_36``, ``_101``, ``_102`` and ``_103``) gained one.
In release 1.2 the scan input of ``leaf_high_q[1]`` came through the hold buffer ``hold2940``, which now feeds only
the copy.

Routing
=======

The ten nets were routed in a scratch session read from the patched DEF, in which the other 28,698 signal and clock
nets were made special with their wires and vias as special shapes. The global router then saw only the ten nets,
and the detailed router could not move any other wire. Global routing took 0.2 s and detailed routing 5 s, in
which the detailed router cleared its first 15 violations in six more passes. The splice script put the ten routed nets
into the patched DEF and checked that every other net and section is release 1.2's, text for text. The
router's antenna check found no violation.

.. list-table:: Builds of the stage
   :header-rows: 1
   :widths: 34 14 14 38

   * - build
     - lane 0 L4, SS
     - layers
     - result
   * - a: normal spacing, the stitch into ``leaf_high_q[1]`` at double spacing, M2 to M7
     - +49.9 ps
     - M1 to M5
     - below release 1.2's +50.3 ps
   * - b: lane 0's four nets at double spacing, M2 to M7
     - +50.4 ps
     - M1 to M7
     - ``_03389_`` went up to M7
   * - c: as b, held to M2 to M5
     - +50.4 ps
     - M1 to M5
     - signed off

Build a lost 0.4 ps on lane 0's worst L4 address path. The path's first net, ``_03404_`` out of
``leaf_high_q[1]``, read 3.93 fF against 3.88 fF, and its coupling list in the SPEF named a new neighbour,
``eco2_net_35``, at 0.066 fF. That net is the copy output into ``leaf_base_q[1]``, whose new route to the clone
``eco2_clone_9`` passed beside ``leaf_high_q[1]``. So all of lane 0's four nets took the double spacing. The
router then took one of them to M7, which would have changed two more metal masks, so the stitched nets were held
to M2 to M5, where build a had put them. Build c's routes total 73 um (18 um on M2, 36 um on M3, 18 um on M4 and
1 um on M5). Only the wiring of M1 to M5 and the cuts V1 to V4 changed.

.. figure:: s16.png
   :width: 300
   :alt: Lane 0's stitched nets over the placed cells

   Lane 0's four stitched nets (build c) over the placed cells, the other nets' wires left out, from x = 39 to
   47 um and y = 70 to 86 um (``make runs/s16.png``). The routes run into the channel east of the cells.

Sign-off
========

Build c, signed off with ``--record``, gave ``SIGNOFF PASS cetus_urpf_eco3: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``. Its frozen check against release 1.2's final DEF and its goals read:

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 183 s
         logic, ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
         layer/V0, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes
         listed: 0 frozen.except names that match no change
   PASS  goals        8 of 8 items passed, 0 s
         cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)
         nets_rerouted 10 (at most 10), die_area_um2 45576 (at most 45600)

A first sign-off of build c without ``--record`` had failed only the record check (no row yet) and the project's
floorplan and scan check, which measured starting utilization on the final DEF, fill included (90.6%), and stopped
on the stitch route's ``set_routing_layers`` without a clock range. The project's check on release 1.5 now traces
only the chains in the final DEF (``scan_chains``), and the route script gives a clock range.

.. list-table:: Release 1.2 against release 1.5 (``make eco3-paths``, one corner a session, and sign-off)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.2
     - release 1.5
     - change
   * - ``eco2_launch_1`` worst setup, to ``u_lane0.u_l4.out_best[10]``
     - +162.5
     - +158.5
     - -4.0
   * - ``eco2_launch_2`` worst setup, to ``u_lane0.u_l4.out_best[10]``
     - +177.2
     - +167.3
     - -9.9
   * - ``eco2_launch_3`` worst setup, to ``u_lane1.u_l4.out_best[10]``
     - +173.9
     - +166.3
     - -7.6
   * - ``eco2_launch_4`` worst setup, to ``u_lane1.u_l4.out_best[10]``
     - +172.9
     - +166.4
     - -6.5
   * - ``eco2_launch_5`` worst setup, to ``u_lane1.u_l4.out_best[10]``
     - +176.2
     - +170.5
     - -5.7
   * - lane 0 L4 to result address (from ``leaf_high_q[1]``)
     - +50.3
     - +50.4
     - +0.1
   * - lane 1 L4 to result address (from ``leaf_low_q[1]``)
     - +43.7
     - +43.8
     - +0.1
   * - shift hold at FF into ``u_lane0.u_l4.leaf_base_q[1]``
     - +24.4 from ``leaf_base_q[3]``
     - +24.7 from ``eco2_launch_1``
     -
   * - shift hold at FF into ``u_lane0.u_l4.leaf_high_q[1]``
     - +28.2 from ``addr2_q[11]``
     - +22.3 from ``eco2_launch_2``
     -
   * - shift hold at FF into ``u_lane1.u_l4.leaf_low_q[1]``
     - +26.7 from ``leaf_low_q[2]``
     - +23.2 from ``eco2_launch_3``
     -
   * - shift hold at FF into ``u_lane1.u_l4.leaf_base_q[1]``
     - +23.5 from ``leaf_base_q[2]``
     - +21.6 from ``eco2_launch_4``
     -
   * - shift hold at FF into ``u_lane1.u_l4.leaf_high_q[1]``
     - +22.6 from ``leaf_high_q[3]``
     - +20.5 from ``eco2_launch_5``
     -
   * - block setup at SS, sign-off
     - +40.293
     - +40.291
     - 0.0
   * - block hold at FF, sign-off
     - +9.199
     - +9.199
     - 0.0
   * - clock slew at TT, sign-off
     - 57.7
     - 57.7
     - 0.0
   * - port register skew at SS, sign-off
     - 26.3
     - 26.3
     - 0.0
   * - power at TT over the workload's window, sign-off
     - 93.53 mW
     - 93.53 mW
     - 0.0
   * - worst drop VDD, VSS, sign-off
     - 1.65%, 2.20%
     - 1.65%, 2.20%
     - 0.0

Slacks are in ps. Release 1.2's sign-off figures are those of run S10 and its row in ``runs/signoff.csv``. The copies' paths lost 4 to 10 ps, within the 5 to 9 ps that the design review's finding H3
expected, but for ``eco2_launch_2`` at 9.9 ps, and each keeps over 158 ps. Every new shift hop runs from a copy to
its register on one clock net and holds at FF with 20.5 to 24.7 ps, so no stitch had to move. The worst block
paths are release 1.2's (setup from ``u_lane0.u_l4_ram`` into ``leaf_low_q[4]``, hold into
``u_window3.g_entry[22].tag_q[7]``'s scan input).

.. code-block:: text

   slack  setup/func/SS  0.040291 ns, u_lane0.u_l4_ram.u_macro/rd_out[24] to u_lane0.u_l4.leaf_low_q[4]$_DFF_P_/D
   clocks slew/func/TT   57.708 ps (at most 60), u_lane0.default_q[2]$_DFFE_PP_/CLK; 0 of 5864 pins over
   ir     drop/VDD       1.6534 % (at most 2.4), 11.6 mV at u_lane0.u_bitmap_ram.u_macro (53.77, 31.896)
   ir     drop/VSS       2.1974 % (at most 2.4), 15.4 mV at u_lane0.u_result_ram.u_macro (9.44, 24.912)
   equiv  registers      5864 of 5864 registers' next states proved equal to the synthesised netlist
   drc    deck           ran 258 rules on 100 of the die's 496 windows; 0 violations

Project checks
==============

``make eco3-checks`` on the final stage: scan shift, reset, area, clock skew, grid, the L4 floor and the chain
trace passed. The L4 aims check failed on lane 0 (+50.39 ps against +54.2 ps) as in release 1.2, and stays
pending. The L4 floor check read lane 0 at +50.39 ps against release 1.2's +50.3 ps. The floor was to be set from
the coupling measured on the first build, and it stays at release 1.2's figure, since build c keeps it.

.. code-block:: text

   chain  flops  polarity   first out  state errors  output errors
       2    372  true             372             0              0
      12    372  true             372             0              0
      13    377  inverted         377             0              0
   PASS scan_shift
   PASS scan_chains
   L4 address setup at SS (ps)
     u_lane0     50.39  floor >= 50.3  kept  from u_lane0.u_l4.leaf_high_q[1]$_DFF_P_/QN
   PASS l4_floor

The scan shift check shifted a walking one and 377 LFSR bits through all 16 chains of the final netlist, 5,864
flops, in 788 cycles with no state or output error. Chain 13 gained one flop, so its ``scan_out`` is now inverted
against release 1.2's. The chain trace found the chain list equal to the chains in the final DEF, and failed on a
copy of the list with ``eco2_launch_2`` and its register swapped. The floor check failed on a floor of 60 ps, and
the splice script stopped on a patched DEF with another net changed and on a net list that left one stitched net
out.

Unchecked
=========

The copies' and registers' paths were read one corner a session in the flow's timer, and the table's sign-off
figures come from S16. DRC ran on 100 of 496 windows. Hold at A5 of the interface gap, other phases of the two
clocks and gate-level simulation of the gap were not run. The estimates of release 1.2 (typical-only macro views,
estimated macro power) hold.
