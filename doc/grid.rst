=======================
Cetus-URPF power grid
=======================

The block takes VDD and VSS from the package bumps, 50 um apart with the two nets alternating, through M9 and M8
straps that carry power alone, M7, M6 and M5 straps across the cells and macros, and the M1 and M2 rails of the
rows. Every figure here comes from the whole sign-off run at commit ``af31189`` (``make signoff``), which read the
layout of run U1 described in the floorplan document, from the grid check that ``make signoff`` ran on that
layout's power grid stage, and from ``make drop-map`` on the run's voltage files. The block does not meet the
static drop target with this grid.

Bump assignment
===============

Three columns and six rows of bumps are centred on the 150.984 by 301.860 um die. A bump is VDD where its row and
column numbers add up to an even number, so each net has nine bumps and its nearest bumps of the other net are 50 um
away along the row and the column.

.. list-table:: Bumps (pad centres in um)
   :header-rows: 1
   :stub-columns: 1

   * - row, y
     - column 0, x = 25.52
     - column 1, x = 75.52
     - column 2, x = 125.52
   * - 5, y = 275.92
     - VSS
     - VDD
     - VSS
   * - 4, y = 225.92
     - VDD
     - VSS
     - VDD
   * - 3, y = 175.92
     - VSS
     - VDD
     - VSS
   * - 2, y = 125.92
     - VDD
     - VSS
     - VDD
   * - 1, y = 75.92
     - VSS
     - VDD
     - VSS
   * - 0, y = 25.92
     - VDD
     - VSS
     - VDD

Each bump has a 16 um pad. Under each column run four M9 straps, VDD, VSS, VDD and VSS at -6, -2, +2 and +6 um
from the column's centre, and a bump lands on the two straps of its own net. These 1.6 by 16 um landings are the
supply nets' block pins. Sign-off feeds each net at five points along each of its landings, 2.67 um apart, so 90
points for each net. ``make bump-sources`` writes those points from the power grid stage's bump list into
``signoff/cetus_urpf.bumps.toml``, and ``make signoff`` refuses a copy that no longer matches the layout.

Straps
======

.. list-table:: Straps (um); pitch is between straps of one net
   :header-rows: 1

   * - layer
     - direction
     - width
     - VDD to VSS
     - pitch
     - straps per net
   * - M1, M2
     - rails on the row edges
     - 0.018
     - 0.252
     - 0.54
     - 555 VDD, 556 VSS
   * - M4 (macros)
     - horizontal supply pins
     - 0.096
     - 0.288
     - 0.768
     - 28 to 217 a macro
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 28
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 56
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
     - 14
   * - M8
     - horizontal, a pair on each bump row and one between
     - 1.6
     - 2.4
     - 25
     - 12 VDD, 11 VSS
   * - M9
     - vertical, two pairs under each bump column
     - 1.6
     - 2.4
     - 8 and 42
     - 6

The M5 straps reach the rails through a via stack at every crossing and cross every macro. The macro grid (2 um
halo) puts V4 cuts wherever an M5 strap crosses a macro's own M4 supply pins. The arrays between straps hold 2 cuts
from M5 to M6, 4 by 7 from M6 to M7 (0.078 um cut pitch), 21 by 7 from M7 to M8 and 14 by 14 from M8 to M9 (0.114 um
cut pitch).

Tracks
======

A track is taken where a strap along its layer, widened by the layer's spacing, covers its centre line. Over the
core the macros' footprints are left out on M1 to M4, which their LEF views obstruct. The south band is where the
ingress registers, queues, crossbars and windows sit: the centre strip between the lanes' inner columns (x = 62.130
to 88.854 um) from the core's south edge to the top of the bitmap memories' keep-out (y = 44.696 um), and the area
under each bitmap memory (y = 1.080 to 21.096 um), 1,835 um2 in all. M3 and M4 carry only the via stacks.

.. list-table:: Share of track length under straps (``make check-grid``)
   :header-rows: 1

   * - layer
     - core (mm)
     - taken
     - south band (um)
     - taken
   * - M2
     - 634.4
     - 12.0%
     - 47,580
     - 13.0%
   * - M3
     - 679.6
     - 0%
     - 50,958
     - 0%
   * - M4
     - 509.7
     - 0%
     - 38,210
     - 0%
   * - M5
     - 929.1
     - 6.3%
     - 38,222
     - 6.2%
   * - M6
     - 696.9
     - 12.9%
     - 28,692
     - 13.5%
   * - M7
     - 697.1
     - 11.4%
     - 28,680
     - 11.2%
   * - M2 to M7
     - 4,146.9
     - 7.3%
     - 232,342
     - 6.7%

Static drop
===========

Sign-off solves each net at the typical corner (0.7 V) with the power of the workload's measured window, 93.0 mW,
of which 75.2 mW are the macros: their Liberty power (3.5 to 3.7 mW each) plus the read power of the statement of
work. The limit is 2.4% of the supply at peak power (16.8 mV), which is 3% at 1.25 times peak power, since static
drop is linear in current.

.. list-table:: Worst drop at peak power (``make drop-map``)
   :header-rows: 1

   * - rail
     - worst drop
     - of the supply
     - where (um)
     - die above the limit
   * - VDD
     - 20.85 mV
     - 2.98%
     - lane 0's bitmap memory (53.77, 31.90)
     - 4.2%
   * - VSS
     - 25.61 mV
     - 3.66%
     - ``remap1727`` in the rows under lane 0's result memory (4.16, 1.08)
     - 12.9%

Both rails miss the limit, by 4.05 mV on VDD and 8.81 mV on VSS, so sign-off's ``ir`` check fails. In the maps the
black contour is the limit, the black boxes are the macros, the white dots the rail's own feed points and the grey
dots the other rail's, and a cross marks the worst place. ``make doc-drop-maps`` generates both pictures from the
run's voltage files.

.. |vdd| image:: grid_vdd.png
.. |vss| image:: grid_vss.png

.. list-table:: Drop maps, 0 to 25.6 mV
   :header-rows: 1

   * - VDD
     - VSS
   * - |vdd|
     - |vss|

Both worst places lie at the south end, where the result and bitmap memories (4.5 to 4.7 mW each) and the port
logic draw the densest current, and far from the rail's own bumps. Row 0 has VDD bumps at both corners and a single
VSS bump in the middle. The VDD bowl is therefore centred in the south band under that VSS bump, 46 to 50 um from
the nearest VDD bumps, and takes in both bitmap memories. The VSS bowl covers the south end of the die except
around its one bump there, and is deepest at the corners, 75 um from the nearest VSS bumps.

The drop is carried by the straps from M5 up, most of it by M8 and M9. Sign-off gives M7, M8 and M9 the same 0.401
ohm per square, and each of M8 and M9 covers only 6.4% of the area for each net, so they spread current at 6.3 ohm
per square per net, no better than M6 (7.1) or M7 (8.0). We estimated where the drop arises from the run's segment
currents (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), with each strap's resistance from its width and each
via array's from its cut count. This one-off estimate, whose I squared R sum came out 2 to 5% above the loss that
the instance voltages give, puts half of the grid's loss in M8 and M9 (54% on VDD, 50% on VSS), 29 to 31% in M6 and
M7, 11 to 12% in the two-cut V5 arrays, 5 to 7% in M5 and under 5% in the V6 to V8 arrays. By the same estimate,
the drop already reached at the nearest M5 strap is over 90% of the total at both worst places, so the via stacks,
rails and macro pins below M5 add little.

Next step
=========

M8 and M9 carry power only, so they can grow without taking a signal track. We propose M8 and M9 straps at the kit's
widest, 2 um, with twice as many of them: an M8 pair every 12.5 um, and M9's groups of two pairs every 25 um, so
that a group also stands halfway between the bump columns. That takes each net's share of both layers from 6.4% to
16% (2.5 ohm per square), and by sheet resistance alone the straps' part of the drop falls to 0.55 to 0.6 of
today's, which would give about 12 mV on VDD and 14.5 mV on VSS if all of the drop scaled. That leaves VSS little
margin, and V5 and M5 do not scale, so M7 at 5.4 um pitch is the second step, at the cost of M7's share of tracks
going from 11.4% to about 23%. Either step must be confirmed by a layout and a whole sign-off run, and this note
must then be remade from that run.
