=====================================================
Runs K1 and K2: first placed timing at 714 ps
=====================================================

Runs K1 and K2 are the first builds of release 1.3, the 1.4 GHz grade of release 1.2, on commits ``6488846`` (K1)
and ``1087fe1`` (K2), before the grade's settings were fixed. Each is a fresh run of the flow from synthesis in a
build folder of its own, on release 1.1's patched copy of the sources with the functional constraints at 714 ps,
release 1.2's core as the outline and the grade's grid (five M8 pairs a bump pitch and a third M9 pair). The
Cetus-URPF specification, Release 1.3 build, gives the method. They decided how the grade is synthesized and how far
below the groups' slack the Vt step reaches. Figures are at SS with scan held off, clock gates, 5% OCV and 25 ps of
uncertainty. The groups are those of the specification's timing budget, as ``make grade-groups`` reports them
(``flow/path_groups.tcl``): node read cycles (the L1 to L4 memories into the count registers), node address cycles
(into the address pins of the next memory, the result and bitmap memories included), pipe inputs into the windows'
accepted bits, and the rest.

The plan's estimates
====================

The plan took the groups' slack at 800 ps less 86 ps. Timing release 1.2's own final layout and SPEF (run D2's)
under the grade's constraints gives the same picture, so the estimates hold for a layout that is not built again.

.. list-table:: Release 1.2's final layout timed at 800 and at 714 ps (slow corner, ps)
   :header-rows: 1

   * - group
     - at 800 ps
     - at 714 ps
     - endpoints below 0
     - plan's estimate
   * - node read cycle
     - +40.2
     - -45.8
     - 42
     - about -46
   * - node address cycle
     - +43.7
     - -42.3
     - 7
     - about -27 to -42
   * - pipe inputs into the accepted bits
     - +48.8
     - -37.2
     - 23
     - about -46
   * - rest
     - +79.9
     - -6.1
     - 2
     - 

Run K1: synthesis at 714 ps
===========================

K1 synthesized the patched copy against the grade's constraints. Synthesis closed its own estimate at -4.6 ps
(ideal -126.1 ps) with 19,240 cells, 818 of them SLVT (4.3%), and among those 50 registers that it mapped to SLVT
twins. After scan, the cells take 3,503.0 um2, 53.00% of release 1.2's core.

.. list-table:: Run K1 by stage (slow corner, ps)
   :header-rows: 1

   * - group
     - placed, before repair (ideal clocks)
     - placed, after repair
     - after the clock tree
     - final, extracted
   * - node read cycle
     - +7.9
     - +46.4
     - +33.2
     - +27.9
   * - node address cycle
     - +114.6
     - +62.7
     - +9.9
     - +27.6
   * - pipe inputs into the accepted bits
     - +50.8
     - +49.5
     - +20.4
     - +13.8
   * - rest
     - -2.0
     - +63.3
     - +48.7
     - +44.5

With clocks ideal at placement no path of the three groups was below 0 ps, so the Vt step, then bounded at 0 ps,
swapped nothing. The post-route repair stage found every figure within its margins. Sign-off of K1 (``signoff run
signoff/cetus_urpf_1400.toml``) passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row
for the grade yet: setup +15.2 ps at SS, hold +7.8 ps at FF, 104.12 mW, static drop 1.74% on VDD and 2.18% on VSS,
36.1 ps of clock slew at TT, 29.5 ps of skew and 19.8 ps of port register skew. The project's checks (scan shift,
four-state reset, area and SLVT share, clock skew, grid) passed on its final stage.

K1 was not kept. Its 50 SLVT registers break the Vt rule that registers, clock gates and clock buffers stay LVT,
and its synthesis did the timing growth that the plan puts after the floorplan.

Run K2: release 1.1's synthesized netlist, and the Vt step's reach
==================================================================

K2 is four builds, each to the final stage (``build/exp1400a`` to ``exp1400d``, not kept), on the flow of commit
``1087fe1``: the Vt step puts registers and clock gates that synthesis mapped to SLVT back on LVT, and its path
query takes its bound in ps (in a first try of builds c and d a unit error read the bound as 0 ps; they were built
again). Figures are the flow's own timing of the final stage (both corners in one session, its own extraction),
which read 1 to 2 ps from sign-off's in K1.

.. list-table:: Run K2's builds
   :header-rows: 1
   :widths: 34 10 12 12 10 10 12

   * - build
     - synthesized SLVT
     - cells swapped by the Vt step
     - SLVT at the final stage
     - setup, SS
     - hold, FF
     - kept
   * - a: synthesis at 714 ps, its 50 SLVT registers back on LVT, Vt step to 0 ps
     - 818
     - 0
     - 
     - +11.5
     - +6.7
     - no
   * - b: synthesis from the patched copy's own constraints (800 ps), Vt step to 0 ps
     - 441
     - 0
     - 
     - +7.9
     - +7.7
     - the synthesis
   * - c: as b, Vt step to +40 ps
     - 441
     - 2
     - 
     - +8.4
     - +8.0
     - no
   * - d: as b, Vt step to +60 ps
     - 441
     - 15
     - 2,507 (9.3%)
     - +25.9
     - +8.8
     - yes

Build b's synthesized netlist is release 1.1's, byte for byte, since the inputs are the same; after scan it takes
3,532.6 um2, 53.07% of the core. Its placed timing with ideal clocks already met every group (node read +7.7 ps,
node address +75.0 ps, pipe inputs +42.3 ps before repair), so a Vt step bounded at 0 ps has nothing to do there,
although the same groups lose 24 to 72 ps between placement and the final stage: in release 1.0, at 800 ps, node
read fell from +70.0 to +46.4 ps, node address from +120.9 to +48.6 ps and pipe inputs from +91.2 to +49.0 ps. The
bound of +60 ps covers the first two losses with margin and most of the third. At +60 ps the step swapped 15 cells,
14 on node read cones (10 AND2, 2 XOR2, a full adder and an AOI21) and one OAI22 on a pipe input's accept
decode. Build d ended 18 ps above build b, more than these cells' own delay: the repair that follows took another
course from there, so the gain is not the swap's alone. A further step of the bound was not tried.

The grade's settings after K2 (commit ``6593734``): synthesis from the patched copy's own constraints, and the Vt
step on the three groups to +60 ps. Run K3 is the grade's build with them.

Placed timing of the kept settings
==================================

The grade's placement stage (run K3, ``make grade-groups GROUP_STAGE=place``) reads, with clocks ideal:

.. code-block:: text

   group          worst_ps   failing  worst_path
   node_read          52.7         0  u_lane1.u_l4_ram.u_macro/rd_out[7] -> u_lane1.u_l4.leaf_low_q[2]$_DFF_P_/D
   node_address       81.6         0  u_lane1.u_l4.leaf_low_q[1]$_DFF_P_/QN -> u_lane1.u_result_ram.u_macro/addr_in[7]
   pipe_accept        44.4         0  req0_valid -> u_window0.entry_accepted_q[47]$_DFFE_PP_/D
   rest               71.5         0  u_window0.emit_count_q[2]$_DFF_P_/QN -> u_window0.rsp_tag_q[6]$_DFF_P_/D

   SLVT: 1418 of 21362 cells (6.6%); in the groups' cones 1089, on clock nets 0, elsewhere 329; registers and clock gates 0

and after the clock tree (``GROUP_STAGE=cts``), clocks propagated:

.. code-block:: text

   node_read          13.4         0  u_lane0.u_l4_ram.u_macro/rd_out[6] -> u_lane0.u_l4.leaf_low_q[4]$_DFF_P_/D
   node_address       35.9         0  u_lane1.u_l4.leaf_low_q[2]$_DFF_P_/QN -> u_lane1.u_result_ram.u_macro/addr_in[7]
   pipe_accept        14.4         0  req0_valid -> u_window0.entry_accepted_q[37]$_DFFE_PP_/D
   rest               27.2         0  u_ingress3.nonempty_q$_DFF_P_/QN -> u_lane1.g_stage_gate[0].u_gate.u_icg/ENA

   SLVT: 1690 of 24933 cells (6.8%); in the groups' cones 1170, on clock nets 0, elsewhere 520; registers and clock gates 0

Placed timing is within 5% of the period (36 ps) in every group, above it in fact, after the Vt step and
placement, so neither RTL fallback of the plan was taken: the lane's spare stage for the L4 step (design review,
G1) and the accept decode behind the pin registers (G2). The grade's RTL is release 1.1's patched copy.

Worst path of the node read cycle at placement (excerpt of ``make grade-groups`` at K3, slow corner, ideal clocks):

.. code-block:: text

   Startpoint: u_lane1.u_l4_ram.u_macro (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_lane1.u_l4.leaf_low_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                                607.8   data arrival time
                                 52.7   slack (MET)

What was not done
=================

- K1 and K2 were not signed off, but for K1's one sign-off run above; their figures are the flow's.
- No bound of the Vt step between +40 and +60 ps or above +60 ps was built.
- The plan's estimates were compared on release 1.2's layout; the grade's own layout has other cells and wires, so
  its group figures are not the same paths' figures.
