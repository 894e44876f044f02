=======================
Cetus-URPF power grid
=======================

The block takes VDD and VSS from package bumps 50 um apart, with the two nets alternating along every row and
column. M9 and M8 straps carry power alone and land on the bumps, M7, M6 and M5 straps cross the cells and macros,
and the M1 and M2 rails feed the rows. Release 1.5 keeps release 1.0's grid unchanged. The 1.4 GHz grade keeps those
bumps and M1 to M7 and adds M8 and M9 straps for its higher current, and the square derivative has its own outline,
bumps and grid on the same layers.

Release 1.5's grid
==================

Release 1.5 runs at 1.25 GHz and is release 1.2 made full scan by a metal-only ECO, which rewired ten nets on M1
to M5 and changed no cell. Its grid is release 1.2's unchanged, and release 1.2's is release 1.0's (``flow/pdn.tcl``
with the grade's settings unset, first signed off in run S4 at commit ``ffae3d1``). Sign-off's frozen check holds
V0 and every layer from V5 up (V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad) to release 1.2's layout, and the
project's grid check reads the same straps, tracks and bumps on release 1.5's final layout as on release 1.2's.
Every figure below comes from release 1.5's sign-off run S16 and the grid check on the final layout that S16 read,
except the column of run S4. Runs S1, G1 and G2 record how the grid came to this form.

Bumps
-----

Three columns and six rows of bumps are centred on the 150.984 by 301.860 um die. A bump is VDD where its row and
column numbers add up to an even number, so each net has nine bumps.

.. table:: Bumps of release 1.5 (pad centres in um)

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
supply nets' block pins. Sign-off feeds each net at five points along each landing, 90 points a net, from
``signoff/cetus_urpf.bumps.toml`` (``make bump-sources``).

Straps
------

The gap runs from a VDD strap's edge to the next VSS strap, and the pitch is the distance between neighbouring
straps of one net.

.. table:: Straps of release 1.5 (project grid check on run S16's layout, um)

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
crossing. Where straps cross, the via arrays hold 12 cuts from M5 to M6, 5 by 7 from M6 to M7 (0.078 um cut
pitch), 26 by 7 from M7 to M8 and 17 by 18 from M8 to M9 (0.114 um cut pitch). No M9 strap runs west of x = 18.9
um, and the east edge has a single M9 pair at x = 143.9 and 148.3 um, so the corners are fed through M8, M7 and M6.

Tracks
------

A track is taken where a strap along its layer, widened by the layer's spacing, covers its centre line. Over the
core, the macros' footprints are left out on M1 to M4, which their LEF views obstruct. The south band holds the
ingress registers, queues, crossbars and windows. It is the centre strip between the inner columns from the core's
south edge to the bitmap memories' keep-out (x = 62.130 to 88.854 um, up to y = 44.696 um) and the area under each
bitmap memory, 1,835 um2 in all.

.. table:: Share of track length under straps, release 1.5 (project grid check on run S16's layout)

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

Drop
----

Sign-off solves each net at the typical corner (0.7 V) with the power of the workload's measured window, 93.53 mW in
run S16, of which 75.29 mW are the macros, each drawing its Liberty power plus the read power that the specification
estimates. The limit is 2.4% of the supply at peak power (16.8 mV), which is 3% at 1.25 times peak power, since
static drop is linear in current. The macro power is an estimate, and so is the drop. Release 1.0 drew 93.0 mW in
run S4 on the same grid, and its drop was a little lower.

.. table:: Worst drop at peak power, release 1.5 (runs S4 and S16)

   ====  ================  =================  ============  =====================================
   rail  release 1.0 (S4)  release 1.5 (S16)  margin (S16)  where in S16 (um)
   ====  ================  =================  ============  =====================================
   VDD   11.5 mV, 1.64%    11.6 mV, 1.65%     5.2 mV        lane 0's bitmap memory (53.77, 31.90)
   VSS   15.3 mV, 2.18%    15.4 mV, 2.20%     1.4 mV        lane 0's result memory (9.44, 24.91)
   ====  ================  =================  ============  =====================================

.. |vdd15| image:: grid_release_1_5_vdd.png
   :width: 180
.. |vss15| image:: grid_release_1_5_vss.png
   :width: 180

.. table:: Drop maps of release 1.5 (run S16), generated by ``make eco3-drop-maps``

   =======  =======
   VDD      VSS
   =======  =======
   |vdd15|  |vss15|
   =======  =======

No part of the die is above the limit on either rail. Both maps share one colour scale, which runs to 1.25 times
the limit and marks it. The black boxes are the macros, the white dots the rail's own feed points and the grey dots
the other rail's, and a cross marks the worst place. Both worst places lie at the south end of lane 0, where the
result and bitmap memories and the port logic draw the densest current. VSS is the tighter rail because row 0 has
VDD bumps at both corners and a single VSS bump in the middle. Its margin of 1.4 mV means that more power in the
south band, or a grid change there, needs a new drop run.

The 1.4 GHz grade's grid
========================

Release 1.3, the 1.4 GHz grade of release 1.2, draws more current through the same bumps. Its power over the
workload's window is 103.89 mW at 714 ps against release 1.0's 93.0 mW, with the macros' read power scaled by
1.4/1.25. Built on release 1.0's grid, it dropped 2.44% on VSS (run G3), over the limit of 2.4% of the supply at
peak power (16.8 mV). M5 to M7 stay as they are, since the crossbars in the south band need their tracks. The
grade's grid (``flow/pdn.tcl`` with ``PDN_M8_DIVISOR=5`` and ``PDN_M9_QUARTER_PAIRS=1``, the grade's settings in
``grade/grade.mk``) therefore adds straps on M8 and M9 only, which carry power alone, and with them their via arrays
to M7 and between each other. Figures are from run K4 and the project's grid check on the grade's power grid stage.

Bumps
-----

The bumps are the package's and release 1.0's, three columns and six rows centred on the 150.984 by 301.860 um die.
A bump is VDD where its row and column numbers add up to an even number, so each net has nine bumps.

.. table:: Bumps of the grade (pad centres in um)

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

Each bump lands on the two M9 straps of its own net under its 16 um pad, and sign-off feeds each net at five points
along each landing, 90 points a net.

Straps
------

The gap runs from a VDD strap's edge to the next VSS strap, and the pitch is the distance between neighbouring
straps of one net. M1 to M7 and the macros' supply pins are release 1.0's.

.. table:: Straps of the grade (project grid check after run K4, um)

   ======  ========================================================  =====  ===========  ===========  =================
   layer   direction                                                 width  gap          pitch        straps per net
   ======  ========================================================  =====  ===========  ===========  =================
   M1, M2  rails on the row edges                                    0.018  0.252        0.54         555 VDD, 556 VSS
   M4      the macros' own supply pins                               0.096  0.288        0.768        28 to 217 a macro
   M5      vertical                                                  0.12   0.072        5.4          28
   M6      horizontal                                                0.416  0.096        5.4          56
   M7      vertical                                                  0.544  0.544        5.4          28
   M8      horizontal, a pair centred on each bump row and every     2.0    2.4          10           30 VDD, 30 VSS
           10 um, the lowest pair at y = 3.72 and 8.12 um
   M9      vertical, two pairs under each bump column and halfway    2.0    2.4, and     7.5 to 8.8   17 VDD, 17 VSS
           between as in release 1.0, and a third pair midway               1.2 in the
           between those groups (VDD at x = 11.42 + 25k um, VSS             third pair
           3.2 um east of it)
   ======  ========================================================  =====  ===========  ===========  =================

The third M9 pair takes 1.2 um between its straps. At 2.4 um the grid generator dropped all but one of them, since
it keeps a strap its own gap away from the groups beside it, which stand 1.7 um off. The third pair also puts M9
over the west and east edges of the die, where release 1.0 has none west of x = 18.9 um. The M7-to-M8 and M8-to-M9
arrays keep release 1.0's cut pitches and sizes, and there are more of them where more M8 straps cross.

Tracks
------

A track is taken where a strap along its layer, widened by the layer's spacing, covers its centre line. Over the
core, the macros' footprints are left out on M1 to M4, which their LEF views obstruct. The south band holds the
ingress registers, queues, crossbars and windows. It is the centre strip between the inner columns from the core's
south edge to the bitmap memories' keep-out (x = 62.130 to 88.854 um, up to y = 44.696 um) and the area under each
bitmap memory, 1,835 um2 in all.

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

The signal layers lose no more track than on release 1.0's grid. M7 reads 23.0% in place of 23.1% over the core,
since the grade's M7 straps meet the same rows, and the south band's shares are unchanged.

Drop
----

Sign-off solves each net at the typical corner (0.7 V) with the grade's 103.89 mW. The macro power is an estimate,
and so is the drop.

.. table:: Worst drop at the grade's peak power (runs G3 and K4)

   ====  ===========================  ==========================================  ==================
   rail  release 1.0's grid (G3)      the grade's grid (K4)                        margin (K4)
   ====  ===========================  ==========================================  ==================
   VDD   12.6 mV, 1.80%               11.5 mV, 1.64%, in the centre strip          5.3 mV
                                      (86.56, 45.63)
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

Both maps share one colour scale, which runs to 1.25 times the limit and marks it, and no part of the die is above
the limit on either rail. Run G3's VSS map, on release 1.0's grid, is in its record. Its worst place is the same as
release 1.0's, under lane 0's result memory in the south-west corner, and 1.9% of the die lies above the limit
there.

The square derivative's grid
============================

Release 1.4, the square derivative of release 1.2, has its own outline, bumps and grid (``square/pdn.tcl``). M1 to
M7 are built as in release 1.0, and M8 and M9 start from the grade's. Its figures are from run W2, the build that
was signed off, and the project's grid check on its power grid stage, and the first routed build's drop from run
W1.

Bumps
-----

The package's 50 um array, centred on the 213.300 um square die, holds four columns and four rows of bumps. A bump
is VDD where its row and column numbers add up to an even number, so VDD and VSS alternate along every row and
column.

.. table:: Bumps of the square derivative (pad centres in um)

   ===  ======  =========  =========  ==========  ==========
   row  y       x = 31.68  x = 81.68  x = 131.68  x = 181.68
   ===  ======  =========  =========  ==========  ==========
   3    181.68  VSS        VDD        VSS         VDD
   2    131.68  VDD        VSS        VDD         VSS
   1    81.68   VSS        VDD        VSS         VDD
   0    31.68   VDD        VSS        VDD         VSS
   ===  ======  =========  =========  ==========  ==========

Each rail has 8 bumps against release 1.2's 9, so each bump carries an eighth more current at the same power. Two
corners of the die stand by a VDD bump and two by a VSS bump, and each corner lies 87.6 um from the nearest bump of
the other rail, against 79.8 um in release 1.2. Each bump lands on the two M9 straps of its own net under its 16 um
pad, and sign-off feeds each net at five points along each landing, 80 points a net (``make square-bump-sources``).

Straps
------

The gap runs from a VDD strap's edge to the next VSS strap, and the pitch is the distance between neighbouring
straps of one net. M8 has pairs 1.2 um apart at a 6.4 um pitch, where the grade has pairs 2.4 um apart at a 10 um
pitch, which gives it 1.56 times the grade's M8 copper. M9 keeps the grade's two pairs under each bump column and
halfway between, with its third pair midway between those groups, which puts M9 over the west and east edges.

.. table:: Straps of the square derivative (project grid check after run W2, um)

   ======  ===========================================  =====  ===========  ===========  =================
   layer   direction                                    width  gap          pitch        straps per net
   ======  ===========================================  =====  ===========  ===========  =================
   M1, M2  rails on the row edges                       0.018  0.252        0.54         391 VDD, 392 VSS
   M4      the macros' own supply pins                  0.096  0.288        0.768        28 to 217 a macro
   M5      vertical                                     0.12   0.072        5.4          40 VDD, 40 VSS
   M6      horizontal                                   0.416  0.096        5.4          40 VDD, 39 VSS
   M7      vertical                                     0.544  0.544        5.4          39 VDD, 39 VSS
   M8      horizontal, VDD at y = 4.48 + 6.4k um and    2.0    1.2          6.4          33 VDD, 32 VSS
           VSS 3.2 um above it
   M9      vertical, two pairs under each bump column,  2.0    2.4, and     7.5 to 8.8   24 VDD, 23 VSS
           two halfway between and a third pair                1.2 in the
           midway between those groups (VDD at                 third pair
           x = 17.58 + 25k um, VSS 3.2 um east of it)
   ======  ===========================================  =====  ===========  ===========  =================

Tracks
------

A track is taken where a strap along its layer, widened by the layer's spacing, covers its centre line. Over the
core, the macros' footprints are left out on the layers that their LEF views obstruct. The west band holds the
ingress registers, queues, crossbars and windows. It is the core's full height from its west edge to the keep-out
west of lane 0's root (x = 1.080 to 25.980 um), 5,257 um2, and the grid check takes it after checking the
arrangement it rests on.

.. table:: Share of track length under straps, the square derivative (project grid check after run W2)

   ========  =================  ==============
   layer     core               west band
   ========  =================  ==============
   M2        12.0%              14.3%
   M3, M4    0%                 0%
   M5        6.4%               6.9%
   M6        17.8%              17.6%
   M7        22.5%              24.3%
   M2 to M7  10.0% of 4,144 mm  9.2% of 666 mm
   ========  =================  ==============

Over the core the signal layers lose about what they lose on release 1.0's grid (10.1%). The west band loses 9.2%
of its tracks, against 8.7% in release 1.0's south band.

Drop
----

Sign-off solves each net at the typical corner (0.7 V) with the power of the workload's measured window, 93.79 mW
in run W2, of which 74.59 mW are the macros' estimate. The limit is 2.4% of the supply at peak power (16.8 mV). The
macro power is an estimate, and so is the drop.

.. table:: Worst drop at peak power, the square derivative (runs W1 and W2)

   ====  ==================================  ======================================================  ============
   rail  first routed build (W1)             signed-off build (W2)                                   margin (W2)
   ====  ==================================  ======================================================  ============
   VDD   2.45%, lane 1's bitmap memory       12.1 mV, 1.72%, lane 1's bitmap memory (203.86,         4.7 mV
         (203.86, 11.9)                      30.29)
   VSS   2.56%, over, lane 0's bitmap        12.3 mV, 1.75%, lane 0's bitmap memory (203.86,         4.5 mV
         memory (203.86, 201.77)             183.38)
   ====  ==================================  ======================================================  ============

On the first routed build (run W1, 93.06 mW), with the grade's M8 and the bitmaps in the east corners, the drop
went over the limit on both rails. Both worst places were at the corners farthest from a bump of their rail. VDD
dropped most at lane 1's bitmap in the south-east corner, where the nearest bump is VSS, and VSS at lane 0's bitmap
in the north-east corner, where it is VDD. In the north-east quadrant M8 took 23.7% of the resistive loss and M9
20.1%. Run W2 gives M8 more copper and stands each bitmap a halo beyond its result, so the corners hold rows only.
Both fixes went into one build, since the two builds with one fix each were never read at sign-off, so the share
of each was not measured. The worst places are still at the bitmaps, the macros nearest the east corners.

.. |vddsq| image:: grid_square_vdd.png
   :width: 180
.. |vsssq| image:: grid_square_vss.png
   :width: 180

.. table:: Drop maps of the square derivative (run W2), generated by ``make square-drop-maps``

   =======  =======
   VDD      VSS
   =======  =======
   |vddsq|  |vsssq|
   =======  =======

Both maps share one colour scale, which runs to 1.25 times the limit and marks it, and no part of the die is above
the limit on either rail.
