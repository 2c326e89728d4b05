Top routed in a taller band
===========================

The top's detailed route of commit 1a7ec7e (run record *First routed layouts*) stopped with
533,182 violations, 215,110 of them shorts on M6, in the strip between the partitions and the bank
macros. Its global route had left 2 gcell edges over capacity, so the global router's own overflow
did not foretell the failure. Every run here took that run's top netlist (RTL of commit 00c4dfc,
fences of 1a7ec7e) and the partition views beside it, and ran the top from the floorplan on
6 threads in a build folder of its own. The figures are at the slow corner for setup and the fast
corner for hold, on typical-only SRAM views, so they are estimates.

Cause
-----

Two things filled the strip. The global router warns of the share of the die that asks for more
than detailed routing can fill, and that share was 8 to 9% in every run with the 116 um band, up to
157% of the capacity, which is roughly the whole strip. The router's own lines are kept in
``tools/logs/route_top_band.txt``. The router's crowding check on the same database put 1.6
million expected violations in the strip, nearly all of them within 28 um of the partitions' north
edge and between x 300 and 870 um, under the macro row and at its west end. The placed strip held
10,391 um2 of the top's 15,285 um2 of cells, up to 89% in 25 x 6 um bins, while the band west and
east of the macro row stayed empty.

The second cause did not show at global route at all. The placement step gave the 1,014 nets over
300 um the layer range M6 to M7, and repair then buffered them. Every buffer's net took the range
over, so 14,933 nets could only run east to west on M6, and each of their pins in the strip needed a
via stack from M6. The global router saw no overflow on M6 (16 to 24% of it used), while the
detailed router left most of its shorts there.

Trials at global route
----------------------

Each trial changed one setting, or two where the table says so. "Over" is the share of the die
above what detailed routing can fill, with its worst spot, and WNS and TNS are after the global
route's hold repair. Rows two to four are global routes alone on the clock-tree database of
commit 1a7ec7e, without a new placement or repair, so their slack is before repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over capacity
     - Over
     - WNS, TNS (ps)
   * - 116 um band, as committed
     - 17 before hold repair, 2 after
     - 9.1%, 155% before, 8.4%, 157% after
     - -559.4, -932,395
   * - no reserve, without the closer upper tracks
     - 17
     - 9.1%, 155%
     - -572.2
   * - no layer range on any net
     - 17
     - 9.2%, 156%
     - -651.3
   * - 30% reserve on M2 to M7
     - 105,065
     - 4.2%, 155%
     - -589.8
   * - long nets on M4 to M7
     - 375
     - 9.4%, 163%
     - -896.6, -1,360,000
   * - M4 to M7 and placement density 0.35
     - 2
     - 9.1%, 153%
     - -771.2, -1,338,365
   * - 116 um band, no layer range
     - 11
     - 8.9%, 153%
     - -776.5, -929,619
   * - 132 um band
     - 0
     - 4.4%, 142%
     - -365.9, -464,760
   * - 140 um band
     - 0
     - 3.7%, 124%
     - -343.5, -457,480
   * - 150 um band
     - 0
     - 3.3%, 132%
     - -305.3, -361,779
   * - 140 um band, no layer range
     - 0
     - 4.2%, 120%
     - -369.9, -243,976
   * - 140 um band, no layer range, stack gap
     - 0
     - 4.0%, 127%
     - -351.5, -230,383
   * - 132 um band, no layer range, stack gap (committed)
     - 0
     - 4.7%, 124%
     - -362.1, -390,884

Neither the layer range nor the placement density moved the crowding, and a reserve only spread it
at the cost of 105,065 edges over. Only a taller strip did: at 140 um the band gives a 50 um strip,
the crowded share halves and the worst spot falls from 157% to 124%, and the placement's wires
shrink from 2.66 to 2.05 million um, because the banks' logic moves out of the macro channels into
the strip below the macros. A 150 um band gained little more. Without the layer range the 116 um
band still did not route: its detailed router went from 265,150 violations after its first pass to
33,732 in its fourth round, where it was stopped after 15 minutes, against none after three rounds
in the taller bands.

Fix
---

The band is 132 um, and the aspect is 4.702, so that the die keeps its width of 1,254.528 um and is
266.76 um tall. The 140 um band routed too, but the 132 um one grows the die less and its routed
timing came out no worse, within the spread of one run. No net gets a layer range
(``flow(long_net_layers)`` is empty). The stacked tag SRAMs stand 0.5 um apart
(``flow(macro_stack_gap)``), because the kit's 256x64 has ``rd_out[0]`` 0.048 um above its south
edge, which the router reached only with an M4 spacing fault beside the macro below. With the gap
the router no longer warns of pins that it can reach only too near a blockage. The partition's
floorplan stage wrote the same DEF with the old and the new macro script.

Routed
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 116 um band (1a7ec7e)
     - 140 um band, M6-M7 range
     - 140 um band, no range
     - 140 um band, no range, stack gap
     - 132 um band, no range, stack gap (committed)
   * - router violations
     - 533,182
     - 293,852
     - 8
     - 0
     - 0
   * - wiring faults, unrouted nets, antennas
     - 16, 0, 0
     - 22, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - setup, func, SS: WNS, TNS (ps)
     - -463.3, -716,695
     - -323.9, -340,571
     - -266.2, -116,308
     - -292.6, -121,415
     - -266.1, -125,904
   * - hold, func, FF: WNS, TNS (ps)
     - -28.3, -375
     - -24.5, -201
     - -63.7, -14,869
     - -48.2, -4,651
     - -8.1, -16
   * - setup, shift, SS: WNS, TNS (ps)
     - -272.2
     - n/a
     - -49.6, -248
     - +1.7, 0
     - -28.8, -65
   * - cells, cell area (um2)
     - 100,707, 15,553
     - 97,690, 15,153
     - 95,749, 14,615
     - 95,291, 15,084
     - 97,140, 14,626
   * - detailed route, wall time
     - 334 s
     - 292 s
     - 122 s
     - 141 s
     - 152 s

In the committed run the detailed router went from 32,747 violations after its first pass to none.
The worst setup paths end in the banks' request queues (``g_queue[0].u_queue``, -266.1 ps in bank
2), in port 3's counter replies and in the status copy ``poison_stored_mid``. In the 140 um run they
ended in bank 2's ``sc_entry`` and in the ports' counter replies. Hold misses by 8.1 ps on
``dram_rsp_valid`` of ``u_pc3`` and ``u_pc0``, ports that the top wires straight to the partitions.
In the 140 um run with the stack gap the same ports missed by up to 48.2 ps: the clock reached
``u_pc3/clk_core`` at 244 ps, the partition's own hold requirement added 124 to 141 ps, and the
ports' data arrived at 338 to 344 ps. These nets are kept as they are, so only the clock tree can
mend them, and the spread from run to run is as large as the miss.

Clean checkout
--------------

``make route-top`` in a clean clone of commit 0387916, with the top synthesized anew from its RTL
(58,021 cells) on the same partition views, routed with no router violation, wiring fault or
unrouted net. Its global route left no gcell edge over capacity and 4.6% of the die over what
detailed routing can fill, up to 136%. The detailed router went from 36,965 violations to none in
134 s. Setup came out at -352.9 ps (TNS -256,667 ps), with the worst ends in bank 3's
``sc_entry``, hold at -17.1 ps (TNS -92 ps) on ``dram_rsp_valid`` of three partitions and one
``fe_req_wdata`` bit, and shift setup at -16.4 ps. Against the committed run on the older netlist
this is 87 ps worse in setup and 9 ps worse in hold, a spread as large as that seen between
placements before.

Partition
---------

``make route-pc`` ran on 6 threads in two clean clones of commit 7a9a9bd, one of them with the
macro script of commit 2a4333a. Both wrote the same placed and final DEF and the same reports: no
router violation, 1,410 gcell edges over the 25% reserve, 145,712 cells and 22,499.8 um2, setup
+8.8 ps and hold +10.6 ps in the functional mode, the figures of the run record *Partition paths
and reset tree in RTL*.

Not checked
-----------

``test_mode`` still reaches the four partitions without a buffer, as in the run before, with up to
3.4 ns of slew at ``u_pc3``. The sign-off command was not run, the routed netlist was not proved equal to the RTL, and the top's feed
points for the drop analysis were not written again for the taller die. Each trial is one placement,
and runs of one setting have moved the worst slack by 100 ps and more before, so the timing columns
rank the trials only roughly.