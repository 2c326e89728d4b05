Partition pin channels and density
==================================

``make place-pc`` ran on the checkout of 21:06 (RTL of commit 91ef804, partition netlist of 106,002
cells with 27,497 flops and 49 clock gates) with the layout scripts as they were taken over. The
experiments below placed the same netlist again on a scratch build (``build/flow_pnr/exp*``), one
setting at a time, on 4 threads each. The congestion figures come from a separate global route of
each placed database with the router's own routability report, because the placement report's
congestion warning is printed only above a threshold and was missing from the first report although
12% of the die was over capacity. The router's own lines are kept in
``tools/logs/layout_pc_channels.txt``.

Cause
-----

The crowded area lies under the pin channel that the staging memory (``u_return.u_staging``) and
the cipher key memory (``u_keys.u_cipher``) share. Both are ``fakeram7_64x256`` with 521 connected
pins each, so 1,042 wires leave one 6 um channel. Below its mouth (x 80 to 120 um, y 55 to 85 um) the
placer had packed the tracker's registers and its wide selection logic to 76% cell density
(911 um2 of cells in 1,200 um2), and the wires from the channel had to cross it. The next channel
(key powers and the first delta memory) carries 660 wires, the other three under 300. The global
route put 12.3% of the die over capacity, with the tightest gcell at 128% near (115, 113) um.

Fix
---

The macro step now widens a shared channel by 0.01 um for each pin that faces it, where that gives
more than the 6 um pin channel (``flow(channel_per_pin)``). The staging and cipher channel became
10.8 um and the next one 6.9 um. The macro row grew from 216.5 to 222.2 um and still fits the
core, and the partition keeps its 63% start utilization (62.9 to 63.0% on the two netlists). The placement density target went from
0.74 to 0.70, which spreads the cells more evenly at 70.9% placed utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - WNS, TNS with route wires (ps)
     - Over 100%
     - Peak
   * - as taken over
     - -49.0
     - -14,199
     - -123.3, -88,428
     - 12.3%
     - 128%
   * - channels by pins
     - -54.9
     - -15,963
     - -99.3, -51,267
     - 10%
     - 131%
   * - channels by pins, soft blockage 12 um below the wide mouths
     - -77.8
     - -60,942
     - -183.7, -108,045
     - n/a
     - n/a
   * - channels by pins, density 0.70 (kept)
     - -47.9
     - -25,018
     - -96.2, -69,780
     - 8.1%
     - 136%
   * - channels by pins, density 0.67
     - -97.0
     - -64,782
     - -178.8, -141,627
     - 8% (report's warning)
     - 135%
   * - 0.015 um a pin, density 0.70
     - -74.0
     - -31,320
     - -112.7, -89,988
     - below the report's warning
     - n/a

A partial blockage (at most 50% density) below the mouths failed detailed placement's legality
check, because the fixed tap cells lie under it, so only the soft form was tried. Each
row is one placement, and a new seed moves such figures by 1 to 2% of the period, so the
differences of under 15 ps between rows are not significant.

Result
------

The kept settings went through ``make place-pc`` (1 minute for placement and repair on 8 threads,
4 minutes in all with the views and the picture). By then synthesis had changed the constraints,
and the partition's netlist of 21:47 (106,626 cells) came out differently, so the scripts as taken
over were run once more on that netlist for a fair comparison:

.. list-table::
   :header-rows: 1

   * - 21:47 netlist
     - WNS, TNS (ps)
     - With route wires (ps)
     - Over 100%
     - Tracks over 115%
   * - scripts as taken over
     - -111.1, -74,125
     - -186.4, -142,960
     - 11%
     - 1,264
   * - channels by pins, density 0.70 (committed)
     - -66.6, -53,454
     - -113.2, -101,029
     - 10%
     - 821

The floorplan check passed every item
(``macro_orientation: PASS (9 macros, 4 mirrored pairs on channels of 6.0 to 12.0 um)``, 8 scan
chains of 3,437 or 3,438 flops). The check now counts a mirrored neighbour up to twice the pin
channel away, so that a widened channel still counts as shared.

Still open
----------

The hot spot under the staging and cipher channel remains, now at the cipher's pin edge (127 to
136%). On the first netlist the total over 115% did not fall (1,330 tracks before, 1,488 after),
on the second it fell by a third.

One trial on a scratch copy of the macro step turned the staging memory to face the open rows west
of it, so that the cipher memory has the 6 um channel to itself and no channel carries two 64x256 memories. On the
netlist of 21:47 it gave -34.8 ps (TNS -10,346) by the placement estimate and -68.5 ps (TNS -47,115)
with route wires, against -66.6 and -113.2 ps committed, with 11% of the die over capacity and 846
tracks over 115% (peak 124%, now at the staging memory's own pin edge). It breaks the plan's rule
that neighbours are mirrored pairs, and the floorplan check fails it for that reason, so it is not
in the flow: it needs the plan's owner to agree, and then a rule in the check for a memory whose
pins face the open rows. It was one placement, not a sweep of seeds. No detailed routing was run,
so none of these congestion figures is confirmed by a router.

Paths for the RTL
-----------------

These are the partition's worst paths in the first run, by start and end register, after
placement and repair. They are logic depth or fan-out, which placement does not shorten. Gates
count the logic cells on the path, not its buffers.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - With route wires (ps)
     - Gates
     - Note
   * - port ``cfg_enable``
     - ``u_ingress.fe_req_ready``, ``u_meta.walk_*``
     - -49.0
     - n/a
     - 4 to 5
     - the input arrives 425 ps into the cycle and crosses 384 um from the north pins to the south band
   * - ``u_return.line_head``
     - ``u_return.merge_mask``
     - -43.3
     - -70.6
     - 13
     - 395 ps of logic
   * - ``u_tracker.u_order.read_ptr``
     - ``u_tracker.stage_count``, ``stage_line``, ``stage_kind``, ``stage_slot``
     - -42.3
     - -81.0
     - 14 to 16
     - 32-entry read select
   * - ``u_delta.op_page``
     - ``u_delta.fill_addr``
     - -41.1
     - -59.4
     - 19
     - 558 ps of logic in 28 um
   * - ``u_tracker.need_request``
     - ``u_tracker.ctr_req_page``
     - -40.2
     - -73.3
     - 16
     - 498 ps of logic
   * - ``u_padfeed.u_prince.g_stage[4].g_key.k1_q``
     - ``g_stage[5].state_q``
     - -38.0
     - -44.1
     - 13
     - 597 ps of logic in 17 um: the cipher stage is too deep
   * - ``u_agent.index``
     - ``u_padfeed.read_block``
     - -36.0
     - n/a
     - 17
     -
   * - ``u_hashfeed.u_hash.phase``
     - lane multipliers' ``part_product_q``
     - -35.0
     - -59.0
     - 7
     - one phase register drives 96 to 116 ends in every lane
   * - ``u_tracker.stage_line``
     - ``u_tracker.count``
     - -32.1
     - -53.1
     - 14
     - 579 to 941 ends
   * - ``u_tracker.have_t``
     - staging memory ``wd_in`` (256 pins), ``u_egress`` slot data
     - n/a
     - -123.3
     - 13 to 15
     - one register selects 256 bits into the staging memory and four egress slots

The last row is the worst path once the global route's wires are used. Its wire took 214 ps for a
91 um span, because the route ran 375 um through the crowded channel mouth, so the layout shares
the blame there. A copy of ``have_t`` for each of its destinations would take the fan-out off it.
