=================================
Run D1: the release 1.1 ECO
=================================

Run D1 built release 1.1 as a functional ECO on release 1.0's final layout (``make eco1-final`` on commit
``04378e3``) and signed it off with ``signoff run signoff/cetus_urpf_eco1.toml --record``: every check passed or
did not apply, and the run wrote the ECO's figures into ``runs/signoff.csv``, which the record check then holds
them to. The Cetus-URPF specification, Release 1.1 build, gives the method and the targets. The earlier builds of
the stage on the way are described first, since each one decided something.

Finding the change
==================

The first plan compared the cones of release 1.0's netlist and of the patched copy's by structure. Synthesis
builds many unchanged cones differently once the text changes (the latest path moved, and a second synthesis with
release 1.0's operator choices gave the same netlist), so 2,892 endpoints looked changed and the plan needed 7,201
cells. Telling cones apart by function instead, with random simulation and a fraiging proof of each pair that
simulation can't separate, left 187 changed endpoints and 587 cells. Patching 133 endpoints in front of their old
cones brought it to 520.

.. code-block:: text

   changed endpoints: 187 (185 pins, 2 ports), 7 of them only for want of a proof
   endpoints proved unchanged where simulation could not tell: 7346
   new registers: 46
   nodes of the changed cones: 1820, of which 183 taken from the layout
   endpoints patched in front of their old cone: 133
   new cells: 549

The seven endpoints without a proof (four registers of the APB side and the ``apb_pready`` and ``apb_pslverr``
ports) do differ: the new refusal rule for target 7 changes them only when TARGET is 7 and INDEX is 0, which random
values seldom reach.

Repair
======

The first build had no repair of its own. The post-route repair stage read -326.2 ps of setup at SS, -48.7 ps of
hold and -147.7% of the slew limit left: the patch inverters drove up to 64 new gates each. Repair was moved into
the ECO stage, in rounds with the start cells dont_touch, and then stuck at -79.3 ps on
``u_lane0.tok_target_q[2]`` to ``u_lane0.u_l3_ram.u_macro/we_in``: that register's output now drove 32 loads at
271.7 ps of slew, and repair could neither size it nor free the L3 path. Since then a layout net that more than
two new cells read drives them through one new buffer (29 such buffers, which brought the plan to 549 cells), and
three rounds close it.

The setup repair of one round nudged two dont_touch start cells by a site (``_29127_`` and ``rebuffer1066``), and a
sign-off run on that build failed the frozen placement check on them. The stage now puts a moved start cell back
before legalizing and fails if one is still moved at its end. In run D1 it put back ``hold5857``.

The next build failed sign-off's clock check: ``slew/func/TT: 93.344 ps (at most 60),
u_lane0.u_l4.out_best[9]$_DFF_P_/CLK; 22 of 5859 pins over``. The restored best registers had been placed away
from the L4 stage's clock gate, which drives them and ``out_best[0]`` to ``out_best[2]`` on one leaf net. They now
start among those three registers.

.. list-table:: Repair rounds of run D1 (worst of both modes at SS and FF)
   :header-rows: 1

   * - round
     - setup (ps)
     - hold (ps)
     - slew left
     - repair
   * - 1
     - -295.1
     - -22.8
     - -26.3%
     - 5 buffers for slew, 112 cells sized for setup, 98 hold buffers
   * - 2
     - -14.6
     - +9.4
     - 21.8%
     - 71 buffers and 6 cells sized for setup, 20 hold buffers
   * - 3
     - +29.3
     - +9.4
     - 17.0%
     - none, margins met

The post-route repair stage then found nothing below its margins and kept the database: ``Every figure meets its
margin (setup 4 ps, hold 2 ps, slew 10%, capacitance 10%): the routed database is kept as it is``.

Sign-off
========

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 27 changes
           note: clock_tree: frozen.except allows 46 changes
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        5 of 5 items passed
   figures: cells_added=789 cells_removed=27 cells_resized=0 cells_moved=0 nets_rerouted=1996

.. list-table:: Release 1.0 (run S7) against release 1.1 (run D1), sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, functional, SS
     - +40.4 ps, ``req1_valid`` to ``u_window1``
     - +31.0 ps, ``u_lane1.u_l4.leaf_low_q[1]`` to ``u_lane1.u_result_ram.u_macro/addr_in[7]``
   * - setup, functional, FF
     - +178.1 ps
     - +178.4 ps
   * - hold, SS
     - +22.8 ps
     - +27.0 ps
   * - hold, FF
     - +9.1 ps
     - +9.2 ps, ``u_window3.g_entry[33].tag_q[1]`` to ``u_window3.g_entry[22].tag_q[7]/SI``
   * - clock slew at TT
     - 33.5 ps
     - 58.7 ps at ``u_lane0.u_l4.out_best[5]/CLK`` (limit 60)
   * - port skew, ``core_clk``, SS
     - 27.0 ps
     - 26.3 ps
   * - static drop
     - VDD 1.64%, VSS 2.18%
     - VDD 1.65%, VSS 2.20% (limit 2.4%)
   * - power
     - 92.97 mW
     - 93.50 mW
   * - cells after synthesis
     - 19,628
     - 19,796 (the patched copy)

Finding C3 asked for the paths from the L4 add to the result memory's address before and after
(``make eco1-paths``, from the final databases and SPEFs):

.. list-table:: L4 stage to the result memory's address pins, and to the best registers
   :header-rows: 1

   * - lane
     - endpoints
     - setup at SS, release 1.0
     - setup at SS, release 1.1
     - hold at FF, release 1.0
     - hold at FF, release 1.1
   * - 0
     - 8 address pins
     - +59.2 ps
     - +31.8 ps
     - +31.3 ps
     - +26.2 ps
   * - 1
     - 8 address pins
     - +48.6 ps
     - +31.0 ps
     - +27.3 ps
     - +29.8 ps
   * - 0
     - best registers (3, then 11)
     - +454.2 ps
     - +168.2 ps
     - +32.5 ps
     - +16.3 ps
   * - 1
     - best registers (3, then 11)
     - +461.8 ps
     - +186.7 ps
     - +24.2 ps
     - +15.3 ps

The address paths lose 17 to 27 ps and now hold the worst setup of the block, +31.0 ps in lane 1. The new cones
that feed the restored registers read the L4 add's inner nets, and their loads cost that time.

Open and unchecked
==================

Clock slew at TT is 58.7 ps against 60 ps, on the L4 stage's gated leaf, which now drives eleven registers from
one ICGx1. Setup on the address paths is 9 ps below release 1.0's worst. The equivalence of the ECO's routed
netlist with the patched RTL is proved in CI and by sign-off's equiv and rtl checks (56 of 19,175 compare points on
random cycles). The macros' timing and power remain estimates, DRC ran on sign-off's sample of windows, and LVS
traced metal without device extraction, as for release 1.0.
