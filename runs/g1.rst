======================================
Run G1: strengthened grid, trial build
======================================

G1 tried the grid change that run S1 called for before it was committed. It is ``make final``, in a build folder of
its own, with the power grid script of commit ``90206d4``, followed by sign-off's power and ir checks alone through
a copy of the configuration that names that build and feed points regenerated from its bump list. The netlist and
every other layout script were those of S1.

Above M5 the grid changed in four ways. M6 is 0.416 um wide instead of 0.288 um, M7 runs at M6's pitch of 5.4 um
instead of 10.8 um, and M8 and M9 are at the kit's widest, 2 um, with a 2.4 um gap and twice as many straps: an M8
pair every 12.5 um, and an M9 group of two pairs every 25 um, so that a group also stands halfway between the bump
columns. M8 and M9 carry no signals, and the M6 and M7 straps take more of the signal tracks.

The run's summary and the ir items of its ``report.json``:

::

   PASS  power        4 of 4 items passed, 413 s
   PASS  ir           2 of 2 items passed, 670 s
   figures: power_mw=93.01
   drop/VDD  1.7451 % (at most 2.4), 12.2 mV at u_lane0.u_bitmap_ram.u_macro (53.77, 31.896)
   drop/VSS  2.3669 % (at most 2.4), 16.6 mV at u_lane0.u_result_ram.u_macro (9.44, 24.912)

Both rails are within the limit of 2.4%, and the worst VSS place moved from the rows in the die's south-west corner
to lane 0's result memory just above them. The layout routed with 0 violations and no overflow after global
routing, and the flow's timing of the extracted layout gave +40.6 ps of setup at SS and +8.7 ps of hold at FF. The
grid was therefore committed as tried, and ``3632d5e`` regenerated the committed feed points for its 2 um landings.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - S1 (first grid)
     - G1 (strengthened grid)
   * - M6 width
     - 0.288 um
     - 0.416 um
   * - M7 pitch, straps per net
     - 10.8 um, 14
     - 5.4 um, 28
   * - M8 width, pitch, straps
     - 1.6 um, 25 um, 12 VDD and 11 VSS
     - 2 um, 12.5 um, 23 VDD and 22 VSS
   * - M9 width, straps per net
     - 1.6 um, 6
     - 2 um, 11
   * - M2 to M7 tracks under straps, core
     - 7.3%
     - 10.1%
   * - the same, south band
     - 6.7%
     - 8.7%
   * - VDD drop
     - 20.8 mV (2.98%)
     - 12.2 mV (1.75%)
   * - VSS drop
     - 25.6 mV (3.66%)
     - 16.6 mV (2.37%)
   * - global route, M2 to M7 used
     - 10.2%, tightest 119%, 0.6% of the die above 100%
     - 10.6%, tightest 119%, 0.8% of the die above 100%
   * - router violations
     - 0
     - 0
   * - setup, SS (flow's timing)
     - +33.7 ps
     - +40.6 ps
   * - hold, FF (flow's timing)
     - +9.1 ps
     - +8.7 ps
   * - design area, cells and macros
     - 24,515 um2 (55%)
     - 24,517 um2 (55%)

The track shares of G1 are those of run C2, whose power grid stage is the same. Placement ran again on the new grid,
so the setup gain is not the grid's alone. G1 checked nothing but power and drop at sign-off. Run S2 ran every
check, and its final DEF is byte-equal to G1's.
