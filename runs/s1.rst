===========================================
Run S1: first whole sign-off, drop too high
===========================================

S1 is ``make signoff`` at commit ``af31189``. No layout script had changed since run U1, so the build's stages were
U1's, and the target ran the whole sign-off on U1's final layout, then the project's own checks on its final stage
and the hand-off views. It was the first run of every check together, and the first to judge the power grid, the
static drop, DRC and LVS.

Sign-off passed 27 checks and failed two. Static drop was over the limit on both rails, and the record check
stopped because ``runs/signoff.csv`` held no figures yet. The project's five checks passed.

::

   FAIL  ir           0 of 2 items passed, 872 s
           fail drop/VDD: 2.978 % (at most 2.4), 20.8 mV at u_lane0.u_bitmap_ram.u_macro (53.77, 31.896)
           fail drop/VSS: 3.659 % (at most 2.4), 25.6 mV at remap1727 (4.158, 1.08)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cetus_urpf: run once with --record, and commit it
   SIGNOFF FAIL cetus_urpf (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The limit is 2.4% at peak power, which is the specification's 3% at 1.25 times peak power. Power over the
workload's measured window came to 92.97 mW, most of it in the macros. The VDD drop was worst at lane 0's bitmap
memory, and the VSS drop in the rows under lane 0's result memory, at the die's south-west corner. By the drop maps
of this run, 4.2% of the die was above the limit on VDD and 12.9% on VSS.

We estimated where the drop arises from the run's segment currents, with each strap's resistance from its width
and each via array's from its cut count. About half of the grid's loss (54% on VDD, 50% on VSS) lay along the M9
and M8 straps, 29 to 31% in M6 and M7, 11 to 12% in the two-cut arrays from M5 to M6 and 5 to 7% in M5. M8 and M9
had 1.6 um straps covering only 6.4% of the area for each net, so they spread current no better than M6 and M7.
The south band, with the result and bitmap memories and the port logic, draws the most current, and its corners
are far from the bumps of the net that is worst there: row 0 has VDD bumps at both corners and a single VSS bump in
the middle.

The fix, tried in run G1 and committed as ``90206d4``, widens M6 to 0.416 um, puts M7 at 5.4 um pitch, and makes
M8 and M9 2 um wide with twice as many straps. The record check was settled by running the next whole sign-off
with ``--record`` (run S2, figures committed in ``a59bcd5``).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - S1 (first grid)
     - S2 (strengthened grid)
   * - verdict
     - SIGNOFF FAIL: ir failed, record errored
     - SIGNOFF PASS
   * - VDD drop
     - 20.8 mV (2.98%)
     - 12.2 mV (1.75%)
   * - VSS drop
     - 25.6 mV (3.66%)
     - 16.6 mV (2.37%)
   * - power
     - 92.97 mW
     - 93.01 mW
   * - setup, SS
     - +35.3 ps
     - +40.1 ps
   * - hold, FF
     - +8.4 ps
     - +8.9 ps
   * - cell area
     - 4,187.8 um2
     - 4,189.6 um2
   * - wire
     - 384,800 um
     - 385,544 um

Every other check passed in S1, with the same notes as in S2: macro timing and power rest on estimates, DRC ran on
100 of the die's 496 windows and left 55,025 markers in rules that stock blocks also break unjudged, and LVS traced
the metal without extracting devices.
