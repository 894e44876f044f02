=======================
Cetus-URPF power grid
=======================

The block takes VDD and VSS from the package bumps, 50 um apart with the two nets alternating, through M9 and M8
straps that carry power alone, M7, M6 and M5 straps across the cells and macros, and the M1 and M2 rails of the
rows. This is the grid of ``flow/pdn.tcl`` as of commit ``ffae3d1``, and the block was signed off with it in run S4
of the Cetus-URPF runs (``make signoff`` at that commit). The strap figures, track shares and drop figures come from
S4 and the project's checks on its final stage, and the maps from ``make drop-map`` on S4's voltage files.

Bump assignment
===============

Three columns and six rows of bumps are centred on the 150.984 by 301.860 um die. A bump is VDD where its row and
column numbers add up to an even number, so each net has nine bumps, and along a row or a column the nearest bump of
the other net is 50 um away.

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

Under each bump column stand four M9 straps, VDD, VSS, VDD and VSS, 6.6 and 2.2 um either side of the column's
centre, and a bump lands on the two straps of its own net under its 16 um pad. These 2 by 16 um landings are the
supply nets' block pins. Sign-off feeds each net at five points along each landing, 2.67 um apart, 90 points a net.
``make bump-sources`` writes them from the power grid stage's bump list into ``signoff/cetus_urpf.bumps.toml``, and
``make signoff`` refuses a copy that no longer matches the layout.

Straps
======

In the table, the gap runs from a VDD strap's edge to the next VSS strap, and the pitch is the distance between
neighbouring straps of one net.

.. list-table:: Straps (um)
   :header-rows: 1

   * - layer
     - direction
     - width
     - gap
     - pitch
     - straps per net
   * - M1, M2
     - rails on the row edges
     - 0.018
     - 0.252
     - 0.54
     - 555 VDD, 556 VSS
   * - M4 (macros)
     - the macros' own supply pins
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
     - 0.416
     - 0.096
     - 5.4
     - 56
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 5.4
     - 28
   * - M8
     - horizontal, a pair centred on each bump row and every 12.5 um, the lowest at y = 11.2 um
     - 2.0
     - 2.4
     - 12.5
     - 24 VDD, 23 VSS
   * - M9
     - vertical, two pairs under each bump column and halfway between
     - 2.0
     - 2.4
     - 8.8 and 16.2
     - 11

M5 reaches the rails through a via stack at every crossing, crosses every macro and lands on the macros' M4 supply
pins. The arrays where straps cross hold 12 cuts from M5 to M6, 5 by 7 from M6 to M7 (0.078 um cut pitch), 26 by 7
from M7 to M8 and 17 by 18 from M8 to M9 (0.114 um cut pitch). The M8 lattice starts one pitch below the lowest
bump row, so a pair also crosses the south band at y = 11.2 um. No M9 strap runs west of x = 18.9 um, and the east
edge has a single M9 pair at x = 143.9 and 148.3 um, so the corners are fed through M8, M7 and M6.

Tracks
======

A track is taken where a strap along its layer, widened by the layer's spacing, covers its centre line. Over the
core, the macros' footprints are left out on M1 to M4, which their LEF views obstruct. The south band holds the
ingress registers, queues, crossbars and windows: the centre strip between the inner columns from the core's south
edge to the bitmap memories' keep-out (x = 62.130 to 88.854 um, up to y = 44.696 um) and the area under each bitmap
memory, 1,835 um2 in all. M3 and M4 carry only the via stacks.

.. list-table:: Share of track length under straps (project grid check after run S4)
   :header-rows: 1

   * - layer
     - core
     - south band
   * - M2
     - 12.0%
     - 13.0%
   * - M3, M4
     - 0%
     - 0%
   * - M5
     - 6.3%
     - 6.2%
   * - M6
     - 17.8%
     - 18.4%
   * - M7
     - 23.1%
     - 22.5%
   * - M2 to M7
     - 10.1% of 4,147 mm
     - 8.7% of 232 mm

Static drop
===========

Sign-off solves each net at the typical corner (0.7 V) with the power of the workload's measured window, 93.0 mW,
of which 75.2 mW are the macros, each drawing its Liberty power plus the read power of the statement of work. The
limit is 2.4% of the supply at peak power (16.8 mV), which is 3% at 1.25 times peak power, since static drop is
linear in current. The macro power is an estimate, and so is the drop.

.. list-table:: Worst drop at peak power (run S4)
   :header-rows: 1

   * - rail
     - worst drop
     - of the supply
     - margin
     - where (um)
   * - VDD
     - 11.5 mV
     - 1.64%
     - 5.3 mV
     - lane 0's bitmap memory (53.77, 31.90)
   * - VSS
     - 15.3 mV
     - 2.18%
     - 1.5 mV
     - lane 0's result memory (9.44, 24.91)

No part of the die is above the limit on either rail. In the maps the colour scale is the same for both rails and
runs to 1.25 times the limit, with the limit marked on it. The black boxes are the macros, the white dots the rail's
own feed points and the grey dots the other rail's, and a cross marks the worst place. ``make doc-drop-maps``
generates both pictures.

.. |vdd| image:: grid_vdd.png
.. |vss| image:: grid_vss.png

.. list-table:: Drop maps of run S4
   :header-rows: 1

   * - VDD
     - VSS
   * - |vdd|
     - |vss|

Both worst places lie at the south end of lane 0, where the result and bitmap memories and the port logic draw the
densest current. VSS is the tighter rail because row 0 has VDD bumps at both corners and a single VSS bump in the
middle, so the result memory in the south-west corner is far from any VSS bump. Its margin of 1.5 mV means that
more power in the south band, or a grid change there, needs a new drop run.

The first routed grid had M6 at 0.288 um, M7 at 10.8 um pitch, and M8 and M9 at 1.6 um with half as many straps. In
run S1 it dropped 2.98% on VDD and 3.66% on VSS, about half of it along the M8 and M9 straps, which covered only
6.4% of the area for each net, so the grid above M5 was strengthened (run G1). That took the straps' share of M2
to M7 tracks from 7.3% to 10.1% over the core and from 6.7% to 8.7% in the south band, and the drop to 1.75% and
2.37% (run S2). Starting the M8 lattice one pitch lower then took the worst VSS drop, in the south-west corner below
the lowest M8 pair, from 2.37% to 2.18% (runs G2 and S4), with no change on M2 to M7.
