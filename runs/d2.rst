================================
Run D2: the release 1.2 ECO
================================

Run D2 built release 1.2 as a timing ECO on release 1.1's final layout (``make eco2-final`` on commit
``e377f24``) and signed it off with ``signoff run signoff/cetus_urpf_eco2.toml --record``. The Cetus-URPF
specification, Release 1.2 build, gives the method, the aims and the targets. The builds of the stage on the way
are described first, since each one decided something.

What release 1.1 left
=====================

In release 1.1 the eight restored best registers of each lane hang on the L4 stage's output gate with the three
old ones, and their cones read the L4 add. From release 1.1's final database the stage found 24 taps in each lane,
nets that lead to a result memory address pin and that a cone cell or a data pin reads. Of the 48, 23 are launch
register outputs (``leaf_base_q``, ``best_c_q``, ``leaf_low_q``, ``leaf_high_q``, ``leaf_bit_q``,
``active_c_q``) and 25 are inner nets of the add: 11 full-adder outputs, 8 OR2, 4 INV and 2 AND2 outputs, such as
the carry chain's ``_22243_/CON`` and ``_22247_/Y`` in lane 0. Release 1.1's repair had already put a BUFx3
beside the driver on most of the inner taps, and five more buffers on the address paths themselves
(``rebuffer6490``, ``6491``, ``6514``, ``6515`` and ``6545``), one of them between ``u_lane0.u_l4.leaf_high_q[1]``
and the first adder of lane 0's worst path, which alone cost that path about 10 ps.

The builds
==========

Figures of the first columns are the stage's own timing of its extracted layout, which reads 1 to 5 ps below
sign-off's extraction. In the same timing, release 1.0 reads +55.0 and +47.4 ps and release 1.1 +26.7 and
+29.6 ps (lane 0 and lane 1). The last columns come from the final stage and its SPEF, as sign-off times them.

.. list-table:: Address setup at SS by build of the stage
   :header-rows: 1
   :widths: 46 9 9 9 9 18

   * - build
     - lane 0, stage
     - lane 1, stage
     - lane 0, final
     - lane 1, final
     - kept
   * - 1: the plan, a BUFx2 beside the driver of every tap, release 1.1's buffers on the address paths taken out
     - +20.2
     - +19.0
     - not built
     - not built
     - no, below release 1.1
   * - 2: each inner tap read from a clone of the add cells back to the launch registers, a BUFx2 beside each
       launch register
     - +35.1
     - +36.5
     - not built
     - not built
     - the clones
   * - 3: as 2 with HB1xp67 (0.31 fF) beside the launch registers
     - +39.4
     - +38.1
     - +45.5
     - +38.9
     - the buffer
   * - 4: as 3 with double spacing on the 64 launch register nets
     - +38.2
     - +40.6
     - not built
     - not built
     - no, no gain over both lanes
   * - 5: as 3 with a copy of each launch register under 40 ps in release 1.1, and each lane's best registers
       placed together
     - +40.9
     - +42.8
     - +47.6
     - +44.3
     - yes
   * - 6: as 5 with double spacing on the nets that release 1.1's address-path buffers gave back
     - +43.7
     - +42.3
     - +50.3
     - +43.7
     - yes, run D2
   * - 7: as 6 with those nets routed first, in a pass of their own
     - +32.6
     - +42.5
     - not built
     - not built
     - no
   * - 8: as 7 without the double spacing
     - +37.0
     - +43.1
     - not built
     - not built
     - no

Build 1 put a buffer of 0.52 fF on each inner net, and the add's weak carry outputs lost up to 7 ps a stage:
``_21998_/CON`` in lane 1 went from 36.3 to 42.8 ps with one more pin and 0.6 fF more load. Cloning the add
(build 2) left the add's nets as they were in release 1.0 and moved the whole loss to the launch registers, whose
output nets were rerouted to take the new buffer: ``u_lane0.u_l4.leaf_high_q[1]/QN`` read 5.3 fF against 3.4 fF in
release 1.0, for 10 ps at the register and 4 ps more at the first adder. The smaller buffer (build 3) saved 4 ps in
lane 0, where the rerouted net came out at 0.22 fF/um against 0.14 fF/um before, with 11.3 um of wire against
10.5. A copy of the five registers that start release 1.1's address paths below 40 ps keeps their output nets
(build 5), and putting each lane's eight best registers together took lane 0's new leaf from 49.7 ps to 23.4 ps
of slew at TT. Lane 0's worst path still starts at ``leaf_high_q[1]``, whose output net release 1.1 had split with
``rebuffer6490``: given back its release 1.0 loads, the net is rerouted, and at double spacing (build 6) it reads
3.9 fF against 4.4 fF at the normal spacing. Routing those nets first (builds 7 and 8) sent them on longer detours.
Every build met the other aims and needed no repair round.

What the stage does
===================

In each lane the stage finds ``u_out_gate`` and the eight registers ``out_best[10:3]`` on its leaf, the cells of
the paths into the result memory's address pins, the cone cells that feed only the eight registers (16 in lane 0,
21 in lane 1), and the taps. It takes out the five release 1.1 buffers on the address paths and reroutes the nets
they gave back at double spacing. Each inner tap is then read from a clone of its driver, whose inputs are clones
in turn, back to the launch registers (47 clones), and each launch register output that a clone or cone cell
reads goes through an HB1xp67 beside the register (59 buffers) or, for the five registers below 40 ps, from a copy
of the register beside it, with the same data, clock, scan input and scan enable (``eco2_launch_1`` to ``_5``).
Fifteen release 1.1 cone buffers that only carried a tap are bypassed and taken out. A second gate
``u_lane<n>.u_l4.u_best_gate.u_icg`` (ICGx2) takes the clock, enable and test enable of ``u_out_gate``, and the
eight registers move onto it. The registers and the gate go to the middle of the registers' connections, the cone
cells and clones to the mean of theirs, the buffers and register copies to their register, and legalization
places only those cells.

.. code-block:: text

   ECO: 47 add cells cloned, 5 launch registers copied, 59 isolation buffers
   ECO: 299 nets to route
   ECO round 1: setup 35.1 ps, hold 9.4 ps, slew 22.0% and capacitance 81.6% of the limit left
   ECO round 1: u_lane0 address setup 43.7 ps, hold 24.1 ps, from u_lane0.u_l4.leaf_high_q[1]$_DFF_P_/QN
   ECO round 1: u_lane1 address setup 42.3 ps, hold 29.4 ps, from u_lane1.u_l4.leaf_low_q[1]$_DFF_P_/QN

The first round met every margin, so the stage repaired nothing, and the post-route repair stage then kept the
database as it was: ``Every figure meets its margin (setup 4 ps, hold 2 ps, slew 10%, capacitance 10%): the
routed database is kept as it is``. In the final layout lane 0's eight registers lie within 2.9 by 2.1 um at
(41, 88) um with their gate, 5 um above the old gate, and lane 1's within 1.5 by 1.3 um at (116, 92) um. Their
cone cells and the default-route compare that reads them pulled them there. The address pins are about 50 um
away, at the result memories' outer edges, and no new cell loads the address paths any more.

.. list-table:: Where the changed cells went in the final layout (lower left corners, um)
   :header-rows: 1

   * - cells
     - lane 0: count, x, y
     - lane 1: count, x, y
   * - restored best registers
     - 8, 39.0 to 41.9, 86.9 to 89.1
     - 8, 114.3 to 115.8, 91.3 to 92.6
   * - new gate (``u_best_gate``)
     - 1, 40.9, 88.3
     - 1, 114.5, 91.5
   * - release 1.1 cone cells moved
     - 16, 37.1 to 38.2, 84.0 to 93.7
     - 21, 114.2 to 119.7, 85.6 to 95.8
   * - clones of add cells
     - 25, 36.5 to 42.3, 76.7 to 93.4
     - 22, 114.3 to 119.0, 81.0 to 88.6
   * - isolation buffers, beside their registers
     - 30, 35.4 to 43.0, 71.0 to 102.3
     - 29, 114.6 to 122.7, 78.0 to 104.2
   * - launch register copies
     - 2, 41.7 to 41.9, 73.2 to 83.4
     - 3, 114.4 to 117.4, 78.8 to 87.5

Sign-off
========

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: placement: frozen.except allows 73 changes
           note: clock_tree: frozen.except allows 23 changes
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   figures: cells_added=113 cells_removed=20 cells_resized=0 cells_moved=53 nets_rerouted=401

The frozen table keeps the logic too. Apart from the register copies in its except list, sign-off found only
buffers and clones added and buffers taken out. The L4 add and its launch registers are not in the except list
and did not move.

.. list-table:: Releases 1.0 (run S7), 1.1 (run D1) and 1.2 (run D2)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - setup, functional, SS
     - +40.4 ps, ``req1_valid`` to ``u_window1``
     - +31.0 ps, L4 to lane 1's result address
     - +40.3 ps, ``u_lane0.u_l4_ram`` to ``u_lane0.u_l4.leaf_low_q[4]``
   * - hold, FF
     - +9.1 ps
     - +9.2 ps
     - +9.2 ps, ``u_window3.g_entry[22].tag_q[7]/SI``
   * - L4 to result address, lane 0, setup SS and hold FF
     - +59.2 and +31.3 ps
     - +31.8 and +26.2 ps
     - +50.3 and +23.3 ps
   * - L4 to result address, lane 1, setup SS and hold FF
     - +48.6 and +27.3 ps
     - +31.0 and +29.8 ps
     - +43.7 and +28.9 ps
   * - L4 output leaf slew at TT, lane 0 (old gate, new gate)
     - 16.4 ps
     - 58.7 ps
     - 17.2 and 23.3 ps
   * - L4 output leaf slew at TT, lane 1 (old gate, new gate)
     - 15.7 ps
     - 57.4 ps
     - 16.4 and 21.1 ps
   * - worst clock slew at TT (sign-off)
     - 33.5 ps
     - 58.7 ps, L4 leaf
     - 57.7 ps, ``u_lane0.default_q[2]/CLK``
   * - static drop
     - VDD 1.64%, VSS 2.18%
     - VDD 1.65%, VSS 2.20%
     - VDD 1.65%, VSS 2.20% (limit 2.4%)
   * - power
     - 92.97 mW
     - 93.50 mW
     - 93.53 mW

The L4 figures come from ``make eco2-paths`` and the L4 aims check on each final stage.

Aims
====

The L4 aims check on the final stage (``make eco2-checks``):

.. code-block:: text

   L4 address setup at SS (ps)
     u_lane0     50.34  aim >= 54.2  MISSED  from u_lane0.u_l4.leaf_high_q[1]$_DFF_P_/QN
     u_lane1     43.72  aim >= 43.6  met  from u_lane1.u_l4.leaf_low_q[1]$_DFF_P_/QN
   L4 output leaves, slew at TT (ps)
     u_lane0.u_l4.u_out_gate.u_icg  _07426_    17.18  aim <= 40  met
     u_lane0.u_l4.u_best_gate.u_icg  u_lane0.u_l4.best_clk    23.26  aim <= 40  met
     u_lane1.u_l4.u_out_gate.u_icg  _07420_    16.40  aim <= 40  met
     u_lane1.u_l4.u_best_gate.u_icg  u_lane1.u_l4.best_clk    21.13  aim <= 40  met
   Hold at FF (ps)
     func      9.19  aim >= 9.2  met  at u_window3.g_entry[22].tag_q[7]$_DFF_P_/SI
     shift     9.19  aim >= 9.2  met  at u_window3.g_entry[22].tag_q[7]$_DFF_P_/SI

Lane 0's worst address path in release 1.2, from the final database and SPEF (``make eco2-paths``), at SS:

.. code-block:: text

   Startpoint: u_lane0.u_l4.leaf_high_q[1]$_DFF_P_
   Endpoint: u_lane0.u_result_ram.u_macro (addr_in[7])
                         256.9  256.9   clock network delay (propagated)
                 23.1    0.0  256.9 ^ u_lane0.u_l4.leaf_high_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      2    3.9   54.0   81.8  338.7 v u_lane0.u_l4.leaf_high_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                 54.1    1.4  340.1 v _22221_/CI (FAx1_ASAP7_75t_L)
      1    2.0   77.5   49.3  389.4 ^ _22221_/CON (FAx1_ASAP7_75t_L)
   ...
                              912.9   data arrival time
                              963.3   data required time
                               50.3   slack (MET)

Release 1.0 has the same path at 254.5 ps of launch clock, 3.4 fF on the register's output, 78.6 and 47.9 ps at
the register and the first adder, and +59.2 ps. Lane 0 misses its aim by 3.9 ps, and the miss stands in
``signoff/pending``. Against release 1.0, its worst path
loses 2.4 ps at the launch clock, whose leaf was rerouted to take the copy of ``leaf_high_q[1]``, 3.2 ps at the
register's output and 1.4 ps at the first adder, from the rerouted output net (3.9 fF against 3.4 fF), and about
2 ps along the chain. Lane 1 meets its aim by 0.1 ps.

The same check on release 1.1's final stage fails, as it must: both address paths miss (+31.75 and +31.01 ps),
both L4 leaves read over 40 ps (58.69 and 57.37 ps) and the new gates are missing. It read 18 leaves at 40 ps or
more in release 1.1, among them ``clknet_leaf_41_core_clk`` (57.3 ps, the default-route registers of lane 0),
``clknet_leaf_83_core_clk`` (47.4 ps) and the macros' clock nets (42 to 44 ps), so ``clock_slew_ps`` stays at the
specification's 60 ps.

Open and unchecked
==================

Lane 0's address aim is missed, as above. The clock slew margin is now on the default-route registers' leaf,
57.7 ps against 60 ps. Hold at FF stays +9.2 ps and VSS drop 2.20%. The five register copies are not in a scan
chain: they take the scan input and enable of their register, so they hold its value in every mode, and the
scan shift check does not see them. The clones and copies make the netlist larger than the plan's, which added
only gates and buffers. The equivalence of the ECO's netlist with the patched RTL is proved in CI and by
sign-off's equiv and rtl checks. Macro timing and power remain estimates, DRC ran on sign-off's sample of
windows, and LVS traced metal without device extraction, as for the earlier releases.
