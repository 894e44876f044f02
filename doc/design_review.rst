========================
Cetus-URPF design review
========================

The architecture plan was reviewed before any design work by reviewers who had no part in writing it and who had
only the statement of work and the plan. They worked concrete cases through it by hand and ran nothing. Each
finding was checked against the plan and the kit's views, and the plan was changed as shown. Findings R1 to R11
come from that review, and S1 and S2 from a second review of the specification. C1 to C3, under Review of change 1,
come from the review of release 1.1, and E1 to E3, G1 to G5 and F1 to F5, under the reviews of changes 2 to 4, from
those of releases 1.2, 1.3 and 1.4.

The last column says only what has been done. A row stays pending until its run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - The output register was loaded one edge too late. Counting both port registers, a request accepted in
       cycle *c* was answered in cycle *c* + 25, one cycle over the limit.
     - The output register loads at edge 23. Latency is counted from the acceptance cycle to the response cycle.
       The queue wait is proven to be at most 4, so the window is written by edge 21.
     - The response cycle of every lookup, checked at the ports in every bench run and reported as
       ``latency_cycles`` by ``+test=workload``, and the ``urpf_window`` assertion that each verdict has arrived
       before it is emitted.
     - Passed: every bench run in the whole sign-off run S2 of the Cetus-URPF runs (commit ``3632d5e``), on the RTL
       and on the synthesized and final netlists, with ``latency_cycles`` 24, which S2's goal check holds to at most
       24.
   * - R2
     - high
     - As first split, one node step ran from the data register through the 64-bit count, the 11-bit add, the
       select, the wire and the hold buffers. At the slow corner that came to about 790 ps against about 717 ps
       available.
     - The mask and count move into the read cycle, since the slot is known from the address, and end in a
       register. The add, select and next address take the second cycle.
     - The placed timing run at the slow corner with scan, clock gates, OCV and uncertainty, with the worst
       node path in its run record.
     - Met on the routed and extracted layout: sign-off's slack check in run S2 (commit ``3632d5e``) gives setup
       +40.1 ps at SS, TNS 0, and hold +8.9 ps at FF. The worst setup path is a pipe port (``req1_valid`` into window
       1), so every node step has more slack. Paths at the macros rest on typical-only views and are estimates.
   * - R3
     - high
     - The command payload had to stay still while the request was high, and nothing held it. A staging write
       during a pending command or a fill wrote a wrong word into both table copies.
     - The core copies the whole payload when it sees the synchronized request. Staging writes while busy get
       ``apb_pslverr``.
     - ``+test=staging``: staging writes during a pending write and during a fill, checking the error
       response and the table.
     - Passed: ``+test=staging`` in the bench check of run S2 (commit ``3632d5e``).
   * - R4
     - high
     - A reset of one domain put the four-phase handshake out of step. After an APB reset in the middle of a
       fill, the fill's acknowledge was taken for the next command's. After a short core reset, the core ran a
       command a second time.
     - After its reset the APB side stays busy until the core's acknowledge and busy are low. The core takes no
       request that was high at its reset until it has dropped. A core-reset event reaches the APB side, sets a
       sticky flag (reset value 1) and ends a command in progress as aborted.
     - ``+test=apb_reset_fill`` (APB reset during a fill, then a read) and ``+test=core_reset_command`` (4 ns
       core reset during a command). Both check status, the table and the first access after the reset.
     - Passed: both runs in the bench check of run S2 (commit ``3632d5e``).
   * - R5
     - medium
     - With the 16-entry window that the specification allows, a pipe sending in every cycle had 24
       lookups in flight, reused a live entry and returned a wrong tag. Gating ready on window credits instead cut
       two bursting pipes to 1.33 lookups per cycle.
     - An entry lives from acceptance to emission, and ``WINDOW_DEPTH`` is at least 24, so the window never holds
       a pipe back.
     - ``+test=rates``: one, two and three pipes hold valid high, checking every tag and the rate.
     - Passed: ``+test=rates`` in the bench check of run S2 (commit ``3632d5e``).
   * - R6
     - medium
     - A workload at 595 Mpps per pipe gives a throughput figure of 1.904, which cannot show that the lanes take
       two lookups in every free cycle.
     - The workload holds valid high on all four pipes. ``lookups_per_cycle`` counts the lookups taken per
       non-reserved cycle and reads 2.000 when the crossbar is work-conserving.
     - ``+test=workload`` and the sign-off goal on ``bench_lookups_per_cycle``.
     - Passed: sign-off's goal check in run S2 (commit ``3632d5e``) holds ``bench_lookups_per_cycle`` to at least 2,
       and ``+test=workload`` gives 2.000.
   * - R7
     - medium
     - The rule that a lookup sees the table as of its root read fails for in-place writes. A bitmap write whose
       token entered the lane one cycle before a lookup is seen by that lookup, although it read the old root.
     - A lookup sees the writes whose token entered its lane before it. At the ports the order between a
       command's write and its done status is left free, and the interface states it.
     - ``+test=update``: in-place bitmap and result writes and a copy-on-write publish in mid-traffic, with the
       scoreboard holding each lookup to the old or the new table by the rule at the ports. The rule is in the
       Cetus-URPF interface, Where requests meet.
     - Passed: ``+test=update`` in the bench check of run S2 (commit ``3632d5e``).
   * - R8
     - medium
     - The outline was sized from twice the cell area that the units give. In the smaller core that follows, an
       inner column holding L2, L3, L4 and the result memory did not fit with its halos.
     - The result memory stands at the south end of the outer column, under the root, and the bitmap memory at the
       south end of the inner column, under L4, both upright. Every position is derived from the outline by
       script.
     - The floorplan check in CI (macros inside the core, halos, orientation, pin sides) and the first placement
       run.
     - Passed: the floorplan check on the placement of run U1 (commit ``e1fdee7``), which routed with 0 violations.
       Since U1 the result and bitmap memories stand upright at the south ends of the outer and inner columns, in
       place of the turned row under each lane, and the check requires that order.
   * - R9
     - medium
     - Clock-gated staging registers never saw the synchronous reset. After an APB reset the command decode and
       ``apb_pslverr`` were unknown in four-state simulation.
     - The synchronized reset is part of the enable of every gate in front of registers with a reset, and the
       fields behind the decode are reset.
     - The four-state simulation check that no control output is unknown after reset, and
       ``+test=first_access``.
     - Passed: the four-state reset check in run C2 of the Cetus-URPF runs (no control output unknown in 575 core
       cycles after reset), and ``+test=first_access`` in the bench check of run S2 (commit ``3632d5e``).
   * - R10
     - low
     - A write in every reserved cycle cannot come from APB transfers, since one transfer takes 20 ns and a
       reserved cycle comes every 25.6 ns.
     - The peak workload writes with a fill over unused indices and reports the write rate it reached.
     - ``+test=workload`` prints the writes per reserved cycle.
     - Passed: ``+test=workload`` reports 0.996 writes per reserved cycle in the bench check of run S2 (commit
       ``3632d5e``). No goal bounds this figure, and it is recorded with S2's figures.
   * - R11
     - low
     - ``req<p>_ready`` was still high at the edge where the synchronized core reset took effect, so a request
       was accepted into logic in reset.
     - Ready is low in every cycle in which the core logic is in reset.
     - ``+test=ready_reset``, and the bench's check of the request ports around every core reset in every
       run.
     - Passed: ``+test=ready_reset`` and the port checks of every run in the bench check of run S2 (commit
       ``3632d5e``).
   * - S1
     - high
     - A short core reset during a table command, which no ``apb_clk`` edge sampled, never reached the APB side.
       The request stayed up and the APB side stayed busy for good.
     - The core raises an event level on reset and holds it until the APB side has acknowledged it, so a core
       reset of any length ends the command as aborted and busy returns to 0.
     - ``+test=core_reset_command`` with a 4 ns core reset.
     - Passed: ``+test=core_reset_command`` in the bench check of run S2 (commit ``3632d5e``).
   * - S2
     - medium
     - The rule that the core takes no request that was already high at its reset, read as applying to the pipe
       ports, would stall for good a pipe that holds valid through a core reset.
     - The specification settles that the rule applies only to the command handshake. A request held valid
       through a core reset is accepted in the first cycle after it.
     - ``+test=ready_reset``.
     - Passed: ``+test=ready_reset`` in the bench check of run S2 (commit ``3632d5e``).

Smaller points were taken into the plan without a row. The four macro types have no write-mask pins, so no mask
is tied off and the macro models have none. Chain 15, on ``apb_clk``, is shorter than the core chains. No scan
chain ends on the first flop of a synchronizer. The port budgets were recomputed with clock to output, port skew
and derate taken off, which leaves less inside each pipe port than the first estimate did.

Review of change 1
==================

Change 1 is release 1.1: mode 3 becomes the loose check without the default route, target 7 names a default-route
register in each lane, and the change is built as a functional ECO on release 1.0's routed database. The plan of
the change was reviewed independently. The review read the plan alone and ran nothing. Its findings and the fixes
taken into the plan are below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - C1
     - high
     - The plan put the copies on the result stage's gated clock, which runs only while a lookup is in the stage.
       A token never is, so a target 7 write with no traffic, as at bring-up, never loaded. STATUS still returned
       done, a read returned the old value, and mode-3 lookups whose best leaf was *D* passed.
     - The copies are clocked from the lane's ungated clock and load through an enable at the result stage's token
       offset. No clock gate is added.
     - ``+test=default_route``: target 7 write and read-back of each lane with no traffic and in mid-traffic, and
       mode-3 lookups with the best leaf equal to *D* and not, with the enable on and off. ``+test=default_order``:
       a write in mid-traffic, with lookups entering just before and just after its token, each checked exactly
       against the old or the new value.
     - Closed: both runs pass on the patched copy in the ECO's sign-off (run D1). The bench's ``default_order``
       and ``default_reset`` share one run, since sign-off allows twelve.
   * - C2
     - medium
     - The plan cleared the copies on a core reset. Mode 3 then passed sources that match only the default route
       after every core reset, for as long as software took to see STATUS.core_reset and write target 7 again,
       which is at least about 50 cycles.
     - The copies have no reset. Bring-up writes target 7 before the first mode-3 lookup. The four-state reset
       check makes no lookups, so it has none to precede.
     - ``+test=default_reset``: a core reset alone and an APB reset alone in mid-traffic with the register set. A
       mode-3 lookup in the first cycle after each reset still fails a source that matches only the default route,
       and a target 7 command is the first command after each reset (after an APB reset, TARGET is written first,
       since the reset clears it).
     - Closed: the run passes on the patched copy in the ECO's sign-off (run D1).
   * - C3
     - low
     - Keeping the upper 8 bits of best adds a load to each of the 16 nets by which the L4 adds drive the result
       memories' addresses, which are node-step paths.
     - The new flops are placed beside the result memory's address pins, and the setup and hold of those paths are
       reported before and after the ECO. As built, they sit among the L4 stage's own best registers instead,
       because one clock gate drives them all on one leaf and that leaf broke the clock slew limit (93.3 ps at TT
       against 60 ps) with the new flops at far pins.
     - Run D1: the slack of the paths from the L4 add to the result memory's address at SS and FF, before and
       after (``make eco1-paths``).
     - Closed: setup at SS falls from +59.2 to +31.8 ps in lane 0 and from +48.6 to +31.0 ps in lane 1, and hold at
       FF stays above +26 ps.

Review of change 2
==================

Change 2 is release 1.2: a second L4 output clock gate for the restored best registers, and the loads of their
cones taken off the L4 add's paths into the result memory's address pins, as a timing ECO on release 1.1's routed
database. The plan of the change was reviewed independently. The review read the plan with its release 1.1
sources, ECO patch, stage, run record and frozen table, and ran nothing. It found that the cloned gate enables in
exactly the cycles of the original in both modes, that the chains keep their order, that sign-off's equivalence
takes a cloned gate as the same enable, and that the drop and layer limits are untouched. Its findings and the
fixes taken into the plan are below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - E1
     - high
     - The first plan moved the registers and their cones beside the address pins and kept every connection. Run
       D1 puts the loss on the cones' reads of the L4 add's inner nets, not on the registers' distance, so a moved
       cone still loads each tapped net, now with wire to the pin edge, and lane 1's +31.0 ps path gets nothing
       back.
     - List the nets that the data pins and the release 1.1 cones read, take each tap on an address path off
       with one small buffer beside its driver, and move the cones after it. As built, one buffer on each inner
       net still cost up to 7 ps a stage, so the inner taps read clones of the add cells back to the launch
       registers, which feed them through an HB1xp67 or, below 40 ps, a copy of the register.
     - Run D2: the 48 tapped nets, the builds of the stage, and the address slack per lane at SS and FF against the
       aims.
     - Open for lane 0: +50.3 ps against +54.2 ps, in ``signoff/pending``. Lane 1: +43.7 ps against +43.6 ps.
   * - E2
     - medium
     - Sign-off's limits and goals are block-wide. A setup goal at lane 1's aim fails on the pipe inputs, one at
       +40.4 ps never tests lane 0's aim, and ``clock_slew_ps`` at 40 also binds leaves that the ECO leaves alone,
       such as the default-route registers' leaf, whose slew is on no record.
     - Keep sign-off's goals block-wide, hold the per-lane aims and the two L4 leaves' slew with a project check
       under ``make signoff``, and tighten ``clock_slew_ps`` only after reading every leaf of release 1.1.
     - The L4 aims check, which fails on release 1.1's final stage and read 18 leaves of release 1.1 at 40 ps or
       more (so ``clock_slew_ps`` stays at 60 ps), run by ``make signoff`` on release 1.2.
     - Closed: the check runs and holds the aims. Lane 0's miss stands as above.
   * - E3
     - low
     - Excepting "the cells of the input cones" frees the L4 add and its launch registers from the frozen placement
       check, while the post-route repair stage neither locks nor puts back start cells. A hold repair there could
       nudge an add cell by a site, unseen, on the paths the aims measure.
     - Generate the except list from the stage's own list of changed cells, keep the add and its launch registers
       frozen, and repair inside the ECO stage with start cells locked, so that the post-route repair stage finds
       nothing.
     - Sign-off's frozen check on release 1.2, with the except list in the configuration.
     - Closed: the frozen check passes in run D2 with no add cell or launch register in the list, and the
       post-route repair stage found nothing to repair.

Review of change 3
==================

Change 3 is release 1.3: a 1.4 GHz grade of release 1.2 (714 ps), built as a fresh run of the flow in the same
outline and pins. The plan of the change was reviewed independently. The review read the statement of work, the
plan with its change 3 section, and release 1.2's specification, grid note, constraints, testbench and run records,
recomputed the plan's budgets from measured slack, and ran nothing. It found that the bench derives all its timing
from its period argument, that the scaled macro power and the expected drop of about 2.46% on VSS are right, that
the port register skew bar leaves room, and that the two-cycle window of the write-data bus holds at the faster
clock. Its findings and the fixes taken into the plan are below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - G1
     - high
     - The plan gave the address cycle about 190 ps to spare, but run D2 measured the L4-to-result-address paths at
       +50.3 and +43.7 ps at 800 ps, so at 714 ps they read about -36 to -42 ps, and the read cycle about -46 ps.
       Moving the last adder level from the read cycle into the address cycle only moves the shortfall.
     - Budget both cycles from measured slack, give both cycles' cones the Vt and placement levers, and make the
       fallback add time: the lane's spare stage as a third cycle of the L4 step, with both memories behind it read
       one edge later.
     - Placed timing at SS at 714 ps by group in runs K1 and K2 (release 1.2's layout at 714 ps: read cycle -45.8
       ps, address cycle -42.3 ps), and the grade's sign-off, run K4.
     - Closed: the grade's node read and address cycles read +24.6 and +64.3 ps at the final stage (run K4), placed
       timing was above 0 ps in both, so the fallback was not taken and the RTL is release 1.1's patched copy.
   * - G2
     - high
     - ``req1_valid`` into ``u_window1.entry_accepted_q[13]`` had +40.4 ps at 800 ps. The 420 ps outside the block
       do not scale, so at 714 ps it reads about -46 ps, and the plan's 199 ps inside never met the 245 ps these
       paths use.
     - Add the pipe inputs as a group with its own levers: SLVT on the accept decode, hold buffers only where the
       fast corner needs them, and as a fallback the decode behind the registers at the pins.
     - The same group report and sign-off's port budget check on the grade.
     - Closed: the pipe inputs read +31.4 ps at the final stage (release 1.2's layout at 714 ps: -37.2 ps), and
       sign-off's timing and port checks pass in run K4. The fallback was not taken.
   * - G3
     - high
     - The floorplan sizes the die from the synthesized cell area at 53%. Release 1.1's netlist alone rounds to
       151.038 x 302.130 um, over the 45,600 um2 goal and another outline, so the drop-in fails before any timing
       growth.
     - The outline is release 1.2's die and core, given as the grade's setting. Synthesis keeps release 1.0's
       settings, so the starting utilization stays inside the floorplan check's window; timing growth comes after
       the floorplan.
     - The floorplan check and sign-off's frozen check (ports, pins, pin order, outline against release 1.2) on
       the grade.
     - Closed: the die is 150.984 x 301.860 um, the floorplan check passes at 53.5% placed, and the frozen check
       passes in run K4.
   * - G4
     - medium
     - CI ran the bench only at 800 ps. A fallback patch with a dropped carry would be proved equal to its own wrong
       RTL and found only by ``make signoff``; a failure that shows only at 714 ps waits the same way.
     - CI runs the grade's lock, design and bench at 714 ps, with coverage and mutants once its RTL differs from
       release 1.1's patched copy, within the 20-minute aim.
     - The CI record with the cost of each step.
     - Closed: CI on a fresh clone of ``603e865`` passed its 15 steps in 12.2 minutes, the grade's six in 155 s
       (run S12's record). The grade's RTL is release 1.1's patched copy, whose coverage and mutants CI runs
       already, so no grade run of them was added.
   * - G5
     - low
     - "Every figure that is one core period" also matches the scan shift constraints, where the core clock is
       10 ns: read literally, shift would run at 714 ps and every 4 ns port budget would fail.
     - Only the functional mode's core clock and the bounds derived from the core period move to 714 ps, each with
       its reason; the scan shift constraints stay release 1.2's.
     - Sign-off's sdc and constrained checks in both modes on the grade.
     - Closed: ``scripts/grade_sources.py`` rewrites the clock and the six bounds of the functional constraints
       only, and sign-off's sdc and constrained checks pass in both modes in run K4.

Review of change 4
==================

Change 4 is release 1.4: a square derivative of release 1.2 at 1.25 GHz for a second chip, with the pipe ports on
the west edge and the APB, reset and scan pins on the east edge, built as a fresh run of the flow in its own
outline and bumps. The plan of the change was reviewed independently. The review read the statement of work, the
plan with its change 4 section, release 1.0's floorplan script, the project's floorplan, grid and scan stitching
scripts, the grid note, the run records and the macros' LEF views, recomputed the widths, bumps, outline and
budgets, and ran nothing. It found that a square sits on both the row and the site grid, that the middle band
keeps about 39 um of rows, that the pin pitch and the quarter-turned pin order hold, that the clock root and the
30 ps window of the pipe-port registers are sound, that the write-data bus and the verdict hop keep their cycles
and the latency its spare stage, and that CI stays under its aim with about 2 minutes more. Its findings and the
fixes taken into the plan are below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - F1
     - high
     - A 213.3 um square holds 4 x 4 bumps at 50 um, 8 a rail against release 1.2's 9, so each bump carries 12.5%
       more current at the same 93 mW. Release 1.0's grid then reads about 2.45% on VSS (run G3 read 2.44% at
       11.7% more current), and the square's corners are 87.6 um from the nearest bump of one rail against
       79.8 um.
     - The derivative's grid starts from the grade's M8 and M9 (five M8 pairs a bump pitch and a third M9 pair),
       and its drop is checked on the first routed build. As built, M8 pairs are 1.2 um apart at a 6.4 um pitch,
       and the bitmaps stand a halo beyond the results, off the corners.
     - Sign-off's power and ir checks on the derivative. Run W1's first routed build, on the grade's grid, dropped
       2.45% on VDD and 2.56% on VSS at the bitmaps in the east corners, which called for the stronger M8.
     - Covered: both checks pass in run W2, 1.72% on VDD and 1.75% on VSS at 93.79 mW against 2.4%, and the
       power grid note gives both rails and their margin. The share of each of the two fixes was not measured.
   * - F2
     - high
     - Lanes side by side, the plan's second arrangement, need eight macro columns (141 um), four channels and four
       keep-outs, which leaves 62 um for the port band and the four channels. At release 1.2's 24 um channels the
       band has no room, and with no band each channel is 16 um, carries 33% more pins per um than release 1.2's,
       and leaves the port logic 115 to 170 um from pipe 0's pins.
     - The arrangement is dropped. The lanes go by half, with the width table of the specification's Release 1.4
       build.
     - The floorplan check's column and channel targets, and run W1's floorplan.
     - Covered: run W1's floorplan placed and routed with the table's widths, and the floorplan check passes on
       run W2's final stage (column order, channels of 18.000, 18.000 and 17.980 um against 18, keep-outs of 2 um,
       lanes by half).
   * - F3
     - medium
     - In the arrangement by half as first drawn, the seven columns, keep-outs and three channels left 7 to 11 um
       (1,450 to 2,300 um2) for the port band, against about 2,840 flops at window depth 48 (about 1,700 um2 at
       placement density) with their muxes and buffers. Release 1.2 already spilled two windows out of its
       1,835 um2 band, and a spill past the roots costs 23 to 35 ps on the block's worst path.
     - A port band of about 24.9 um and 18 um channels. The windows may leave the band. If the first placement puts
       them out and the pipe input group falls below 5% of the period (40 ps), the accept decode moves behind the
       pin registers as the derivative's own RTL patch, with that report as its reason.
     - Run W1's record: band density, the ``pipe_accept`` group at placement, and overflow.
     - Covered: in run W1 the band's cell density was 9.6% and the windows' cells left it, the pipe input group
       read +80.4 ps at placement and the global router reported no overflow, so the fallback was not taken. Run
       W2's placement reads +82.8 ps.
   * - F4
     - medium
     - The plan's 782 rows came from release 1.0's cells. Release 1.1's 3,532.6 um2 at 53% gives 782.7 rows, which
       the floorplan rounds up to 783, a 213.57 um die and 45,612 um2, over the 45,600 um2 goal.
     - The core is 782 rows, 211.140 x 211.140 um, given as a setting (53.09%).
     - The floorplan log, and sign-off's goal on ``die_area_um2``.
     - Covered: run W2's floorplan log sizes the core for the cells at 211.410 um and takes the setting's 782 rows,
       a 213.300 um die at 53.09%, and sign-off's goal check passes at 45,497 um2 against 45,600 um2.
   * - F5
     - medium
     - The project's checks assumed release 1.0's layout. On the square the floorplan check fails the lane halves,
       pin edges, column order and channels, the grid check's south band stops with an error, so ``make signoff``
       fails, and chains stitched in vertical slices from west to east would run about 205 um to their pins on the
       east edge. The plan also quoted release 1.0's +48 to +59 ps for the address cycles, where release 1.2 has
       +50.3 and +43.7 ps, so the back-to-back steps leave about +9 to +19 ps.
     - The square's own check targets (lanes by half, column order, channels, keep-outs, address ends, pin edges
       and order, and the west band for the grid figures), each seen to fail on a copy with a macro moved across
       the middle band. Chains in horizontal slices from north to south. The timing baseline corrected, with SLVT
       by query on the groups that need it.
     - The floorplan and grid checks with the square's targets, the scan shift check through every chain, and the
       group report at placement.
     - Covered: both checks pass on run W2's final stage, and both failed on copies with lane 0's L3 moved across
       the middle band. The scan shift check passes through all 16 chains, stitched in
       horizontal slices. The node address cycles read +85.0 ps at run W2's placement (+91.2 ps in run W1).

Review of change 5
==================

Change 5 is release 1.5: release 1.2 made full scan by a metal-only ECO that stitches its five launch-register
copies into the chains, and one outcome specified and tested for a COMMAND write in the gap between two core-reset
handshakes. The plan of the change was reviewed independently. The review read the statement of work, the plan with
its change 5 section, release 1.2's timing ECO stage, its sign-off and frozen tables, the copies' merge before
equivalence, the update engine's RTL and the testbench's core-reset tests, worked the change through by reading,
and ran nothing. It found that the RTL gives the plan's outcome in the gap (the core takes nothing while the event
is pending), that the scan shift check takes each flop's polarity from the netlist, that the new shift hop holds
at FF with about +24 ps and no new cell, and that releases 1.0 to 1.4 still rebuild byte for byte. Its findings
and the fixes taken into the plan are below.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 26 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - H1
     - high
     - The plan rerouted the ten touched nets on release 1.2's database. The router also moves neighbours and
       clock trunks whatever their wire type (run D2 asked for 299 nets and sign-off counted 401), so the frozen
       layers, the rerouted-nets goal and lane 0's floor would fail. The stitch at ``leaf_high_q[1]``'s scan input
       sits beside lane 0's worst path (+50.34 ps), where 0.1 fF is about 1 ps.
     - The ten nets are routed in a scratch session from release 1.2's final DEF with every other net special, and
       their wiring is spliced into the patched DEF. The stitch into ``leaf_high_q[1]`` keeps the double spacing
       (``eco2_spaced``), the frozen layers come from the routes, at most ten nets are rerouted, and lane 0's
       floor is set from the coupling measured on the first build.
     - Sign-off's frozen check and goals on release 1.5, and the L4 aims and floor checks on its first build.
     - Covered: in run S16 the ten nets were routed with the other 28,698 held as special wiring, and sign-off's
       frozen check found no change on V0 and V5 to Pad and in placement, base layers and clock tree, with 10 nets
       rerouted and no cell changed. The first build lost 0.4 ps on lane 0 to another stitch beside the path, so
       lane 0's four nets took the double spacing, held to M2 to M5. Lane 0 reads +50.4 ps and the floor check
       keeps release 1.2's +50.3 ps.
   * - H2
     - medium
     - The project's merge of the copies before equivalence keys a copy on every input net, scan input included.
       After the stitch each register's scan input differs from its copy's, so the merge refuses every copy
       ("copies 0 cells, not one") and equivalence cannot run.
     - The key leaves out the scan input only while ``scan_en`` is held at 0 and still needs equal data, clock and
       scan enable. The merge still refuses a copy whose data pin differs.
     - The merge seen to refuse a bad copy, and the stitched netlist's equivalence under ``make signoff``.
     - Covered: the stitched final netlist is ``EQUIVALENT (exit 0)`` (run Q4), and ``make merge-refusal`` (in CI)
       refuses a copy with another data net, another scan enable net, an inverted scan enable, or nothing held.
   * - H3
     - low
     - The plan put the copy's new scan-input load on the L4 address paths at about 1 ps. The copy's ``QN`` feeds
       the cones into ``out_best[10:3]``, and about 1 fF there costs 5 to 9 ps by run D2's figure for this cell.
     - The plan's text corrected.
     - The copies' worst paths at SS before and after, in the ECO's run record.
     - Covered: the copies' worst paths lost 4.0 to 9.9 ps at SS and keep +158.5 ps or more (run S16's record).
   * - H4
     - low
     - busy reads 0 only from A3 to A5 after the first reset's release, so a test that polls STATUS and then writes
       COMMAND reaches A6 and is refused, which would list a false RTL miss. The bench already has sign-off's
       maximum of twelve runs.
     - The test writes COMMAND without polling, its access phase ending at A4, and expects no error response,
       STATUS 0xD then 0xC and the old word kept, then a write that completes. It joins the
       ``apb_map,read_strobes,core_reset_twice`` run.
     - That bench run on every release's RTL.
     - Covered: the test passes on releases 1.0 and 1.1 and the grade (run B3) and in run S16's bench, and failed
       on a copy of the RTL whose event does not abort a command accepted in the gap. Only the fourth edge is
       tested, not the fifth.
