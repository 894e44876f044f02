=====================================================
Run W2: closure and sign-off of the square derivative
=====================================================

Run W2 closed the three failures of run W1's sign-off at their causes and signed off release 1.4, the square
derivative, on the design files of commit ``1f0bfd3`` (``make square-final``, then ``signoff run
signoff/cetus_urpf_square.toml --record``). Figures are at SS with scan held off, clock gates, 5% OCV and 25 ps of
uncertainty, unless a corner is named.

Closure by class
================

Each fix went into its own build from synthesis, in build folders that were not kept. Figures are the flow's timing
of the final stage.

.. list-table:: Run W2's builds
   :header-rows: 1
   :widths: 40 10 10 40

   * - build
     - setup, SS
     - hold, FF
     - result
   * - a: placement's design repair sees the scan enable's tree
     - +51.2
     - +5.3
     - no scan enable pin over the slew limit
   * - b: as a, with M8 pairs 1.2 um apart at a 6.4 um pitch
     - +52.4
     - +5.8
     - 0 router violations
   * - c: as b, with the bitmaps a halo beyond the results
     - +48.9
     - +6.7
     - 0 router violations; sign-off failed only the floorplan check's halo and the area check's outline
   * - d: as c, with the bitmaps stepped out of the results' halo
     - +45.9
     - +6.7
     - SIGNOFF PASS, the build signed off

The stages of build d were later run again by make at 3 and 4 threads, in place of 8, and gave the same final DEF,
byte for byte.

Electrical. Both modes hold ``scan_en`` by case analysis, so the flow's slew repair never saw its tree, and on the
square's longer rows 20 scan enable pins reached 364 ps against 320 ps in run W1. Placement now lifts the case
analysis around each design repair and puts it back before timing repair. Sign-off's worst slew is now 234 ps at a
scan enable pin (``u_lane0.rb_data[98]``), with no pin over.

Drop. Run W1 dropped 2.45% on VDD and 2.56% on VSS at the bitmap memories, which filled the east corners, the
points farthest from a bump of their rail, and M8 and M9 carried 44% of the loss in the north-east quadrant. The
derivative's grid now has M8 pairs 1.2 um apart at a 6.4 um pitch, 1.56 times the grade's M8 copper, and the grade's
third M9 pair. The bitmaps stand a halo beyond the results, so the corners hold rows only. Builds b and c were both
signed off before the machine they ran on was replaced, and neither run's report was read. Build d, which holds
both fixes, drops 1.72% on VDD and 1.75% on VSS, so the share of each fix was not measured.

Halo. In build c the macros' placement grid took each bitmap 0.032 um into the result's 2 um halo, which the
project's floorplan check caught (``FAIL macro spacing: 2 pairs closer than the 2.0 um halo``). The floorplan
script now steps the bitmap out by whole M4 track pitches and stops with an error if it stays inside, leaving gaps
of 2.016 um. The area check took release 1.0's 1:2 outline as its target and failed the square's 1.0000. It now
takes the outline ratio as a setting, 1 for the derivative.

Placement of build d
====================

Build d placed the design differently from run W1. ``make square-regions GROUP_STAGE=place`` reads:

.. code-block:: text

   region       width_um area_um2     cells cell_um2  density window_cells
   port_band       24.90     5257      7940   1411.2    26.8%      1688
   under_root0     20.33      864      2117    399.8    46.3%       650
   over_root1      20.33      864        49      8.1     0.9%         0
   channel_1       18.00     3801      2089    385.6    10.1%         0
   channel_2       18.00     3801      3694    607.1    16.0%         0
   channel_3       17.98     3796      2218    344.7     9.1%         0
   middle_band    123.58     4830      2943    548.1    11.3%         0

The windows' cells now stand in the port band (1,688) and the pocket under lane 0's root (650), where run W1 had put
them in channel 1 and the middle band. The groups at placement (``make square-groups GROUP_STAGE=place``, ideal
clocks) read node read +75.0 ps, node address +85.0 ps, pipe inputs +82.8 ps, the verdict hop +190.4 ps and the
rest +115.2 ps, and at the final stage, extracted, +80.6, +99.7, +62.7, +185.7 and +115.1 ps. The pipe-input group
stays far above the fallback's trigger of 40 ps.

Sign-off
========

``signoff run signoff/cetus_urpf_square.toml --record`` on build d passed in 20.3 minutes with 8 threads:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 148 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  clocks       16 of 16 items passed, 543 s
   PASS  power        4 of 4 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1208 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cetus_urpf_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ir drop/VDD | 1.7233 % (at most 2.4), 12.1 mV at u_lane1.u_bitmap_ram.u_macro (203.86, 30.288)
   ir drop/VSS | 1.7501 % (at most 2.4), 12.3 mV at u_lane0.u_bitmap_ram.u_macro (203.86, 183.384)
   clocks slew/func/TT | 29.998 ps (at most 60), u_lane1.u_l2.below_q[25]$_DFF_P_/CLK; 0 of 5859 pins over
   clocks port_skew/func/SS/core_clk | 0.015857 ns (at most 0.04), ...; 0 of 714 port registers over

The project's checks (``make square-checks``) passed on the final stage: scan shift through all 16 chains, the
four-state reset, area and SLVT share (5.1%, 1,350 of 26,587 cells), clock skew (pipe-port registers within 7.0 ps
of their mean at SS), grid and the floorplan and pins check with the square's targets.

Worst setup path at SS, from sign-off's report (functional mode). It is a pipe input against its 420 ps budget,
whose reference is a window register's clock pin, 262 ps into the tree:

.. code-block:: text

   Startpoint: req0_valid (input port clocked by core_clk)
   Endpoint: u_ingress0.entry_port[1][4]$_DFFE_PP_
                              0.4200    0.6819 v input external delay
     1    0.6161    0.0128    0.0010    0.6830 v req0_valid (in)
     1    3.0618    0.0195    0.0283    0.7112 v port_buffer2272/Y (BUFx2_ASAP7_75t_L)
     1    8.4099    0.0236    0.0279    0.7391 v remap2541/Y (AND2x4_ASAP7_75t_SL)
     ...
     1    0.6446    0.0128    0.0292    0.9337 v hold5433/Y (BUFx4_ASAP7_75t_L)
                                        0.9337   data arrival time
                                        0.9797   data required time
                                        0.0459   slack (MET)

The two hold buffers at its end serve the same endpoint's hold at FF, where the worst path is an APB write datum
at +6.7 ps.

Figures against release 1.2
===========================

.. list-table:: Run W2 against release 1.2 (run S10; power and wire length from release 1.2's recorded sign-off figures)
   :header-rows: 1

   * - figure
     - release 1.4, square (W2)
     - release 1.2 (S10)
   * - die
     - 213.300 x 213.300 um, 45,496.89 um2
     - 150.984 x 301.860 um, 45,576 um2
   * - setup at SS
     - +45.9 ps
     - +40.3 ps
   * - hold at FF
     - +6.7 ps
     - +9.2 ps
   * - clock slew at TT
     - 30.0 ps
     - 57.7 ps
   * - port register skew
     - 15.9 ps
     - 26.3 ps
   * - power (workload, TT)
     - 93.79 mW, 74.59 mW of it the macros' estimate
     - 93.53 mW
   * - drop, VDD and VSS
     - 1.72% and 1.75%
     - 1.65% and 2.20%
   * - SLVT share
     - 5.1%
     - 2.1%
   * - standard cells at the final stage (area check)
     - 26,587
     - 26,585
   * - wire length
     - 358,379 um
     - 411,542 um
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - throughput and latency
     - 2.000 and 24
     - 2.000 and 24

.. figure:: w2.png
   :width: 420
   :alt: Routed layout of the square derivative

   Run W2: the routed square derivative. The pipe ports are on the west edge and the APB, reset and scan pins on
   the east edge. Lane 0 hangs from the north edge and lane 1 stands on the south edge, the roots side by side
   east of the port band, and each bitmap stands a halo beyond its result at the east edge.

What stays open
===============

- Hold at FF is +6.7 ps, 2.5 ps below release 1.2's, on an APB write datum and on scan-in paths.
- The share of each drop fix was not measured, since builds b and c were never read at sign-off.
- Paths at the macros, power and drop rest on the macros' typical views and estimated power. DRC on the whole die,
  antenna rules, device LVS and glitch power are not checked, as for the earlier releases.
