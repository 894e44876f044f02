=======================
Run R1: first route
=======================

R1 is ``make route`` on T1's database with the route stage of commit ``6029fab``. Global routing and its repair
at both corners completed, and the antenna check on the global routes found no violation. The global route left
setup at +22.4 ps and hold at +10.0 ps, with no overflow. Detailed routing then stopped before it routed
anything, because the router found no access point on the pins of the turned bitmap memories. It warned of each
such pin and stopped with an error at ``u_lane1.u_bitmap_ram.u_macro/rd_out[0]``.

The router counted 276 pins without access. They are the 138 pins of ``fakeram7_128x64`` in each of the two
orientations that the floorplan uses for it (``W`` in lane 0 and ``FW`` in lane 1), so every pin of both bitmap
memories. The result memories are turned the same way, but the error lists none of their pins, so whether they
could be reached is not known from this run.

The cause is in the macro views. Every fakeram pin is a 24 nm square of M4 at the macro's edge, and an M4
obstruction covers the whole macro. Upright, the pins lie on the horizontal M4 tracks and are reached along the
track from outside. Turned by 90 degrees, the pin edge faces south across the M4 tracks, the pins are off the
vertical M5 tracks, and the router finds no legal way onto them.

We first tried a prototype (run R1p) that shifts each turned memory so that its pins fall on M5 tracks. Every pin
then had an access point and detailed routing ran to the end, but 1,514 violations were left, and 1,504 of the
1,507 that the report places lie within 0.3 um of the turned row's south edge. The 554 shorts are signal wires
on M4 against the memory's own obstruction, and the 944 spacing violations are against the supply shapes at the
same edge. A layout that leaves the memories turned does not close, so the fix that followed stands all 14
macros upright (run U1).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R1 (turned row on the placement grid)
     - R1p (turned row on M5 tracks)
     - U1 (all macros upright)
   * - ``WINDOW_DEPTH``
     - 48
     - 32
     - 48
   * - pins without an access point
     - 276
     - 0
     - 0
   * - router violations
     - not reached
     - 1,514
     - 0
   * - setup, slow corner
     - +22.4 ps after global route
     - +67.6 ps at sign-off
     - +35.3 ps at sign-off
   * - hold, fast corner
     - +10.0 ps after global route
     - +6.2 ps at sign-off
     - +8.4 ps at sign-off

Nothing after global routing was checked on R1.
