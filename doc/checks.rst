=========================
Cetus-URPF project checks
=========================

Sign-off measures most of what the block must meet. The checks here cover the rest: scan shift through every chain,
known control outputs after reset in four-state simulation, the share of SLVT cells, the starting utilization and
outline, clock insertion and skew per corner, and the power grid's bump array and figures. Each is a short script
under ``scripts/`` with a target in ``flow/checks.mk``, and each writes ``build/cetus_urpf/checks/NAME.txt``, whose
last line is ``PASS NAME`` or ``FAIL NAME: reason``. A check fails on a bad result, and also on a missing input, a
line it cannot parse, a tool that exits with an error or a run that times out.

``make own-checks`` runs them all, goes on past a failure, prints each verdict and fails if any check failed. The
checks never build a layout stage, so they must run after the stage they read. ``CHECK_STAGE`` names the stage
whose netlist or database they read (``place`` by default, ``final`` once the routed design exists). ``make
signoff`` runs them on the five final stages, release 1.0's after its sign-off run, then those of the ECOs of
releases 1.1 and 1.2 after each ECO's sign-off run, then the 1.4 GHz grade's and the square derivative's (see
Release 1.1 ECO, Release 1.2 ECO, Release 1.3 and Release 1.4). On release 1.2 it also runs the L4 aims check, and
on release 1.0, the grade and the derivative the floorplan and pins check.

.. list-table:: Checks
   :header-rows: 1

   * - target
     - report
     - reads
   * - ``check-scan-shift``
     - ``scan_shift.txt``
     - the stage's netlist, the placement stage's chain list, the kit's cell models, the macro models
   * - ``check-reset-x``
     - ``reset_x.txt``
     - the RTL, ``tb/reset_x_tb.sv``, the clock gate model in ``tb/cells/``, the macro models
   * - ``check-area``
     - ``area.txt``
     - the stage's netlist, the floorplan stage's DEF, the cells' and macros' LEF views
   * - ``check-clock-skew``
     - ``clock_skew.txt``
     - the database and SPEF of ``SKEW_STAGE`` (``final`` by default), the functional SDC, both corners' Liberty
   * - ``check-grid``
     - ``grid.txt``
     - the power grid stage's database (``GRID_DB``)
   * - ``check-floorplan-pins``, release 1.0 and the 1.4 GHz grade
     - ``floorplan_pins.txt``
     - the placement stage's DEF and chain list, the cells' and macros' LEF views, the flow's scripts

Scan shift
==========

``scripts/scan_shift.py`` reads the chain list that the placement stage writes (``scan_chains.txt``, each chain's
flops in shift order) and the stage's gate-level netlist. For every listed flop it walks back from the ``SI`` pin
through buffers and inverters to the flop or port that feeds it, and counts the inversions. The scan flop
(``SDFHx*``) has only ``QN``, so each flop inverts as well, and the polarity of every flop and of each
``scan_out`` follows from the netlist alone. The stitching does not compensate, so a chain of odd length comes out
inverted. Where the flop that feeds a listed flop is not the one ahead of it in the list, the script reports the
difference and fails, but it still runs the simulation, which then shows the effect.

The generated testbench holds ``scan_en`` high, drives ``core_clk`` and ``apb_clk`` from one clock, and shifts a
different pattern into each ``scan_in``: a walking one followed by a 16-bit LFSR sequence, 32 bits longer than the
longest chain. The run starts from an unknown state in the four-state simulator, with the kit's cell models
(renamed for the LVT and SLVT flavours in a copy under the work folder) and cell timing off. After every clock edge
the testbench compares every flop of every chain with the bit that was shifted in that many edges ago, and each
``scan_out`` with the bit shifted in exactly one chain length ago. A chain passes when no comparison failed and
the first bit of the pattern came out after exactly the chain's length.

Reset from an unknown start
===========================

``tb/reset_x_tb.sv`` runs the RTL in the four-state simulator from an unknown state. Both resets are held for 8
APB cycles and released together, and APB then stays idle for 20 cycles. The first access after the reset is a
read of STATUS, and the second a COMMAND write (op 1), which makes the update engine check the staged target,
index and last registers. From the third clock edge into reset to the end of the run, ``req<p>_ready`` and
``rsp<p>_valid`` are sampled on every core clock and ``apb_pready`` and ``apb_pslverr`` on every APB clock, and
none may be unknown. ``apb_prdata`` of the STATUS read and ``apb_pslverr`` of both accesses must be known too.
``scripts/reset_x.py`` runs the testbench, parses its lines and requires at least 200 core cycles after the
reset.

The clock gate ``ICGx1_ASAP7_75t_L`` gets the project's own behavioural model in ``tb/cells/``: a latch that is
open while the clock is low and holds ``ENA`` or ``SE``, and an AND with the clock.

SLVT share, starting utilization and outline
============================================

``scripts/check_area.py`` counts the standard cells of the stage's netlist by threshold voltage, taps, fill and
decaps left out, and fails when SLVT cells are more than 28% of them. It then reads the floorplan stage's DEF,
counts every ``DFFHQNx*`` at the area of its ``SDFHx*`` twin as the floorplan stage does, and divides the cells and
macros by the area of the rows. The starting utilization must lie within 0.25 points of 53%, which the rounding of
the core to sites and rows allows, and the die's height over its width must be 2 within 0.5%, the outline
tolerance of ``scripts/check_floorplan.py``. That script checks the utilization after placement (52% to 56%) and
the placed outline, so this check covers only the start.

Clock insertion and skew
========================

``scripts/clock_skew.tcl`` times the routed database in the place-and-route shell, one corner a session, so that
no arrival mixes the slow and fast views. It reads the SPEF, the functional SDC with the clocks propagated, and
gives the early and late arrival of the rising edge at every register clock pin. ``scripts/clock_skew.py`` runs
the slow and fast corners and reports the minimum, mean and maximum insertion and the skew (maximum less
minimum) for three groups:

* every flop, per clock;
* the macro clock pins (all 14 on ``core_clk``);
* the pipe-port registers, which are the flops that the timer reaches first from the ``req<p>_*`` inputs and
  the flops that drive ``req<p>_ready`` and ``rsp<p>_*``. They are the ingress queue entries and ready registers,
  the windows' accepted bits and the response output registers (684 flops).

The check fails when a pipe-port register lies more than 30 ps from the group's mean arrival, early or late, at
either corner. Without ``SKEW_SPEF`` it estimates the wires from placement and says so, which serves only for runs
on the clock tree stage.

Power grid
==========

``scripts/grid_figures.tcl`` lists the core, the macros with their masters, obstructed layers and supply pins, the
routing tracks, and the supply straps and block pins of the power grid stage's database. ``scripts/grid_figures.py``
reports, for each layer, the number of straps of each net, their widths, the gap from a VDD strap to the next VSS
strap and the distances between neighbouring straps of one net, and the same figures for the macros' supply pins.

It then measures the share of M2 to M7 track length that the straps take, over the core and in the south band. A
track is taken where a strap along its layer, widened by the layer's spacing, covers its centre line. Over the
core, the macros' footprints are left out on the layers that their LEF obstructs (M1 to M4), since no signal
track exists there. The south band is where the ingress registers, queues, crossbars and windows are placed. It is
found from the macros by instance name and master: the centre strip between lane 0's and lane 1's inner columns
(L2, L3, L4 and the bitmap memory), from the core's south edge to the top of the bitmap memories' keep-out, and the
area under each bitmap memory.

The check itself is on the bump array, which sign-off does not judge. The bumps are the supply nets' M9 block pins
away from the die's edge, and each pad is centred on its group of four M9 straps: the straps that hold a bump pin,
at their closest spacing, so that M9 straps between the bump columns, as the 1.4 GHz grade's grid has them, join no
group. Every pin must lie on a strap of
its own net, the pads must stand on a 50 um lattice with no site empty, VDD and VSS must alternate along every row
and column, and the array must fill the die: it is centred within 0.1 um, and less than one pitch is left to each
edge. The check also fails when a layer from M1, M2 and M5 to M9 has no straps, a layer from M2 to M7 has no
tracks, or the inner columns or bitmap memories are not found.

Drop maps
=========

``make drop-map`` is not a check, since sign-off judges the drop. ``scripts/drop_map.py`` reads the sign-off run's
``report.json`` and its voltage files (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, one line for each
instance's supply terminal), the layout that the run read, the macros' LEF views, the feed points in
``signoff/cetus_urpf.bumps.toml`` and the limit in ``signoff/cetus_urpf.limits.toml``. It draws each rail's drop
over the die at 2 pixels per um, each pixel taking the worst terminal in it and each macro its own figure, with the
limit as a black contour, the macro outlines, the rail's feed points in white and the other rail's in grey. The
colour scale runs from 0 to the larger of the worst drop of both rails and 1.25 times the limit, the same for both
maps. The script writes ``build/cetus_urpf/checks/drop_VDD.png`` and ``drop_VSS.png``. It prints each rail's worst
drop with the instance and place, and the share of the die above the limit. The supply voltage is the run's worst
drop in mV over the same drop in percent, and the script fails unless the worst drop in the voltage files is the
run's figure within 0.01 mV. It also fails on a missing file, an unexpected header or a line it cannot parse.
``make doc-drop-maps`` copies both maps, reduced to 64 colours, to ``doc/grid_vdd.png`` and ``doc/grid_vss.png``.

Release 1.1 ECO
===============

The five checks run on the final stage of the release 1.1 ECO as they do on release 1.0's, with the ECO's build
folder in place of ``build/cetus_urpf``. ``make eco1-checks`` runs them alone and writes the reports to
``build/cetus_urpf_eco1/checks/``. Their inputs are the ECO's own where it has them:

.. list-table:: Inputs of the checks on the ECO
   :header-rows: 1
   :widths: 16 84

   * - check
     - reads
   * - scan shift
     - the ECO's final netlist and the chain list that the functional ECO stage writes
   * - reset
     - the patched copy's RTL and its copy of the bench (``RESET_TB``,
       ``build/cetus_urpf_eco1/src/tb/reset_x_tb.sv``)
   * - area
     - the ECO's final netlist, and release 1.0's floorplan DEF, since the ECO keeps release 1.0's outline
   * - clock skew
     - the ECO's final database and SPEF with the patched functional SDC
   * - grid
     - the ECO's final database (``GRID_DB``), since the ECO has no power grid stage of its own

A change to the reset bench for release 1.1 would therefore go into the patches. The reset bench makes no
lookups and judges only the control outputs, so release 1.1 leaves it as it is: with no mode-3 lookup there is no
lookup before which it must write target 7.

Guards of the ECO
-----------------

The ECO's own steps stop make when their input or result is wrong. They write no report of their own.

The plan (``scripts/eco_cones.py``) ends with ``FAIL eco plan:`` and the reason, and writes no plan, when it cannot
parse a netlist or a cell's Liberty function or does not know a cell, when the change removes a register, clock
gate or macro or adds a clock gate or macro, when a register's clock changes, when the layout lacks a register,
clock gate or macro of release 1.0's netlist, or when an equivalence proof does not run.

The functional ECO stage (``flow/eco_functional.tcl``) fails with ``start cells moved`` when a start cell is still
off its place at the end of the stage. It fails when routing or antenna violations are left, and then keeps its
database only as ``cetus_urpf.failed.odb``. It also fails when three rounds of repair leave a figure below its
margin.

``make check-eco1-frozen`` writes the frozen table afresh from the stage's list of removed cells and added
registers (``changes.txt``) and release 1.0's final DEF, and refuses the committed
``signoff/cetus_urpf_eco1.frozen.toml`` when the two differ. ``make signoff`` runs it before the ECO's sign-off
run. The writer itself fails on a line of the list that it cannot parse, a list without added registers, and a
removed cell that the DEF does not hold.

.. list-table:: Guards of the ECO and whether they have been seen to fail
   :header-rows: 1
   :widths: 30 70

   * - guard
     - seen to fail
   * - plan, unknown cell
     - yes, during development, with ``unknown cell`` for the kit's ``BUFx12f`` buffer, whose name the plan did
       not then parse
   * - plan, every other refusal
     - no
   * - stage, ``start cells moved``
     - yes, on two start cells that timing repair had nudged, before the stage put moved start cells back
   * - stage, routing or antenna violations left, repair not closed
     - no
   * - frozen table against the ECO's changes
     - yes, on a copy of the committed table with one removed cell renamed (``signoff/cetus_urpf_eco1.frozen.toml
       is not the ECO's: run make eco1-frozen``), and it passed again on the table as committed
   * - the lanes' assertion that the write-data bus held still for two cycles before the default-route register
       loads (the proof of that two-cycle path)
     - yes, in the bench's ``default_route`` run on a copy of the patched RTL whose write-data bus toggled its
       lowest bit every cycle (``default-route register loads from a write-data bus that changed within two
       cycles``); the same run passed on the patched RTL

Release 1.2 ECO
===============

The five checks run on the final stage of the release 1.2 ECO as on release 1.1's, with
``build/cetus_urpf_eco2`` as the build folder, and ``make eco2-checks`` runs them alone. Release 1.2 keeps release
1.1's chains, so the scan shift check reads release 1.1's chain list with release 1.2's final netlist. The reset
check reads the patched copy, which release 1.2 shares with release 1.1, and the grid check reads release 1.2's
final database.

L4 aims
-------

``scripts/l4_aims.py`` (``check-l4-aims``, ``l4_aims.txt``) holds the aims of release 1.2 that sign-off's
block-wide limits cannot (the Cetus-URPF specification, Release 1.2 build). It times the final database with its
SPEF in four sessions of one corner and one mode each: setup at SS in the functional mode into each lane's result
memory address pins, hold at FF in both modes over the whole block, and the slew at TT at the sinks of every clock
leaf. It fails unless lane 0's address paths have at least +54.2 ps and lane 1's +43.6 ps, each lane's
``u_l4.u_out_gate.u_icg`` and ``u_l4.u_best_gate.u_icg`` exist and their leaves read at most 40 ps, and hold is
at least +9.2 ps in both modes, each figure taken to 0.1 ps as sign-off prints it. It lists every leaf at 40 ps or
more. Only the ECO's make run sets ``EXTRA_CHECKS=l4_aims``, so release 1.0 and 1.1 do not run it.

Guards of the timing ECO
------------------------

The timing ECO stage (``flow/eco_timing.tcl``) stops when a lane has no L4 output gate, when the gate's leaf does
not hold exactly eight restored best registers, when a lane has no result memory address pins, when no launch
register of release 1.1 is below 40 ps, or when a register copy drives nothing. Like release 1.1's stage, it fails
when a start cell is still moved at its end, when routing or antenna violations are left, or when three rounds of
repair do not close. ``make check-eco2-frozen`` refuses a committed ``signoff/cetus_urpf_eco2.frozen.toml`` that
differs from the one written afresh from the stage's list of changes and release 1.1's final DEF.

Results
=======

These are the results of ``make own-checks CHECK_STAGE=final`` on the final stage of the whole sign-off run S2
(run C2 of the Cetus-URPF runs), with the grid check's script of commit ``c8ebb03``.

.. list-table:: Results on the final stage of run S2
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 chains of the final netlist, 299 to 368 flops, every flop and output as predicted, chains of odd length
       inverted
   * - reset
     - no unknown control output in 675 core cycles (575 after reset) and 54 APB cycles, STATUS read 0x8
   * - area
     - 233 SLVT cells of 25,736 (0.9%), starting utilization 53.01%, die 150.984 by 301.860 um (1.9993)
   * - clock skew
     - every pipe-port register within 7.2 ps of its group's mean (limit 30 ps), table below
   * - grid
     - 18 bumps in 3 columns and 6 rows at 50 um, alternating, and straps on M1, M2 and M5 to M9, none on M3 and
       M4. Straps take 10.1% of the M2 to M7 track length over the core and 8.7% in the south band (1,835 um2),
       where M2 loses 13.0%, M6 18.4% and M7 22.5%.

The grid check first failed on this database (``FAIL grid: the bump array breaks the supply target in 12
places``). It grouped the M9 straps under a pad by the pad's width, and the strengthened grid, which adds a group of
straps halfway between the bump columns, is close enough for that rule to merge every column into one. Since
``c8ebb03`` the straps at the grid's closest spacing form a group, and the check passes on the same database. On the
grid before that change (run S1) the check had passed with 7.3% over the core and 6.7% in the south band.

.. list-table:: Clock arrival on the final stage, with its extracted parasitics (ps, late)
   :header-rows: 1

   * - corner
     - group
     - pins
     - min
     - mean
     - max
     - skew
   * - slow
     - ``core_clk`` flops
     - 5,514
     - 234.9
     - 246.7
     - 274.7
     - 39.8
   * - slow
     - ``apb_clk`` flops
     - 299
     - 183.5
     - 191.5
     - 193.3
     - 9.8
   * - slow
     - macros
     - 14
     - 226.0
     - 246.7
     - 267.1
     - 41.2
   * - slow
     - pipe-port registers
     - 684
     - 236.6
     - 242.1
     - 248.8
     - 12.1
   * - fast
     - ``core_clk`` flops
     - 5,514
     - 136.7
     - 147.4
     - 171.2
     - 34.5
   * - fast
     - ``apb_clk`` flops
     - 299
     - 114.8
     - 120.7
     - 123.1
     - 8.4
   * - fast
     - macros
     - 14
     - 139.7
     - 147.9
     - 159.6
     - 19.9
   * - fast
     - pipe-port registers
     - 684
     - 139.9
     - 145.8
     - 152.7
     - 12.8

The farthest pipe-port register is ``u_ingress0.entry_port[1][5]``, 6.7 ps late of the mean at the slow corner and
7.2 ps on the early arrival.

On the final stage of the ECO, all five checks passed in run D1 (commit ``04378e3``).

.. list-table:: Results on the ECO's final stage (run D1)
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 chains of the ECO's final netlist, 299 to 376 flops, every flop and output as predicted, chains of odd
       length inverted
   * - reset
     - no unknown control output in 675 core cycles (575 after reset) and 54 APB cycles, STATUS read 0x8
   * - area
     - 571 SLVT cells of 26,492 (2.2%), and release 1.0's starting utilization (53.01%) and die (1.9993)
   * - clock skew
     - every pipe-port register within 9.3 ps of its group's mean (limit 30 ps), the farthest again
       ``u_ingress0.entry_port[1][5]``. At the slow corner the late arrivals of the 5,560 ``core_clk`` flops span
       42.2 ps.
   * - grid
     - the same bumps, straps and track shares as release 1.0's power grid stage gave in run S5, read from the
       ECO's final database

On the final stage of release 1.2, the five checks passed in run D2 (commit ``e377f24``), and the L4 aims check
failed only on lane 0's address setup, which stands in ``signoff/pending``.

.. list-table:: Results on release 1.2's final stage (run D2)
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 chains of release 1.2's final netlist with release 1.1's chain list, every flop and output as predicted
   * - reset
     - no unknown control output, STATUS read 0x8
   * - area
     - 556 SLVT cells of 26,585 (2.1%), and release 1.0's starting utilization (53.01%) and die (1.9993)
   * - clock skew
     - every pipe-port register within 10.2 ps of its group's mean (limit 30 ps), the farthest again
       ``u_ingress0.entry_port[1][5]``. At the slow corner the late arrivals of the 5,565 ``core_clk`` flops span
       41.2 ps.
   * - grid
     - the same bumps, straps and track shares as release 1.0's power grid stage gave, read from release 1.2's
       final database
   * - L4 aims
     - lane 0's address setup +50.34 ps against +54.2 ps (missed), lane 1's +43.72 ps against +43.6 ps, the L4
       leaves 17.18 and 23.26 ps (lane 0) and 16.40 and 21.13 ps (lane 1) against 40 ps, hold +9.19 ps in both
       modes

Tests of the checks
===================

Each check was run once on a deliberately bad input and failed as shown. The bad inputs were copies under
``build/checks_dev/`` (``build/grid_dev/`` for the grid), and the make variables pointed the check at them.

.. list-table:: Bad inputs
   :header-rows: 1

   * - check
     - bad input
     - report
   * - scan shift
     - placed netlist with the ``SI`` nets of flops 10 and 20 of chain 3 swapped (``SCAN_NETLIST``)
     - ``FAIL scan_shift: chains 3 shift wrongly; 2 links differ from the chain list``, with 71,860 flop and 195
       output mismatches in chain 3
   * - scan shift
     - chain list with flops 5 and 6 of chain 3 swapped (``SCAN_CHAINS``)
     - ``FAIL scan_shift: chains 3 shift wrongly; 3 links differ from the chain list``, with 447 flop mismatches
   * - scan shift
     - a netlist path that does not exist
     - ``FAIL scan_shift: missing netlist nonexistent.v``
   * - scan shift
     - a time limit of 0 s
     - ``FAIL scan_shift: simulation did not end in 0 s``
   * - reset
     - RTL with ``rst`` taken out of the enable of the INDEX register's clock gate (``RESET_RTL_FILES``)
     - ``FAIL reset_x: 2 unknown samples; COMMAND reply unknown``, ``apb_pslverr`` unknown in the COMMAND access
   * - area
     - placed netlist with every ``INVx1``, ``AO32x1`` and ``AND2x2`` turned SLVT (``AREA_NETLIST``)
     - ``FAIL area: SLVT share 39.7%``
   * - area
     - floorplan DEF with the die 320 um tall (``FLOORPLAN_DEF``)
     - ``FAIL area: outline 2.1194``
   * - area
     - floorplan DEF without lane 1's L2 macro (``FLOORPLAN_DEF``)
     - ``FAIL area: starting utilization 49.86%``
   * - clock skew
     - clock tree database with four ``HB4xp67`` buffers put ahead of the clock pin of one ingress register
       (``SKEW_DB``)
     - ``FAIL clock_skew: 1 pipe-port registers beyond 30 ps of the late mean at slow; ...``, the register 264.2 ps
       late at the slow corner
   * - clock skew
     - a SPEF path that does not exist (``SKEW_SPEF``)
     - ``FAIL clock_skew: missing build/cetus_urpf/final/cetus_urpf.spef``
   * - grid
     - power grid database with both pins of the VSS bump in column 1, row 2 moved 10 um north (``GRID_DB``)
     - ``FAIL grid: the bump array breaks the supply target in 2 places``, the rows 10 and 40 um apart and 18 bumps
       on a lattice of 3 by 7
   * - grid
     - a database path that does not exist (``GRID_DB``)
     - ``FAIL grid: missing build/grid_dev/bad/bump_moved.odb``
   * - every check
     - a command that crashes, and one that ends without a verdict
     - ``FAIL scan_shift: exit 1 without a verdict``
   * - drop map
     - copy of the run's ``VSS.voltage.csv`` with ``0.0x007725`` as line 1000's voltage (``DROP_SIGNOFF``)
     - ``drop map failed: build/grid_dev/bad/signoff/ir/VSS.voltage.csv:1000: unparsed line``
   * - drop map
     - a run folder that holds ``report.json`` but no voltage files (``DROP_SIGNOFF``)
     - ``drop map failed: missing build/grid_dev/bad/signoff_noir/ir/VDD.voltage.csv``

The L4 aims check failed on release 1.1's final stage, which lacks the second gates and misses every aim
(``FAIL l4_aims: u_lane0 address setup 31.75 ps < 54.2 ps; u_lane1 address setup 31.01 ps < 43.6 ps; ...``), and on
a SPEF path that does not exist (``FAIL l4_aims: missing build/cetus_urpf_eco2/final/nonexistent.spef``). The
frozen table of release 1.2 was refused with one except entry renamed (``signoff/cetus_urpf_eco2.frozen.toml is not
the ECO's: run make eco2-frozen``), and passed again as committed.

The ECO's guards have had no deliberate bad input yet. Release 1.1 ECO, Guards of the ECO, gives which of them
failed during development.

Release 1.3, the 1.4 GHz grade
==============================

The checks run on the grade's final stage with ``build/cetus_urpf_1400`` as the build folder, after its sign-off
run in ``make signoff``, and ``make grade-checks`` runs them alone. The grade places its own design, so its scan
shift check reads its own chain list, its area check its own floorplan, and its grid check its own power grid
stage. Release 1.0 and the grade also run ``check-floorplan-pins`` (``floorplan_pins.txt``) under ``make
signoff``: ``scripts/check_floorplan.py`` on the placed DEF, the outline, starting utilization, macro places and
orientations, pin edges and order, taps and the chains, the check that CI runs as ``make check-floorplan``. The
ECOs keep release 1.0's placement, pins and outline, as their frozen checks prove, and do not run it.

Seen to fail: the floorplan and pins check on the grade's final DEF, whose fill takes the utilization to 90.6%
(``FAIL floorplan_pins: exit 1 without a verdict``, after ``FAIL utilization: 90.6%``), and the grid check on a copy
of the grade's power grid database with the west pin of the VDD bump in column 0, row 0 moved 4.4 um east, onto
the VSS strap beside it (``pin VDD_bump_0_0_west of VDD lies on a strap of the other net``, ``FAIL grid: the bump
array breaks the supply target in 1 places``). Before the grid check took its groups from the straps that hold a
bump pin, it failed on the grade's own grid, whose third M9 pair stands 1.2 um apart, closer than the groups'
straps (``bump columns 4.4, 4.4, 4.4, 36.8, ... um apart``); it passes on that grid and on release 1.0's now.

``make grade-groups`` (``flow/groups.tcl``) is a report, not a check: the worst slack of each group of the timing
budget on a stage's database, the worst path of each, and where the SLVT cells stand.


Release 1.4, the square derivative
==================================

The checks run on the derivative's final stage with ``build/cetus_urpf_square`` as the build folder, after its
sign-off run in ``make signoff``, and ``make square-checks`` runs them alone, the floorplan and pins check among
them. The derivative places its own design, so its checks read its own chain list, floorplan and power grid stage,
and three of them take the square's own targets through make settings:

- ``check-floorplan-pins`` with ``--square square/floorplan.tcl`` reads the band, channel and halo widths from the
  derivative's floorplan script and holds the 1:1 outline, lane 0 in the north half and lane 1 in the south half,
  the roots on the north and south edges, the column order from west to east, the band, keep-outs and channels,
  upright macros with their address ends toward the middle band, the pipe ports on the west edge and the APB,
  reset and scan pins on the east edge, each read from north to south in order on M4, and chains in horizontal
  slices from north to south.
- ``check-grid`` with ``--square`` takes the west port band, from the core's west edge to the keep-out west of lane
  0's root, as the band whose track share it reports, after checking the lane halves that the band rests on.
- ``check-area`` with ``--outline-ratio 1`` takes the square's height over width.

Release 1.0's and the grade's targets stay as they were. Seen to fail (run W2's layout, bad copies under
``build/checks_square_bad/``):

.. list-table:: Bad inputs of the square's targets
   :header-rows: 1

   * - check
     - bad input
     - report
   * - floorplan and pins
     - placed DEF with lane 0's L3 macro moved south to 86.016 um, across the middle band
     - ``FAIL lane halves: u_lane0.u_l3_ram.u_macro reaches down to 86.016 um``, with ``FAIL macro spacing`` and
       ``FAIL keep-outs: 986 cells inside a macro's 2.0 um halo``
   * - grid
     - power grid database with the same move
     - ``FAIL grid: u_lane0.u_l3_ram.u_macro reaches down to 86.016 um, south of the core's middle line at 106.650
       um: lane 0 must stand in the north half``
   * - area
     - the derivative's floorplan against release 1.0's target of 2
     - ``FAIL area: outline 1.0000``
   * - floorplan and pins
     - build c of run W2, whose bitmaps stood 1.968 um from their results
     - ``FAIL macro spacing: 2 pairs closer than the 2.0 um halo``

Both checks pass on the unchanged placed DEF and power grid database.

Release 1.5, full scan in metal
===============================

The checks run on release 1.5's final stage with ``build/cetus_urpf_eco3`` as the build folder, after its sign-off
run in ``make signoff``, and ``make eco3-checks`` runs them alone. The stitch stage writes the new chain list, so
the scan shift check shifts through all 5,864 flops. Release 1.5 keeps release 1.2's floorplan and grid, as its
frozen check proves, and adds three checks to release 1.2's:

- ``check-l4-aims``, release 1.2's aims, where lane 0's miss stays pending.
- ``check-l4-floor`` holds lane 0's L4 address setup at SS at release 1.2's +50.3 ps or better (``L4_FLOOR``), as
  sign-off prints it. It runs the L4 aims script with ``--floor`` in one slow-corner session.
- ``check-scan-chains`` traces the chains through the final DEF, fill and hold buffers included, and compares them
  with the chain list, with the flow's routing layers. It is the floorplan and scan check with ``--chains-only``,
  since the floorplan targets do not apply to a final DEF with fill.

The stitch stage's splice script refuses a patched DEF that differs from the start layout outside the stitched
nets, and the merge before equivalence has a refusal test of its own in CI (``make merge-refusal``). Seen to fail
(run S16's layout, bad copies under ``build/checks_eco3_bad/``):

.. list-table:: Bad inputs of release 1.5's checks
   :header-rows: 1

   * - check
     - bad input
     - report
   * - chain trace
     - chain list with ``eco2_launch_2`` and its register swapped
     - ``FAIL chain list: chains_swapped.txt against the traced chains``
   * - L4 floor
     - a floor of 60 ps
     - ``FAIL l4_floor: u_lane0 address setup 50.39 ps < 60.0 ps``
   * - splice
     - patched DEF with one pin taken off another net (``_00001_``)
     - ``eco_splice.py: nets changed but not stitched: _00001_``
   * - splice
     - net list without ``net2879``
     - ``eco_splice.py: nets changed but not stitched: net2879``
   * - merge before equivalence
     - four small netlists: the stitched copy with nothing held, the copy's data on another net, its scan enable on
       another buffered copy of ``scan_en``, and its scan enable through one inverter
     - ``merge_copies.py: eco2_launch_1 copies 0 cells, not one`` for each

Each passes on the unchanged input.
