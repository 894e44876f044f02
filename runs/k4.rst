==================================================
Runs K3, K4 and G3: the 1.4 GHz grade signed off
==================================================

Run K4 built release 1.3, the 1.4 GHz grade of release 1.2, with ``make grade-final`` on commit ``62eb4d7`` and
signed it off with ``signoff run signoff/cetus_urpf_1400.toml --record``: ``SIGNOFF PASS``, 29 checks passed, and
antenna, rebuilt, levels, faults and record not applicable (record wrote the grade's first rows into
``runs/signoff.csv``). The Cetus-URPF specification, Release 1.3 build, gives the method and settings; runs K1 and
K2 chose the synthesis and the Vt step's reach. Run K3 is the same build one commit earlier, with the grid as first
written, and run G3 is the grade on release 1.0's grid.

.. figure:: k4.png
   :width: 360
   :alt: Routed layout of the 1.4 GHz grade

   The routed layout of run K4: release 1.2's outline, macro places and pins.

Run K3: the grid as first written
=================================

K3 (commit ``6593734``, ``signoff run ... --record``, rows not kept) passed every check at 714 ps: setup +25.1 ps
at SS, hold +8.2 ps at FF, 103.88 mW, 2.13% of drop on VSS. Its grid check then showed M9 with 12 VDD and 11 VSS
straps, one more than release 1.0: the grid generator had dropped all but one strap of the third M9 pair, which
stood 2.4 um apart and 1.7 um from the groups beside it. With 1.2 um inside the pair all twelve landed (17 straps a
net), and the grid check, which had taken the straps at the closest spacing for a bump's group, was changed to
form the groups from the straps that hold a bump pin (commit ``62eb4d7``; it fails on a copy of the grid with one
VDD bump pin moved onto the VSS strap beside it). K4 is the build with that grid.

Run G3: release 1.0's grid under the grade
==========================================

G3 built the grade with the kept settings but release 1.0's grid (no ``PDN_SETTINGS``) in
``build/exp1400g`` and ran sign-off's power and drop checks on it (``signoff run ... --only power,ir`` on a copy of
the grade's configuration naming that build; not kept). At 103.87 mW:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.4354 % (at most 2.4), 17 mV at u_lane0.u_result_ram.u_macro (9.44, 24.912)

VDD dropped 1.80%. The plan expected about 2.46% on VSS. 1.9% of the die lies above the limit, all of it under lane
0's result memory in the south-west corner, where row 0 has no VSS bump nearer than x = 75.52 um and release 1.0
has no M9 strap west of x = 18.9 um (``make drop-map`` on G3's voltage files, same colour scale as the grid note's
maps):

.. figure:: g3_vss.png
   :width: 180
   :alt: VSS drop of the grade on release 1.0's grid

   VSS drop of run G3.

Run K4
======

.. list-table:: Sign-off figures of run K4, against release 1.2 (run S10)
   :header-rows: 1

   * - figure
     - release 1.3 (K4)
     - release 1.2
   * - core clock
     - 714 ps
     - 800 ps
   * - setup at SS / hold at FF
     - +24.7 ps / +8.3 ps
     - +40.3 ps / +9.2 ps
   * - power over the workload's window (macros, leakage)
     - 103.89 mW (83.33, 1.87)
     - 93.53 mW
   * - static drop VDD / VSS, limit 2.4%
     - 1.64% / 1.96%
     - 1.65% / 2.20%
   * - worst clock slew at TT, limit 60 ps
     - 37.7 ps
     - 57.7 ps
   * - clock skew / pipe-port register skew (sign-off)
     - 37.4 ps / 14.9 ps
     - 
   * - placed cells, cell area
     - 27,082, 4,325.1 um2
     - 
   * - SLVT share (project area check), limit 28%
     - 9.5% (2,580)
     - 2.1% (556)
   * - die, core
     - 150.984 x 301.860 um, 148.824 x 299.700 um
     - the same
   * - bench: lookups per cycle, latency
     - 2.000, 24 cycles
     - 2.000, 24 cycles

Sign-off's summary of run K4:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=4325.1 wire_length_um=3.7966e+05 power_mw=103.89 period_ns=0.714
            setup_slack_ns=0.024705 hold_slack_ns=0.00828 timed_endpoints=27176 ...
   SIGNOFF PASS cetus_urpf_1400: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the grade's final DEF with release 1.2's, as make rebuilds it, and kept the ports, pins,
pin order and outline. The project's checks (``make grade-checks``) passed on the final stage: scan shift through
all 16 chains, the four-state reset, the area and SLVT share (9.5%, starting utilization 53.07%), clock skew (no
pipe-port register beyond 30 ps of the mean; the farthest at +14.2 ps at SS), the grid, and the floorplan and pins
of the placed design (53.5%, 245 pins south and 121 north). Worst path at SS
(sign-off's ``timing/func/SS/setup.rpt``), a node read cycle of lane 0's L4 step:

.. code-block:: text

   Startpoint: u_lane0.u_l4_ram.u_macro (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_lane0.u_l4.leaf_high_q[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                    0.0638    0.0026    0.2728 ^ u_lane0.u_l4_ram.u_macro/clk (fakeram_256x128)
     2    5.1282    0.0091    0.2398    0.5126 v u_lane0.u_l4_ram.u_macro/rd_out[36] (fakeram_256x128)
     3    2.0610    0.0246    0.0164    0.5291 ^ _30136_/Y (INVx1_ASAP7_75t_SL)
     ...
     1    0.6557    0.0497    0.0187    0.8828 ^ _30180_/SN (FAx1_ASAP7_75t_SL)
                                        0.8828   data arrival time
                    0.0189    0.0014    0.9555 ^ u_lane0.u_l4.leaf_high_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.9075   data required time
                                        0.0247   slack (MET)

The L4 memory is clocked at 272.8 ps and the count register at 241.5 ps (after the 714 ps edge), 31 ps earlier:
the macro clock chain aims at the mean arrival of all registers, while the L4 stage's count registers hang on a
gate that arrives early. That is a lever left for a later grade.

The timing budget's groups on the final stage (``make grade-groups GROUP_STAGE=final``, slow corner, one corner in
the session, SPEF):

.. code-block:: text

   group          worst_ps   failing  worst_path
   node_read          24.6         0  u_lane0.u_l4_ram.u_macro/rd_out[36] -> u_lane0.u_l4.leaf_high_q[3]$_DFF_P_/D
   node_address       64.3         0  u_lane1.u_l4.leaf_low_q[1]$_DFF_P_/QN -> u_lane1.u_result_ram.u_macro/addr_in[5]
   pipe_accept        31.4         0  req1_valid -> u_window1.entry_accepted_q[31]$_DFFE_PP_/D
   rest               49.9         0  scan_in[12] -> u_lane1.u_l1.g_child.child_low_q[0]$_DFF_P_/SI

   SLVT: 2580 of 27082 cells (9.5%); in the groups' cones 1728, on clock nets 0, elsewhere 852; registers and clock gates 0

The post-route repair stage found every figure within its margins and kept the routed database. The drop maps
(``make grade-drop-maps``) are in the Cetus-URPF power grid note: VDD worst 11.5 mV (1.64%) in the centre
strip (86.56, 45.63 um), VSS worst 13.7 mV (1.96%) under lane 0's result memory (9.44, 24.91 um), no part of the die
above the limit.

Run H5: the grade's hand-off views alone
========================================

``make grade-handoff-timing`` timed the grade's hand-off netlist and SPEF with the SDC of each mode and corner
alone. Every case equals run K4's sign-off to 0.001 ps, so none reads more slack:

.. code-block:: text

   mode   corner  setup_ps  hold_ps     sign-off (K4)
   func   SS        24.705   21.862     0.024705  0.021862
   func   TT        90.946   15.455     0.090946  0.015455
   func   FF       122.556    8.280     0.122556  0.008280
   shift  SS      1403.566   21.862     1.403566  0.021862
   shift  TT      1563.086   15.455     1.563086  0.015455
   shift  FF      1650.093    8.280     1.650093  0.008280

The hand-off LEF has release 1.2's outline (150.984 by 301.860 um), its 366 signal pins and its 36 bump landing
pins unchanged, shape for shape. Its VDD and VSS pins add the ends of the new M9 straps at the north and south
edges.

Run Q2: the grade's placed netlist
==================================

``make grade-equiv`` proved the grade's placed netlist equal to its RTL, release 1.1's patched copy, with scan held
off: ``EQUIVALENT (exit 0)`` in 9.5 s. Sign-off's equiv and rtl checks proved the final netlist in run K4.

Open and unchecked
==================

Hold at FF is +8.3 ps, 0.9 ps below release 1.2's. The bound of the Vt step (+60 ps) was set from release 1.0's
loss between placement and the final stage and not swept. The macro timing views are typical only and the macro
power is the specification's estimate, so the drop is an estimate too. DRC ran on sign-off's sample of windows,
LVS traced metal without device extraction, and the kit has no antenna rules, as for the earlier releases.
