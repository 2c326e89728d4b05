Routed fixes at the top
=======================

With the wire values of run record *Wire values at the top*, the routed top read +12.2 ps of setup
and -1.2 ps of hold in the flow's reports, while sign-off's slack check read -3.3 ps of setup on 3
endpoints and -4.2 ps of hold on 14. This record gives the ECO stage that closes the rest on the
routed layout, as a scripted stage (``flow/scripts/eco_fix.tcl``, which ``eco.tcl`` sources where
the level's settings set ``flow(eco_fix)``).

Cause
-----

The three setup misses were the partitions' counter requests into two banks' queues, 700 um in one
cycle, which the flow read 22 ps better than sign-off::

   0.3163 ^ u_pc0/clk_core (mie_pc)
   0.4631    0.7794 v u_pc0/ctr_req_page[21] (mie_pc)
             (eleven BUFx12f repeaters, 25 to 39 ps each)
   0.0227    1.2133 v ...g_queue[0].u_queue.place[0][26]$_DFFE_PP_/D
  -0.0033           slack (VIOLATED), sign-off at SS; +22.4 ps in the flow's report

The hold misses were scan inputs of ``u_regs`` and two data inputs (``key_hpow_out[1][249]`` and
``west_cipher[69]``), which the global route stage's hold repair had left 1 to 5 ps short of its
10 ps margin on the placement's estimate, and which sign-off read up to 7 ps worse than the flow.
No repair round on the routed top could serve: the router's own repair extracts in the session
without the clock wires, so it times a clock about 200 ps earlier than the SPEF does.

Fix
---

The stage extracts the routed layout, writes and reads back a SPEF for each corner so that the
timer sees the clock wires, and then:

#. clocks later, by SLVT ``BUFx2`` cells in front of the clock pin (about 12 ps each at SS), each
   register whose data input has less than 25 ps of setup in the flow's reading, as far as its own
   output paths keep 25 ps and its data inputs keep 10 ps of hold at FF;
#. pads each scan or data input with less than 10 ps of hold by ``BUFx2`` cells (about 14 ps each at
   FF), a data input only where its setup keeps the cells' 30 ps at SS and 3 ps more;
#. places the new cells with every other cell locked, destroys the wires of the changed nets and
   routes them again inside an incremental global route.

The 25 ps and 10 ps targets are sign-off's largest difference from the flow on these paths plus
a little. A register clocked later then has its scan input padded if that input misses hold.

Runs
----

Each run started from the same routed and filled top (trial w5, rebuilt from main's scripts with
its DEF hash equal), and was read by the flow's routed reports and by ``signoff run
signoff/mie_top.toml --only slack`` on its DEF.

.. list-table:: ECO trials (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Trial
     - Targets, order
     - Cells added
     - Flow setup, hold
     - Sign-off setup, hold
   * - none (w5)
     - no ECO
     - 0
     - +12.2, -1.2
     - -3.3 (3), -4.2 (14)
   * - e2
     - hold 6 on scan inputs only
     - 31
     - +12.2, +1.6
     - not run
   * - e3
     - hold 6, then setup 25 with the data input's hold alone
     - 49
     - +21.0, -2.6
     - +2.5, -2.7 (3), on a scan input of a register clocked 24 ps later
   * - e5
     - hold 6, then setup 25 with every input's hold, cells cut to what hold allows
     - 47
     - +21.0, +1.8
     - met, -0.8 (2), on scan inputs that the flow read at +6.1 ps
   * - e7
     - hold 10, then setup 25 with every input's hold at 10 ps
     - 129
     - +12.2, +1.8
     - not run
   * - e8 (kept)
     - setup 25 with the data inputs' hold, then hold 10 on scan and data inputs
     - 146
     - +21.1, +1.8
     - +2.5, +3.7: met

On e8 sign-off's slack check passes every item of both modes at SS, TT and FF (setup +2.5 ps, hold
+3.7 ps), so the top's two slack rows come out of the open items. The worst hold in the flow's
reports after e5 is the straight-wired inputs of ``u_pc2`` and
``u_pc3`` (+1.8 ps), which the top cannot pad. e7 left the 12.4 ps register unclocked, since 10 ps
of hold on its scan input allowed no cell, which e8 solves by padding that input afterwards.

Not checked
-----------

The delay of each cell is a fixed figure, not timed after it is placed, and the new clock nets have
no parasitics until the final extraction. The stage acts on one draw of the route. The partition
runs none of it.
