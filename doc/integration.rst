=============================
Cetus-URPF integration notes
=============================

Cetus-URPF is delivered as a flat ASAP7 hard macro, 150.984 um wide and 301.860 um tall. The four pipe ports and
``core_clk`` sit on the south edge, which faces the chip's central ingress channel, and the APB port, the resets and
the scan ports sit on the north edge. The block takes its supply from 18 package bumps above it and uses M8 and M9
for power alone. Chip integration receives the GDS, the final netlist, the constraints and the Cetus-URPF power
grid note, and ``make handoff`` builds these views and the others that integration needs.

Release 1.0 (commit ``42fdc3c``, run S7) has the netlist and final DEF of run S4 of the Cetus-URPF runs (``make
signoff`` at commit ``ffae3d1``), rebuilt from an empty build, and its sign-off figures equal those of run S5 on
S4's layout. Release 1.1 is built on that layout, release 1.2 on release 1.1's, and release 1.5, which replaces
release 1.2 as the 1.25 GHz product, on release 1.2's (see Release 1.5). Release 1.4 is a square derivative of
release 1.2 for a second chip, with its own outline, pins and bumps (see Release 1.4, the square derivative). What
the ports do is specified in the Cetus-URPF interface.

Release 1.1
===========

Release 1.1 changes what mode 3 checks and adds one register. A request in mode 3 now passes when its result is
valid, unless its walk ended on the default route's leaf while the default-route register is enabled. This is the
loose check that does not count the default route. Release 1.0 checked mode 3 as strict, so traffic sent in mode 3
can get different verdicts. Modes 0 to 2, ``rsp<p>_hit``, the latency and the throughput are unchanged.

The register is table target 7. Software gives the default route a leaf index of its own and writes that index,
with the enable, to target 7. One write command sets the copies in both lanes, and a read command returns the
copy of the lane named in TARGET[8], so each lane is read back on its own. The Cetus-URPF interface, Registers,
gives the layout and the commands.

The register has no reset and is unknown after power-up, like the tables. Bring-up must write target 7, with the
rest of the table, before the first request in mode 3. A core reset and an APB reset both leave the register as it
is, so software need not write it again after either reset.

Release 1.1 is built as an ECO on release 1.0's routed layout, as the Cetus-URPF specification, Release 1.1 build,
describes. Its hand-off views therefore come from the ECO's own final stage, while those of release 1.0 still
come from release 1.0's (see Hand-off views).

Release 1.2
===========

Release 1.2 changes no function, port, pin or timing budget. It is a timing ECO on release 1.1's routed layout (the
Cetus-URPF specification, Release 1.2 build): the restored best registers of each L4 stage get a clock gate of
their own, and the loads of their cones leave the paths into the result memories' address pins. Its netlist holds
five copies of launch registers and a second L4 output gate in each lane, which the chip's equivalence check must
accept as copies. The bring-up rule of release 1.1 stands. Its hand-off views come from its own final stage.
Unless another run is named, the figures in these notes are those of release 1.2 from run D2, which signed off the
ECO at commit ``e377f24``, and from the project's checks on its final stage. Where a figure is release 1.1's, from
run D1, the notes say so.

Release 1.5
===========

Release 1.5 replaces release 1.2 as the 1.25 GHz product. It changes no function, port, pin, outline, bump or
timing budget, and release 1.3 stays a drop-in for it. It is a metal-only ECO on release 1.2's final layout (the
Cetus-URPF specification, Release 1.5 build) that stitches release 1.2's five copies of launch registers into the
scan chains, so that every flop is in a chain again. No cell was added, removed, moved or resized, fill included,
and ten nets were routed again. Its hand-off views come from its own final stage (``make eco3-handoff``).

The equivalence rule for the copies changes. Each copy (``eco2_launch_1`` to ``_5``) has its register's data,
clock and scan enable, and now sits just ahead of its register in the chain, so the two differ in their scan
input. With ``scan_en`` held at 0 they load the same value at every edge, and the chip's equivalence check must
accept each as a copy of its register under that constant.

Masks. The base layers and every layer from V5 up (V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad) are release 1.2's,
as sign-off's frozen check on run S16 confirms. The ten routes use M1 to M5 and the cuts V1 to V4, so only the masks
of M1, V1, M2, V2, M3, V3, M4, V4 and M5 change. V0 and the device layers do not change.

.. list-table:: Chains of release 1.5 that differ from release 1.2's (run S16)
   :header-rows: 1

   * - chain
     - copies stitched in
     - flops, release 1.2
     - flops, release 1.5
     - ``scan_out`` against ``scan_in``, release 1.5
   * - 2
     - ``eco2_launch_1``, ``eco2_launch_2``
     - 370
     - 372
     - true, as in release 1.2
   * - 12
     - ``eco2_launch_3``, ``eco2_launch_5``
     - 370
     - 372
     - true, as in release 1.2
   * - 13
     - ``eco2_launch_4``
     - 376
     - 377
     - inverted, where release 1.2's was true

The other 13 chains are release 1.2's, and the chains now hold all 5,864 flops. The figures in these notes are
release 1.2's unless this section gives release 1.5's. Run S16's sign-off figures are in the Cetus-URPF runs.

Release 1.3, the 1.4 GHz grade
==============================

Release 1.3 is a faster grade of release 1.2 for parts whose core clock runs at 1.4 GHz (714 ps). It has release
1.2's function, ports, pins, pin order, outline and bump array, so the chip takes its views in place of release
1.2's and changes nothing else. Its layout is a fresh run of the flow in release 1.2's outline, not an ECO (the
Cetus-URPF specification, Release 1.3 build), so its cells, wires and clock tree are its own. The bring-up rule of
release 1.1 stands. Its hand-off views come from its own final stage, in ``build/cetus_urpf_1400/handoff/``, and
its figures below are those of run K4, which signed it off at commit ``62eb4d7``, and of the hand-off views timed
alone (run H5).

.. list-table:: The two grades side by side (release 1.2: run D2; release 1.3: runs K4 and H5)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.2, 1.25 GHz
     - release 1.3, 1.4 GHz
   * - ``core_clk`` period, functional mode; scan shift
     - 800 ps; 10 ns
     - 714 ps; 10 ns
   * - ``apb_clk``
     - 10 ns
     - 10 ns
   * - pipe port budgets outside the block
     - 420 ps in, 380 ps out
     - 420 ps in, 380 ps out
   * - setup at SS, hold at FF (inside the block)
     - +40.3 ps, +9.2 ps
     - +24.7 ps, +8.3 ps
   * - ``core_clk`` insertion SS, TT, FF
     - 230.9, 172.2, 139.1 ps
     - 254.1, 188.9, 153.1 ps
   * - ``apb_clk`` insertion SS, TT, FF
     - 176.4, 135.3, 112.0 ps
     - 178.1, 136.5, 112.9 ps
   * - pipe-port register skew (sign-off)
     - 26.3 ps
     - 14.9 ps
   * - worst clock slew at TT
     - 57.7 ps
     - 37.7 ps
   * - power over the workload's window, TT
     - 93.53 mW
     - 103.89 mW, of which 83.33 mW in the macros and 1.87 mW leakage
   * - supply current at 0.7 V
     - about 134 mA
     - about 148 mA
   * - worst static drop VDD, VSS (limit 2.4%)
     - 1.65%, 2.20%
     - 1.64%, 1.96%
   * - throughput at the ports
     - 2 lookups a cycle, 2.42 G lookups/s outside reserved cycles
     - 2 lookups a cycle, 2.71 G lookups/s outside reserved cycles
   * - latency
     - 24 cycles (30.0 ns)
     - 24 cycles (17.1 ns)
   * - die, signal pins, bumps
     - 150.984 x 301.860 um, 366 signal pins, 18 bumps
     - the same, shape for shape (sign-off's frozen check against release 1.2)
   * - SLVT share of instances
     - 2.1%
     - 9.5%

The grade's hand-off SDCs have the core clock at 714 ps and the six bounds of one core period at 714 ps (the raw
resets and the command handshake's crossings); the port budgets, the APB and scan shift constraints are release
1.2's. Its timing models must be used with a 714 ps core clock. The grade's grid adds M8 and M9 straps, so its LEF
has the supply pins of release 1.2 and, beside them, the ends of the added M9 straps at the north and south edges;
its bump landings are release 1.2's. Its netlist has none of release 1.2's register copies, clones or second L4
gate: it is release 1.1's synthesized netlist laid out again, so the chip's equivalence check needs no copy rule
for it.

Release 1.4, the square derivative
==================================

Release 1.4 is a derivative of release 1.2 for a second chip, which places the block at the east end of its ingress
channel in a square slot. Its function, ports, port names, clocks, constraints at 1.25 GHz (800 ps) and port budgets
are release 1.2's, and so is the bring-up rule of release 1.1. Its outline, pins and bumps differ by design, so it
is not a drop-in for release 1.2. The die is 213.300 um square, the pipe ports and ``core_clk`` stand on the west
edge, which faces the channel, and APB, the resets and scan on the east edge. Its layout is a fresh run of the flow
on release 1.1's synthesized netlist (the Cetus-URPF specification, Release 1.4 build). Its figures below are those
of run W2, which signed it off on the design files of commit ``1f0bfd3``, and release 1.2's those of run D2 and, for
the pin positions, run S4.

.. list-table:: Release 1.4 beside release 1.2 (release 1.2: runs S4 and D2; release 1.4: run W2)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.2
     - release 1.4, square
   * - die
     - 150.984 x 301.860 um
     - 213.300 x 213.300 um
   * - pipe ports and ``core_clk``
     - south edge, west to east
     - west edge, north to south
   * - APB, resets, ``scan_en`` and scan
     - north edge, west to east
     - east edge, north to south
   * - signal pins
     - 366 on M5, each 0.024 um wide and 0.192 um long
     - 366 on M4, each 0.192 um deep and 0.024 um wide
   * - mean pin pitch, pipe edge and control edge
     - 0.591 um, 1.197 um
     - 0.846 um, 1.712 um
   * - bumps
     - 3 x 6, 9 a rail
     - 4 x 4, 8 a rail
   * - setup at SS, hold at FF (inside the block)
     - +40.3 ps, +9.2 ps
     - +45.9 ps, +6.7 ps
   * - ``core_clk`` insertion SS, TT, FF
     - 230.9, 172.2, 139.1 ps
     - 241.0, 180.2, 145.6 ps
   * - ``apb_clk`` insertion SS, TT, FF
     - 176.4, 135.3, 112.0 ps
     - 191.7, 146.0, 119.7 ps
   * - pipe-port register spread SS, TT, FF (sign-off)
     - 26.3, 23.7, 22.6 ps
     - 15.9, 12.7, 11.7 ps
   * - worst clock slew at TT
     - 57.7 ps
     - 30.0 ps
   * - power over the workload's window, TT
     - 93.53 mW
     - 93.79 mW, of which 74.59 mW in the macros and 1.86 mW leakage
   * - worst static drop VDD, VSS (limit 2.4%)
     - 1.65%, 2.20%
     - 1.72%, 1.75%
   * - SLVT share of instances
     - 2.1%
     - 5.1%

The hold that the chip must give at the pipe inputs and at ``scan_in`` of chains 0 to 14 is the ``core_clk``
insertion above, and at the APB inputs and ``scan_in[15]`` the ``apb_clk`` insertion, as Port timing explains for
release 1.2. The derivative's worst hold path at FF is an APB input, ``apb_pwdata[23]`` into a staging register, with
+6.7 ps beyond the 8 ps of hold uncertainty (release 1.2: +19.2 ps on the APB inputs). The chip should not count on
it.

Pin map
-------

Both edges keep release 1.2's sequence, turned a quarter clockwise: the west edge reads from north to south as
release 1.2's south edge reads from west to east, and the east edge from north to south as its north edge from west
to east. Within each group the ports stand in release 1.2's order (``req<p>_valid``, ``ready``, ``addr``, ``port``,
``mode``, ``tag``, then ``rsp<p>_valid``, ``tag``, ``pass``, ``hit``), and every bus runs LSB first from north to
south. The pins are spread evenly over the core's height less 2 um at each end and touch the die's edge, at x = 0
to 0.192 um on the west edge and x = 213.108 to 213.300 um on the east edge. The north and south edges have no
pins.

.. list-table:: West edge, north to south, y of the pin centres in um (run W2), beside release 1.2's south edge (run S4)
   :header-rows: 1
   :widths: 46 8 23 23

   * - ports
     - pins
     - release 1.4, y
     - release 1.2, x
   * - pipe 0 requests, ``req0_valid`` to ``req0_tag[7]``
     - 50
     - 209.820 to 168.348
     - 3.372 to 32.364
   * - pipe 0 responses, ``rsp0_valid`` to ``rsp0_hit``
     - 11
     - 167.532 to 159.084
     - 32.940 to 38.844
   * - pipe 1 requests
     - 50
     - 158.220 to 116.796
     - 39.420 to 68.412
   * - pipe 1 responses
     - 11
     - 115.932 to 107.484
     - 68.988 to 74.892
   * - ``core_clk``
     - 1
     - 106.668
     - 75.516
   * - pipe 2 requests
     - 50
     - 105.804 to 64.380
     - 76.092 to 105.036
   * - pipe 2 responses
     - 11
     - 63.516 to 55.068
     - 105.660 to 111.564
   * - pipe 3 requests
     - 50
     - 54.252 to 12.780
     - 112.140 to 141.084
   * - pipe 3 responses
     - 11
     - 11.964 to 3.516
     - 141.708 to 147.612

For example, ``req0_addr[0]`` to ``[31]`` stand at y = 208.092 to 181.884 um, and ``rsp3_hit``, the last pin, at
y = 3.516 um. The pins are 0.816 to 0.864 um apart, since each sits on the M4 track nearest its even share of the
edge.

.. list-table:: East edge, north to south, y of the pin centres in um (run W2), beside release 1.2's north edge (run S4)
   :header-rows: 1
   :widths: 46 8 23 23

   * - ports
     - pins
     - release 1.4, y
     - release 1.2, x
   * - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[6]``, ``scan_out[6]``
     - 14
     - 209.388 to 187.116
     - 3.660 to 19.260
   * - ``core_rst_n``
     - 1
     - 185.388
     - 20.412
   * - ``scan_en``
     - 1
     - 183.708
     - 21.612
   * - ``apb_clk``
     - 1
     - 181.980
     - 22.812
   * - ``apb_rst_n``
     - 1
     - 180.252
     - 24.012
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 3
     - 178.572 to 175.116
     - 25.212 to 27.612
   * - ``apb_paddr[0]`` to ``[11]``
     - 12
     - 173.436 to 154.572
     - 28.812 to 41.964
   * - ``apb_pwdata[0]`` to ``[31]``
     - 32
     - 152.892 to 99.804
     - 43.164 to 80.268
   * - ``apb_pstrb[0]`` to ``[3]``
     - 4
     - 98.076 to 92.940
     - 81.468 to 85.068
   * - ``apb_prdata[0]`` to ``[31]``
     - 32
     - 91.260 to 38.172
     - 86.268 to 123.372
   * - ``apb_pready``, ``apb_pslverr``
     - 2
     - 36.444 to 34.764
     - 124.572 to 125.772
   * - ``scan_in[15]``, ``scan_out[15]``
     - 2
     - 33.036 to 31.308
     - 126.972 to 128.172
   * - ``scan_in[7]``, ``scan_out[7]`` to ``scan_in[14]``, ``scan_out[14]``
     - 16
     - 29.628 to 3.948
     - 129.372 to 147.324

``scan_in[c]`` stands just north of ``scan_out[c]``. The chains are stitched in horizontal slices, chain 0 in the
north and chain 14 in the south, and chain 15 holds the ``apb_clk`` flops. Chains 0, 3, 6, 9 and 12 hold 370 flops
and deliver at ``scan_out`` the bit shifted in, the other ``core_clk`` chains 371 flops and chain 15 299 flops, each
inverted. The scan shift check simulated all 16 chains on the final netlist of run W2. The rest of Scan holds as for
release 1.2.

Bumps
-----

Four columns and four rows of bumps are centred on the die at a 50 um pitch, at x and y = 31.68, 81.68, 131.68 and
181.68 um from the block's lower left corner, where release 1.2 has three columns and six rows. A bump is VDD where
its row and column numbers add up to an even number, as in release 1.2. The south-west bump is therefore VDD, and
VDD and VSS alternate along every row and column, eight bumps each. The chip's bump array must line up with these sites. The
pin order assumes that the block stands unrotated, with its west edge towards the ingress channel, and with an even
number of rows and of columns a flip about either axis would swap VDD and VSS at every site.

Each bump lands on two 2 um M9 straps of its own net under its 16 um pad. These 2 by 16 um landings are the 32
supply pins, ``VDD_bump_<row>_<column>_west`` and ``_east`` and the same for VSS. M8 and M9 carry VDD and VSS only,
and no signal is routed above M7. At 93.79 mW the supply current is about 134 mA, as in release 1.2, so each bump
carries an eighth more. The Cetus-URPF power grid note, The square derivative's grid, gives the bump table, the
straps, the track shares and the drop maps. The drop was solved with ideal supplies at the landings, so the bumps
and the package are the chip's to budget.

Views
-----

``make square-handoff`` writes the derivative's own views into ``build/cetus_urpf_square/handoff/``, with the same
file names as in Hand-off views: the GDS, the LEF, the timing models of the three corners, the final netlist, the
SPEF, the scan chain list and one SDC for each mode and corner. The LEF holds a ``CLASS BLOCK`` macro of 213.3 by
213.3 um, blocked on M1 to M9 and the threshold voltage layers over the whole die, with the 366 signal pins on M4
at the west and east edges, the 32 bump landings, and ``VDD`` and ``VSS`` at the ends of every M9 strap at the
north and south edges and of every M8 strap at the east and west edges. The GDS has the same four memory cells and
14 instances as release 1.2, at the places that the Cetus-URPF floorplan, Release 1.4, gives. The SDCs carry release
1.2's constraints, with reference pins found on the derivative's own netlist and SPEF, so they must not be mixed
with release 1.2's. ``make square-handoff-timing`` times the views alone. In run H6 every mode and corner
equals W2's sign-off within its report's 0.001 ps, setup and hold, and no session reads more slack than sign-off.

The estimates and unchecked points of release 1.2 hold for the derivative, with its own figures: sign-off's DRC
deck ran on 97 of the die's 484 windows, and 154,737 markers in 13 rules that stock blocks also break were not
judged, and the final netlist's proof against the RTL rests on random simulation for 51 of its 19,175 compare
points.

Hand-off views
==============

``make handoff`` writes the views of release 1.0 into ``build/cetus_urpf/handoff/``. It takes them from the final
stage (``build/cetus_urpf/final/``, or the folder named by ``HANDOFF_FROM``). ``make eco1-handoff`` writes the
views of release 1.1 into ``build/cetus_urpf_eco1/handoff/`` from the ECO's final stage
(``build/cetus_urpf_eco1/final/``), and ``make eco1-handoff-timing`` times them alone. ``make eco2-handoff`` and
``make eco2-handoff-timing`` do the same for release 1.2 in ``build/cetus_urpf_eco2/handoff/``, and ``make
grade-handoff`` and ``make grade-handoff-timing`` for release 1.3 in ``build/cetus_urpf_1400/handoff/``, and ``make
square-handoff`` and ``make square-handoff-timing`` for release 1.4 in ``build/cetus_urpf_square/handoff/``, and
``make eco3-handoff`` and ``make eco3-handoff-timing`` for release 1.5 in ``build/cetus_urpf_eco3/handoff/``. The
folders hold the same files, named as below. ``make signoff`` writes the six sets, each after the sign-off of its
release. Release 1.5's views replace release 1.2's as the 1.25 GHz product's, and run H7 timed them alone: every
mode and corner equals run S16's sign-off to 0.001 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - file
     - content
     - made from
   * - ``cetus_urpf.gds``
     - layout, with the cells' layouts merged in from the kit and the SRAM macros as empty cells
     - the final stage's GDS
   * - ``cetus_urpf.lef``
     - abstract: outline, pins and blockages
     - the routed database
   * - ``cetus_urpf_slow.lib``, ``cetus_urpf_fast.lib``, ``cetus_urpf_typical.lib``
     - timing models of the block, one corner each
     - the routed database and SPEF, with the functional SDC less its driving cells
   * - ``cetus_urpf.v``
     - final netlist, with taps and without fill, and no supply ports
     - the final stage's netlist
   * - ``cetus_urpf.spef``
     - extracted parasitics, with the kit's cut resistances
     - the final DEF, extracted in OpenROAD
   * - ``cetus_urpf_scan_chains.txt``
     - each scan chain's flops in shift order
     - the placement stage's stitching, and for releases 1.1 and 1.5 the ECO stage's
   * - ``cetus_urpf_func_slow.sdc``, ``_typical.sdc``, ``_fast.sdc`` and ``cetus_urpf_shift_slow.sdc``,
       ``_typical.sdc``, ``_fast.sdc``
     - constraints of the functional and scan shift modes, one file for each corner
     - the source constraints, the final netlist and the SPEF

The kit has one set of extraction rules, so one SPEF serves every corner. It is the same extraction that
sign-off makes of the final DEF, and for release 1.0 run H1 found the two files equal but for their date line.

Each hand-off SDC reads alone and sources no other file. Make writes one for each mode and corner from the source
constraints of its mode. Every port delay is given as a number together with its clock and a resolved
``-reference_pin``, the clocks are propagated, and every timing exception stands next to its reason as a comment.
The reference pin is the clock pin of the register whose clock arrival lies nearest the block's mean arrival at
that corner, and make finds it on the hand-off netlist and SPEF in the same way as sign-off. The nearest register
is a different one at each corner, so an SDC must be used only at its own corner, with that corner's cell
libraries and timing model. The port budgets are the same in the three SDCs of a mode.

.. list-table:: Hand-off SDCs and timing models by corner
   :header-rows: 1

   * - corner
     - voltage, temperature
     - timing model
     - functional mode
     - scan shift mode
   * - SS
     - 0.63 V, 100 C
     - ``cetus_urpf_slow.lib``
     - ``cetus_urpf_func_slow.sdc``
     - ``cetus_urpf_shift_slow.sdc``
   * - TT
     - 0.70 V, 25 C
     - ``cetus_urpf_typical.lib``
     - ``cetus_urpf_func_typical.sdc``
     - ``cetus_urpf_shift_typical.sdc``
   * - FF
     - 0.77 V, 0 C
     - ``cetus_urpf_fast.lib``
     - ``cetus_urpf_func_fast.sdc``
     - ``cetus_urpf_shift_fast.sdc``

The netlist ``cetus_urpf.v`` and the SPEF ``cetus_urpf.spef`` serve all three corners.

Each timing model is written in a session that loads only its own corner's cell libraries, so a fast model never
takes the slow corner's clock-to-output. The session reads the functional SDC with its ``set_driving_cell`` lines
removed, because the model would otherwise count the clock port's driver into every arc. The SRAM macros have a
typical timing view only, which serves all three corners under the SDC's 10% macro derate. There is no model of the
scan shift mode, which the chip can time from the netlist, the SPEF and the scan shift SDC of each corner.

.. list-table:: Timing models (run S4 for release 1.0, run H3 for release 1.1, run H4 for release 1.2)
   :header-rows: 1

   * - file
     - library
     - corner
     - voltage, temperature
   * - ``cetus_urpf_slow.lib``
     - ``cetus_urpf_slow``
     - SS
     - 0.63 V, 100 C
   * - ``cetus_urpf_fast.lib``
     - ``cetus_urpf_fast``
     - FF
     - 0.77 V, 0 C
   * - ``cetus_urpf_typical.lib``
     - ``cetus_urpf_typical``
     - TT
     - 0.70 V, 25 C

Pins
====

Every signal pin is on M5, 0.024 um wide and 0.192 um long, on an M5 track at the die's edge. The pins are spread
evenly over the core's width less 2 um at each end, 245 on the south edge (mean pitch 0.591 um) and 121 on the north
edge (1.197 um). The east and west edges have no pins. The positions were measured in run S4, and the frozen
checks of runs D1 and D2 found the ports, pin shapes and pin order of releases 1.1 and 1.2 unchanged.

On the south edge the pipes stand in the order in which the ingress channel delivers them: pipe 0, pipe 1,
``core_clk``, pipe 2 and pipe 3 from west to east. Each pipe has its request ports first and then its response
ports, and each bus runs LSB first from west to east. ``core_clk`` is at x = 75.516 um, in the middle of the edge,
where the clock tree is rooted.

.. list-table:: South edge, x of the pin centres in um (run S4)
   :header-rows: 1
   :widths: 7 17 6 17 17 18 18

   * - order
     - port
     - bits
     - pipe 0
     - pipe 1
     - pipe 2
     - pipe 3
   * - 1
     - ``req<p>_valid``
     - 1
     - 3.372
     - 39.420
     - 76.092
     - 112.140
   * - 2
     - ``req<p>_ready``
     - 1
     - 3.948
     - 40.044
     - 76.668
     - 112.716
   * - 3
     - ``req<p>_addr``
     - 32
     - 4.572 to 22.860
     - 40.620 to 58.956
     - 77.244 to 95.580
     - 113.340 to 131.628
   * - 4
     - ``req<p>_port``
     - 6
     - 23.484 to 26.412
     - 59.532 to 62.508
     - 96.204 to 99.132
     - 132.252 to 135.180
   * - 5
     - ``req<p>_mode``
     - 2
     - 27.036 to 27.612
     - 63.084 to 63.660
     - 99.708 to 100.332
     - 135.804 to 136.380
   * - 6
     - ``req<p>_tag``
     - 8
     - 28.188 to 32.364
     - 64.284 to 68.412
     - 100.908 to 105.036
     - 136.956 to 141.084
   * - 7
     - ``rsp<p>_valid``
     - 1
     - 32.940
     - 68.988
     - 105.660
     - 141.708
   * - 8
     - ``rsp<p>_tag``
     - 8
     - 33.516 to 37.644
     - 69.564 to 73.740
     - 106.236 to 110.364
     - 142.284 to 146.412
   * - 9
     - ``rsp<p>_pass``
     - 1
     - 38.268
     - 74.316
     - 110.940
     - 147.036
   * - 10
     - ``rsp<p>_hit``
     - 1
     - 38.844
     - 74.892
     - 111.564
     - 147.612

On the north edge the APB group, ``apb_clk`` and the resets stand in the middle, above the update engine. The scan
pins of each chain sit above the chain's slice of the die, ``scan_in[c]`` just west of ``scan_out[c]``.

.. list-table:: North edge, west to east, x of the pin centres in um (run S4)
   :header-rows: 1
   :widths: 50 10 20 20

   * - ports
     - pins
     - first
     - last
   * - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[6]``, ``scan_out[6]``
     - 14
     - 3.660
     - 19.260
   * - ``core_rst_n``
     - 1
     - 20.412
     -
   * - ``scan_en``
     - 1
     - 21.612
     -
   * - ``apb_clk``
     - 1
     - 22.812
     -
   * - ``apb_rst_n``
     - 1
     - 24.012
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 3
     - 25.212
     - 27.612
   * - ``apb_paddr[0]`` to ``[11]``
     - 12
     - 28.812
     - 41.964
   * - ``apb_pwdata[0]`` to ``[31]``
     - 32
     - 43.164
     - 80.268
   * - ``apb_pstrb[0]`` to ``[3]``
     - 4
     - 81.468
     - 85.068
   * - ``apb_prdata[0]`` to ``[31]``
     - 32
     - 86.268
     - 123.372
   * - ``apb_pready``, ``apb_pslverr``
     - 2
     - 124.572
     - 125.772
   * - ``scan_in[15]``, ``scan_out[15]``
     - 2
     - 126.972
     - 128.172
   * - ``scan_in[7]``, ``scan_out[7]`` to ``scan_in[14]``, ``scan_out[14]``
     - 16
     - 129.372
     - 147.324

As the Cetus-URPF interface, Ports, states, every pipe input feeds a register at the pin and every pipe output comes
straight from a register. The layout adds a buffer at every port.

Clocks
======

The two clocks are asynchronous to each other, and every crossing between them is inside the block, so the chip
need not relate them. Each tree is rooted at its pin. The insertion delay below is the mean arrival of the rising
edge at the block's registers, counted from the clock pin. The spread is the largest distance of a register on a
port path from that mean, over the 714 such registers of ``core_clk`` and the 294 of ``apb_clk``.

.. list-table:: Clocks (run D2, equal to run D1's)
   :header-rows: 1
   :widths: 12 18 14 14 21 21

   * - clock
     - pin
     - period, functional
     - period, scan shift
     - insertion SS, TT, FF (ps)
     - port register spread SS, TT, FF (ps)
   * - ``core_clk``
     - south, x = 75.516
     - 800 ps
     - 10 ns
     - 230.9, 172.2, 139.1
     - 26.3, 23.7, 22.6
   * - ``apb_clk``
     - north, x = 22.812
     - 10 ns
     - 10 ns
     - 176.4, 135.3, 112.0
     - 5.1, 4.4, 4.5

Sign-off bounds that spread to 40 ps on ``core_clk``. The specification holds the registers on the pipe ports
alone to 30 ps of their own mean, and the project's clock skew check found them within 10.2 ps at SS and FF. Over
all of its flops ``core_clk`` has 41.2 ps of skew at SS in that check, and the worst clock slew at a register is
57.7 ps at TT, against sign-off's limit of 60 ps. The constraints add 25 ps of setup and 8 ps of hold uncertainty
to both clocks.

Port timing
===========

The block was closed to the port budgets of the specification: 420 ps of input delay and 380 ps of output delay on
the pipe ports, and 4 ns each way on the APB ports, all outside the block. Each budget counts from the block's mean
clock arrival at its registers, not from the edge at the clock pin. In the hand-off SDCs every port delay names as
its ``-reference_pin`` the clock pin of a register whose arrival lies near that mean. The minimum delays are 0.
The constraints drive every input with a ``BUFx4_ASAP7_75t_L`` and load every output with 5 fF.

.. list-table:: Functional mode budgets and what the chip must meet (slack inside the block, run D2)
   :header-rows: 1
   :widths: 20 9 11 38 11 11

   * - ports
     - clock
     - outside, max and min
     - the chip must
     - setup slack, SS
     - hold slack, FF
   * - ``req<p>_valid``, ``addr``, ``port``, ``mode``, ``tag``
     - ``core_clk``
     - 420 ps, 0
     - bring each value to the pin within 420 ps of the block's mean clock arrival for the launching edge, and
       keep it there until the block's mean clock arrival for the edge that captures it
     - +41.5 ps
     - +16.9 ps
   * - ``req<p>_ready``, ``rsp<p>_*``
     - ``core_clk``
     - 380 ps, 0
     - capture within 380 ps of the pin, counted to the block's mean clock arrival for the capturing edge, and
       meet its own hold with outputs that change no earlier than the block's mean clock arrival
     - +209.3 ps
     - +39.7 ps
   * - ``apb_psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``
     - ``apb_clk``
     - 4 ns, 0
     - as for the pipe inputs, with 4 ns
     - +5,391 ps
     - +19.2 ps
   * - ``apb_prdata``, ``pready``, ``pslverr``
     - ``apb_clk``
     - 4 ns, 0
     - as for the pipe outputs, with 4 ns
     - +1,354 ps
     - +79.3 ps
   * - ``scan_in[0]`` to ``[14]``
     - ``core_clk``
     - 420 ps, 0
     - as for the pipe inputs
     - +99.9 ps
     - +32.2 ps
   * - ``scan_out[0]`` to ``[14]``
     - ``core_clk``
     - 380 ps, 0
     - as for the pipe outputs
     - +172.6 ps
     - +58.8 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 4 ns, 0
     - as for the APB ports
     - +5,802 ps
     - +30.5 ps
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - 
     - nothing, since each reset is asynchronous at the pin (see Resets)
     - +419.0 ps, +565.0 ps
     - 

Each slack is the worst over the group's ports in sign-off's own timing of run D2 (its per-endpoint slack
tables at SS and FF). For the resets the slack is against a bound of 800 ps from the pin to the first flop of the
reset's synchronizer, which has no hold check.

Hold at the pipe inputs needs care. An input delay of 0 at minimum means that the block takes new data to
arrive no earlier than its own mean clock arrival. The chip must therefore hold each pipe input at the pin until
that arrival after the edge at the ``core_clk`` pin.

.. list-table:: Hold time the chip must give at the block's pins, after the clock edge at the block's clock pin (run D2)
   :header-rows: 1

   * - inputs
     - SS
     - TT
     - FF
   * - pipe inputs and ``scan_in`` of chains 0 to 14 (``core_clk``)
     - 230.9 ps
     - 172.2 ps
     - 139.1 ps
   * - APB inputs and ``scan_in[15]`` (``apb_clk``)
     - 176.4 ps
     - 135.3 ps
     - 112.0 ps

Beyond the 8 ps of hold uncertainty, the pipe inputs kept 16.9 ps of hold slack at FF in runs D1 and D2 (12.3 ps
on release 1.0's layout). The chip should not count on it.

``apb_prdata`` and ``apb_pslverr`` depend in the access phase on ``apb_psel``, ``apb_penable`` and ``apb_paddr``
through gates only, so a path from the APB master through the block to the master uses both 4 ns budgets. The block's
part left 1,354 ps of slack at SS, and the worst such path runs from ``apb_paddr[6]`` to
``apb_prdata[3]``.

In scan shift every port has 4 ns each way at 10 ns on both clocks. The worst setup slack of that mode is the same
APB path, +1,354 ps at SS, and the worst hold slack is +9.2 ps at FF, inside the block.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted at any time, in either order and for any
length. Each is synchronized in its own clock domain and applied synchronously, since the scan flops have no
asynchronous reset, so a reset takes effect only while its clock runs. The logic is in reset from the third edge of
its clock after the pin falls until the third edge after it rises, give or take one edge. A pulse that covers two
edges of its clock is always seen. The rules below are those of the Cetus-URPF interface, Resets, with its sections
Core reset, APB reset and First cycle after each reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - reset
     - clock
     - while the logic is in reset
     - first access after the reset
   * - ``core_rst_n``
     - ``core_clk``
     - Every ``req<p>_ready`` and ``rsp<p>_valid`` is low. Lookups in flight are dropped and never answered, a
       table command in progress ends as aborted, and the tables and the default-route register keep their
       contents.
     - In the first ``core_clk`` cycle after the reset every ``req<p>_ready`` is high. A request held valid through
       the reset is accepted in that cycle and answered 24 cycles later. The core takes no command request that
       was already high when the reset ended until it has been low.
   * - ``apb_rst_n``
     - ``apb_clk``
     - ``apb_pready`` is low and no transfer takes effect. Every APB register returns to its reset value, and the
       tables and the default-route register are kept. Lookups go on, and a command already in the core runs to
       its end without being reported.
     - In the first ``apb_clk`` cycle after the reset ``apb_pready`` is high, and a transfer completes with its
       normal data and error response. A COMMAND write is accepted when busy is 0 and refused with
       ``apb_pslverr`` while a command from before the reset is still in the core.

Scan
====

The design is full scan, with 16 chains. Chains 0 to 14 hold the ``core_clk`` flops and chain 15 the ``apb_clk``
flops, so no chain crosses a clock domain and none needs a lockup latch. Every chain runs from ``scan_in[c]`` to
``scan_out[c]``. The scan flop has only an inverting output, so each chain inverts at every flop, and a chain of odd
length delivers at ``scan_out`` the inverse of the bit shifted in that many cycles before.

.. list-table:: Chains (run D1, which release 1.2 keeps)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 5, 7
     - ``core_clk``
     - 367
     - inverted
   * - 6, 8, 14
     - ``core_clk``
     - 368
     - true
   * - 0, 9
     - ``core_clk``
     - 369
     - inverted
   * - 2, 12
     - ``core_clk``
     - 370
     - true
   * - 1
     - ``core_clk``
     - 372
     - true
   * - 10, 11
     - ``core_clk``
     - 373
     - inverted
   * - 3, 4
     - ``core_clk``
     - 375
     - inverted
   * - 13
     - ``core_clk``
     - 376
     - true
   * - 15
     - ``apb_clk``
     - 299
     - inverted

The table gives release 1.2's chains, in which release 1.2's five register copies stand in no chain. Release 1.5
stitches them in and its chains hold all 5,864 flops (see Release 1.5 for the three chains that change). In release
1.1 the chains hold all 5,859 flops. Release 1.1 adds 46 flops to the ``core_clk`` chains, 23 in the chains of each
lane, and the ECO stage stitches them in and writes the list of every chain's flops in shift order, which ``make
eco1-handoff`` copies as ``cetus_urpf_scan_chains.txt``. In release 1.0 each ``core_clk`` chain had 367 or 368
flops, 5,813 flops in all (run S4), and ``make handoff`` copies the placement stage's list.

In the scan shift mode ``scan_en`` is 1 and both clocks run at 10 ns. ``scan_en`` is also the test enable of every
clock gate, so every gate is open and every flop takes its scan input. In the functional mode ``scan_en`` is 0.
Both SDCs hold ``scan_en`` constant, so neither times its change between shift and capture, and capture is not a
mode of its own.

The kit's clock gate (``ICGx1_ASAP7_75t_L``) states its falling clock arc under a condition that ``scan_en`` = 1
makes true, and OpenSTA then passes no rising edge through a gate held open, so in the scan shift mode the gated
flops would be untimed. ``make handoff-timing`` reads a run-time copy of the kit's sequential libraries with that
condition removed, and the chip's own timing of the shift mode needs the same.

The project's scan shift check simulated every chain of the ECO's final netlist for 786 shift cycles with a walking
one and an LFSR pattern. Every flop and every ``scan_out`` showed the expected bit, and each chain's first bit came
out after exactly its length. No test patterns have been generated and fault coverage was not measured.

Supplies
========

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS and 0.77 V at FF). Three columns and six
rows of bumps are centred on the die at a 50 um pitch, at x = 25.52, 75.52 and 125.52 um and y = 25.92 to 275.92 um
from the block's lower left corner. A bump is VDD where its row and column numbers add up to an even number, so VDD
and VSS alternate along every row and column, nine bumps each. The chip's bump array must line up with these sites.
The pin order assumes that the block stands unrotated, with its south edge towards the ingress channel. Note that a
north-south flip would swap VDD and VSS at every site.

Each bump lands on two 2 um M9 straps of its own net under its 16 um pad, and these 2 by 16 um landings are the
supply pins. M8 and M9 carry VDD and VSS only, and no signal is routed above M7. The Cetus-URPF power grid note
gives the bump table, the straps of every layer, the share of tracks they take and the drop maps.

.. list-table:: Power and static drop (run D2)
   :header-rows: 1

   * - figure
     - value
   * - power over the workload's measured window, TT
     - 93.53 mW, of which 75.29 mW in the macros and 1.85 mW leakage (release 1.1: 93.50 mW)
   * - supply current at 0.7 V, from that power
     - about 134 mA
   * - worst static drop at peak power, VDD
     - 11.6 mV (1.65%), limit 2.4%
   * - worst static drop at peak power, VSS
     - 15.4 mV (2.20%), limit 2.4%

The drop was solved with ideal supplies at the bump landings, so the drop in the bumps and the package comes on
top and is the chip's to budget.

LEF abstract
============

``cetus_urpf.lef`` holds one ``CLASS BLOCK`` macro, ``cetus_urpf``, of 150.984 by 301.86 um with its origin at the
die's lower left corner. The routed database is abstracted with every layer that the block uses blocked over the
whole die, because M1 to M7 carry its signals and M8 and M9 its grid. The chip therefore routes nothing over the
block and reaches each signal pin from outside the edge on M5. The frozen checks of runs D1 and D2 found the
outline and the pins of releases 1.1 and 1.2 unchanged from release 1.0's.

.. list-table:: Abstract (run S4)
   :header-rows: 1
   :widths: 30 70

   * - item
     - content
   * - blockages
     - M1 to M9, and the threshold voltage layers LVTN, LVTP, SLVTN and SLVTP, each over the whole die
   * - signal pins
     - 366 on M5, each 0.024 by 0.192 um and touching the die's edge, at the positions of the pin tables above
   * - bump landings
     - 36 pins, ``VDD_bump_<row>_<column>_west`` and ``_east`` and the same for VSS, each a 2 by 16 um M9 shape,
       ``USE POWER`` or ``USE GROUND``
   * - ``VDD`` and ``VSS``
     - the ends of every M9 strap at the north and south edges and of every M8 strap at the east and west edges,
       each 0.04 um deep

In the routed DEF every landing is a pin of net VDD or VSS. The netlist has no supply ports.

GDS and memories
================

The GDS's top cell is ``cetus_urpf``, 150.984 by 301.860 um, and the standard cells' layouts are merged in from the
kit's cell GDS. The kit has no layout for the SRAM macros, only their LEF views and typical Liberty, so the four
macro masters are empty cells of the same names. Chip integration must merge the memory layouts into these cells
before the chip's DRC and LVS. Each layout must match the LEF view that the block was placed, routed and checked
with.

.. list-table:: Memory cells in the GDS (run S4)
   :header-rows: 1

   * - cell
     - instances
     - memories
   * - ``fakeram7_2048x39``
     - 2
     - root, one per lane
   * - ``fakeram_256x128``
     - 8
     - L1 to L4, four per lane
   * - ``fakeram_256x64``
     - 2
     - result, one per lane
   * - ``fakeram7_128x64``
     - 2
     - bitmap, one per lane

The instance names, positions and orientations are those of the routed DEF, and the Cetus-URPF floorplan, Macro
columns and channels, explains them.

Estimates and what was not checked
==================================

These points of run D2 are estimates or were not checked, and the chip's own sign-off should cover them.

* The SRAM macros have typical timing views only. Every corner uses them under a 10% derate, so every path that
  starts or ends at a macro is an estimate. In sign-off's timing no worst path from or to a port starts or ends at
  a macro, so the models' port arcs do not rest on the macro views.
* Each macro draws its Liberty power plus the specification's estimate of its read power in every cycle, so the
  power and the static drop are estimates.
* Activity for power came from a simulation without cell delays, so glitch power is not counted.
* Sign-off's DRC deck ran on 100 of the die's 496 windows, and 117,894 markers in 13 rules that stock blocks also
  break were not judged. The memories were black boxes taken as their LEF pins.
* The kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device. The
  memories were black boxes there too.
* The kit states no antenna rules, so antennas were not checked.
* The final netlist's proof against the RTL is not complete. 56 of its 19,190 compare points rest on random
  simulation, the proof holds ``scan_en`` at 0, and ``scan_out`` is covered by the scan shift check alone.
* The timing models leave out exceptions given with ``-through`` or ``-to``, which may make them tighter than the
  block. The block's exceptions of that kind lie inside it, on the write-data bus and the clock domain crossings.
* Sign-off timed the source constraints, not the hand-off SDCs. Run H2 timed the hand-off netlist, SPEF and SDCs
  of release 1.0 alone, one mode and corner a session, each with the SDC of its own corner. It read the same worst
  setup and hold slack as sign-off to 0.001 ps in all twelve cases. Run H3 timed release 1.1's hand-off views alone
  in the same way and read the same setup and hold slack as D1's sign-off to 0.001 ps in every mode and corner,
  run H4 did the same for release 1.2 against D2's sign-off, and run H5 for release 1.3 against K4's.
