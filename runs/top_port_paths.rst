Straight-wired ports at the top
===============================

The top wires every DRAM and front-end port (``dram<k>_*``, ``fe<k>_*``) straight to the pins of
partition k, with no cell between, and both levels time these ports with the same budgets from the
same reference, the mean clock arrival at the level's own registers. On the routed top of main (the
rebuild of 208e02a, whose layouts and figures equal those of the CI rehearsal on 380cebd) these ports
held 1,779 failing endpoints at SS, -33.7 ns of the -78.7 ns TNS, with the worst at -40.5 ps, and the
two hold misses at FF (-14.8 ps on ``dram0_req_ready``). This record gives their cause and the fix.
Every run started from that build, copied into a clone of its own, with ``THREADS=4``. Timing is at
SS for setup and FF for hold, on extracted wires with propagated clocks, from the flow's own reports
and from sessions that read the routed databases with the flow's constraints.

Cause
-----

Each straight-wired path was timed twice: in the routed top against the partition's views, and in
the routed partition alone, and the worst slacks of each port group were compared. The difference
hardly depends on the port, only on the partition and the direction. For ``dram_rsp_rdata`` and
``dram_req_addr``, as an example:

.. list-table:: The top's worst slack less the partition's alone (ps), before
   :header-rows: 1

   * - Partition
     - Inputs, setup SS
     - Inputs, hold FF
     - Outputs, setup SS
     - Outputs, hold FF
   * - ``u_pc0``
     - -25.5
     - -57.4
     - -26.8
     - +25.8
   * - ``u_pc1``
     - -40.7
     - -40.2
     - -37.8
     - -8.1
   * - ``u_pc2``
     - -40.8
     - -41.1
     - -36.8
     - -6.9
   * - ``u_pc3``
     - -33.5
     - -48.7
     - -45.0
     - 0.0

The top's mean register clock arrival was 640.5 ps at SS and 392.1 ps at FF. The partition's views
give its insertion delay as 254.7 to 298.2 ps at SS and 162.5 to 192.6 ps at FF (shortest and longest
rising path at a 20 ps slew). With the early and late arrival at each ``u_pc<k>/clk_core``, the
partitions' registers sat this far from the top's mean (midway between early and late):

.. list-table:: Clock at the partitions' pins and their registers against the top's mean, before
   :header-rows: 1

   * - Partition
     - Pin at SS (ps)
     - Pin at FF (ps)
     - Registers at SS
     - Registers at FF
   * - ``u_pc0``
     - 354.6 to 398.8
     - 228.4 to 257.1
     - +12.6
     - +28.1
   * - ``u_pc1``
     - 339.4 to 383.0
     - 212.5 to 239.8
     - -2.9
     - +11.6
   * - ``u_pc2``
     - 338.5 to 381.1
     - 213.5 to 240.4
     - -4.3
     - +12.4
   * - ``u_pc3``
     - 345.8 to 389.4
     - 220.3 to 248.0
     - +3.5
     - +19.6

Three things add up. First, the registers of every partition sat 12 to 28 ps after the top's mean
at FF, and 17 ps apart among themselves: inputs lose that as hold, and ``u_pc0``'s inputs lost the
most hold and the least setup. Second, an input path loses about 82 ps of setup at SS and hold at FF
together at the top, in every partition. Its external delay counts from the late arrival at the
reference register, and its capture from the early arrival at the partition's register, with no
common-path credit for an input delay. At the top both clock paths are about twice as long as in the
partition alone, so the 5% derates take twice as much. The reports show it on the worst hold path::

   372.42  372.42   clock network delay (propagated)      reference, early at FF
     6.90  379.32 ^ dram0_req_ready (in)
   257.10  257.10   clock network delay (propagated)      u_pc0/clk_core, late at FF
   128.99  394.09   library hold time
   -14.76   slack (VIOLATED)

and on a setup path, where the reference register ``u_logic.g_port[0].u_port.ctr_req_ready`` is
clocked at 684.7 ps late at SS and ``u_pc1/clk_core`` at 339.4 ps early. Third, the partition gave
every straight port 60 ps more hold margin in its own repair. The outputs need none of it (they lose
at most 8 ps of hold at the top), and on an input each picosecond of hold padding costs about 2.5 ps
of setup at SS: ``dram_rsp_rdata[168]`` ran through nine hold buffers (270 ps at SS) and closed with
+0.3 ps of setup alone and -40.4 ps at ``u_pc1``, while its group kept at least 84 ps of hold at FF
where the top took 57.

Fix
---

Partition (flow/scripts/load.tcl, cts.tcl, global_route.tcl and the partition's settings). Every
repair from the clock tree on now times the straight-wired ports against budgets widened by a setup
and a hold margin for each direction, 60 ps setup and 30 ps hold on the inputs and 50 and 30 ps on the
outputs. Only the repairs see them, since the constraints are read again before every report, so the
partition's own budgets stay the specification's. The separate pass that gave these ports 60 ps more
hold is gone. Hold repair keeps to the widened setup budget, but the routes move it: the worst input
of the committed run kept 45.6 ps of its 60 ps setup margin on the routed partition.

Top (flow/scripts/load.tcl, cts.tcl and the top's settings). After the tree, each partition's
registers are placed 20 ps after the top's mean arrival at FF, on the placement's estimate. Their
arrival is the pin's plus the view's insertion delay at the pin's slew. An early pin gets tree buffers
in front of it, a late pin has its leaf taken one level up the tree, one step at a time while the step
brings it nearer, with the mean timed again after each step. The lag is there because the partition's
tree scales less from FF to SS than the top's: with the registers on the mean at FF they ran 10 to 50
ps ahead of it at SS, which the inputs' setup pays for.

Top's global routes (flow/scripts/global_route.tcl). A level that repairs no slew there (the top)
now gives the driver of any load over 80% of the slew limit on the global routes the next size that
doubles its drive. It acted on three buffers in one of the five tops below, and on none of the others.

Runs
----

Each run rebuilt the partition from the floorplan with ``make route-pc abstract-pc``, and then the top
from synthesis with ``make route-top``, since the top's synthesis reads the partition's slow view. The
straight-port figures are the worst slack, the failing endpoints and their sum over all four
partitions, at SS for setup and at FF for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition margins (ps): setup in/out, hold in/out
     - Top's partition clocks
     - Partition setup, hold (ps)
     - Top WNS, TNS (ps)
     - Straight ports, setup SS
     - Straight ports, hold FF
   * - before
     - none, 60 hold on all after repair
     - as the tree builder left them
     - +0.3, +10.0
     - -237.0, -78,742
     - -40.5, 1,779, -33.7 ns
     - -14.8, 2, -20.8 ps
   * - r1
     - 40/50, 60/15
     - as the tree builder left them
     - -2.2, +10.1
     - -317.7, -65,836
     - -71.0, 1,993, -37.8 ns
     - +8.5, none
   * - r2
     - 60/50, 45/30
     - one buffer before every pin earlier than the latest
     - +0.3, +10.1
     - -309.5, -39,541
     - -27.7, 5, -58 ps
     - -29.7, 1,265, -9.4 ns
   * - r3
     - 70/50, 30/30, and again in the ECO stage
     - on the mean at FF
     - -8.4, +10.1
     - -598.5, -106,905
     - -21.4, 61, -164 ps
     - -3.7, 8, -8.0 ps
   * - r4
     - 40/50, 30/30
     - 5 ps after the mean at FF, after the tree and again on the global routes
     - +0.8, +10.1
     - -278.6, -67,370
     - -90.3, 52, -600 ps
     - -27.8, 2,354, -27.8 ns
   * - r5 (committed)
     - 60/50, 30/30
     - 20 ps after the mean at FF, after the tree
     - +2.1, +10.0
     - -302.8, -51,620
     - -16.5, 191, -1.14 ns
     - -4.1, 28, -18.9 ps

r1 showed that the outputs need little of the hold margin and gain 100 ps of setup without it, while
the inputs kept failing setup at the top. r2's first placement step added a buffer to every pin but
the latest without knowing its delay, which was 25 ps at FF, so three partitions ended 12 to 16 ps
behind the fourth and the inputs missed hold. In r3 the ECO stage's repair with the margins was taken
back twice and left the partition at -8.4 ps on a key store path. In r4 the clock estimate on the
global routes put every partition 70 to 82 ps ahead of its aim, four buffers were added to each, and
the routed partitions ended 40 to 50 ps behind the mean. The top's TNS outside these ports ran from
-28 to -107 ns over the five runs, against -45 ns before, since each run synthesizes the top afresh
with the new partition's view; r3's worst path was ``u_pc0/ctr_req_page[0]`` into a bank queue 1 mm
away.

Result
------

.. list-table:: Before and after (r5), flow's routed reports and flat timing
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``mie_top`` setup at SS, WNS and TNS
     - -237.0 ps, -78,742 ps
     - -302.8 ps, -51,620 ps
   * - straight-wired ports failing setup at SS
     - 1,779, -33.7 ns, worst -40.5 ps
     - 191, -1.14 ns, worst -16.5 ps
   * - ``mie_top`` hold at FF
     - -14.8 ps, 2 endpoints
     - -4.1 ps, 28 endpoints, -18.8 ps in all
   * - ``mie_top`` hold at SS, shift setup
     - +27.2 ps, +107.2 ps
     - +22.0 ps, +78.6 ps
   * - ``mie_top`` cells, area, router violations, overflow
     - 100,845, 14,089.7 um2, 0, 0
     - 99,111, 14,193.2 um2, 0, 0
   * - ``mie_pc`` setup at SS, hold at FF and SS
     - +0.3, +10.0, +20.4 ps
     - +2.1, +10.0, +16.7 ps
   * - ``mie_pc`` cells, area, router violations
     - 146,114, 22,506.9 um2, 0
     - 141,665, 22,215.1 um2, 0
   * - flat setup at SS (``make flat-timing``)
     - -237.0 ps, TNS -72,852 ps, 3,126 endpoints
     - -302.5 ps, TNS -50,395 ps, 1,216 endpoints
   * - flat hold at FF
     - -7.1 ps, 5 endpoints
     - -0.5 ps, 1 endpoint (``fe3_req_addr[22]`` into ``u_pc3``'s ingress)
   * - flat shift setup, hold
     - +107.2 ps
     - +78.6 ps, -0.5 ps at FF on the same port

Sign-off's own checks, ``signoff run signoff/mie_pc.toml -j 4 --only slack,electrical,ir --out
build/signoff/pc_check`` on the partition of r5, and ``signoff run signoff/mie_top.toml -j 4 --only
slack,electrical --out build/signoff/topports_slack`` on its top:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (run records *Partition slews, port buffers and drop* and *Whole sign-off of both levels*)
     - After (r5)
   * - ``mie_pc`` slack
     - PASS, setup +9.4 ps, hold +9.0 ps
     - PASS, setup +13.5 ps, hold +5.8 ps
   * - ``mie_pc`` electrical
     - PASS
     - PASS
   * - ``mie_pc`` ir
     - PASS, VDD 0.454%, VSS 0.478%
     - FAIL, VSS 0.548% against 0.5% (3.45 mV at ``sram_clkbuf18677`` and ``input1253``, x 188.6 um
       on the top row); VDD passes
   * - ``mie_top`` slack
     - setup -248.5 ps at SS (2,841 endpoints, 78.7 ns) and -5.1 ps at TT, hold -14.8 ps at FF on 4
       ``dram_req_ready`` endpoints (27.8 ps in all)
     - setup -331.4 ps at SS (1,046 endpoints, 51.5 ns) and -85.4 ps at TT on ``u_pc0``'s
       ``ctr_req_valid``, hold -8.2 ps at FF from ``fe3_req_addr[22]`` (321 endpoints, 674 ps in all)
   * - ``mie_top`` electrical
     - 2 slews over 320 ps, worst 382.0 ps at ``load_slew46439/A``
     - no slew over the limit, so the open item's slew row fails as having nothing under it; the
       south-edge port buffers as before

The partition's drop is a miss that this change brought. Its worst point, at the end of the top row
beside the first delta SRAM, holds the clock buffers of that SRAM and of ``u_keys.u_hpow`` and two
port input buffers. It is the spot that read 0.747% before the partition's denser M5 grid (run record
*Partition slews, port buffers and drop*). The committed partition's worst point,
``clkbuf_leaf_293_clk_core``, now reads 3.27 mV where it read 3.01 mV, also over the limit. The grid
was not changed, and the partition was not routed again for the drop.

The straight-wired ports' share of the top's TNS went from 33.7 ns to 1.1 ns, and their worst hold
from -14.8 to -4.1 ps, but neither is met. Sign-off reads the hold 4 ps worse than the flow, and
there 321 endpoints miss at FF (the worst from ``fe3_req_addr[22]``), where 4 missed before. In r5 the four partitions' registers sat 9 to 31 ps after
the top's mean at FF on the routed top, where the placement's estimate had put them 15 to 22 ps after
it: ``u_pc3`` came out 10 ps later and ``u_pc0`` 10 ps earlier than estimated. What is left is that
spread. ``u_pc3``'s inputs lose 57 ps of hold at FF against the partition alone and miss by up to
-4.1 ps, while ``u_pc0``'s and ``u_pc2``'s lose 60 to 62 ps of setup at SS and miss by up to -16.5 ps.
``u_pc1``, whose registers sat 17 ps after the mean, met every one of its straight-wired ports at
both corners (inputs at worst +7.1 ps setup and +11.4 ps hold), so the partition of r5 would close
all four if they were clocked alike. The top's worst path is outside these ports,
``u_pc0``'s ``ctr_req_valid`` into ``u_logic.g_port[0].u_port.ctr_req_ready`` (-302.8 ps).

Checks
------

``make floorplan-check route-check THREADS=4`` passed on r5; the route check lists the top's setup
and hold misses under their open items. ``make equiv-pc-layout`` and ``make equiv-top-layout`` proved
both routed netlists of r5 equal to the RTL. ``make flat-timing THREADS=4`` ended OPEN, its misses
listed under the open item ``flat_timing``. The partition's settings and the new procedures'
comments were reworded after r5, with no change to any command.

Not checked
-----------

The partition's drop now misses its limit, and the change was landed with that miss; the grid and
the SRAM clock buffers' places were not changed for it. The clock placement was judged on the
placement's estimate, and no stage places the partitions' clocks on the routed layout, where the
spread above arises. Each margin and lag was routed once, so the figures carry the spread of one
route. The slew guard on the global routes acted in r2 only, and whether it would have caught the two
slews of the top before was not traced, because those global routes were not kept; the top of r5 has
no slew over the limit without it having acted. The partition's RTL, its constraints and the top's
constraints did not change. The bench, the four-state simulation, the scan shift and the whole
sign-off were not run on these layouts.
