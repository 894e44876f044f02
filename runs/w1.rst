=================================================================
Run W1: first build of the square derivative
=================================================================

Run W1 is the first build of release 1.4, the square derivative of release 1.2, on commit ``be69aec``: a fresh run of
the flow from synthesis on release 1.1's patched copy of the sources with its own functional and scan shift
constraints (800 ps), in its own build folder, with the derivative's settings and scripts (``make square-final``).
The core is 782 rows square, 211.140 x 211.140 um, given as a setting; the floorplan puts the lanes by half, the two
roots side by side east of a port band on the west edge, three shared channels and the result over the bitmap at
the east edge, from the width table of the Cetus-URPF specification, Release 1.4 build. The power grid is the
grade's (five M8 pairs a bump pitch and a third M9 pair) over the square's 4 x 4 bumps. The chains are stitched in
horizontal slices from north to south. Figures are at SS with scan held off, clock gates, 5% OCV and 25 ps of
uncertainty, unless a corner is named. W1 decided the port band and channel widths, that neither RTL fallback is
taken, and how the grid and the scan enable's tree had to change (run W2).

Synthesis
=========

Synthesis from the patched copy's own constraints gave release 1.1's netlist: 19,796 cells, 3,532.6 um2 after scan,
53.09% of the square core. The Vt step, bounded at +60 ps on the node read, node address and pipe input groups as
in the grade, swapped 116 cells, and put 5 registers that synthesis had mapped to SLVT back on LVT. SLVT was 4.3%
of the cells at placement.

First placement: congestion, band density and group timing
===========================================================

The floorplan took the plan's widths, a port band of 24.9 um and channels of 18 um, the third channel taking what
the outline leaves (17.98 um). Floorplan to placement took 11 s.

Congestion. ``make square-congestion-map`` draws the global router's use of each gcell's tracks on M2 to M7 after
placement (``runs/w1_congestion.png``; the scale is in per cent of the gcell's tracks). 22.6% of the tracks were
used over the core, 4.14% of the core's area was above 50%, 0.13% above 70% and none above 90%. The fullest gcells
read 81%, at the L1 macros' pin column (x = 88.6 um), where lane 0's and lane 1's L1 pins face channel 1. The
global router reported no overflow.

.. figure:: w1_congestion.png
   :width: 420
   :alt: Global route use of the first placement

   Run W1: use of the M2 to M7 tracks of each gcell after placement, macros outlined. The port band on the west edge
   is the lightest part of the core; the channels and the middle band carry the node steps.

.. figure:: w1_place.png
   :width: 420
   :alt: First placement of the square derivative

   Run W1: placement. Lane 0 hangs from the north edge and lane 1 stands on the south edge; the roots stand side by
   side east of the port band.

Band density. ``make square-regions GROUP_STAGE=place`` gives the cell density of each region:

.. list-table:: Run W1: cell density by region at placement
   :header-rows: 1

   * - region
     - density
     - note
   * - port band (24.9 um)
     - 9.6%
     - 2,972 cells, 12 of them of the windows
   * - pocket under lane 0's root
     - 1.4%
     -
   * - pocket over lane 1's root
     - 4.7%
     -
   * - channel 1
     - 31.4%
     - 1,463 window cells
   * - channel 2
     - 15.5%
     -
   * - channel 3
     - 9.1%
     -
   * - middle band
     - 22.2%
     - 910 window cells

The windows' 2,396 cells left the port band for channel 1 and the middle band, as the plan expected they could,
so the pipe-input group was read against the fallback's trigger below.

Group timing at placement (``make square-groups GROUP_STAGE=place``, ideal clocks), and at the final stage of the
same build, extracted and with the clocks propagated:

.. list-table:: Run W1: groups of the timing budget (ps)
   :header-rows: 1

   * - group
     - placed
     - final
     - plan's estimate
   * - node read cycles
     - +75.2
     - +71.6
     - about +40 (release 1.2's +40.3)
   * - node address cycles
     - +91.2
     - +106.8
     - about +9 to +19
   * - pipe inputs into the accepted bits
     - +80.4
     - +81.5
     - about +40 (release 1.2's +40.4)
   * - verdict to window hop
     - +286.5
     - +219.5
     - two cycles from the bitmap read
   * - rest
     - +73.1
     - +100.2
     -

Every group read well above the plan's estimates. The node address cycles had feared the two back-to-back steps
of each lane around the macro ends; the middle band holds the steps' logic next to both address ends, and the worst
path came from the L4 step into the result memory's address.

Widths kept. The port band at 9.6% and the channels at 9 to 31% density gave no sign of crowding, the global route
had no overflow and no gcell above 90%, and every group had at least +71 ps. Wider channels would take rows from
the port band and the middle band, and narrower ones would crowd the L1 pin column, the fullest place, so the plan's
24.9 um band and 18 um channels were kept.

Fallbacks. The pipe-input group read +80.4 ps at placement, twice the trigger of about 5% of the period
(40 ps), so the grade's pipe-input fallback (accept decode behind the pin registers) was not taken, although the
windows left the port band. The node groups read +71.6 ps and more, so the L4 spare-stage fallback was not taken
either. The derivative's RTL is release 1.1's patched copy.

First routed build: grid and drop
=================================

The build routed with no router or DRC violation. At its final stage, setup read +66.3 ps at SS and hold +8.7 ps at
FF at sign-off. SLVT was 3.7% (1,003 of 26,770 cells), no register, clock gate or clock buffer among them.

Sign-off (``signoff run signoff/cetus_urpf_square.toml``) failed three checks:

- ``electrical``: 20 scan enable pins saw 364 ps of slew at SS against 320 ps. Both modes hold ``scan_en`` by case
  analysis, so the flow's design repair never saw the slew on its tree, which spans the square's longer rows.
- ``ir``: 2.45% on VDD at lane 1's bitmap memory (203.86, 11.9 um) and 2.56% on VSS at lane 0's bitmap memory
  (203.86, 201.77 um), against 2.4% at peak power. Both are the corners farthest from a bump of their rail: the
  bumps stand at 31.68 to 181.68 um, and the bitmaps filled the north-east and south-east corners. In the north-east
  quadrant, M8 took 23.7% of the resistive loss, M9 20.1%, M4 19.3%, M6 13%, M7 11.9% and M5 11.1%.
- ``record``: ``runs/signoff.csv`` had no row for the derivative yet.

Every other check passed: power 93.06 mW (74.5 mW of it the macros' estimate), clock slew 34.4 ps at TT, skew
31.7 ps, port register skew 16.8 ps, die 45,496.89 um2, utilization 55.1%, bench 2.000 lookups per cycle with a
latency of 24.

What W1 decided
===============

- Widths: band 24.9 um and channels 18 um, as the plan gave them.
- No RTL fallback: the pipe-input and node groups are far above 5% of the period.
- The scan enable's slew and the drop on both rails are fixed at their causes in run W2: design repair sees the
  scan enable's tree, M8 gets more copper, and the bitmaps move off the corners.
