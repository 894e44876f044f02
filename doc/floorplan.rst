=====================
Cetus-URPF floorplan
=====================

The block is a die twice as tall as it is wide, with the pipe ports on the short south edge and APB, resets and
scan on the north edge. Each lane owns one half of the die. Its seven macros stand upright in two columns with the
lane's logic channel between them, and every macro's pins face that channel. Ports, queues, crossbars and windows
fill the south end of the centre strip between the lanes and the band under the bitmap memories, and the update
engine sits higher up in the centre strip. The scripts in ``flow/`` derive every position from the outline
and find the macros by master name and instance path, so a new netlist moves the layout but does not change its
shape.

Every figure below comes from one run, called run U1 here: ``make final THREADS=8`` with the flow of commit
``e1fdee7``, on a synthesis netlist of 19,614 cells, 5,813 flops and 14 macros. Coordinates are in um from the
die's lower left corner.

Outline
=======

The outline is sized for 53% utilization, counting standard cells after the scan swap and the macros over the
core. The floorplan stage adds up the netlist's cells with every ``DFFHQNx*`` counted at the area of its
``SDFHx*`` twin, which gives 3,505.1 um2 in run U1. The 14 macros cover 20,136.6 um2, so the core needs
23,641.7 / 0.53 = 44,607 um2.

The die is D wide and 2D tall, and the core is inset by a margin m of 1.08 um (four rows) on every side. Solving
(D - 2m)(2D - 2m) = 44,607 um2 gives D = 150.97 um. The core width is then rounded to the site (0.054 um) and the
core height to the row (0.27 um):

.. list-table:: Outline (run U1)
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 150.984
     - 301.860
     - 45,576
   * - core
     - 148.824
     - 299.700
     - 44,603

Height over width is 1.9993, and the starting utilization is 23,641.7 / 44,603 = 53.01%.

Macro columns and channels
==========================

Lane 0 takes the west half and lane 1 is its mirror image. All fakeram pins sit on the macro's left edge, with
the read data at the bottom, the write data in the middle and the address, enables and clock at the top. The
floorplan script tries the four upright orientations (N, FN, S and FS) and keeps the one that puts the pins on the
channel side with the address group at the wanted end, then places the macro on the M4 tracks. A turned macro is
never used. Its M4 pins then become short stubs inside the macro's full M4 obstruction, and the router found no
access to them that stayed clear of the macro's own supply pins.

Both columns of a lane hang from the north edge of the core, each macro a 2 um keep-out below the one above it:

* The outer column stands flush with the die's side and holds L1, the root and the result memory from north to
  south. It is as wide as the root (20.33 um). L1 and the result are 16.72 um wide and keep to the outer side,
  so along them the channel is 3.61 um wider.
* The inner column holds L2, L3, L4 and the bitmap memory from north to south, 24 um from the root's pin edge.

The walk follows the data down the lane:

.. list-table:: Hops of the walk (lane 0)
   :header-rows: 1

   * - from
     - to
     - where
   * - lane entry register
     - root address, at its south end
     - bottom of the channel, about y = 50
   * - root read data, north end
     - L1 address, south end
     - across the 2 um gap in the outer column, about y = 215
   * - L1 read data, north end
     - L2 address, north end
     - across the channel at the top of the lane
   * - L2 and L3 read data, south end
     - L3 and L4 address, north end
     - down the inner column's pin edge
   * - L4 read data, south end
     - result address, north end
     - across the channel, about y = 45
   * - result read data, south end
     - bitmap address, south end
     - across the channel, about y = 21
   * - bitmap read data, north end
     - verdict register, then the response crossbar
     - from the channel into the centre strip

The two columns must fit the core's height. The outer column needs 84 + 166.6 + 42 um of macros and two 2 um
keep-outs, 296.6 um, against a core of 299.7 um. After the macros are put on the M4 tracks, 3.048 um are left under
the result memory, between its bottom (4.128) and the core's edge (1.080). The inner column needs 3 x 84 + 21.6 um
and three keep-outs, 279.6 um, so 20 um stay free under the bitmap, 18 um of them rows. The outer column still fits
as long as the core stays at least 296.6 um tall, which at 53% holds while the cells after the scan swap take at
least about 3,000 um2. A smaller netlist stops the floorplan stage with an error, because the result memory no
longer fits inside the core.

.. list-table:: Lane 0 macros (run U1); lane 1 is mirrored about the centre line
   :header-rows: 1

   * - macro
     - master
     - orientation
     - x (um)
     - y (um)
     - pin edge, address end
   * - L1
     - fakeram_256x128
     - S (R180)
     - 1.080 to 17.800
     - 216.744 to 300.744
     - east, south
   * - root
     - fakeram7_2048x39
     - S (R180)
     - 1.080 to 21.410
     - 48.128 to 214.728
     - east, south
   * - result
     - fakeram_256x64
     - FN (MY)
     - 1.080 to 17.800
     - 4.128 to 46.128
     - east, north
   * - L2
     - fakeram_256x128
     - N (R0)
     - 45.410 to 62.130
     - 216.768 to 300.768
     - west, north
   * - L3
     - fakeram_256x128
     - N (R0)
     - 45.410 to 62.130
     - 130.752 to 214.752
     - west, north
   * - L4
     - fakeram_256x128
     - N (R0)
     - 45.410 to 62.130
     - 44.736 to 128.736
     - west, north
   * - bitmap
     - fakeram7_128x64
     - FS (MX)
     - 45.410 to 62.130
     - 21.096 to 42.696
     - west, south

Across a lane, the outer column (20.33 um), a 24 um channel and the inner column (16.72 um) take 61.05 um, so the
centre strip between the inner columns is 148.824 - 2 x 61.05 = 26.72 um wide, with 22.72 um of rows inside the
keep-outs. A channel has 20 um of rows beside the root and 23.61 um beside L1 and the result, about 6,400 um2 in
all. The 758 macro inputs of a lane all face its channel, and five hold buffers on each (``BUFx2``, 0.073 um2)
would take about 280 um2 of those rows, so the channel keeps room for the lane's counts and adds.

Port band
---------

The ingress registers, queues, both crossbars and the windows sit in the south end of the centre strip, in the
20 um under the bitmaps, where the strip opens across both inner columns to the south edge, and in the south ends
of the channels. In run U1 the placer put the ingress registers within 42 um of the south edge, windows 1 and 3 in
the south 36 um (window 1 in the centre strip, window 3 in lane 1's channel), and windows 0 and 2 above them around
y = 55 (window 0 in the centre strip, window 2 in lane 1's channel). The update engine's registers lie in the middle
of the centre strip (around y = 160), between the APB pins at the north edge and the macros that it writes.

Keep-outs
---------

Every macro has a 2 um keep-out on all sides. The rows are cut a keep-out's width around each macro before the
taps go in, so no cell can be placed there, and the taps stand at most 25 um apart in each row. tapcell's own cut
is given a y halo 0.1 um smaller, because on its own it also drops a strip of fewer than four rows between a
keep-out and the core's edge. It would then remove the three rows under each result memory (1.080 to 1.890), which
are the only rows that reach the core's sides, and a DEF reader would take the core for 111.3 um wide.

Pins
====

Pins sit on M5 tracks, 0.024 um wide and 0.192 um long, spread evenly over the core width less 2 um at each end. The
south edge carries the pipes in the neighbour's order: pipe 0, pipe 1, ``core_clk``, pipe 2, pipe 3, each pipe
request then response and each bus LSB first (``req<p>_valid``, ``ready``, ``addr``, ``port``, ``mode``, ``tag``,
then ``rsp<p>_valid``, ``tag``, ``pass``, ``hit``). ``core_clk`` lands exactly in the middle, where the clock tree
is rooted. On the north edge the APB group, ``apb_clk`` and the resets stand in the middle, above the centre strip
that holds the update engine, with the scan pins of chains 0 to 6 to the west, chain 15 beside APB and chains 7 to
14 to the east, so that each chain's pins lie above its slice of the die.

.. list-table:: Pin budget per edge (run U1)
   :header-rows: 1

   * - edge
     - pins
     - mean pitch (um)
     - content
   * - south
     - 245
     - 0.591
     - four pipes of 61 signals and ``core_clk``
   * - north
     - 121
     - 1.197
     - 85 APB signals, ``apb_clk``, ``apb_rst_n``, ``core_rst_n``, ``scan_en``, 32 scan pins
   * - east, west
     - 0
     -
     -

Some pins lie beside a macro. On the south edge 25 pins at each end sit under the result memories
(``req0_valid`` to ``req0_addr[22]`` in the west, ``req3_port[2]`` to ``rsp3_hit`` in the east). They keep the
3.048 um gap under the macro and the 1.08 um margin to leave by, and all 50 of their port buffers stand in the
three rows there, at most 1.4 um from their pins. On the north edge 52 pins sit above L1 and L2, which stand flush
with the core's edge. They are reached through the margin or over the macros on M5 and above, since the macros'
obstructions end at M4. No pin is placed within 2 um of the core's corners, and run U1 routed every pin without a
violation.

Power grid
==========

The grid runs from the M1 and M2 rails to M9. M5 and M6 keep the kit's widths and pitch and cross the macros,
where M5 lands on every macro's horizontal M4 supply pins. M8 and M9 carry nothing but VDD and VSS, and every
signal stays on M1 to M7.

.. list-table:: Straps (run U1); pairs are VDD then VSS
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

The package bumps stand on a 50 um pitch centred on the die: three columns at x = 25.52, 75.52 and 125.52 um and
six rows at y = 25.92, 75.92 up to 275.92 um. A bump is VDD where its row and column numbers add up to an even
number and VSS elsewhere, so VDD and VSS alternate along every row and column, nine bumps each, and the bumps of
one rail form a diagonal lattice 70.7 um apart. Under each bump column the four M9 straps (VDD, VSS, VDD, VSS at
-6, -2, +2 and +6 um from the column) fit under a 16 um pad, and each bump lands on the two straps of its own net.
These landings, 1.6 um by 16 um, are the supply nets' block pins. The power grid stage writes them to
``build/cetus_urpf/pdn/bumps.txt`` (bump, net, layer and landing centre), from which the sign-off configuration can
name the power sources.

Track share
-----------

A track counts as taken where a strap, widened by the layer's spacing, covers it. Over the whole core the straps
take these shares of the tracks. M3 and M4 carry only the via landings where the rails meet the M5 straps.

.. list-table:: Share of core tracks under straps (run U1)
   :header-rows: 1

   * - layer
     - tracks
     - taken
     - share
   * - M2
     - 7,771
     - 1,111
     - 14.3%
   * - M3
     - 4,134
     - 0
     - 0%
   * - M4
     - 6,244
     - 0
     - 0%
   * - M5
     - 3,100
     - 196
     - 6.3%
   * - M6
     - 4,683
     - 616
     - 13.2%
   * - M7
     - 2,326
     - 266
     - 11.4%

The share of tracks that the straps take in the port band, and the grid as strengthened after run U1, are in the
Cetus-URPF power grid note.

Scan chains
===========

The scan swap follows the floorplan. Each ``DFFHQNx*`` is rebuilt under its own name as the ``SDFHx*`` of the same
drive, its ``SE`` on ``scan_en``. ``SDFHx*`` has only ``QN``, so each chain inverts at every flop. After global
placement the ``core_clk`` flops are cut into 15 vertical slices of equal count, west to east. Each chain starts at
its ``scan_in`` pin, runs south through the west half of its slice and returns north through the east half to its
``scan_out`` pin. The ``apb_clk`` flops form chain 15 in the same way. A synchronizer's first stage is never the
last flop of a chain. The buffers that tied ``scan_out`` low in the RTL, and their tie cell, are removed.
``scan_en`` gets its buffer tree from the repair after stitching.

.. list-table:: Chains (run U1)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``core_clk``
     - 367 or 368
   * - 15
     - ``apb_clk``
     - 299

The placement stage lists every chain in shift order in ``build/cetus_urpf/place/scan_chains.txt``.

Placement and routing
=====================

Placement runs timing-driven at a target density of 0.6 with ideal clocks, then stitches the chains, repairs
slew, capacitance and setup at the slow corner, and legalizes. The picture of the placed design
(``build/cetus_urpf/place/cetus_urpf.png``, run U1) shows the lane logic along the pin edges of the channels from
the result up to L3, the port logic filling the band under both bitmaps and the centre strip's south end, the
update engine around the middle of the strip, and few cells in the upper part of the strip. The channels beside L1
and L2 stay nearly empty, since the hops there are short and the write-data bus only passes through.

The tree stage buffers every port, builds both trees, hangs the macro clock pins on the register tree and repairs
setup and hold at both corners with a 10 ps hold margin. The route stage routes globally, repairs once more on the
global routes, then routes in detail with eight threads and fills the rows. The post-route repair stage extracts
the routed layout and repairs it only where a figure falls below the margins of the specification's timing budget
(it found nothing to repair from run S5 on). The final stage writes the database and netlist, OpenROAD extracts
the final DEF with the kit's cut resistances, and both modes are timed at both corners. Setup is at the slow corner
(SS) and hold at the fast one (FF). The table below is from run U1, before the repair stage and the OpenROAD
extraction were added. Release 1.1 does not run the stages up to routing. Its functional ECO stage (see Release 1.1
ECO below) starts from release 1.0's final database, and the post-route repair and final stages then run on its
result.

.. list-table:: Stage figures (run U1)
   :header-rows: 1

   * - stage
     - cells (SLVT)
     - utilization
     - setup WNS, TNS (ps)
     - hold (ps)
     - routing
   * - placement
     - 20,730 (298)
     - 53.4%
     - +70.0, 0
     -
     - global estimate 9.9% of M2 to M7, no overflow
   * - clock trees
     - 24,295 (304)
     - 54.2%
     - +33.9, 0
     - +10.0
     -
   * - global route
     - 25,738 (313)
     - 54.5%
     - +29.2, 0
     - +10.0 (-5.9 before repair)
     - 10.2% of M2 to M7, no overflow
   * - detailed route
     - 25,738 (313)
     - 54.5%
     -
     -
     - 0 violations, no antenna violations (the kit states no rules)
   * - final, func
     - 25,738 (313)
     - 54.5%
     - +33.7, 0
     - +9.1
     - 384,796 um of wire, 278,849 vias
   * - final, shift
     -
     -
     - +1,329.6, 0
     - +9.1
     -

Utilization counts cells and macros over the core, taps and fill left out. The tree stage adds 2,633 hold
buffers, and the repair on global routes 1,442 more for 227 endpoints, mostly scan and register inputs, that the
global routes brought under the margin. Of the 4,075 hold buffers, 2,214 lie in chains that end at a scan input,
where neighbouring flops of a chain pass their bit over a short wire, and 256 in chains that end at a macro pin.
Detailed routing starts from 2,092 violations, mostly M2 spacing, and ends clean after nine passes.

By the tree builder's estimate the trees are balanced: ``core_clk`` reaches its 5,514 sinks in 234.1 to
248.3 ps (14.2 ps of skew) and ``apb_clk`` its 299 in 188.7 to 194.1 ps. The macros' clock chains of one to three
buffers land them between 225.6 and 257.0 ps, against the registers' mean of 233.2 ps.

The tightest spot of the global routes is at the bottom of lane 0's L3 pin edge (47.9, 132.2), where L3's read
data meets L4's address at 119% of what detailed routing can fill, with 0.6% of the die over 100%. It routes clean.
From the tree stage on, the worst setup paths start at a pipe's valid input and end in its queue or window:
``req0_valid`` to ``u_ingress0.entry_port[1][5]`` (+33.9 ps at the tree stage) and ``req1_valid`` to
``u_window1.entry_accepted_q[2]`` (+33.7 ps after extraction). Before the tree the worst path was lane 1's L3 read
data to ``u_lane1.u_l3.leaf_low_q[3]`` (+70.0 ps). The worst hold path after extraction ends at a scan input,
``u_lane0.g_route[10].route_q[1]/SI``, at +9.1 ps.

The final picture (``build/cetus_urpf/final/cetus_urpf.png``, run U1) shows dense vertical wiring down both
channels, where the write-data bus runs to all seven macros of a lane, and wires over every macro, among them the
nets of the pins beside the result memories and above L1 and L2.

Sign-off on run U1 (slack, electrical, clocks, placement, macros, routing and antenna) passed every item it ran:
setup +35.3 ps at SS, hold +8.4 ps at FF (``req3_tag[7]`` to ``u_ingress3.entry_tag[0][7]``), port skew 26.2 ps
against its 40 ps limit, 0 router violations, and 55.0% utilization (cells, taps and macros) over a core of
44,603 um2. The kit states no antenna rules, so the antenna check does not apply. Hold at FF stays above 5 ps, so
no hold repair is run after detailed routing.

Release 1.1 ECO
===============

Release 1.1 is built into release 1.0's routed layout instead of being placed and routed anew. The functional ECO
stage (``flow/eco_functional.tcl``, ``make eco1-functional``) opens release 1.0's final database, carries out the
plan of the change and writes its result to ``build/cetus_urpf_eco1/functional``. The Cetus-URPF specification,
Release 1.1 build, derives the plan and the ECO's targets. Figures in this section come from run D1, the ECO
built with ``make eco1-final`` on commit ``04378e3``.

Every cell of release 1.0's database is a start cell. The stage takes out the fill (it fills the rows again at the
end), records the place and orientation of every start cell, and locks the start cells whenever it legalizes, so
legalization moves only new cells. The outline, pins, macros and clock tree stay as they are, and the ECO's frozen
table holds them and the placement to release 1.0's final DEF. The plan adds 595 cells, 549 of logic and the 46 new
registers. A new register on a clock gate that clocks at most 16 registers starts at the centre of those
registers, because the gate drives them all on one leaf net, which must stay within the clock slew limit. This
puts the restored best registers of each lane among the L4 stage's own three best registers. Every other new cell
starts at the mean position of the cells it connects to, recomputed over eight passes so that new cells also pull
on each other. Legalization then finds each new cell a free site among the locked ones. It moved
``u_lane0.default_match12_q`` farthest, 13.5 um.

The plan had placed the restored best registers beside the result memory's address pins (design review, finding
C3). In an earlier build of this stage they went 11 to 22 um from the L4 stage's clock gate, whose one leaf net
then reached eleven sinks, and sign-off's clock check read 93.3 ps of slew at TT on
``u_lane0.u_l4.out_best[9]/CLK`` against the 60 ps limit, on 22 pins in both lanes. Placed among their
neighbours on that leaf, they meet the limit. Finding C3's concern, the load on the L4 add's nets to the result
memory's address, is covered by the before-and-after report of those paths in run D1.

No clock gate or tree buffer is added. Each new register joins the clock leaf net of the nearest register of its
own module on the same clock branch, and takes that register's scan enable net. In release 1.0 the leaf of
``out_best[0]`` to ``out_best[2]`` drove just those three registers, and in each lane it now also drives the eight
restored best registers beside them. Repair met its margins with the tree as it is.

Each new register is stitched into a ``core_clk`` chain right after a nearby register of its module. Among the
eight nearest such places, the chain that has taken the fewest new registers so far gets it. The 46 registers went
into nine chains (23 into chains 0 to 4 of lane 0 and 23 into chains 9 to 13 of lane 1), at most eight into one.
Chains 0 to 14 then hold 367 to 376 flops, 2.4% apart, within the 5% that the floorplan check allows between
them. That check reads release 1.0's placed design and never sees these chains, but the scan shift check
traces them on the ECO's final netlist. The stage writes the new chain list, which the ECO's checks and hand-off
read in place of the placement stage's.

Once the changed endpoints are connected to their new cones, logic that drives nothing any more is removed,
working back from the old nets (27 cells). Registers, clock gates, macros, port buffers and dont_touch cells
always stay. Only the nets whose pins changed lose their wires, and they are routed incrementally, first globally
and then in detail, around the routes of all other nets. The first route took 1,426 nets, and detailed routing
cleared its 753 first-pass violations in eight passes.

Repair then runs in rounds. Each round extracts the routed layout and times both modes at SS and FF, as the
post-route repair stage does. It repairs wherever setup falls below 5 ps, hold below 3 ps, or slew or capacitance
comes within 12% of its limit, a little above that stage's 4 ps, 2 ps and 10%. The start cells are dont_touch
during the repair and locked while the new buffers are legalized, so only new cells are sized and new buffers go
on the nets around them. The changed nets are routed again after each round. The stage fails if three rounds of
repair leave a figure below its margin.

.. list-table:: Repair rounds (run D1)
   :header-rows: 1
   :widths: 8 14 14 14 14 36

   * - round
     - setup (ps)
     - hold (ps)
     - slew left
     - capacitance left
     - repair
   * - 1
     - -295.1
     - -22.8
     - -26.3%
     - 87.9%
     - 5 buffers and 4 cells sized for slew, 112 cells sized for setup, 98 hold buffers and 4 cells sized for hold
   * - 2
     - -14.6
     - +9.4
     - 21.8%
     - 87.9%
     - 71 buffers and 6 cells sized for setup, 20 hold buffers
   * - 3
     - +29.3
     - +9.4
     - 17.0%
     - 87.9%
     - none

Setup and hold are the worst of both modes at both corners. Even as dont_touch, a start cell can be nudged by a site
when repair puts a buffer beside it. In an earlier build the setup repair of round 2 did this to ``_29127_`` and
``rebuffer1066``, and sign-off's frozen check failed on them. In run D1 it moved ``hold5857``. After every step that
may move cells, the stage compares each start cell with its recorded place and puts back any that moved, before the
new cells are legalized around them. At its end the stage fails if a start cell is still moved.

The post-route repair stage then ran on the ECO's database as on release 1.0's. It found every figure within its
margins (setup +26.7 ps at SS, hold +9.4 ps at FF, 22.0% of the slew limit and 87.9% of the capacitance limit left)
and kept the database as it is. The final stage, the extraction and the hand-off views follow as in release 1.0.

Release 1.2 ECO
===============

Release 1.2 is built into release 1.1's routed layout by the timing ECO stage (``flow/eco_timing.tcl``, ``make
eco2-timing``), which writes to ``build/cetus_urpf_eco2/timing``. The Cetus-URPF specification, Release 1.2 build,
gives the change and its targets, and run D2 (commit ``e377f24``) the figures of this section.

Every cell of release 1.1's database is a start cell and is locked whenever the stage legalizes. The cells that
move are the eight restored best registers of each lane and the release 1.1 cone cells that feed only them (16 in
lane 0, 21 in lane 1). The new cells are the two gates, 59 isolation buffers, 47 clones of L4 add cells and five
copies of launch registers. Each buffer and register copy starts on its register, each clone and cone cell at the
mean of the cells it connects to, over eight passes, and each lane's registers and their gate together at the
middle of the registers' own means. In the final layout lane 0's registers lie within 2.9 by 2.1 um around (41,
88) um and lane 1's within 1.5 by 1.3 um around (116, 92) um, each with its gate. Their leaves read 23.3 and 21.1
ps of slew at TT, and the old gates' leaves, now with three sinks, 17.2 and 16.4 ps.

The new gate's clock input is one more sink on the leaf that feeds ``u_out_gate``. The copies of launch registers
are more sinks on the L4 stage's count leaf, whose route then changes. This moved lane 0's worst launch clock 2.4
ps later, and that is part of lane 0's miss of its address aim (run D2).

The stage routes only the changed nets, 299 of them, with the nets that release 1.1's address-path
buffers gave back at double spacing (a non-default rule of the stage's own), since at the normal spacing they came
out with up to 1 fF more wire capacitance than in release 1.0. The first repair round met every margin, so the
stage repaired nothing, and the post-route repair stage kept the database as it was.

Release 1.3, the 1.4 GHz grade
==============================

The grade is placed and routed afresh (``make grade-final``, ``build/cetus_urpf_1400``), with the floorplan script
above and one setting: ``CORE_OUTLINE=148.824x299.700``, release 1.2's core. The script prints the outline that it
would have sized from the grade's cells beside the one it was given, refuses a core off the site and row grid, and
builds the die with the same 1.08 um margin, so the die (150.984 by 301.860 um), the rows, the macro places, which
the script derives from the core, and the pins are release 1.2's. In run K4 the script's own sizing gave the same
core, since the grade's synthesized netlist is release 1.1's (3,532.6 um2 after scan). No path or congestion
report of the grade called for another macro or pin place: the worst paths of runs K1 to K4 lie inside the L4 stage
and on the pipe inputs, not on wires between macros. Placement's congestion estimate put 0.6% of the die above
what detailed routing can fill (at most 117%, in the centre strip at (89, 26) um), and detailed routing ended with
no violation, as sign-off's routing check found (run K4).

The grade's power grid stage takes two more settings (``PDN_M8_DIVISOR=5``, ``PDN_M9_QUARTER_PAIRS=1``) that add M8
and M9 straps, which the Cetus-URPF power grid note describes. M1 to M7 and the macros' grids are release 1.0's, so
rows, taps and track shares are unchanged. The placement stage runs the Vt step (``SLVT_GROUPS``, ``VT_SLACK=60``)
before its timing repair. The clock tree, routing, post-route repair and final stages are release 1.0's, unchanged.
The floorplan and pins check passes on the grade's placed design at 53.5% utilization.

Checks
======

``scripts/check_floorplan.py`` (``make check-floorplan``) reads the placed DEF, the cells' and macros' LEF views,
the chain list and the flow scripts, and fails on a missing file or a statement it cannot parse. It checks:

* the outline's height over width (2 within 0.5%), rows that reach every edge of the core (the die inset by the
  floorplan's margin), and the utilization of cells and macros over the core (52% to 56%, which leaves room for
  the buffers that placement repair adds to the 53% start);
* the 14 macros by name and master: inside the core, in their lane's half, every one upright (N, FN, S or FS),
  pin edges facing the channel with the address group at the expected end, the outer column (result, root, L1)
  and the inner column (bitmap, L4, L3, L2) in order from south to north, the outer column flush with the lane's
  side and the inner one in line, channels at least 20 um wide and free of macros over the die's full height,
  macros at least a keep-out apart, and no cell inside a keep-out;
* every pipe pin on the south edge in the order above, the APB, reset and scan pins on the north edge, no pins on
  the other edges, and supply pins on M8 or M9 only;
* routing layers: ``set_routing_layers`` in the flow ends at M7, M8 and M9 carry only the supply nets, and no
  signal net is routed above M7;
* scan: it traces each chain from ``scan_in`` to ``scan_out`` through ``SI`` and ``QN`` (and any buffers), finds
  every flop's clock through its clock gate, and requires that every flop is a scan flop in exactly one chain,
  that chains 0 to 14 hold only ``core_clk`` flops within 5% of each other in length, that chain 15 holds only
  ``apb_clk`` flops, that no chain ends on a synchronizer's first stage, and that the flow's chain list matches the
  traced chains.

Run U1's placed design passes every check. The placed DEF of the earlier floorplan, with its turned result and
bitmap memories, fails seven: upright macros, pin edges and column order in both lanes, and both channels. A copy
of run U1's DEF with lane 0's L3 flipped to FN fails the lane 0 pin edges, and a trial run of this floorplan in
which tapcell alone had cut the rows fails the row extent.

Release 1.4: the square floorplan
=================================

The square derivative is placed and routed afresh (``make square-final``, ``build/cetus_urpf_square``) with its own
floorplan script, ``square/floorplan.tcl``, on a core given as ``CORE_OUTLINE=211.140x211.140``. That is 782 rows,
211.140 um a side inside the 1.08 um margin, so the die is 213.300 um square (45,497 um2) and the starting
utilization is 53.09%. The Cetus-URPF specification, Release 1.4 build, derives the outline, the arrangement and
the width table. The macro places and pins below are from run W2, the build that was signed off, and the densities
of the first placement from run W1.

Lane 0 takes the north half and lane 1 the south half, and the address end of every node, result and bitmap memory
faces the middle band between them. From west to east the core holds the port band, the two roots side by side, and
then in each half L1, L2, L3, L4 and the result, with the bitmap a halo beyond the result towards the core's edge.
Lane 0's root hangs from the north edge with its pins facing the port band and its address group at its south end,
and lane 1's stands on the south edge with its pins facing channel 1 and its address group at its north end. The
node memories and the results stand level with each other at the middle band, the node memories reaching the core's
north or south edge. As in release 1.0, the script finds each macro by master name and instance path, keeps the
upright orientation that puts its pins on the wanted edge with the address group at the wanted end, and places it on
the M4 tracks.

.. list-table:: Macros of release 1.4 (run W2)
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
     - pin edge, address end
   * - lane 0 root
     - FS (MX)
     - 27.980 to 48.310
     - 45.584 to 212.184
     - west, south
   * - lane 1 root
     - FN (MY)
     - 50.310 to 70.640
     - 1.104 to 167.704
     - east, north
   * - lane 0 L1
     - FS (MX)
     - 88.640 to 105.360
     - 128.184 to 212.184
     - west, south
   * - lane 0 L2
     - S (R180)
     - 107.360 to 124.080
     - 128.184 to 212.184
     - east, south
   * - lane 0 L3
     - FS (MX)
     - 142.080 to 158.800
     - 128.184 to 212.184
     - west, south
   * - lane 0 L4
     - S (R180)
     - 160.800 to 177.520
     - 128.184 to 212.184
     - east, south
   * - lane 0 result
     - FS (MX)
     - 195.500 to 212.220
     - 128.184 to 170.184
     - west, south
   * - lane 0 bitmap
     - FS (MX)
     - 195.500 to 212.220
     - 172.200 to 193.800
     - west, south
   * - lane 1 L1
     - N (R0)
     - 88.640 to 105.360
     - 1.104 to 85.104
     - west, north
   * - lane 1 L2
     - FN (MY)
     - 107.360 to 124.080
     - 1.104 to 85.104
     - east, north
   * - lane 1 L3
     - N (R0)
     - 142.080 to 158.800
     - 1.104 to 85.104
     - west, north
   * - lane 1 L4
     - FN (MY)
     - 160.800 to 177.520
     - 1.104 to 85.104
     - east, north
   * - lane 1 result
     - N (R0)
     - 195.500 to 212.220
     - 43.104 to 85.104
     - west, north
   * - lane 1 bitmap
     - N (R0)
     - 195.500 to 212.220
     - 19.488 to 41.088
     - west, north

Channels and keep-outs
----------------------

The columns follow the width table of the specification. The port band runs from the core's west edge to x =
25.980 um, 24.9 um of rows over the core's full height, and a 2 um keep-out separates it from lane 0's root. The
roots stand a keep-out apart, as do L1 and L2 and L3 and L4. Channel 1 (x = 70.640 to 88.640 um) and channel 2
(124.080 to 142.080 um) are 18.000 um wide, and channel 3 (177.520 to 195.500 um) takes the 17.980 um that the
outline leaves, since the result column stands flush with the core's east edge. The script stops if the third
channel ends up more than 0.1 um off the others. The middle band runs from y = 85.104 to 128.184 um, 43.08 um
between the lanes' macros and about 39 um of rows inside their keep-outs. Two pockets of rows lie beside the roots,
under lane 0's root (up to y = 43.584 um) and over lane 1's root (from y = 169.704 um), and the east corners beyond
the bitmaps hold rows only.

A macro that the track snap takes out of its span is stepped back by whole M4 track pitches (0.048 um). The
bitmap is stepped out of its result's halo the same way, which leaves 2.016 um between them, and the script stops
with an error if it stays inside. In one build of run W2 the snap had left each bitmap 0.032 um inside that halo,
and the floorplan check failed it. The rows are cut a keep-out's width around every macro before the taps go in,
and the taps stand at most 25 um apart in each row, as in release 1.0.

Pins
----

The 245 pipe pins and ``core_clk`` stand on the west edge and the 121 APB, reset, ``scan_en`` and scan pins on the
east edge, none on the north and south edges. Each pin is an M4 shape, 0.192 um deep and 0.024 um wide, touching
the die's edge on a horizontal M4 track. The pins are spread evenly over the core's height less 2 um at each end, a
mean 0.846 um apart on the west edge and 1.712 um on the east. Both edges read from north to south in the order
that release 1.2's south and north edges read from west to east, so ``core_clk`` lands in the middle of the west
edge (y = 106.668 um), where the clock tree is rooted. The Cetus-URPF integration notes, Release 1.4, give the pin
map.

Where the logic went
--------------------

The first placement (run W1) read the cell density of each region:

.. list-table:: Cell density by region at placement (run W1)
   :header-rows: 1

   * - region
     - density
     - note
   * - port band (24.9 um)
     - 9.6%
     - 2,972 cells, 12 of them of the windows
   * - pocket under lane 0's root
     - 1.4%
     -
   * - pocket over lane 1's root
     - 4.7%
     -
   * - channel 1
     - 31.4%
     - 1,463 window cells
   * - channel 2
     - 15.5%
     -
   * - channel 3
     - 9.1%
     -
   * - middle band
     - 22.2%
     - 910 window cells

In run W1 the windows' 2,396 cells left the port band for channel 1 and the middle band, the move that the
specification had foreseen, but the pipe input group kept +80.4 ps, so the accept decode stayed where it is. In run
W2's placed design the same cells stand in the port band (about 1,710) and in the pocket under lane 0's root (about
630), as read from its DEF. In that layout the ingress registers are all in the port band, most of the lanes'
registers lie in the three channels, and the update engine's registers lie in the middle band, between the two
lanes' L3 and L4 memories (x = 143 to 172 um).

Checks of the square
--------------------

The floorplan and pins check takes the square's own targets (``make square-check-floorplan`` on the placed design,
and the project's checks on the final stage). It reads the settings of the derivative's floorplan script and holds
the outline's height over width (1 within 0.5%), rows that reach every edge of the core, the utilization window of
52% to 56%, lane 0 in the north half and lane 1 in the south, lane 0's root on the north edge and lane 1's on the
south edge east of it, the column order from west to east, the port band, keep-outs and channels of the width table
(within 0.1 um, each free of macros), the macros' halo, upright orientations with each pin edge and address end, the
west and east pin order on M4, and the chains in horizontal slices from north to south. On run W2's final stage
every item passed. The check was seen to fail on a copy of the placed design with lane 0's L3 moved across the
middle band (the Cetus-URPF project checks, Release 1.4). Release 1.0's targets, in Checks above, stay as they are.
