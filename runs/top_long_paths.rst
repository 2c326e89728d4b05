Long register-to-register paths of the top
==========================================

The routed top of commit 208e02a missed setup at the slow corner by -237.0 ps, with a TNS of
-78,742 ps over 2,946 endpoints. The goal for this stage is -35 ps, which repair and an ECO can
then close. This record covers the paths from one register of the top to the next, and from the
partitions' output pins into the top's registers. The DRAM and front-end ports that run straight
to the partitions are left to the record of the top's port paths.

Every run started from the routed build of 208e02a, copied into a clone of its own, and ran
``make route-top THREADS=4``. Each stage's stamp holds the top's settings file, so a change of
settings reruns the top from its floorplan, on the same synthesis and partition views. An RTL
change also reruns the top's synthesis. Figures are at SS for setup and FF for hold, with
extracted wires and propagated clocks, on typical-only SRAM views, so they are estimates.

Cause
-----

The failing endpoints were listed from each routed database with ``find_timing_paths`` (every
endpoint with negative slack, one path each, whose sum is the report's TNS) and grouped by the
kind of their start and end point. On 208e02a:

.. list-table::
   :header-rows: 1

   * - Start and end
     - Endpoints
     - Worst (ps)
     - Sum (ns)
   * - DRAM and front-end ports straight into the partitions
     - 1,779
     - -40.5
     - -33.7
   * - partitions' ``ctr_req_*`` pins into the banks' lookup queues
     - 224
     - -168.5
     - -13.2
   * - key copies into the partitions' key pins
     - 134
     - -169.8
     - -5.7
   * - a port's queue heads through the check into the registers beside the pins
     - 227
     - -82.0
     - -5.6
   * - tag SRAM read into a bank's output stage
     - 102
     - -105.3
     - -3.4
   * - landing key register into the middle one
     - 64
     - -176.7
     - -2.6
   * - lookup queue heads into the SRAM address pins
     - 41
     - -167.0
     - -2.6
   * - a bank's output stage into the reply registers
     - 33
     - -237.0
     - -2.1
   * - partitions' ``ctr_req_*`` pins into the port's credit counts
     - 17
     - -208.4
     - -1.8
   * - lookup queue heads into the queues' shift
     - 57
     - -101.0
     - -1.6
   * - partitions' ``meta_req_ready`` into a bank's sequencer
     - 57
     - -80.0
     - -1.6
   * - reply registers into the ports' queues
     - 41
     - -121.5
     - -1.0
   * - core reset register into the status and configuration chains
     - 16
     - -147.4
     - -0.9
   * - reset trunk into its branches
     - 7
     - -120.2
     - -0.5
   * - the rest (26 groups)
     - 147
     - -155.9
     - -2.5

The worst path of each group was read with the place of every cell on it. Most of them are wire:

* ``sc_code[6]`` of bank 3 (x 832 um) into ``g_relay.code[6]`` of port 1 (x 375 um) is 457 um
  through 13 BUFx2 and BUFx4f cells, 713 ps of repeaters and wire against 122 ps of cells. The reply
  registers stood in port 1's queue fence, near the west end of the half that they serve, so the
  wire from bank 3 took most of the way to port 0.
* ``key_hpow_out[3][10]`` stood at x 654 um, 450 um short of partition 3's key pins, with 557 ps of
  BUFx2 chain. The copies of partitions 0 and 3 stood beside the chain registers in the middle of
  the die (medians x 446 and 875 um, against pins from x 22 and from x 967 um).
* ``land_hpow[41]`` (x 319 um) into ``middle_hpow[41]`` (x 643 um) is 666 ps of BUFx2 chain for
  324 um.
* ``core_rst_n`` (x 337 um) reaches the middle registers of the status chains, up to x 720 um, and
  ``core_trunk_n`` beside the synchronizer (x 199 um) reaches ``side_rst_n[3]`` at x 928 um.
* ``u_pc0/ctr_req_valid`` into the count of bank 3's queue for partition 0 (x 681 um) spends 487 ps
  in the partition's own clock-to-pin arc, then 520 um of wire through BUFx12f cells and the
  queue's count logic.

Logic sets the rest: the check of a queue head (584 ps of cells over 33 um) and the tag compare
and way select after the SRAM read (490 ps). Two effects lie under every group. The top's
registers have about 640 ps of clock insertion, of which launch and capture share little, so the
5% derates cost 75 to 95 ps between them on every path, and reconvergence gives back only 10 to
25 ps of it (``sc_code`` launches at 674.9 ps and the relay register captures at 601.3 ps). The
repair leaves long wires on chains of BUFx2 cells at about 1.6 ps a micron, where the BUFx12f
chains of the request wires reach about 0.6 ps a micron.

Fixes
-----

* Reply registers. Each bank's reply registers of a half now have a fence 20 um wide, 8 to 24 um
  above the partitions, halfway between the centre of the bank's macros and the counter pins of
  the far partition of the half (partition 0 or 3). The queue fences hold only the queue places
  and counts.
* Key copies. The copies of partitions 0 and 3 have a fence over their key pins, 24 to 42 um
  above the partitions, cut short where it meets the stage boxes of the configuration and page
  chains (x 19.6 to 282.6 um and 981.0 to 1,234.5 um).
* Status and configuration chains. The middle and last registers of the status chains and the
  middle copies of the enable and start pulse take no reset. The registers beside the partitions
  keep theirs and the chains flush in two cycles, well inside the 8-cycle minimum reset, so the
  core reset's wire no longer reaches the middle of the die.
* Setup repair on the global routes (``flow(route_repairs)`` holds ``setup`` as well as
  ``hold``). Alone, it took the top from -237.0 to -233.0 ps and from -78,742 to -76,259 ps.

The counter-hit latency stays at 7 cycles, since no fix adds a register to the counter path.

Runs
----

Each row is one route. Rows c, d, e, f, i and j were stopped in detailed routing, and their first
detailed-routing pass left 144,000 to 216,000 violations, against 37,000 to 46,000 for the routes
that ended clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS, TNS (ps)
     - Failing ends
     - Hold FF (ps)
     - Shift setup (ps)
     - Cells, area (um2)
   * - 208e02a
     - none
     - -237.0, -78,742
     - 2,946
     - -14.8
     - +107.2
     - 100,845, 14,089.7
   * - a
     - setup repair on the global routes
     - -233.0, -76,259
     - 2,940
     - -15.2
     - +108.0
     - 100,892, 14,096.4
   * - b
     - a with the reply register fences
     - -238.2, -117,207
     - 3,288
     - +1.2
     - +92.1
     - 98,660, 14,343.4
   * - c
     - b with key copies of partitions 0 and 3 above the strip, credit registers in the counter
       pins' fence and the command copies in the page chain's boxes
     - stopped, 28,981 violations after four passes
     -
     -
     -
     -
   * - d
     - c without the command copies
     - stopped, 157,131 violations after the first pass
     -
     -
     -
     -
   * - e
     - b with the credit registers, a fence for the reset trunk and the chains without reset
     - stopped, 160,058 violations after the first pass
     -
     -
     -
     -
   * - f
     - e without the credit registers and without setup repair on the global routes
     - stopped, about 230 violations after 17 passes
     -
     -
     -
     -
   * - g
     - b with the chains without reset
     - -527.7, -116,075
     - 3,077
     - -11.6
     - +103.7
     - 96,602, 14,091.4
   * - h (committed)
     - g with the key copies in the strip
     - -282.1, -155,892
     - 3,603
     - +1.3
     - +87.3
     - 95,500, 14,350.7
   * - i
     - h with a copy of each reply register for each port of its half
     - stopped, 5,478 violations after five passes
     -
     -
     -
     -
   * - main, 3795245
     - h with the port and clock-tree work of the same day, partition rebuilt
     - -534.1, -111,875
     - 1,656
     - -3.2
     - +85.0
     - 100,943, 14,250.2
   * - j
     - main with a copy of each reply register for each port of its half
     - stopped, 215,667 violations after the first pass
     -
     -
     -
     -

Every route that ended had no router violation, no unrouted net, no antenna and no gcell edge over
capacity. The final reports of h read::

   setup func slow -282.1 -155892.0
   hold func fast 1.3 0.0
   setup shift slow 87.3 0.0

Result
------

The groups that the fixes address, on 208e02a and on the routes that carry them:

.. list-table::
   :header-rows: 1

   * - Group
     - 208e02a (ps, ends, ns)
     - b
     - g
     - h
   * - a bank's output stage into the reply registers
     - -237.0, 33, -2.1
     - -99.1, 14, -0.3
     - -187.3, 36, -1.7
     - -167.7, 26, -1.6
   * - reply registers into the ports' queues
     - -121.5, 41, -1.0
     - -34.8, 8, -0.1
     - -521.2, 43, -4.3
     - -282.1, 84, -2.5
   * - key copies into the key pins
     - -169.8, 134, -5.7
     - -238.2, 191, -9.2
     - -527.7, 146, -9.9
     - none
   * - core reset register into the status and configuration chains
     - -147.4, 16, -0.9
     - -94.1, 10, -0.5
     - none
     - none
   * - landing key register into the middle one
     - -176.7, 64, -2.6
     - -93.2, 59, -1.4
     - -124.4, 62, -2.5
     - -92.4, 23, -0.7
   * - partitions' ``ctr_req_*`` pins into the lookup queues
     - -168.5, 224, -13.2
     - -215.2, 164, -11.7
     - -333.0, 234, -21.3
     - -207.4, 239, -22.6
   * - DRAM and front-end ports
     - -40.5, 1,779, -33.7
     - -58.5, 2,251, -74.1
     - -42.9, 1,612, -29.2
     - -68.6, 2,363, -88.8

Each fix removes or shortens its own group, but no route is better than 208e02a as a whole. The
groups that no fix touches move by far more than the fixes gain. In g the key copies of partition
3 stood at x 329 um, 650 um from their pins, and the lookup queues' shift lost 6.7 ns. The ports
that run straight to the partitions moved from -29 to -89 ns of TNS between routes, and with them
the fast-corner hold, from -15.2 to +1.3 ps. Between a and b only the reply registers changed,
and the ports alone lost 43 ns. One route therefore tells a group's change only where it is larger
than about 100 ps, or where the group vanishes, and the totals of one route tell little.

On main
-------

Main at 3795245 also holds the work on the straight-wired ports and the clock tree of the same day
(the partitions' registers clocked 20 ps after the top's mean arrival at FF, the partition's
straight-wired ports timed against their budgets, and a slew guard on the global routes). Both
levels were rebuilt there and routed clean, and the top's final reports read::

   setup func slow -534.1 -111875.4
   setup func fast -73.1 -122.7
   hold func fast -3.2 -6.4
   setup shift slow 85.0 0.0

The DRAM and front-end ports no longer fail. The partitions' request pins into the lookup queues
now sum -42.8 ns over 379 endpoints. Their worst path, ``u_pc0/ctr_req_page[0]`` into the count of
bank 3's queue for partition 0, also misses at the fast corner (-73.1 ps). Its wire runs east to
the bank-select gates at x 491 um, back west to an INVx8 at x 331 um and east again to the queue at
x 674 um. The reply registers into the ports' queues sum -10.2 ns (-481.2 ps), through the same
out-and-back tree on the other half. The key copies and the status chains do not fail. With a copy
of each reply register for each port (j) the first pass of detailed routing left 215,667
violations, and the route was stopped.

What is left is mostly the partitions' request pins into the lookup queues. The partition's
clock-to-pin arc of ``ctr_req_valid`` is 434 to 481 ps at the slow corner, with a clock insertion
of 295 to 306 ps inside it, so a request leaves the pin about 280 ps after the top's capture clock
and has about 400 ps for up to 600 um of wire and the queue's logic. In 208e02a a bank's lookup
queues stood near the die's centre whatever bank they belong to (bank 0's at x 582 um, 170 um east
of its macros), and every 100 um that they move toward a partition gains that partition about
33 ps and costs the farthest one as much. The clock insertion and its derates (75 to 95 ps a path)
belong to the clock tree, which this work does not change.

Tried and not kept
------------------

* Routed repair (``flow(eco_rounds)`` 3, on the filled layout of a). Rounds 1 and 3 repaired slew
  and wire length first, put 2,886 buffers on 2,648 nets and left -488.8 and -460.9 ps, and the
  router's repair took both back. Round 2 kept -232.8 ps. The three rounds took 337 s and gained
  nothing, so ``flow(eco_rounds)`` stays 0.
* Key copies of partitions 0 and 3 above the strip, 42 to 60 um over the partitions (c, d). The
  detailed router was still far from clean when the routes were stopped (28,981 violations after
  four passes in c).
* Key copies over all four partitions, 24 to 42 um above them across every stage box of the
  chains. Detailed placement failed on the overlapping fences (DPL-0036), so the key fence is cut
  short at the stage boxes.
* The port's credit registers in the counter pins' fence, the reset trunk in a fence halfway
  along the row of partitions, and the command copies in the page chain's boxes (c, d, e, f). No
  route with them ended, so they were not judged.
* A copy of each reply register for each port of its half (i). In h the tree from
  ``g_relay.page[18]`` of bank 3 to the queues of ports 0 and 1 ran out to x 281 um, back east to
  x 465 um and out again to port 0, 19 repeaters for 324 um, and missed by -282.1 ps. With a copy
  for each port every tree runs one way, for 600 more flops and no cycle. The RTL passed the unit
  benches, the top's bench and the equivalence proof, but the detailed router took five passes to
  come down to 5,478 violations, so the route was stopped and the change left out.
* Per-net layers for the long nets were not tried again. In every path read here repair had split
  the long wires into pieces of 20 to 60 um, so a length rule after repair finds no long net, and
  before repair the range passes to every buffer.

Checks
------

On the committed RTL ``make unit-top`` passed 20 items, ``make bench THREADS=4`` passed 15 items
at the partition and 16 at the top (the lock check was not applicable in a clone), and the latency
script read the 12 bench runs of the top::

   uncontended hits: 867, shortest 6 cycles, longest 7 cycles (log line 1561)
   FIGURE counter_hit_cycles 7
   counter_latency: PASS over 12 runs, 867 uncontended hits, the longest 7 cycles

``make equiv-top`` passed on the synthesized netlist (``equiv: PASS``).

The committed settings and RTL were routed a second time, from synthesis, and gave h's figures to
the tenth of a picosecond. On that route ``make floorplan-check route-check THREADS=4`` passed
(44 fences holding 7,425 registers, scan chains of 16,248 and 864 flops, and the top's setup miss
listed as open), and ``make equiv-top-layout`` passed on the routed netlist.

Not checked
-----------

Each settings and RTL state was routed once on 4 threads, apart from h. Why the first pass of
detailed routing left three to five times the usual violations in c, d, e, f, i and j was not traced,
so the credit registers, the reset trunk's fence and the command copies in the page boxes are
neither shown to gain nor to harm. The sign-off command, flat timing, scan shift, four-state
simulation, mutants and coverage were not run on these layouts, and the partition was not rebuilt.
No route reaches the stage's goal of -35 ps.
