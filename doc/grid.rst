=======================
Cetus-URPF power grid
=======================

The block takes VDD and VSS from the package bumps, 50 um apart with the two nets alternating, through M9 and M8
straps that carry power alone, M7, M6 and M5 straps across the cells and macros, and the M1 and M2 rails of the
rows. This is the grid of ``flow/pdn.tcl`` as of commit ``ffae3d1``, and the block was signed off with it in run S4
of the Cetus-URPF runs (``make signoff`` at that commit). Every figure below comes from S4 and the project's checks
on its final stage, and the maps from ``make drop-map`` on S4's voltage files. Runs S1, G1 and G2 record how the
grid came to this form.

Bump assignment
===============

Three columns and six rows of bumps are centred on the 150.984 by 301.860 um die. A bump is VDD where its row and
column numbers add up to an even number, so each net has nine bumps, and along a row or a column the nearest bump of
the other net is 50 um away.

.. table:: Bumps (pad centres in um)

   ===  ======  =========  =========  ==========
   row  y       x = 25.52  x = 75.52  x = 125.52
   ===  ======  =========  =========  ==========
   5    275.92  VSS        VDD        VSS
   4    225.92  VDD        VSS        VDD
   3    175.92  VSS        VDD        VSS
   2    125.92  VDD        VSS        VDD
   1    75.92   VSS        VDD        VSS
   0    25.92   VDD        VSS        VDD
   ===  ======  =========  =========  ==========

Under each bump column stand four M9 straps, VDD, VSS, VDD and VSS, 6.6 and 2.2 um either side of the column's
centre, and a bump lands on the two straps of its own net under its 16 um pad. These 2 by 16 um landings are the
supply nets' block pins. Sign-off feeds each net at five points along each landing, 90 points a net. ``make
bump-sources`` writes them from the power grid stage's bump list, and ``make signoff`` refuses a copy that no longer
matches the layout.

Straps
======

The gap runs from a VDD strap's edge to the next VSS strap, and the pitch is the distance between neighbouring
straps of one net.

.. table:: Straps (um)

   ======  ========================================================  =====  =====  ============  =================
   layer   direction                                                 width  gap    pitch         straps per net
   ======  ========================================================  =====  =====  ============  =================
   M1, M2  rails on the row edges                                    0.018  0.252  0.54          555 VDD, 556 VSS
   M4      the macros' own supply pins                               0.096  0.288  0.768         28 to 217 a macro
   M5      vertical                                                  0.12   0.072  5.4           28
   M6      horizontal                                                0.416  0.096  5.4           56
   M7      vertical                                                  0.544  0.544  5.4           28
   M8      horizontal, a pair centred on each bump row and every     2.0    2.4    12.5          24 VDD, 23 VSS
           12.5 um, the lowest at y = 11.2 um
   M9      vertical, two pairs under each bump column and halfway    2.0    2.4    8.8 and 16.2  11
           between
   ======  ========================================================  =====  =====  ============  =================

M5 crosses every macro, lands on the macros' M4 supply pins and reaches the rails through a via stack at every
crossing. The arrays where straps cross hold 12 cuts from M5 to M6, 5 by 7 from M6 to M7 (0.078 um cut pitch), 26
by 7 from M7 to M8 and 17 by 18 from M8 to M9 (0.114 um cut pitch). No M9 strap runs west of x = 18.9 um, and the
east edge has a single M9 pair at x = 143.9 and 148.3 um, so the corners are fed through M8, M7 and M6.

Tracks
======

A track is taken where a strap along its layer, widened by the layer's spacing, covers its centre line. Over the
core, the macros' footprints are left out on M1 to M4, which their LEF views obstruct. The south band holds the
ingress registers, queues, crossbars and windows. It is the centre strip between the inner columns from the core's
south edge to the bitmap memories' keep-out (x = 62.130 to 88.854 um, up to y = 44.696 um) and the area under each
bitmap memory, 1,835 um2 in all.

.. table:: Share of track length under straps (project grid check after run S4)

   ========  =================  ==============
   layer     core               south band
   ========  =================  ==============
   M2        12.0%              13.0%
   M3, M4    0%                 0%
   M5        6.3%               6.2%
   M6        17.8%              18.4%
   M7        23.1%              22.5%
   M2 to M7  10.1% of 4,147 mm  8.7% of 232 mm
   ========  =================  ==============

Static drop
===========

Sign-off solves each net at the typical corner (0.7 V) with the power of the workload's measured window, 93.0 mW,
of which 75.1 mW are the macros, each drawing its Liberty power plus the read power that the specification
estimates. The limit is 2.4% of the supply at peak power (16.8 mV), which is 3% at 1.25 times peak power, since
static drop is linear in current. The macro power is an estimate, and so is the drop.

.. table:: Worst drop at peak power (run S4)

   ====  ==========  =============  ======  ======================================
   rail  worst drop  of the supply  margin  where (um)
   ====  ==========  =============  ======  ======================================
   VDD   11.5 mV     1.64%          5.3 mV  lane 0's bitmap memory (53.77, 31.90)
   VSS   15.3 mV     2.18%          1.5 mV  lane 0's result memory (9.44, 24.91)
   ====  ==========  =============  ======  ======================================

.. |vdd| image:: grid_vdd.png
   :width: 180
.. |vss| image:: grid_vss.png
   :width: 180

.. table:: Drop maps of run S4, generated by ``make doc-drop-maps``

   =======  =======
   VDD      VSS
   =======  =======
   |vdd|    |vss|
   =======  =======

No part of the die is above the limit on either rail. Both maps share one colour scale, which runs to 1.25 times
the limit and marks it. The black boxes are the macros, the white dots the rail's own feed points and the grey dots
the other rail's, and a cross marks the worst place. Both worst places lie at the south end of lane 0, where the
result and bitmap memories and the port logic draw the densest current. VSS is the tighter rail because row 0 has
VDD bumps at both corners and a single VSS bump in the middle. Its margin of 1.5 mV means that more power in the
south band, or a grid change there, needs a new drop run.

The 1.4 GHz grade's grid
========================

Release 1.3, the 1.4 GHz grade, draws more current through the same bumps: its power over the workload's window is
103.89 mW at 714 ps against release 1.0's 93.0 mW, with the macros' read power scaled by 1.4/1.25. Built on release
1.0's grid, it dropped 2.44% on VSS (run G3), over the 2.4% limit. The bumps are the package's and stay where the
table above has them, and M5 to M7 stay as they are, since the crossbars in the south band need their tracks. The
grade's grid (``flow/pdn.tcl`` with ``PDN_M8_DIVISOR=5`` and ``PDN_M9_QUARTER_PAIRS=1``, the grade's settings in
``grade/grade.mk``) therefore adds straps on M8 and M9 only, which carry power alone, and with them their via arrays
to M7 and between each other. Figures are from run K4 and the project's grid check on the grade's power grid stage.

.. table:: Straps of the grade that differ from release 1.0's (um)

   ======  ========================================================  =====  ===========  ===========  ==============
   layer   direction                                                 width  gap          pitch        straps per net
   ======  ========================================================  =====  ===========  ===========  ==============
   M8      horizontal, a pair centred on each bump row and every     2.0    2.4          10           30 VDD, 30 VSS
           10 um, the lowest pair at y = 3.72 and 8.12 um
   M9      vertical, two pairs under each bump column and halfway    2.0    2.4, and     7.5 to 8.8   17 VDD, 17 VSS
           between as in release 1.0, and a third pair midway               1.2 in the
           between those groups (VDD at x = 11.42 + 25k um, VSS             third pair
           3.2 um east of it)
   ======  ========================================================  =====  ===========  ===========  ==============

M1 to M7 and the macros' grids are release 1.0's. The third M9 pair takes 1.2 um between its straps: at 2.4 um the
grid generator dropped all but one of them, since it keeps a strap its own gap away from the groups beside it,
which stand 1.7 um off. It also puts M9 over the west and east edges of the die, where release 1.0 had none west of
x = 18.9 um. The M7-to-M8 and M8-to-M9 arrays keep release 1.0's cut pitches and sizes, and there are more of them
where more M8 straps cross.

.. table:: Share of track length under straps, the grade (project grid check after run K4)

   ========  =================  ==============
   layer     core               south band
   ========  =================  ==============
   M2        12.0%              13.0%
   M3, M4    0%                 0%
   M5        6.3%               6.2%
   M6        17.8%              18.4%
   M7        23.0%              22.5%
   M2 to M7  10.1% of 4,147 mm  8.7% of 232 mm
   ========  =================  ==============

The signal layers lose no more track than in release 1.0: M7 reads 23.0% in place of 23.1% over the core, since
the grade's M7 straps meet the same rows, and the south band's shares are unchanged.

.. table:: Worst drop at the grade's peak power (runs G3 and K4)

   ====  ===========================  ==========================================  ==================
   rail  release 1.0's grid (G3)      the grade's grid (K4)                        margin (K4)
   ====  ===========================  ==========================================  ==================
   VDD   12.6 mV, 1.80%               11.5 mV, 1.64%, in the centre strip (86.56,    5.3 mV
                                      45.63)
   VSS   17.1 mV, 2.44%, over         13.7 mV, 1.96%, lane 0's result memory       3.1 mV
                                      (9.44, 24.91)
   ====  ===========================  ==========================================  ==================

.. |vdd14| image:: grid_1400_vdd.png
   :width: 180
.. |vss14| image:: grid_1400_vss.png
   :width: 180

.. table:: Drop maps of the grade (run K4), generated by ``make grade-drop-maps``

   =======  =======
   VDD      VSS
   =======  =======
   |vdd14|  |vss14|
   =======  =======

Run G3's VSS map, on release 1.0's grid, is in its record. Its worst place is the same as release 1.0's, under lane
0's result memory in the south-west corner, and 1.9% of the die lies above the limit there.
