==========================================
S5: sign-off under the frozen limits
==========================================

S5 is ``make signoff`` at commit ``ad4272a``, in a clean checkout whose ``build/`` was the main build. The limits
were those after RTL freeze (commit ``8de9e53``): a die area goal of at most 45,600 um2 and a cell ceiling of
40,000. The flow now has the post-route repair stage between routing and the final stage. Its stamps showed every
stage up to routing unchanged since run S4. The repair stage found every figure within its margins and copied the
routed database (run X1 has the figures). The final stage ran again, because its input is now the repair stage's
database, and wrote a DEF, netlist and GDS equal to S4's. The whole sign-off run, the project's checks on the final
stage and the hand-off views followed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 146 s
   PASS  clocks       16 of 16 items passed, 349 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  routing      5 of 5 items passed, 738 s
   PASS  drc          3 of 3 items passed, 902 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cetus_urpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan_shift
   PASS reset_x
   PASS area
   PASS clock_skew
   PASS grid

The goal check reads ``die_area_um2 | 45576 (at most 45600)``, and the size check ``19611 cells (at most 60000),
buffers and ties aside; 40000 planned``. The record check held every main figure within 2% of run S2's, so
``runs/signoff.csv`` was not written again. The run took 15.4 minutes on 8 threads.

Closure by class
================

Every figure below is from S5. Setup is the worst of the register and output checks of its mode, and hold the
worst of both. The functional and scan shift modes share their worst hold paths.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - class
     - worst item
     - margin
     - what bounds it
   * - setup, functional, SS
     - ``req1_valid`` to ``u_window1.entry_accepted_q[13]``
     - +40.4 ps
     - the 420 ps input budget, a hold buffer on the input and the window's accept decode (see below)
   * - setup, functional, TT and FF
     - ``req0_valid`` to ``u_ingress0.entry_addr[1][27]``
     - +133.7 and +178.1 ps
     - the same input budget, which does not scale with the corner
   * - setup, scan shift, SS, TT and FF
     - ``apb_paddr[6]`` to ``apb_prdata[3]``
     - +1,367, +1,540 and +1,636 ps
     - the two 4 ns APB budgets on one path through the read decode, out of 10 ns
   * - hold, SS
     - ``scan_in[13]`` to the scan input of ``u_lane1.best3_q[2]``
     - +22.8 ps
     - the input's 0 ps minimum delay against a late register clock
   * - hold, TT
     - ``u_lane0.g_route[12].route_q[6]`` to the scan input of ``u_lane1.g_route[6].route_q[2]``
     - +14.0 ps
     - a chain hop between two gated clock branches
   * - hold, FF
     - ``u_lane1.g_port[11].port_q[0]`` to the scan input of ``u_lane1.g_port[10].port_q[4]``
     - +9.1 ps
     - a chain hop between two gated clock branches, repaired to 10 ps on global routes (see below)
   * - port skew, ``core_clk``
     - ``u_lane1.u_l1.leaf_base_q[2]``, SS
     - 27.0 of 40 ps
     - the leaf spread of the tree over the 714 registers on port paths
   * - port skew, ``apb_clk``
     - ``u_update_apb.pready_q``, SS
     - 4.7 of 500 ps
     - 
   * - clock slew
     - ``u_ingress0.entry_port[1][5]``, TT
     - 33.5 of 60 ps
     - a leaf buffer's load
   * - electrical, slew
     - ``rebuffer648/Y``, SS
     - 244.8 of 320 ps
     - a setup repair buffer driving a long wire
   * - electrical, capacitance
     - ``_29097_/Y``, FF
     - 2.8 of 23.0 fF
     - 
   * - static drop, VDD
     - lane 0's bitmap memory, (53.77, 31.90) um
     - 1.64% of 2.4% (5.3 mV)
     - the south band's current, fed from row 0's VDD bumps at the corners
   * - static drop, VSS
     - lane 0's result memory, (9.44, 24.91) um
     - 2.18% of 2.4% (1.5 mV)
     - the south-west corner, fed through M8 and M7 from the single VSS bump of row 0
   * - routing
     - 27,837 signal nets
     - 0 violations, 0 opens, 0 shorts
     - 
   * - DRC
     - 258 rules on 100 of the die's 496 windows
     - 0 violations
     - 116,776 markers in 13 rules that stock blocks also break were not judged
   * - LVS
     - 27,839 nets, 404 ports
     - 0 opens, 0 shorts
     - metal traced to the cells' pins; no device extraction
   * - die area goal
     - 150.984 x 301.860 um
     - 45,576 of 45,600 um2
     - the 1:2 outline at 53.01% starting utilization
   * - scan shift (project check)
     - 16 chains, 299 to 368 flops
     - every flop and ``scan_out`` as expected
     - 
   * - reset (project check)
     - 675 core and 54 APB cycles
     - no control output unknown
     - 
   * - SLVT share (project check)
     - 292 of 25,730 cells
     - 1.1% of 28%
     - 
   * - clock skew and insertion (project check)
     - ``u_ingress0.entry_port[1][5]``, FF
     - 6.7 of 30 ps from the pipe-port registers' mean
     - 
   * - grid (project check)
     - 18 bumps, M2 to M7 tracks
     - 3 by 6 at 50 um, alternating; straps take 10.1% of the tracks
     - 
   * - floorplan (project check)
     - placed DEF and flow settings
     - 60 of 60 items
     - 

The floorplan check runs in CI on the placed DEF, and was run again on S5's placed DEF beside the sign-off run.

Classes that failed on the way
==============================

- Static drop failed in run S1 (2.98% on VDD and 3.66% on VSS) because the M8 and M9 straps were too thin and too
  sparse for M9's 0.4 ohm a square. Run G1 widened and doubled them (commit ``90206d4``) and run G2 lowered the M8
  lattice by one pitch to cross the south band (commit ``ffae3d1``). See the records of S1, G1 and G2.
- Pin access failed in run R1, where the turned result and bitmap memories left 276 pins off the routing tracks.
  Run U1 stands every macro upright with its pins facing the lane channel (commit ``8bba63c``). See the records of
  R1, R1p and U1.
- Hold fails right after global routing, because the wires that global routing adds to the placement's estimate
  land on the short scan-chain hops. In S5's layout the route stage read -5.5 ps there, and it repairs hold on
  global routes. With a margin of 5 ps that left +6.2 ps at sign-off (run R1p), and commit
  ``369aaa8`` raised it to the tree stage's 10 ps, which leaves +9.1 ps. See the records of T1 and R1p.

Worst paths
===========

The two worst setup paths are ``req1_valid`` into two entries of window 1's accepted bits, at +40.4 and +41.0 ps.
The worst, at SS:

.. code-block:: text

                              0.4200    0.6709 v input external delay
     1    0.6184    0.0128    0.0010    0.6720 v req1_valid (in)
     1    0.6051    0.0090    0.0222    0.6942 v port_buffer1917/Y (BUFx2_ASAP7_75t_L)
     1    0.9828    0.0104    0.0221    0.7163 v hold2946/Y (BUFx2_ASAP7_75t_L)
     4    4.9374    0.0181    0.0258    0.7421 v _24567_/Y (AND2x4_ASAP7_75t_L)
    16   10.2150    0.0219    0.0297    0.7718 v rebuffer1657/Y (BUFx6f_ASAP7_75t_L)
    15    9.3241    0.0310    0.0435    0.8153 v _32603_/Y (AND3x4_ASAP7_75t_L)
     ...
                    0.0187    0.0000    0.9196 ^ u_window1.entry_accepted_q[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                    0.0243    0.0004    1.0086 ^ u_window1.entry_accepted_q[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0404   slack (MET)

The budget starts at the reference register's late arrival (250.9 ps), and the capturing flop's clock arrives at
208.6 ps after the next edge, early side, so 42 ps of the cycle go to the clock before any logic. The logic is the
accept of a request (valid and ready), decoded against the window's index to 48 entries, about 200 ps.

``hold2946`` is a hold buffer. The clock tree stage put it on the ``req1_valid`` input, ahead of its fan-out, when it
repaired hold to 10 ps on wires estimated from placement. Its reason is the shortest path from the same input,
``req1_valid`` through the accept gate to ``u_ingress1.nonempty_q``, whose clock arrives about 20 ps after the
reference register's at FF while the input's minimum delay is 0. On the extracted layout that path keeps 28.9 ps of
hold at FF with the buffer, about 19 ps more than needed, and the buffer costs the worst setup path 22 ps at SS.
Setup is met with +40.4 ps, so the buffer stays. If setup on the pipe inputs ever binds, this buffer can go by ECO.

The two worst hold paths at FF are both scan-chain hops with no logic between the flops, at +9.1 and +9.2 ps:

.. code-block:: text

   u_lane1.g_port[11].port_q[0]$_DFF_P_/CLK    0.1233 (launch clock, through u_lane1.g_stage_gate[11])
   u_lane1.g_port[11].port_q[0]$_DFF_P_/QN     0.1533
   u_lane1.g_port[10].port_q[4]$_DFF_P_/SI     0.1534   data arrival time
   u_lane1.g_port[10].port_q[4]$_DFF_P_/CLK    0.1450 (capture clock, through u_lane1.g_stage_gate[10])
                                               0.1443   data required time
                                               0.0091   slack (MET)

   u_window3.g_entry[33].tag_q[1]$_DFF_P_  to  u_window3.g_entry[22].tag_q[7]$_DFF_P_/SI     0.0092   slack (MET)

Each pair sits on two branches behind different clock gates, and the capturing branch is about 22 ps later. The
route stage's hold repair aims at 10 ps on global routes, and after detailed routing and extraction these paths keep
9.1 and 9.2 ps, above the 8 ps of hold uncertainty that the constraints already take off.

What was not checked
====================

As in S4: the macros' timing views are typical only and their power is the specification's estimate, so macro
paths, power and drop are estimates. DRC ran on a sample of windows, LVS extracted no devices, the kit has no
antenna rules, and 54 of the 19,037 compare points of the final netlist's proof against the RTL rest on random
simulation.
