=========================
Cetus-URPF release notes
=========================

Cetus-URPF is the shared unicast reverse-path-forwarding check unit of a four-pipe edge router, a flat ASAP7
block. Each release is fixed by the design files of one commit. Release 1.5 replaces release 1.2 as the 1.25 GHz
product in the same outline, pins and bumps, release 1.3 is a drop-in for both, and release 1.4 is a square
derivative of release 1.2 with its own. ``make`` rebuilds releases 1.0, 1.1 and 1.2 before releases 1.5, 1.3 and
1.4. Every measured figure of releases 1.0 to 1.2 comes from run S10, of release 1.3 from run S13, each ``make
signoff`` from a fresh clone, of release 1.4 from run W2 and of release 1.5 from run S16, unless another run is
named. The `Cetus-URPF runs <../runs/index.rst>`_ give each run's
record.

Release 1.5, full scan in metal
===============================

The design files of release 1.5 are those of commit ``0b5551e``, and its sign-off figures those of commit
``59236d4``. Release 1.5 is release 1.2 with two open items of its hand-off closed, and it replaces release 1.2 as
the 1.25 GHz product. Release 1.3 stays a drop-in for it, since no port, pin, outline or bump changes. Releases 1.0
to 1.4 stay as they are, and ``make`` still rebuilds each of them.

Changes
-------

Scan. Release 1.2's five copies of launch registers (``eco2_launch_1`` to ``_5``) were in no chain, so release 1.2
was not full scan. Release 1.5 stitches each copy into its register's chain just ahead of the register, as a
metal-only ECO on release 1.2's final layout (``make eco3-stitch``). No cell was added, removed, moved or resized,
fill included. Five scan-input pins moved and ten nets were routed again on M1 to M5, in a scratch session that held
every other net as special wiring, and their wiring was spliced into release 1.2's final DEF. Lane 0's four nets
keep release 1.2's double spacing beside its worst L4 address path. The base layers and every layer from V5 up are
release 1.2's, so only the masks of M1 to M5 and V1 to V4 change. Chains 2 and 12 gain two flops and chain 13 one,
which inverts chain 13's ``scan_out`` against release 1.2's. The chain list and the hand-off views come from the
ECO's own final stage.

Interface. In a second core reset inside the first reset's handshake, busy reads 0 for about two ``apb_clk`` cycles
while the core is in reset again. The Cetus-URPF interface now gives one outcome for a COMMAND write then: it is
accepted and ends as aborted when the second event arrives, nothing is written, and the next command completes.
This is what the RTL does, so no RTL changed. The testbench's ``core_reset_twice`` test writes COMMAND in that gap
without polling and checks the outcome on every release's RTL, in release 1.0's ``apb_map,core_reset_twice`` run
and release 1.1's ``apb_map,read_strobes,core_reset_twice`` run.

Equivalence. The project's merge of the copies before the equivalence proof now leaves a copy's scan input out of
its key while ``scan_en`` is held at 0, and still needs equal data, clock and scan enable. The stitched final
netlist is proved equal to release 1.1's patched RTL under ``make signoff`` (run Q4).

Sign-off
--------

Release 1.5 is signed off under the specification's limits. In run S16, ``signoff run
signoff/cetus_urpf_eco3.toml --record`` passed 29 checks (``SIGNOFF PASS``), and wrote release 1.5's figures to
``runs/signoff.csv``. Its frozen check against release 1.2's final DEF found no change in logic (the five moved
scan inputs excepted), placement, base layers, clock tree, ports, pins, pin order, outline or the kept layers, and
its goals read 0 cells added, removed, moved and resized and 10 nets rerouted. Setup is +40.3 ps at SS, hold
+9.2 ps at FF, the clock slew 57.7 ps at TT, power 93.53 mW over the peak workload and the drop 1.65% on VDD and
2.20% on VSS, each equal to release 1.2's. The copies' paths into ``out_best[10:3]`` lost 4 to 10 ps and keep over
158 ps, each new shift hop holds with 20.5 to 24.7 ps at FF, and lane 0's L4 address paths read +50.4 ps against
release 1.2's +50.3 ps (run S16's record). Its hand-off views, timed alone, equal sign-off in every mode and corner
(run H7). ``signoff run --release`` passed with 30 checks (run S17), and ``make signoff`` from a fresh clone signed
off releases 1.0, 1.1, 1.2, 1.5, 1.3 and 1.4 in 135.9 minutes, each build equal to the main build's (run S18).

Closed and open
---------------

Both open items of release 1.2's hand-off named above are closed, and the review findings H1 to H4 are covered.
These points are open or weak:

- Lane 0's L4 address aim of release 1.2 (+54.2 ps) is still missed, at +50.4 ps, and stays in
  ``signoff/pending``. The L4 floor check holds it at release 1.2's +50.3 ps.
- The gap test writes COMMAND at the fourth ``apb_clk`` edge after the first reset ends only. The fifth edge, also
  accepted, and the third and sixth, refused, are not simulated, nor are other phases of the two clocks.
- No bench run places an APB reset inside a core-reset event's handshake. What the Cetus-URPF interface, APB reset,
  says of it (the event acknowledged again, busy 1 until that handshake ends) is read from the RTL. This holds for
  every release, since none changes that logic.
- Margins are release 1.2's: the drop on VSS is 2.20% against 2.4%, hold at FF +9.2 ps, and the clock slew of the
  default-route registers' leaf 57.7 ps against 60 ps.
- The estimates and unchecked items of release 1.2 hold: typical-only macro timing views, estimated macro power,
  DRC on 100 of the die's 496 windows, no antenna rules, LVS without device extraction and no glitch power. 57 of
  19,190 compare points of the final netlist against the RTL rest on random simulation.

Continuous integration
----------------------

CI adds two steps for release 1.5, its lock check (1 s) and the merge's refusal test on small netlists (2 s). The
stitched netlist needs release 1.2's final layout, so its equivalence runs under ``make signoff``. CI on a fresh
clone passed its 22 steps in 14.7 minutes while another run shared the machine (run S17's record).

Release 1.4, the square derivative
==================================

The design files of release 1.4 are those of commit ``1f0bfd3``. Release 1.4 is a derivative of release 1.2 for a
second chip, which places the block at the east end of its ingress channel in a square slot. The channel arrives
from the west, so the pipe ports move to the west edge and the APB, reset and scan pins to the east edge. The core
still runs at 1.25 GHz (800 ps). Release 1.4 is not a drop-in for release 1.2, since its outline, pins and bumps
differ by design.

What it keeps
-------------

Nothing that the ports show changes but the pin places. The function, ports, clocks, modes and constraints are
release 1.2's, and so are the specification's limits, which the derivative's locked copy holds unchanged. Like the
grade, the derivative is a fresh run of the flow from synthesis on release 1.1's patched copy of the sources with
its own constraints, so synthesis gives release 1.1's netlist (19,796 cells, 3,532.6 um2 after scan). The
testbench stays locked. Neither RTL fallback was taken (run W1), so the RTL is release 1.1's patched copy. The
derivative's differences are settings and scripts of its own, given to the layout make file, so release 1.0's
stages and content stamps do not move, and ``make -n`` of the earlier releases' final targets redoes nothing. The
clock tree, routing, post-route repair and final stages run release 1.0's scripts.

Changes
-------

.. list-table:: What release 1.4 changes against release 1.2
   :header-rows: 1
   :widths: 16 30 54

   * - item
     - release 1.2
     - release 1.4
   * - outline
     - die 150.984 x 301.860 um, 45,576 um2, starting utilization 53.01%
     - die 213.300 um square, 45,497 um2, on a core of 782 rows (211.140 um a side) given as a setting,
       starting utilization 53.09%
   * - pins
     - 245 pipe-port and clock pins on the south edge, 121 APB, reset and scan pins on the north edge, on M5
     - the south-edge sequence turned a quarter clockwise onto the west edge, read from north to south as pipe 0,
       pipe 1, ``core_clk``, pipe 2 and pipe 3, and the north-edge sequence on the east edge from north to south,
       all on M4
   * - macros
     - each lane's seven macros in two columns in its half of the die
     - lanes by half, lane 0 hanging from the north edge and lane 1 standing on the south edge, the two roots side
       by side east of a 24.9 um port band, then L1, L2, L3, L4 and the result over the bitmap in columns, with
       three 18 um channels and every address end toward the middle band, and each bitmap a halo beyond its result
   * - power grid
     - release 1.0's
     - the grade's M8 and M9 with more M8 copper: M8 pairs 1.2 um apart at a 6.4 um pitch (1.56 times the grade's
       M8 copper) and the grade's third M9 pair
   * - bumps
     - 3 x 6 at 50 um, 9 VDD and 9 VSS
     - 4 x 4 at 50 um, 8 VDD and 8 VSS, alternating along every row and column, at 31.68 to 181.68 um on both axes
   * - scan stitching
     - release 1.1's chains, the core flops in vertical slices from west to east, like the scan pins on the north
       edge
     - 15 core chains in horizontal slices from north to south, like the scan pins on the east edge, and chain 15
       on ``apb_clk``
   * - placement
     - release 1.0's, with the ECOs' cells among it
     - the grade's Vt step, bounded at +60 ps on the node read, node address and pipe input groups, and design
       repair that sees the scan enable's tree
   * - project checks
     - release 1.0's targets
     - the floorplan and pins, grid and area checks take the square's targets: 1:1 outline, lanes by half, column
       order, channels and keep-outs, address ends, pin edges and order, and the west port band for the grid
       figures
   * - sign-off
     - ``signoff/cetus_urpf_eco2.toml``, frozen against release 1.1
     - ``signoff/cetus_urpf_square.toml``, with the locked limits ``cetus_urpf_square.limits.toml`` and the bump
       array ``cetus_urpf_square.bumps.toml`` made from the power grid stage, and no frozen table, since nothing of
       release 1.2's layout is kept

A root macro is 79% of the core's height, so neither root fits in a half of the square, and the two roots stand
side by side. Lanes side by side, each in full-height columns, would leave too little room for the port band and
the channels, as the design review's finding F2 works out. The Cetus-URPF specification, Release 1.4 build, gives
the outline, pins, width table and timing by group, the Cetus-URPF floorplan gives the macro places, the
`Cetus-URPF power grid <grid.rst>`_ note gives the derivative's bumps, straps and drop, and the design review keeps
the change's findings F1 to F5.

Build
-----

Run W1 (commit ``be69aec``) was the first build. Its floorplan took the planned widths, a 24.9 um port band and
18 um channels. At placement the band's cell density was 9.6%, the fullest gcells used 81% of their tracks and the
global router reported no overflow. The windows' cells left the band for channel 1 and the middle band, but the
pipe input group still read +80.4 ps and the node address cycles +91.2 ps, far above the fallbacks' trigger of
about 5% of the period (40 ps). So the widths were kept and neither RTL fallback was taken. The routed build had
no router or DRC violation and +66.3 ps of setup, and its sign-off failed three checks. Twenty scan enable pins had
364 ps of slew against 320 ps, the drop was 2.45% on VDD and 2.56% on VSS at the bitmap memories in the east
corners, farthest from a bump of their rail, and the record check had no row for the derivative yet.

Run W2 fixed the slew and the drop at their causes, each fix in its own build from synthesis, and then a halo
fault that the bitmaps' move brought:

- Both modes hold ``scan_en`` by case analysis, so the flow's design repair never saw its tree. Placement now
  lifts the case analysis around each design repair and puts it back before timing repair. The worst scan enable
  pin reads 234 ps at sign-off.
- M8 and M9 carried 44% of the loss in the north-east quadrant of run W1, so M8 gets more pairs, 1.2 um apart
  at a 6.4 um pitch, and the bitmaps stand a halo beyond the results, leaving the corners to rows.
- The macros' placement grid took each bitmap 0.032 um into its result's 2 um halo, which the floorplan check
  caught. The floorplan script now steps the bitmap out by whole M4 track pitches and stops with an error if it
  stays inside. The area check takes the outline's height over width as a setting, 1 for the derivative.

The last build (build d of run W2) holds every fix and was signed off. At its placement the node read, node
address and pipe input groups read +75.0, +85.0 and +82.8 ps.

Sign-off
--------

Release 1.4 is signed off under the specification's limits, with its own outline, pins and bumps. In run W2,
``signoff run signoff/cetus_urpf_square.toml --record`` passed 28 checks (``SIGNOFF PASS``) in 20.3 minutes, the
lock check among them. Frozen, antenna, rebuilt, levels and faults do not apply. In place of the record check, the
run wrote the derivative's figures to ``runs/signoff.csv``, against which later runs compare. Setup is +45.9 ps at SS, on a pipe
input against its 420 ps budget, hold +6.7 ps at FF, power 93.79 mW over the peak workload (74.59 mW of it the
macros' estimate), and the drop 1.72% on VDD and 1.75% on VSS against 2.4%. The die is 45,497 um2 against the goal
of 45,600 um2. Its hand-off views, timed alone, read sign-off's slack in every mode and corner and no more (run H6),
and its placed netlist is equal to its RTL (run Q3). ``make signoff`` runs the derivative after the grade, with the
project's checks on its final stage and its hand-off views.

The project's checks passed on the final stage of run W2:

.. list-table:: The project's checks on release 1.4 (run W2)
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - scan shift
     - all 16 chains, 5,859 flops, no state or output error
   * - reset
     - no control output unknown in 575 core cycles after reset
   * - area
     - SLVT 5.1% (1,350 of 26,587 cells), starting utilization 53.09%, height over width 1.0000
   * - clock skew
     - pipe-port registers within 7.0 ps of their mean at SS, none beyond 30 ps
   * - grid
     - 4 x 4 bumps, VDD and VSS alternating, and 9.2% of the west band's M2 to M7 tracks under straps (10.0% over
       the core)
   * - floorplan and pins
     - every target of the square: outline, lanes by half, roots, column order, port band, keep-outs and
       channels, 245 pins on the west edge and 121 on the east edge in order on M4, and chains in horizontal slices

``make square-drop-maps`` draws each rail's drop map into ``doc/``.

Closed and open
---------------

Release 1.4 meets every target of the specification, with its outline, pins and bumps as the derivative's own
targets, and the review findings F1 to F5 are covered. ``signoff run --release`` passed on it (run S14), and
``make signoff`` from a fresh clone signed off releases 1.0 to 1.3 and the derivative, rebuilding the earlier
releases byte for byte as release 1.3's commit builds them (run S15). Nothing of it stands in ``signoff/pending``. These points
are open or weak:

- Hold at FF is +6.7 ps, 2.5 ps below release 1.2's, on an APB write datum and on scan-in paths.
- The drop has two fixes, more M8 copper and the bitmaps off the corners, and the share of each was not measured,
  since the sign-off report of the build with the M8 copper alone was never read.
- Every path that starts or ends at a macro rests on the macros' typical-only timing views, and the power and
  drop on their estimated read power. DRC ran on 97 of the die's 484 windows, the kit has no antenna rules, LVS
  traces metal without extracting devices, and glitch power is not counted. 51 of 19,175 compare points of the
  final netlist against the RTL rest on random simulation.

Continuous integration
----------------------

CI adds five steps for the derivative: its lock check, its synthesis and flow through global placement, the
floorplan and scan check with the square's targets, early sign-off on its placed database, and its placed
netlist's equivalence with its RTL. Its bench, coverage and mutants are those of release 1.1's patched copy, which
CI runs already. CI on a fresh clone passed its 20 steps in 15.9 minutes, the derivative's five in 103 s, while
another run shared the machine (run S14's record).

Release 1.3, the 1.4 GHz grade
==============================

The design files of release 1.3 are those of commit ``9c063e5``. Release 1.3 is a fresh run of the flow on
release 1.1's function, in release 1.2's outline, with its own constraints, grid and Vt choice.

Changes
-------

Nothing that the ports show changes but the clock. The core runs at 714 ps, so two lookups a cycle give 2.71 G
lookups/s outside the reserved cycles, and the latency of 24 cycles is 17.1 ns. The functional constraints are
release 1.1's with the core clock and the six bounds of one core period at 714 ps, written by make. Scan shift
stays at 10 ns.

The grade starts from release 1.1's synthesized netlist, in release 1.2's outline given as a setting (53.07%
starting utilization, inside the floorplan check's window of 52 to 56%), and gains its time after the floorplan. A Vt step turns the cells on the paths of the three tight groups (node read cycles,
node address cycles, and the pipe inputs into the windows' accepted bits) to SLVT where they have under +60 ps at
placement, and timing repair does the rest. Registers, clock gates and clock buffers stay LVT, and SLVT is 9.5% of
the instances. Neither RTL fallback of the plan was needed, so the grade's RTL is release 1.1's patched copy. Its
grid adds M8 and M9 straps, which carry power alone, since on release 1.0's grid it dropped 2.44% on VSS against
2.4% (run G3). The layout keeps release 1.2's macro places and pins, and run K4's record shows it.

The specification's Release 1.3 build gives the settings and the timing budget at 714 ps, the design review keeps
the change's findings G1 to G5, and runs K1 to K4 record how the settings were chosen and the grade was signed off.

Sign-off
--------

Release 1.3 is signed off under the grade's limits, which are the specification's with the core clock at 714 ps
and the macros' read power scaled by 1.4/1.25. Its sign-off is configured in ``signoff/cetus_urpf_1400.toml``,
which includes the grade's locked limits ``cetus_urpf_1400.limits.toml``.

In run S13, ``make signoff`` from a fresh clone of ``9c063e5`` with an empty build signed off releases 1.0 to 1.3,
each with ``SIGNOFF PASS``. Release 1.3's sign-off run passed every check that applies, 29 in all. Among them, the
frozen check held ports, pins, pin order and outline against release 1.2's final layout, and the record check held
the figures against run K4's rows. The lock check did not apply in the fresh clone and passed in runs K4 and S12.
The project's checks, the floorplan and pins check among them, passed on the final stage and the placed design.
``signoff run --release`` passed on release 1.3 (run S12). Its hand-off views, timed alone, read sign-off's slack
in every mode and corner and no more (run H5).

Closed and open
---------------

Release 1.3 meets every target of the specification under the grade's limits, with margin on the drop (1.96% on
VSS against 2.4%), and the plan's review findings G1 to G5 are closed. It has nothing open in
``signoff/pending``. These points are open or weak:

- Hold at FF is +8.3 ps, 0.9 ps below release 1.2's.
- The Vt step's bound of +60 ps at placement comes from release 1.0's loss between placement and the final stage
  and was not swept. The Vt step itself swapped only 15 cells, so most SLVT cells come from the flow's timing
  repair, 852 of the 2,580 of them outside the three groups' cones.
- The L4 memories are clocked about 31 ps after their count registers, which costs the worst path that much. It
  is left as a lever.
- The estimates and unchecked items of release 1.2 hold for the grade as well.

Continuous integration
----------------------

Coverage runs in CI beside the bench and the mutants, for release 1.0's sources and for the patched copy. CI
proves both ECOs' routed netlists equal to the patched RTL. It also runs the 1.4 GHz grade's lock, design and bench
at 714 ps, its placement, floorplan and scan check, early sign-off and placed equivalence. CI on a fresh clone of
``603e865`` passed its 15 steps in 12.2 minutes on an idle machine, against an aim of 20, and the grade's six
steps took 155 s of that. Run S12's record gives each step. It also keeps a first run on ``293e2b9``, which took
14.5 minutes while another 8-thread run shared the machine.

Release 1.2, the 1.25 GHz grade
===============================

The design files of release 1.2 are those of commit ``be9306c``. Release 1.2 is a timing ECO on release 1.1's
routed layout, and its core clock is 1.25 GHz (800 ps). It does not change the RTL.

Changes
-------

Nothing that the ports show changes. In release 1.1 the eight restored best registers of each L4 stage shared one
clock gate with the three old ones, whose leaf read 58.7 ps of clock slew at TT against 60 ps. The cones that feed
them loaded the L4 add's nets into the result memory's address pins, which held the block's worst setup (+31.0
ps). Release 1.2 gives those registers a gate of their own (ICGx2, with the clock, enable and test enable of the
old one) and takes the cones' loads off the add. The cones read clones of the add cells (47), fed from the launch
registers through HB1xp67 buffers (59) or, for the five registers with the least slack, from copies of the
registers. The five buffers that release 1.1 had put on the address paths are taken out. The testbench gains two
runs that catch the two mutants which had survived an extra draw, and the interface now says what a read with
strobes set does.

The ECO added 113 cells, removed 20 buffers, moved 53 cells and rerouted 401 nets, against its targets of 170, 60
and 600, with no start cell resized. Release 1.1's logic, ports, pins, outline, placement and clock tree are
otherwise kept, as sign-off's frozen check confirms. The specification's Release 1.2 build gives the method and the
targets, the design review keeps findings E1 to E3, and run D2's record compares the eight builds of the ECO stage.

.. list-table:: The aims of release 1.2 (run S10, the L4 aims check)
   :header-rows: 1

   * - aim
     - release 1.2
     - release 1.1
     - release 1.0
   * - lane 0, L4 to result address, setup at SS, at least +54.2 ps
     - +50.3 ps, missed, pending
     - +31.8 ps
     - +59.2 ps
   * - lane 1, the same, at least +43.6 ps
     - +43.7 ps
     - +31.0 ps
     - +48.6 ps
   * - each L4 output leaf, slew at TT, at most 40 ps
     - 17.2 and 23.3 ps (lane 0), 16.4 and 21.1 ps (lane 1)
     - 58.7 and 57.4 ps
     - 16.4 and 15.7 ps
   * - hold at FF, no worse than +9.2 ps
     - +9.2 ps
     - +9.2 ps
     - +9.1 ps

Sign-off
--------

Releases 1.0 to 1.2 are signed off under the specification's limits as they stand after RTL freeze. Release 1.2's
sign-off is configured in ``signoff/cetus_urpf_eco2.toml``.

In run S10, ``make signoff`` rebuilt release 1.0 from an empty build to GDS, then release 1.1's functional ECO on
its final database, then release 1.2's timing ECO on release 1.1's. Each sign-off run passed every check that
applies, 29 checks, among them frozen, goals and the record check, which holds each release's main figures within
2% of its row in ``runs/signoff.csv``. Antenna, rebuilt, levels and faults do not apply. The lock check did not
apply in the fresh clone, which had no lock folder beside it, and passed in runs D2 and S11. The project's scan
shift, reset, area, clock skew and grid checks passed on the three final stages, and each release's hand-off views
were written. Run S13, ``make signoff`` from a fresh clone of ``9c063e5`` with an empty build, signed off releases
1.0, 1.1 and 1.2 as well, each with ``SIGNOFF PASS``. ``signoff run --release`` passed on release 1.2 (run S11).
Power over the peak workload is 93.5 mW.

The hand-off views of release 1.2 come from its final stage (``build/cetus_urpf_eco2/handoff``), with one SDC for
each mode and corner. Timed alone (run H4), they read the same setup and hold as its sign-off in every mode and
corner, and no more. The `Cetus-URPF integration notes <integration.rst>`_ describe them for the chip team, with
the bring-up rule that target 7 is written before the first mode-3 request.

Closed and open
---------------

The L4 aims check holds release 1.2's own aims. It passed on lane 1's address paths, the four L4 output leaves and
hold, and failed on lane 0's address paths (+50.3 ps against +54.2 ps). That miss is the one row of
``signoff/pending``, with its cause. Lane 0's worst path starts at a launch register whose clock leaf took the
register's copy (2.4 ps later) and whose output net, given back its release 1.0 loads, is rerouted with 0.5 fF
more. Run D2's record gives eight builds of the stage. The specification says where release 1.2 departs from the
plan of the change. The add's inner taps are read from clones of its cells, and five launch registers have copies,
since one buffer on each tap cost more than release 1.1 had lost. ``make signoff`` reports the miss as pending and
does not fail on it.

Margins are small in three places in release 1.2. The drop on VSS is 2.20% against 2.4%, hold at the fast corner
is +9.2 ps, and the clock slew on the default-route registers' leaf, which release 1.1 put there, is 57.7 ps
against 60 ps. The `Cetus-URPF power grid <grid.rst>`_ note gives the bumps and straps of release 1.0's grid, which
the ECOs keep, with release 1.5's drop maps on it.

Every path that starts or ends at a macro rests on the macros' typical-only timing views, and the power and static
drop rest on the specification's estimate of the macros' read power, so those figures are estimates. These items
are unchecked for releases 1.0 to 1.2:

- Sign-off's DRC deck ran on a sample of the die's windows.
- The kit has no antenna rules, and its LVS traces metal without extracting devices.
- Glitch power is not counted.
- Some compare points of the final netlists against the RTL rest on random simulation (56 of 19,190 for release
  1.2).
- The equivalence job in CI merges release 1.2's register and clock gate copies into the cells they copy before
  its proof, since the checker finds no partner for them. Sign-off's equiv and rtl checks compare them in place.
- The five register copies are in no scan chain and follow their registers in every mode, so the scan shift check
  does not see them. Release 1.5 stitches them in.
- In a second core reset that falls inside the first event's handshake, busy reads 0 for about two APB cycles
  while the core is still in reset. The specification did not say whether a command written then counts as
  refused. Release 1.5's specification gives the outcome, which release 1.2's RTL already has.

The block has about 20,000 instances, the planned size, against the first estimate of about 50,000, with
``WINDOW_DEPTH`` at its largest legal value.

Release 1.1
===========

The design files of release 1.1 are those of commit ``90fa77f``. Release 1.1 is a functional ECO on release 1.0's
final database, and it changes the RTL only through ``eco/``.

Changes
-------

Release 1.0 refused target 7 at COMMAND and checked mode 3 as strict. In release 1.1, request mode 3 is the loose
check without the default route. It fails a source whose only match is the default route, whose leaf index
software sets in table target 7, one copy in each lane. Release 1.1 adds, in each lane, the 12-bit default-route
register (leaf index and enable, no reset), the upper eight bits of the L4 stage's best leaf that release 1.0's
synthesis had removed, and three match flags carried to the verdict, 46 scan flops in all. Latency (24 cycles) and
throughput (2 lookups a cycle) are unchanged.

The ECO added 789 cells, removed 27 idle ones and rerouted 1,996 nets, against its targets of 900 and 2,700, with
no start cell moved or resized. Release 1.0's ports, pins, outline, placement and clock tree are otherwise kept,
as sign-off's frozen check confirms. The specification and interface describe release 1.1 and say what release 1.0
did instead, the design review keeps the change's findings C1 to C3, and run D1's record describes how the ECO was
found, placed, routed and repaired.

Sign-off and margins
--------------------

Release 1.1 was signed off with releases 1.0 and 1.2 in runs S10 and S13, as described under release 1.2, and its
sign-off is configured in ``signoff/cetus_urpf_eco1.toml``. Power over the peak workload is 93.5 mW. Its margins
were those of release 1.2 but for the L4 output leaf's clock slew (58.7 ps against 60 ps) and the L4-to-result
address paths (+31.0 ps). The estimates and unchecked items of release 1.2 hold for release 1.1 as well.

.. list-table:: Figures of releases 1.1 and 1.0 (run S10, unless another run is named)
   :header-rows: 1
   :widths: 24 40 36

   * - target
     - release 1.1
     - release 1.0
   * - setup at SS
     - +31.0 ps WNS, TNS 0, extracted layout
     - +40.4 ps WNS, TNS 0
   * - hold at FF
     - +9.2 ps
     - +9.1 ps
   * - clocks
     - both met at SS, with 1.35 ns of setup slack in scan shift
     - both met, 1.37 ns in scan shift
   * - modes
     - both timed at three corners, 16 scan chains shift through every flop of the final netlist
     - the same
   * - uncertainty, pipe port and APB budgets
     - as constrained, sign-off's sdc check passed
     - the same
   * - pipe-port registers
     - port register skew 26.3 ps against sign-off's 40 ps, within 9.3 ps of their mean against the
       specification's 30 ps
     - skew 27.0 ps, within 7.3 ps
   * - clock slew at TT
     - 58.7 ps
     - 33.5 ps
   * - SLVT share
     - 2.2% (571 of 26,492 cells)
     - 1.1% (292 of 25,730)
   * - outline and starting utilization
     - 1.9993 and 53.01%, release 1.0's outline kept
     - 1.9993 and 53.01%
   * - die
     - 45,576 um2 (150.984 x 301.860 um)
     - the same
   * - pins
     - release 1.0's, unchanged (frozen check)
     - 245 pins on the south edge and 121 on the north edge in order, none elsewhere (floorplan check, run U1)
   * - layers
     - no signal net above M7, M8 and M9 carry only VDD and VSS
     - the same
   * - supply bumps
     - 3 x 6 bumps at 50 um, 9 VDD and 9 VSS alternating along every row and column
     - the same
   * - static IR drop at peak power
     - 1.65% on VDD and 2.20% on VSS, against 2.4%
     - 1.64% and 2.18%
   * - throughput and latency
     - 2.000 lookups per non-reserved cycle, mode 3 among the modes, and 24 cycles
     - 2.000 and 24 cycles
   * - instances after synthesis
     - 19,796, macros aside, with the function whole
     - 19,628

Release 1.0
===========

The design files of release 1.0 are those of commit ``42fdc3c``, and its RTL is frozen at ``35918d1``. Release 1.0
refused target 7 at COMMAND and checked request mode 3 as strict.

Release 1.0 was signed off in runs S10 and S13, rebuilt from an empty build to GDS, as described under release
1.2. Its sign-off is configured in ``signoff/cetus_urpf.toml``. Power over the peak workload is 93.0 mW. The drop
on VSS was 2.18% and hold at FF +9.1 ps, and the table under release 1.1 gives its other figures. The `Cetus-URPF power grid <grid.rst>`_ note describes its grid, which
both ECOs keep. The estimates and unchecked items of release 1.2 hold for release 1.0 as well.
