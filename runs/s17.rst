=========================================
Runs S17 and S18: release 1.5
=========================================

Run S17 is ``signoff run signoff/cetus_urpf_eco3.toml --release`` on the main build of release 1.5 (run S16's
layout) at commit ``59236d4``, whose design files are S16's. It passed with 30 checks in 32.4 minutes at 4
threads, while run S18 used 8 threads of the machine's 15 cores; antenna, rebuilt, levels and faults do not apply.
Its record check compared its figures with the rows that S16 wrote and found them equal.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       20 of 20 items passed, 199 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cetus_urpf_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run S18 is ``make signoff`` from a fresh clone of commit ``59236d4`` with an empty build folder, on the build
machine, in 135.9 minutes at 8 threads, while run S17 and CI shared the machine for part of it. It built
release 1.0 from the sources to GDS and signed it off, then release 1.1's functional ECO, release 1.2's timing ECO,
release 1.5's scan stitch with its equivalence proof first (``EQUIVALENT (exit 0)``, with ``scan_en`` held at
0), the 1.4 GHz grade, and then the square derivative, each
signed off under its own configuration, with the project's checks on each final stage and each release's hand-off
views written. The clone had no lock folder beside it, so sign-off's lock check did not apply there; it passed in
runs S16 and S17.

.. code-block:: text

   SIGNOFF PASS cetus_urpf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf_eco1/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL l4_aims: u_lane0 address setup 50.34 ps < 54.2 ps
   sign-off of build/cetus_urpf_eco2/signoff.log: SIGNOFF PASS, signed off
   project checks missed and pending, so their aims are NOT met: l4_aims
   SIGNOFF PASS cetus_urpf_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS scan_shift
   PASS reset_x
   PASS area
   PASS clock_skew
   PASS grid
   FAIL l4_aims: u_lane0 address setup 50.39 ps < 54.2 ps
   PASS l4_floor
   PASS scan_chains
   sign-off of build/cetus_urpf_eco3/signoff.log: SIGNOFF PASS, signed off
   project checks missed and pending, so their aims are NOT met: l4_aims
   SIGNOFF PASS cetus_urpf_1400: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf_1400/signoff.log: SIGNOFF PASS, signed off
   SIGNOFF PASS cetus_urpf_square: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off of build/cetus_urpf_square/signoff.log: SIGNOFF PASS, signed off

Release 1.5's figures in S18 equal S16's: setup +40.291 ps at SS, hold +9.199 ps at FF, 93.53 mW, drop 1.6534% on
VDD and 2.1974% on VSS, clock slew 57.708 ps at TT, 0 cells changed and 10 nets rerouted. The L4 aims check failed
on lane 0's address setup in releases 1.2 and 1.5 as in runs D2 and S16, and ``make signoff`` reported it as
pending. The L4 floor and the chain trace passed on release 1.5.

Byte for byte. The clone's synthesized netlists of releases 1.0 and 1.1, and the final DEF, final netlist,
hand-off LEF, slow and fast Liberty and chain list of releases 1.0, 1.1, 1.2 and 1.5, equal those of the main build,
in which releases 1.0 to 1.2 came from an earlier fresh clone of release 1.4's commit (run S15) and release 1.5
from S16. The SPEFs differ only in their date line, and the hand-off SDCs only in the comment that names the SPEF's
hash. The grade's and the derivative's synthesized netlists, final DEFs, final netlists, hand-off LEF, slow and
fast Liberty and chain lists equal the main build's too (the grade's from run S15's clone, the derivative's from
run W2). Of the 109 figures of release 1.5's sign-off report, only the RTL simulation's run time differs from
S17's.

Continuous integration
======================

CI on a fresh clone of commit ``e782fac``, beside the lock folder as CI has it, passed its 22 steps in 14.7 minutes,
while run S18 used 8 threads of the machine. Release 1.5's two new steps took 1 s (its lock) and 2 s (the merge's
refusal test), and the other steps took what they took before within the load of the machine (bench 137 s,
release 1.1's bench 179 s, the grade's and the derivative's early sign-off 74 s and 94 s). A first local try from a
clone with no lock folder beside it stopped at release 1.5's lock step, since a sign-off run that judges nothing
fails.
