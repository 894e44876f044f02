=====================
Cetus-URPF floorplan
=====================

The block is a die twice as tall as it is wide, with the pipe ports on the short south edge and APB, resets and
scan on the north edge. Each lane owns one half of the die. Its seven macros stand in two columns with the lane's
logic channel between them, and the result and bitmap memories lie turned in a row under the columns. Ports,
queues, crossbars and windows fill a band along the south edge, and the update engine sits at the top of the
centre strip between the lanes. The scripts in ``flow/`` derive every position from the outline and find the
macros by master name and instance path, so a new netlist moves the layout but does not change its shape.

Every figure below comes from one run, called run L1 here: ``make place`` with the flow of commit ``fd66ba7``, on
a netlist of 17,169 cells and 5,061 flops. Coordinates are in um from the die's lower left corner.

Outline
=======

The outline is sized for 53% utilization, counting standard cells after the scan swap and the macros over the
core. The floorplan stage adds up the netlist's cells with every ``DFFHQNx*`` counted at the area of its
``SDFHx*`` twin, which gives 3,043.4 um2 in run L1. The 14 macros cover 20,136.6 um2, so the core needs
23,180 / 0.53 = 43,736 um2.

The die is D wide and 2D tall, and the core is inset by a margin m of 1.08 um (four rows) on every side. Solving
(D - 2m)(2D - 2m) = 43,736 um2 gives D = 149.5 um. The core width is then rounded to the site (0.054 um) and the
core height to the row (0.27 um):

.. list-table:: Outline (run L1)
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 149.472
     - 298.890
     - 44,676
   * - core
     - 147.312
     - 296.730
     - 43,712

Height over width is 1.9996, and the starting utilization is 23,180 / 43,712 = 53.03%.

Macro columns and channels
==========================

Lane 0 takes the west half and lane 1 is its mirror image. All fakeram pins sit on the macro's left edge, with
the read data at the bottom, the write data in the middle and the address, enables and clock at the top. The
floorplan script tries each orientation and keeps the one that puts the pins on the wanted edge with the address
group at the wanted end, then places the macro on the M4 tracks.

The outer column holds the root with L1 above it, flush with the die's side and the north edge of the core. Its
pins face the channel and its address group is at the south end, so the lane entry register feeds the root from
the bottom of the channel and the root's read data comes out next to L1's address. The inner column holds L2, L3
and L4 from north to south with their pins facing the channel and their address group at the north end. L1's read
data thus meets L2's address at the top of the lane, and each node's read data meets the next node's address as
the walk comes down. Macros in a column stand 2 um apart, one keep-out.

.. list-table:: Lane 0 macros (run L1); lane 1 is mirrored about the centre line
   :header-rows: 1

   * - macro
     - master
     - orientation
     - x (um)
     - y (um)
     - pin edge
   * - L1
     - fakeram_256x128
     - R180
     - 1.080 to 17.800
     - 213.768 to 297.768
     - east
   * - root
     - fakeram7_2048x39
     - R180
     - 1.080 to 21.410
     - 45.152 to 211.752
     - east
   * - L2
     - fakeram_256x128
     - R0
     - 45.410 to 62.130
     - 213.792 to 297.792
     - west
   * - L3
     - fakeram_256x128
     - R0
     - 45.410 to 62.130
     - 127.776 to 211.776
     - west
   * - L4
     - fakeram_256x128
     - R0
     - 45.410 to 62.130
     - 41.760 to 125.760
     - west
   * - result
     - fakeram_256x64
     - R90
     - 1.080 to 43.080
     - 23.040 to 39.760
     - south
   * - bitmap
     - fakeram7_128x64
     - R90
     - 45.080 to 66.680
     - 23.040 to 39.760
     - south

The outer column is 252.6 um tall and the inner one 256 um, which leaves about 41 um of core under them. The
result and bitmap memories do not fit under the inner column upright (42 um and 21.6 um more), so both lie turned
in one row a keep-out below the columns. Their pins face the south band, with the result's address at the outer
end. The result's read data then runs toward the bitmap's address, and the bitmap's read data comes out at the
end nearest the response crossbar.

Across a lane, the outer column (20.33 um), a 24 um channel and the inner column (16.72 um) take 61.05 um, so the
centre strip between the inner columns is 147.312 - 2 x 61.05 = 25.2 um wide. With 2 um keep-outs a channel has
20 um of rows. About 600 macro inputs face each channel, and five hold buffers on each (``BUFx2``, 0.073 um2) take
about 220 um2 of its 5,000 um2 of rows, so the channel keeps room for the lane's counts and adds.

The south band runs from the core's bottom edge to a keep-out under the turned row (1.08 um to 21.04 um), across
the whole core width. Between the two lanes' turned rows it opens into the centre strip through a gap of 16.1 um.

Keep-outs
---------

Every macro has a 2 um keep-out on all sides. The rows are cut a keep-out's width around each macro when the taps
go in, so no cell can be placed there, and the taps stand at most 25 um apart in each row.

Pins
====

Pins sit on M5 tracks, 0.024 um wide and 0.192 um long, spread evenly over the core width less 2 um at each end.
The south edge carries the pipes in the neighbour's order: pipe 0, pipe 1, ``core_clk``, pipe 2, pipe 3, each
pipe request then response and each bus LSB first (``req<p>_valid``, ``ready``, ``addr``, ``port``, ``mode``,
``tag``, then ``rsp<p>_valid``, ``tag``, ``pass``, ``hit``). ``core_clk`` lands exactly in the middle, where the
clock tree will be rooted. On the north edge the APB group, ``apb_clk`` and the resets stand in the middle next to
the update engine, with the scan pins of chains 0 to 6 to the west, chain 15 beside APB and chains 7 to 14 to the
east, so that each chain's pins lie above its slice of the die.

.. list-table:: Pin budget per edge (run L1)
   :header-rows: 1

   * - edge
     - pins
     - mean pitch (um)
     - content
   * - south
     - 245
     - 0.585
     - four pipes of 61 signals and ``core_clk``
   * - north
     - 121
     - 1.18
     - 85 APB signals, ``apb_clk``, ``apb_rst_n``, ``core_rst_n``, ``scan_en``, 32 scan pins
   * - east, west
     - 0
     -
     -

Power grid
==========

The grid runs from the M1 and M2 rails to M9. M5 and M6 keep the kit's widths and pitch and cross the macros,
where M5 lands on the upright macros' horizontal M4 supply pins. In the turned result and bitmap memories those M4
pins run north to south beside the M5 straps, so the M6 straps reach them through a via stack instead. M8 and M9
carry nothing but VDD and VSS, and every signal stays on M1 to M7.

.. list-table:: Straps (run L1); pairs are VDD then VSS
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS spacing (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 2.4
     - 25, a pair centred on each bump row and one halfway between
   * - M9
     - vertical
     - 1.6
     - 2.4
     - 50, two pairs under each bump column

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, since the
grid generator's default arrays break the kit's cut spacing there. The kit gives M8 and M9 no resistance, so the
flow sets 8.4e-3 and 8.9e-3 on them for grid analysis.

Bump array
----------

The package bumps stand on a 50 um pitch centred on the die: three columns at x = 24.72, 74.72 and 124.72 um and
six rows at y = 24.48, 74.48 up to 274.48 um. A bump is VDD where its row and column numbers add up to an even
number and VSS elsewhere, so VDD and VSS alternate along every row and column, nine bumps each, and the bumps of
one rail form a diagonal lattice 70.7 um apart. Under each bump column the four M9 straps (VDD, VSS, VDD, VSS at
-6, -2, +2 and +6 um from the column) fit under a 16 um pad, and each bump lands on the two straps of its own net.
These landings, 1.6 um by 16 um, are the supply nets' block pins. The power grid stage writes them to
``build/cetus_urpf/pdn/bumps.txt`` (bump, net, layer and landing centre), from which the sign-off configuration can
name the power sources.

Tracks in the south band
------------------------

The crossbars and windows are densest in the south band, so the power grid stage counts the tracks that the
straps take there (a track is taken when a strap widened by the layer's spacing covers it). M3 and M4 carry only
the via landings where the rails meet the M5 straps.

.. list-table:: Share of band tracks under straps (run L1)
   :header-rows: 1

   * - layer
     - tracks
     - taken
     - share
   * - M2
     - 518
     - 74
     - 14.3%
   * - M3
     - 4,092
     - 0
     - 0%
   * - M4
     - 416
     - 0
     - 0%
   * - M5
     - 3,069
     - 196
     - 6.4%
   * - M6
     - 312
     - 44
     - 14.1%
   * - M7
     - 2,302
     - 266
     - 11.6%

Scan chains
===========

The scan swap follows the floorplan. Each ``DFFHQNx*`` is rebuilt under its own name as the ``SDFHx*`` of the same
drive, its ``SE`` on ``scan_en``. ``SDFHx*`` has only ``QN``, so each chain inverts at every flop. After global
placement the ``core_clk`` flops are cut into 15 vertical slices of equal count, west to east. Each chain starts at
its ``scan_in`` pin, runs south through the west half of its slice and returns north through the east half to its
``scan_out`` pin. The ``apb_clk`` flops form chain 15 in the same way. A synchronizer's first stage is never the
last flop of a chain. The buffers that tied ``scan_out`` low in the RTL, and their tie cell, are removed.
``scan_en`` gets its buffer tree from the repair after stitching.

.. list-table:: Chains (run L1)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``core_clk``
     - 317 or 318
   * - 15
     - ``apb_clk``
     - 299

The placement stage lists every chain in shift order in ``build/cetus_urpf/place/scan_chains.txt``.

First placement
===============

Placement runs timing-driven at a target density of 0.6 with ideal clocks, then stitches the chains, repairs
slew, capacitance and setup at the slow corner, and legalizes. The SDC brings in the scan flops, clock gates, OCV
derates and uncertainty. The placed figures of run L1 are below. The picture
(``build/cetus_urpf/place/cetus_urpf.png``) shows the lane logic along the inner columns' pin edges and in the
centre strip, and the port logic filling the south band.

.. list-table:: Placed design (run L1)
   :header-rows: 1

   * - figure
     - value
   * - utilization, cells and macros over the core (taps left out)
     - 53.4%
   * - standard cells, taps left out
     - 18,303 (212 SLVT)
   * - worst setup slack, ``core_clk``, SS
     - +68.6 ps
   * - total negative slack
     - 0 ps
   * - worst path
     - lane 1 L3 read data to the child count register (``u_lane1.u_l3.g_child.child_low_q[3]``)
   * - next paths
     - lane 0 L3 read data to ``u_lane0.u_l3.leaf_low_q[3]`` (+76.3 ps), ``req2_valid`` to
       ``u_ingress2.ready_q`` (+78.8 ps)
   * - global route estimate
     - 9.6% of M2 to M7 capacity used, overflow on 1 gcell edge
   * - tightest spot
     - 110% of what detailed routing can fill, at the L3 pins of lane 0 (41.0, 133.4); 0.4% of the die over 100%

Hold is not repaired yet. The macros need 50 ps of hold on every input, which the clock tree stage will add as
buffers in the channels.

Checks
======

``scripts/check_floorplan.py`` (``make check-floorplan``) reads the placed DEF, the cells' and macros' LEF views,
the chain list and the flow scripts, and fails on a missing file or a statement it cannot parse. It checks:

* the outline's height over width (2 within 0.5%) and the utilization of cells and macros over the core (52% to
  56%, which leaves room for the buffers that placement repair adds to the 53% start);
* the 14 macros by name and master: inside the core, in their lane's half, column order, pin edges facing the
  channel with the address group at the expected end, the turned row facing south, channels at least 20 um wide
  and free of macros, macros at least a keep-out apart, and no cell inside a keep-out;
* every pipe pin on the south edge in the order above, the APB, reset and scan pins on the north edge, no pins on
  the other edges, and supply pins on M8 or M9 only;
* routing layers: ``set_routing_layers`` in the flow ends at M7, M8 and M9 carry only the supply nets, and no
  signal net is routed above M7;
* scan: it traces each chain from ``scan_in`` to ``scan_out`` through ``SI`` and ``QN`` (and any buffers), finds
  every flop's clock through its clock gate, and requires that every flop is a scan flop in exactly one chain,
  that chains 0 to 14 hold only ``core_clk`` flops within 5% of each other in length, that chain 15 holds only
  ``apb_clk`` flops, that no chain ends on a synchronizer's first stage, and that the flow's chain list matches the
  traced chains.
