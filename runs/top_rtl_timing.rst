Top setup paths in RTL
======================

The routed top of the CI rehearsal (run record *CI with routing at both levels*) missed setup at
the slow corner by -261.2 ps, with a TNS of -233,006 ps, and its shift mode missed one key word's
709 ps crossing bound by -39.2 ps. This record covers the RTL changes that answer it. Every run
started from the routed build of that rehearsal, copied into a clone of its own, and reran
``make route-top THREADS=4`` from synthesis of the top. The partition and its views were not
rebuilt. Figures are at SS for setup and FF for hold, with extracted wires and propagated clocks,
on typical-only SRAM views, so they are estimates.

Cause
-----

The failing endpoints were listed from each routed database with ``find_timing_paths`` (every
endpoint with negative slack, one path each) and grouped by their start and end registers. That
list holds 3,574 endpoints for the rehearsal, and its sum is the report's TNS. The largest groups
were:

.. list-table::
   :header-rows: 1

   * - Start and end
     - Endpoints
     - Worst (ps)
     - Sum (ns)
   * - bank reply registers into the ports' queues (``reply_code``, ``reply_page``)
     - 917
     - -205.1
     - -75.1
   * - queue pointer of a port through its check and select into ``ctr_rsp_count``
     - 128
     - -254.5
     - -25.3
   * - partitions' ``ctr_req_*`` pins into the banks' lookup queues
     - 378
     - -164.5
     - -26.6
   * - ``key_start`` into the key copies, the middle registers, META_BASE and the read data
     - 564
     - -163.6
     - -32.0
   * - bank lookup queue pointer into the miss slot, ``sc_entry`` and the tag address
     - 242
     - -226.3
     - -20.5
   * - code check of the SRAM read into ``op_read_count`` and the fill's ``fsm_count``
     - 170
     - -261.2
     - -10.0
   * - core and side resets into the META_BASE copies
     - 71
     - -236.6
     - -6.5
   * - round-robin state of a port into ``rebase_end_*`` and ``ctr_rsp_page``
     - 157
     - -125.5
     - -7.1
   * - ``sb_tag`` into ``sc_code``
     - 39
     - -103.6
     - -3.4
   * - ``walk_done_all`` into the rebase request registers and ``rebase_req_ready``
     - 24
     - -173.7
     - -2.6

Most of these are long wires that share a cycle with a decision or a check, a register whose fan-out
spreads over several hundred microns, or a wire with a reset gate on it. The shift-mode miss was one
staged key word that fed three copies across the die.

Fix
---

Each change is a commit of its own, whose message gives its groups before and after:

* The bank sends its counter to rebase control as the stored code word, which control checks in a
  state of its own, and a filled counter is checked from the sequencer's own register.
* Each tag macro has its own copy of the looked-up tag.
* The top's small FIFOs shift toward their head, so a bank's and a port's queue heads are registers.
* Each of a port's four queue heads is checked into a register beside the counter pins, and the
  select among them moves into the partition's input cycle. The end message is registered beside
  its own pins from the one head that holds it.
* The banks' reply registers stand in the queue strips of partitions 1 and 2, which the layout
  already fences, so the longest reply wire (bank 3 to port 0) is split into about 390 and 300 um.
* The walk flag is copied beside each partition, and the rebase ready is a register there.
* The staged key words land in one core register, and every later key register follows its source
  with no enable, with a west register for partition 0's copy.
* The META_BASE copies take no reset, and rebase control passes its done pulses, end messages and
  requested pages through a second register.

The counter-hit latency stays at 7 cycles. A rebase takes two cycles more and a key load one.

Runs
----

Each row is one route of the RTL named, on the same partition views. Rows r5 and r6 are RTL states
that were not committed: r5 had four registers on the configuration and status chains instead of
three, which gained nothing, and r6 is r5 without them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS, TNS (ps)
     - Failing ends
     - Hold FF (ps)
     - Shift setup (ps)
     - Cells, area (um2)
   * - rehearsal
     - 31fb9cd
     - -261.2, -233,006
     - 3,574
     - +3.3
     - -39.2
     - 98,018, 15,136.8
   * - r3
     - 0912f53 (first seven changes)
     - -662.7, -164,117
     - 2,612
     - -10.7
     - +164.5
     - 94,592, 13,622.6
   * - r4
     - r3 with the relays, end registers, second done register and a two-step pick
     - -393.8, -82,777
     - 1,615
     - -9.6
     - -124.0
     - 94,900, 13,653.8
   * - r5
     - r4 with the key chain without enables, four-register chains, one-step pick
     - -387.1, -103,913
     - 2,090
     - +2.8
     - +182.9
     - 96,782, 14,057.2
   * - r6
     - r5 with three-register chains again
     - -288.8, -95,643
     - 2,141
     - -16.0
     - +170.6
     - 96,514, 14,194.6
   * - r7
     - 9268081 (all changes)
     - -275.8, -79,387
     - 1,701
     - -15.1
     - +109.6
     - 94,984, 14,363.6

Synthesis gave 58,392 cells and 17,172 flops before and 56,818 cells and 17,116 flops after. Every
route ended with no router violation, no unrouted net, no antenna and no gcell edge over capacity.
The final reports of r7 read::

   setup func slow -275.8 -79387.1
   hold func fast -15.1 -1227.8
   setup shift slow 109.6 0.0

Result
------

Against the rehearsal r7 has a third of the TNS and half the failing endpoints, and the shift mode
meets its crossing bound. The WNS is 14.6 ps worse. The committed RTL is that of r8 below, whose
logic is r7's and whose route fell out worse. The groups of the rehearsal that
the changes address no longer fail, or fail by less:

.. list-table::
   :header-rows: 1

   * - Group
     - Rehearsal (ps, ends)
     - r7 (ps, ends)
   * - code check into ``op_read_count`` and ``fsm_count``
     - -261.2, 170
     - none
   * - port check and select into the counter pins' registers
     - -254.5, 128
     - -70.8, 214
   * - replies into the ports' queues
     - -205.1, 917
     - -250.9, 231
   * - round-robin state of a port into its output registers
     - -125.5, 157
     - -171.0, 3
   * - bank lookup queue heads into the slot, ``sc_entry`` and the tag address
     - -226.3, 242
     - -93.3, 29
   * - partitions' request pins into the banks' lookup queues
     - -164.5, 378
     - -219.9, 239
   * - ``key_start`` and the copies' enables
     - -163.6, 564
     - none
   * - key copies into the partitions' pins
     - -104.0, 108
     - -249.2, 133
   * - resets into the META_BASE copies
     - -236.6, 71
     - none
   * - META_BASE into its first copies
     - none
     - -275.8, 37
   * - ``sb_tag`` into ``sc_code``
     - -103.6, 39
     - none
   * - ``walk_done_all`` paths
     - -173.7, 24
     - none
   * - shift-mode crossing of the key words
     - -39.2, 1
     - none

What still fails is mostly wire. The reply wires from the relay registers to ports 0 and 3 are
about 300 um long. In r6 the worst of them took about 720 ps through 17 BUFx3 cells about 18 um
apart, which the repair put there, about 2.4 ps a micron. At that rate the counter path's wires cannot close in the 7
cycles that the specification allows, since no cycle is spare. The partitions' request pins reach
the banks' lookup queues at up to -219.9 ps, a bank's lock compare into its queues' shift misses
by up to -135.9 ps, and a port's select into its queues' shift by up to -125.7 ps (204 endpoints in
r7, under -60 ps in r4 to r6). Register chains with no logic, such as the META_BASE copies, the key
copies and the pick's page copies, are placed where the placer finds room, which varies from run to
run. In r7 the middle and near copies of META_BASE for partitions 2 and 3 all stand at about x 900
um, beside partition 2's last copy, so the first wire from META_BASE sets the WNS.

Closing these needs the layout more than the RTL: faster repeaters on the crossbar's long nets,
and placement regions that hold the middle stages of each register chain between its ends. The
chains are the META_BASE and status copies, the key copies over each partition's key pins with
``key_valid`` beside them, and rebase control's page copies.

Between r5 and r6 only the configuration and status chains changed, and groups that those chains do
not touch moved by up to 100 ps. One route of a given RTL therefore tells its groups to within about
100 ps, and only the larger changes above are outside that spread.

Key copies in a fence of their own
----------------------------------

The key copies beside the partitions were bits of one flat output, so no fence could tell the
partitions' copies apart. They are now arrays of their own, as the META_BASE copies are, which
changes no logic. The top routed with that change alone (r8) and once more with, in a scratch copy
of the layout settings, a fence 24 to 32 um above each partition that holds its key copies and its
``key_valid`` over its key pins (trial f3, settings not committed):

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, TNS (ps)
     - Failing ends
     - Key copies into the pins (ps, ends)
     - All key paths (ns, ends)
     - Hold FF, shift setup (ps)
   * - r7
     - -275.8, -79,387
     - 1,701
     - -249.2, 133
     - -5.0, 135
     - -15.1, +109.6
   * - r8, arrays only
     - -438.8, -99,764
     - 2,171
     - -409.4, 294
     - -24.8, 336
     - +4.3, -94.8
   * - f3, arrays and fence
     - -477.3, -79,603
     - 1,218
     - none
     - -8.7, 86
     - -14.5, -150.4

With the fence no copy misses its pin. What is left of the key paths is the wire from the landing
register to the middle one (-227.0 ps) and ``key_valid``, which now stands beside partition 3 and
takes its reset and its busy copy across the die (-327.4 ps). r7 and r8 have the same logic, and
they differ by 163 ps in WNS, by 20 ns in TNS and by 204 ps in the shift mode, which is the spread
of one route. The shift-mode misses of r8 and f3 are the 709 ps bound from the ``rst_core_n`` pin
to the core reset's synchronizer, which no change touches, and in r4 it was the bound from the
fabric's register index into ``xfer_rdata``. In f3 the WNS is a partition's request pin into port
0's credit count (-404.4 ps).

Checks
------

The checks below ran on the RTL of r7. On the RTL of r8 ``make unit-top`` and ``make bench``
passed again, ``make equiv-top equiv-top-layout floorplan-check`` passed on r8's layout,
``make mutants-top`` gave the same 26 of 30 and 17 of 20 with the same survivors, and
``make coverage-top`` gave 99.39% of lines and 98.31% of branches.

On the RTL of r7, ``make bench`` passed at both levels (15 and 16 items) and ``make unit-top``
passed 20 items. The latency script read the 12 bench runs of the top::

   uncontended hits: 867, shortest 6 cycles, longest 7 cycles (log line 1561)
   FIGURE counter_hit_cycles 7
   counter_latency: PASS over 12 runs, 867 uncontended hits, the longest 7 cycles

Of those, 856 took 7 cycles and 11 took 6, and the ``workload`` run gave 3.9966 cycles a sector.
``make equiv-top equiv-top-layout floorplan-check`` passed on r7 (``equiv: PASS`` twice, 17 fences
holding 6,237 registers). ``make flat-timing`` read -275.8 ps setup and +6.1 ps hold in the
functional mode and +109.6 ps setup in the shift mode, with the worst path across a partition
boundary -249.5 ps, from partition 3's key slot copy. ``make four-state-top`` passed on the
routed netlist (all 90 control signals known for 400 cycles after reset). The port's new assertion
that no two queue heads hold an end message and rebase control's new assertion on the picked page's
copy each fired in a scratch copy of the RTL broken for it.

``make coverage-top`` passed with 99.39% of lines and 98.31% of branches (99.46% and 98.50% on the
rehearsal). Two branches of the changes are not reached by the testbench. A port's bank queue is
never read while it holds two items, so its shift is not covered; the unit bench's ``stress`` run
reaches it once, and a burst added to the testbench for it did not, so that burst was not kept.
Rebase control's replacement of an uncorrectable counter is reached only by a counter SRAM that
corrupts a stored word, as before the change.

``make mutants-top`` passed with 26 of 30 drawn mutants caught and 17 of 20 in control (26 and 18
on the rehearsal). Two survivors stand in code of these changes or were drawn anew. Inverting the
landing register's enable leaves it following the staged words in every cycle, and since the fabric
side holds those words still through a load, no port sees a difference; the enable keeps the
register from sampling the fabric clock's words at other times. Bit 9 of a dirty victim's tag stuck
at 0 changes the backing-store index only of pages at or above 2^19, which the testbench cannot
reach, since a metadata base above them needs an initialization walk of about 650,000 sectors in
each partition. The others are an equal copy of the rebase command, the AHB-Lite settle count's bit
2 and a delta set's victim pointer, as on the rehearsal, and two in the partition's control logic
(the return path's staging write enable and the hash feed's key busy flag), which these changes do
not touch. None of them got a better test here.

Not checked
-----------

Each RTL state was routed once, on 4 threads. CI's layout lane routes on 8, so its figures for the
same RTL will differ from these by about the spread above. With r7's reports the route check fails
on two unlisted misses, the hold of the functional and shift modes at the fast corner
(-15.1 ps); r8's reports pass it. The fast-corner hold of the top's own report fell from +3.3 to
-15.1 ps on the DRAM and front-end ports that run straight to the partitions, which no RTL change
touches, while flat timing reads +6.1 ps on the same routes. The sign-off command, four-state
simulation, scan shift and early sign-off were not run on these layouts, and the partition was not
rebuilt.
