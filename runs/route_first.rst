First routed layouts
====================

Both levels were taken from their placed databases through the clock tree, global and detailed
routing, fill, the ECO stage and extraction with ``make route-pc`` and ``make route-top`` on
6 threads, in a build folder of their own (``build/route``). The placed databases were copies of
those of the 21:46 partition netlist (104,473 cells, 117,312 placed) and of the top netlist of the
same evening, so no stage before the clock tree ran again, and make was told to take them as they
were. The top read the partition's views written from each routed partition. Every figure below is
at the slow corner for setup and the fast corner for hold, with 5% OCV, the SDC's uncertainty and
propagated clocks, on extracted wires unless the row says otherwise, and rests on the SRAMs'
typical-only views, so it is an estimate. The router's own lines are kept in
``tools/logs/route_first.txt``, and the final reports lie in ``build/route/LEVEL/reports``
(``final_layout.txt``, ``timing_func.txt``, ``timing_shift.txt`` and the path reports beside them).

Partition
---------

The first clock tree stage repaired hold in the shift mode before the functional mode. In the
shift mode the period is 5,000 ps, so hold repair could slow any path at will, and it put four
buffers (170 ps) in front of the staging SRAM's write data. The worst path then ended there, at
-192.5 ps. Repairing setup and hold in the functional mode first, and only then the hold misses
left in the shift mode, gave -96.0 ps at the same stage.

An SRAM clock pin hung straight on the nearest leaf net of the register tree loaded a four-drive
leaf with its large pin, and the staging SRAM saw a clock slew of 142 ps. Each SRAM clock pin now
gets a buffer of its own, of the leaf's size, on the leaf's input net, which keeps the SRAMs at the
registers' latency and their slew at the tree's.

The tree's latency costs setup through the derates, since 5% of each unshared branch counts on
both sides of a path. SLVT buffers took the tree from 326-356 ps to 281-315 ps and the clock
tree stage's worst slack from -96.0 to -84.3 ps, with 15,584 hold buffers instead of 17,099.
The router's high effort then took the same stage to -55.4 ps (TNS -11,326 ps), at 306 s of
repair instead of 50 s on 3 threads. With it the ECO stage's repair on extracted wires closed
most of what was left, from -37.3 to -12.8 ps in three rounds; at normal effort it had gained
7 ps in one run and nothing in another. Runs of the same scripts on the same placement at normal
effort differed by up to 40 ps at the end, so one run decides little below that.

The worst paths left start at ``cfg_init_start``, an input with the far budget of 425 ps, and end
at the metadata walk registers (``u_meta.walk_left``, ``u_meta.walk_addr``) at -12.9 ps; the
staging SRAM's write data follow at -9.2 ps. Twenty ends miss, by 427 ps in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree stage (ps)
     - Global route, after repair (ps)
     - Routed WNS, TNS (ps)
     - Hold, FF (ps)
     - Cells
   * - shift hold first
     - -192.5, -71,095
     - not run
     - not run
     - n/a
     - n/a
   * - functional first, LVT tree
     - -96.0, -63,180
     - -97.0
     - -76.9, -65,648
     - +6.1
     - 142,634
   * - 25 ps port hold margin
     - -96.0, -63,178
     - -126.4
     - -95.0, -83,155
     - +8.7
     - 145,379
   * - SLVT tree
     - -84.3, -61,524
     - -87.8
     - -51.1, -25,616
     - +9.5
     - 143,555
   * - 60 ps port hold margin
     - -84.3
     - -114.9
     - -92.0, -71,251
     - +9.0
     - 145,921
   * - high effort (committed)
     - -55.4, -11,326
     - -58.8
     - -12.9, -427
     - +9.9
     - 145,015

Every partition run routed with no router violation, no unrouted net, no wiring fault and no
antenna violation, and an SLVT share of 11 to 13%. The global router left 1,919 to 2,166 gcell
edges above the capacity that remains after its 25% reserve, each with free tracks, and the
detailed router closed every run. The committed run has 145,015 cells (without fillers, decap
and taps) with 21,895 um2 of cell area, 13.4% of them SLVT. Setup at the fast corner is +90.4 ps;
the shift mode has +4,278 ps of setup and the functional mode's hold.

Top and the partition's ports
-----------------------------

The top's ``fe*`` and ``dram*`` ports run straight to the partitions' pins, and the top keeps
those nets as they are, since the pins lie on top of each other. Hold on them is decided by the
partition alone. With the routed partition's views, the top's tree balanced each partition's
clock pin against the view's insertion delay at the slow corner (registers of both at about
710 ps), but at the fast corner the partitions' registers saw the clock later than the top's,
and 762 partition inputs missed hold by up to 17 ps. Moving the partitions' clock pins one tree
level up turned this into 959 output misses of up to 21.6 ps, so a whole level was too coarse and
the move was dropped. The partition now repairs hold on its ``fe_*`` and ``dram_*`` ports with a
wider margin (``flow(port_hold_ports)``, ``flow(port_hold_margin)``). At 25 ps the next top still
missed by 26.5 ps on the outer partitions, and at 60 ps the committed top misses by up to 24.2 ps,
146.7 ps in all, mostly on ``u_pc3`` and on ``dram_rsp_valid`` of every partition, which misses at the
slow corner too (-17.0 ps). The partition's margin does not reach these ends in full, and the
top's tree does not balance its partitions to one another at the fast corner. In the committed run,
after the tie and test-mode repairs below, the misses are down to 37.3 ps in all, at most 10.7 ps,
on ``dram_rsp_valid`` of every partition and the enable of one bank SRAM. Tuning each
partition's clock pin at the top by its measured offset is the next step; it was not tried.

With the partition's 25% reserve on every layer, the top's global route overflowed (108,513
tracks over on 79,523 gcell edges, 10,751 edges without a free track after eight rounds, as
printed during the run, whose log was later overwritten), so the top routes with no reserve and
accepts what overflow is left. Slew and load repair on its global routes had not ended after six
minutes, so the top repairs only hold there, and its ECO stage runs no rounds.

The top does not route. The detailed router stopped after its first pass with 487,442
violations, 227,864 of them shorts on M6, in the strip between the partitions and the bank
macros (y 130 to 160 um) and between x 400 and 1,000 um, where it found more nets than tracks.
Over the partitions the top has only M7, which runs north to south, so every east to west wire of
the crossbar passes the strip or the band, and the 796 nets over 300 um are held to M6 and M7,
which leaves them M6 alone to run east to west. The global router, with no reserve, saw 101 gcell
edges over capacity and warned that 8% of the die asks for more than detailed routing can fill,
up to 149%. The floorplan or the crossbar has to give those wires room; no routing setting tried
here does.

The top's placed database of the fences and RTL committed at 02:18 (commit 1a7ec7e, RTL of
commit 00c4dfc), taken from the placement that recorded those fences, routed through the same
scripts in ``build/route2`` with the committed partition's views. It stopped the same way, with
533,182 router violations (215,110 shorts on M6), the worst places now at the partition pins
under x 620 to 635 um; its global route left 2 gcell edges over capacity. Setup was -463.3 ps
(TNS -716,695 ps), hold -28.3 ps at the fast corner on the same straight-wired ports, and the
shift mode missed setup by 272.2 ps at the slow corner.

One tie cell of each kind drove the partition numbers of all four partitions, with 1.8 ns of slew
at the far pins, and ``test_mode``, held by case analysis, reached every partition without a
buffer, at up to 5.6 ns. The top's clock tree stage now gives each tie load its own cell
(``flow(tie_pins)``), which cleared the partition numbers, and repairs the nets of case-analysis
ports too (``flow(buffer_case_ports)``). That repair buffered ``test_mode`` in a trial on the
clock tree stage's database, but in the committed run the net still runs unbuffered to the four
partitions (5.1 ns at ``u_pc3``), for a reason not found yet, so 162 lines of slew violations
remain in ``timing_func_limits.rpt``.

.. list-table::
   :header-rows: 1

   * - Top figure (committed run)
     - Value
   * - setup, func, SS: WNS, TNS
     - -759.9 ps, -1,337,561 ps
   * - setup, func, FF
     - -244.8 ps
   * - hold, func, FF and SS
     - -10.7 ps (TNS -37.3 ps), +0.8 ps
   * - setup, shift, SS
     - +16.8 ps
   * - router violations, wiring faults
     - 487,418, 24
   * - unrouted nets, antennas
     - 0, 0
   * - gcell edges over capacity (no reserve)
     - 101
   * - cells, cell area, SLVT
     - 89,803, 12,979 um2, 0.96%
   * - clock tree, clk_core
     - 346.6 to 626.6 ps, slew at registers up to 59.8 ps at SS

Stage times
-----------

Wall time and peak memory of the committed runs on 6 threads, from each stage's log
(``build/route/LEVEL/logs``):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``mie_pc``
     - ``mie_top``
   * - 5_1_cts
     - 183 s, 2.2 GB
     - 93 s, 2.3 GB
   * - 5_2_global_route
     - 64 s, 2.3 GB
     - 108 s, 2.0 GB
   * - 5_3_route
     - 65 s, 3.1 GB
     - 286 s, 3.8 GB
   * - 6_1_fill
     - 1 s, 1.1 GB
     - 2 s, 1.5 GB
   * - 6_2_eco
     - 52 s, 3.4 GB
     - 7 s, 1.7 GB
   * - 6_final
     - 8 s, 1.3 GB
     - 24 s, 1.8 GB
   * - timing reports, both modes
     - 12 s, 1.7 GB
     - 16 s, 2.0 GB
   * - whole make call
     - 7 min 0 s (with the four views)
     - 9 min 10 s (with the picture)

Not checked
-----------

The sign-off command was not run on either routed layout, so its own DRC, LVS, timing, clocks and
electrical checks are still to come; the router's checker is the only DRC here. The routed
netlists were not proved equal to the RTL, although repair swapped pins and rebuilt cones of
logic, and the scan shift simulation still runs on the placed netlist. The kit has one set of
extraction rules, so the three SPEF files of a level are equal. Decap cells go in with the fillers
after routing, which the final DRC check passed on the partition. The top runs before the
committed one read views of earlier partition runs.
