=========================
Cetus-URPF project checks
=========================

Sign-off measures most of what the block must meet. The checks here cover the rest: scan shift through every
chain, known control outputs after reset in four-state simulation, the share of SLVT cells, the starting
utilization and outline, clock insertion and skew per corner, and the power grid's figures. Each is a short script
under ``scripts/`` with a target in ``flow/checks.mk``, and each writes ``build/cetus_urpf/checks/NAME.txt``, whose
last line is ``PASS NAME`` or ``FAIL NAME: reason``. A check fails on a bad result, and also on a missing input, a
line it cannot parse, a tool that exits with an error or a run that times out.

``make own-checks`` runs them all, goes on past a failure, prints each verdict and fails if any check failed. The
checks never build a layout stage, so they must run after the stage they read. ``CHECK_STAGE`` names the stage
whose netlist or database they read (``place`` by default, ``final`` once the routed design exists).

.. list-table:: Checks
   :header-rows: 1

   * - target
     - report
     - reads
   * - ``check-scan-shift``
     - ``scan_shift.txt``
     - the stage's netlist, the placement stage's chain list, the kit's cell models, the macro models
   * - ``check-reset-x``
     - ``reset_x.txt``
     - the RTL, ``tb/reset_x_tb.sv``, the clock gate model in ``tb/cells/``, the macro models

Scan shift
==========

``scripts/scan_shift.py`` reads the chain list that the placement stage writes (``scan_chains.txt``, each chain's
flops in shift order) and the stage's gate-level netlist. For every listed flop it walks back from the ``SI`` pin
through buffers and inverters to the flop or port that feeds it, and counts the inversions. The scan flop
(``SDFHx*``) has only ``QN``, so each flop inverts as well, and the polarity of every flop and of each
``scan_out`` follows from the netlist alone. The stitching does not compensate, so a chain of odd length comes out
inverted. Where the flop that feeds a listed flop is not the one ahead of it in the list, the script reports the
difference and fails, but it still runs the simulation, which then shows the effect.

The generated testbench holds ``scan_en`` high, drives ``core_clk`` and ``apb_clk`` from one clock, and shifts a
different pattern into each ``scan_in``: a walking one followed by a 16-bit LFSR sequence, 32 bits longer than the
longest chain. The run starts from an unknown state in the four-state simulator, with the kit's cell models
(renamed for the LVT and SLVT flavours in a copy under the work folder) and cell timing off. After every clock edge
the testbench compares every flop of every chain with the bit that was shifted in that many edges ago, and each
``scan_out`` with the bit shifted in exactly one chain length ago. A chain passes when no comparison failed and
the first bit of the pattern came out after exactly the chain's length.

Reset from an unknown start
===========================

``tb/reset_x_tb.sv`` runs the RTL in the four-state simulator from an unknown state. Both resets are held for 8
APB cycles and released together, and APB then stays idle for 20 cycles. The first access after the reset is a
read of STATUS, and the second a COMMAND write (op 1), which makes the update engine check the staged target,
index and last registers. From the third clock edge into reset to the end of the run, ``req<p>_ready`` and
``rsp<p>_valid`` are sampled on every core clock and ``apb_pready`` and ``apb_pslverr`` on every APB clock, and
none may be unknown. ``apb_prdata`` of the STATUS read and ``apb_pslverr`` of both accesses must be known too.
``scripts/reset_x.py`` runs the testbench, parses its lines and requires at least 200 core cycles after the
reset.

The clock gate ``ICGx1_ASAP7_75t_L`` gets the project's own behavioural model in ``tb/cells/``: a latch that is
open while the clock is low and holds ``ENA`` or ``SE``, and an AND with the clock.

Results
=======

.. list-table:: Results on the placed design (``make own-checks``, placement with ``WINDOW_DEPTH`` 48)
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 chains, 299 to 368 flops, every flop and output as predicted, chains of odd length inverted
   * - reset
     - no unknown control output in 675 core cycles (575 after reset) and 54 APB cycles, STATUS read 0x8

Tests of the checks
===================

Each check was run once on a deliberately bad input and failed as shown. The bad inputs were copies under
``build/checks_dev/``, and the make variables pointed the check at them.

.. list-table:: Bad inputs
   :header-rows: 1

   * - check
     - bad input
     - report
   * - scan shift
     - placed netlist with the ``SI`` nets of flops 10 and 20 of chain 3 swapped (``SCAN_NETLIST``)
     - ``FAIL scan_shift: chains 3 shift wrongly; 2 links differ from the chain list``, with 71,860 flop and 195
       output mismatches in chain 3
   * - scan shift
     - chain list with flops 5 and 6 of chain 3 swapped (``SCAN_CHAINS``)
     - ``FAIL scan_shift: chains 3 shift wrongly; 3 links differ from the chain list``, with 447 flop mismatches
   * - scan shift
     - a netlist path that does not exist
     - ``FAIL scan_shift: missing netlist nonexistent.v``
   * - scan shift
     - a time limit of 0 s
     - ``FAIL scan_shift: simulation did not end in 0 s``
   * - reset
     - RTL with ``rst`` taken out of the enable of the INDEX register's clock gate (``RESET_RTL_FILES``)
     - ``FAIL reset_x: 2 unknown samples; COMMAND reply unknown``, ``apb_pslverr`` unknown in the COMMAND access
   * - every check
     - a command that crashes, and one that ends without a verdict
     - ``FAIL scan_shift: exit 1 without a verdict``
