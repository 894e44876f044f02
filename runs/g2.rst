==================================
G2 and S4: one more M8 strap pair
==================================

After run S2 the static drop passed with 0.2 mV to spare on VSS (2.37% against 2.4%). The worst place was in the
south-west corner, under lane 0's result memory at (9.44, 24.91) um. The M8 lattice started at the lowest bump row
(y = 23.7 um), so nothing on M8 crossed the south band below it, and the corner drew its VSS current sideways
through M7 and M6 from straps 50 um away. Commit ``ffae3d1`` starts the M8 lattice one 12.5 um pitch lower, which
adds a VDD and VSS pair at y = 11.2 um across the whole south edge. Nothing on M2 to M7 changes.

Run G2 built the layout with this grid in a scratch build and ran only sign-off's power and drop checks on it. Run
S4 is ``make signoff`` at the same commit: every stage rebuilt, the whole sign-off run, the project's checks and the
hand-off views.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 883 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cetus_urpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - S2 (``3632d5e``)
     - S4 (``ffae3d1``)
   * - VDD drop
     - 1.75%, 12.2 mV
     - 1.64%, 11.5 mV
   * - VSS drop
     - 2.37%, 16.6 mV
     - 2.18%, 15.3 mV
   * - setup at SS
     - +40.1 ps
     - +40.4 ps
   * - hold at FF
     - +8.9 ps
     - +9.1 ps
   * - power
     - 93.01 mW
     - 92.97 mW
   * - M8 straps (VDD, VSS)
     - 23, 22
     - 24, 23

The worst places stay where they were: lane 0's bitmap memory for VDD and lane 0's result memory for VSS. The drop
figures rest on the estimated macro power. The record check compared S4's main figures with S2's and found them
within 2%, so ``runs/signoff.csv`` was not written again.
