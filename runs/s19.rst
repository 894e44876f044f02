=============================================
Run S19: every release rebuilt and signed off
=============================================

Run S19 is ``make signoff`` at commit ``6754e22`` in the main build, whose folder was empty when the run began, at 8
threads with nothing else on the machine, in 102.2 minutes. The commit changes only documents after run S18's
``59236d4``, so every design file is S18's. The run sat beside the lock folder, so sign-off's lock check applied
to every release and passed. It built release 1.0 from the sources to GDS and signed it off, then release 1.1's
functional ECO, release 1.2's timing ECO, release 1.5's scan stitch with its equivalence proof, the 1.4 GHz grade
and the square derivative, each under its own configuration, with the project's checks on each final stage and
each release's hand-off views written.

.. code-block:: text

   SIGNOFF PASS cetus_urpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cetus_urpf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cetus_urpf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL l4_aims: u_lane0 address setup 50.34 ps < 54.2 ps
   project checks missed and pending, so their aims are NOT met: l4_aims
   SIGNOFF PASS cetus_urpf_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL l4_aims: u_lane0 address setup 50.39 ps < 54.2 ps
   PASS l4_floor
   PASS scan_chains
   project checks missed and pending, so their aims are NOT met: l4_aims
   SIGNOFF PASS cetus_urpf_1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cetus_urpf_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks scan_shift, reset_x, area, clock_skew and grid passed on every release's final stage, and
floorplan_pins on releases 1.0, 1.3 and 1.4. Each record check compared the run's figures with the rows in
``runs/signoff.csv`` and passed.

The figures equal those that the README gives from runs S13, S15 and S18, and release 1.0's those of run S7: release
1.5 setup +40.291 ps at SS, hold +9.199 ps at FF, 93.53 mW, drop 1.6534% on VDD and 2.1974% on VSS, clock slew
57.708 ps at TT, 0 cells changed and 10 nets rerouted; release 1.3 setup +24.7 ps at 714 ps, hold +8.3 ps, 103.89
mW, drop 1.64% and 1.96%, clock slew 37.7 ps; release 1.4 setup +45.9 ps, hold +6.7 ps, 93.79 mW, drop 1.72% and
1.75%, clock slew 30.0 ps; release 1.0 setup +40.4 ps and hold +9.1 ps. The build folders of earlier runs were not
on the machine, so their files were not compared byte for byte.

Continuous integration
======================

CI on a fresh clone of commit ``6754e22``, beside the lock folder as CI has it, passed its 22 steps in 10.0
minutes, before run S19 started.
