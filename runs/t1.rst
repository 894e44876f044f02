=======================
Run T1: clock tree
=======================

T1 is ``make cts`` on P2's placement with the clock tree stage of commit ``6029fab``. The stage builds the
``core_clk`` and ``apb_clk`` trees with a bound on skew, hangs each SRAM clock pin on the register tree through a
short buffer chain, and repairs setup at the slow corner and hold at the fast corner with propagated clocks and
wires estimated from placement.

Commit ``8639bc0`` had moved each tree's root buffer onto its clock pin, so that ``core_clk`` would be rooted at
the middle of the south edge. By the account of commit ``6029fab`` this doubled the registers' skew at sign-off
and brought the port skew near its limit, because the three branches from the pin grew unevenly. That run's
reports were not kept. T1 leaves the root buffer where the tree builder puts it, among its sinks, and the first
wire runs from the pin up the centre strip.

The builder reports ``core_clk`` at 5,514 sinks with an insertion delay of 239.5 to 254.5 ps and 15 ps of skew,
and ``apb_clk`` at 299 sinks with 192.1 to 202.3 ps and 10.2 ps. The timer, with the 5% derates, spreads
``core_clk`` wider at the slow corner (213.5 to 286.1 ps). The 14 macro clock pins arrive at 236.4 to 261.0 ps
against the registers' mean of 238.0 ps, each through one to three buffers.

The stage's timing report after the repairs:

::

   worst slack max 33.0
   tns max 0.0
   worst slack min 10.0
   tns min 0.0

Hold needed far more repair than setup. The macros ask for 50 ps of hold on every input, and most scan inputs are
fed directly from the previous flop of their chain. The hold repair found up to 2,016 failing endpoints, the worst
by 27.5 ps at lane 0's L1 address pin (``u_lane0.u_l1_ram.u_macro/addr_in[3]``). It inserted 2,301 buffers in all
and stopped at its 10 ps margin on a window entry's scan input.

The hold buffers cost setup. The worst setup path now runs from lane 0's L4 count register
(``u_lane0.u_l4.leaf_high_q[1]``) through the add and select to the result memory's address pin
(``addr_in[7]``), and the last 90 ps of it are two hold buffers in front of the pin. It still closes with
+33.0 ps, and the next path, ``req3_valid`` into window 3, has +45.9 ps.

.. list-table:: P2 against T1
   :header-rows: 1

   * - figure
     - P2 (placement)
     - T1 (clock tree)
   * - clocks
     - ideal
     - propagated, 654 buffers on ``core_clk`` and 33 on ``apb_clk``
   * - worst setup slack, slow corner
     - +92.5 ps
     - +33.0 ps
   * - worst setup path
     - ``req3_valid`` to window 3
     - lane 0 L4 count register to the result memory's address
   * - worst hold slack, fast corner
     - not timed
     - +10.0 ps
   * - hold buffers
     - 0
     - 2,301
   * - design area, cells and macros
     - 23,995 um2 (54%)
     - 24,319 um2 (55%)

Wires are estimated from placement here, and the paths at the macros rest on typical-only views, so these are
estimates. The project's clock skew check was not run on this database. Its figures in the project checks
document are from an earlier tree stage.
