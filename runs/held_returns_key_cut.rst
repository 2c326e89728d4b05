Held front-end returns and a cut KEY_LOAD
=========================================

Two faults were found at the top's ports after release 1.0, and both were mended in the RTL of
03fdd8b. This record gives their cause, the tests that show them, and the layouts of the mended RTL.
All runs were made on one machine with ``THREADS=8``, in clean checkouts under ``/var/cache``.

Returns behind a held front end
-------------------------------

A partition's DRAM returns entered one queue in request order, and a line-read return could leave
only into the four-line return buffer, which drains only to ``fe_rsp``. The egress sent a line read
whenever its queues had room, so a front end that held ``fe_rsp_ready`` at 0 held every return behind
its line reads. The counter fills of the top's bank then waited, and with them every lookup in that
bank from any port, and so did the rebase agent's line reads, and with them every rebase and the
writes parked behind it.

The mend spills the checked line at the head of the return buffer into its entry's two staging rows
while the output register, its skid register and the buffer are all full, and returns it from there
in its turn. A read entry has no staged data, so the rows are free, and the 32 entries cover every
line read that can be outstanding. Lines spill in acceptance order from the head, so the oldest DRAM
return owed to the front end is always the oldest spilled line, and a count of spilled lines steers
the returns. A front end that is always ready never causes a spill.

The findings run now holds ``fe3_rsp_ready`` at 0 while port 0 writes and reads a line whose counter
bank 3 must fetch (bound 600 cycles), and while port 0's sixteenth write to a line rebases a page that
port 3 has reads of (bound 3,000 cycles). On the RTL before the mend:

.. code-block:: text

   BENCH ERROR [held_returns] core cycle 4621: pc0: write and read of page 67 while port 3 holds its
   returns not done in 600 cycles: 0 transfers queued, 2 returns outstanding, line 0000431 not written in DRAM
   BENCH ERROR [held_returns] core cycle 11284: pc0: rebase of page 0 and read of page 1 while port 3
   holds its returns not done in 3000 cycles: 0 transfers queued, 2 returns outstanding, line 0000001 not written in DRAM

With the mend both finish, in 120 and 1,014 cycles, and every return of port 3 arrives in order with
its data once ``fe3_rsp_ready`` rises. The stress and findings runs, whose front ends take returns in
8 to 50% of cycles, spill 87 and 263 lines at seed 1. The workload run still reads 3.9966 cycles a
sector at one lane.

A fabric reset that cuts a KEY_LOAD
-----------------------------------

``mie_top_ahb`` cleared the staged key words with the fabric reset. A reset that met a KEY_LOAD as its
request rose left the core holding a one-cycle request, which it took, and it landed the words a core
cycle after ``key_start``, by then zero, with KEY_SLOT 0. Slot 0 then held all-zero keys in every
partition.

The staged words now stay still from the reset until the slave's 8-cycle wait for core requests
ends, the same wait that already covers a late acknowledge, and clear then. The shadow that the bus
reads still clears at once. A register write that arrives in the wait is held until it ends. A first
mend that cleared the words on the fourth reset edge held them for only about two core cycles more
than the core needs at the rated clocks, and none at a fabric clock three times the core's, so it was
not kept; a second that copied the shadow into the staged words when the wait ended drew the staged
words toward the bus pins in placement, and the top's key copies with them.

The fabric reset run now cuts a KEY_LOAD in each of its 15 fabric cycles and at four points of the
cycles around the request's rise, and in half of the rounds stages the slot again inside the wait. On
the RTL before the mend slot 0's lines read poisoned after the first round (``MAC 867e50e4ea5a32 of
line 0000081 (slot 0) matches no version``). A scratch monitor, not kept in the testbench, found at
least 17.2 ns at the rated clocks, and 1.0 ns at a fabric period of 236 ps, between every landing
edge and the next change of the staged words.

Layouts
-------

The layouts of the mended RTL came out of the flow of release 1.0 and then of the flow changes below.
Setup is the worst at SS and hold the worst at FF, both from the routed reports.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition setup / hold (ps)
     - Top setup / hold (ps)
     - Note
   * - a73965a, before the mends
     - +15.9 / +5.2
     - +21.1 / +1.8
     - the release layouts, rebuilt to the byte on this machine
   * - first mend of the slave
     - -9.2 / +10.1
     - -36.8 / -7.3
     - partition 303.696 um wide, 58 um2 over its area limit
   * - present slave
     - as above
     - -72.6 / -40.4
     - partitions about 40 ps early against the top's mean arrival
   * - e81ea7a
     - +12.9 / +10.1
     - -71.2 / +4.8
     - outline capped, partition's repair rounds aimed at 12 ps
   * - 06ce133
     - +12.9 / +10.1
     - -51.1 / +7.9
     - two routed repair rounds at the top

The partition kept its outline at the one frozen with the RTL (303.264 x 136.350 um), and its routed
repair rounds, which time their own extraction without the clock wires, now aim for 12 ps. Before
the last layout it was also tried with 455 late registers clocked later (-10.7 ps, because hold
repair padded their inputs again), with the rounds aimed at 12 ps alone (-4.7 ps), with the cap
(-12.1 ps), and with one sector select shared by the spill and the return (-43.4 ps on the staging
memory's write data, whose select came from the grants, and -29.9 ps in the cipher once the write
data was chosen by the spill's state). The ECO step that takes out hold cells found none to take out
on the last layout.

At the top, the ECO's fix step now reads the constraints again after its SPEF and may clock a
partition later, which it did not do on these layouts (their outputs had no room). Its delay cells
and hold padding grew from 146 cells on release 1.0 to 1,683. The misses stand in the banks' queues
for the counter requests of other partitions, over half the die in one cycle, with chains of BUFx2
and BUFx3 cells: on e81ea7a the worst, from partition 2 to bank 0, leaves the partition's pin 462 ps
after the clock edge and spends 585 ps more on the wire and the queue's logic. The top's global route already read -36.6 ps against -2.1 ps for release
1.0. The routed reports also show 25 pins over the 320 ps slew limit at SS, up to 502.6 ps. A slew
and load repair in the ECO step added 7,662 cells and left -847.9 ps, and was not kept. The top is
not closed, and its setup stands as an open item.

Sign-off and checks
-------------------

The partition's whole run, ``make signoff-pc THREADS=8`` after ``make route-pc abstract-pc`` and
``make gds-pc`` in a clean checkout of e880997, started at 05:15:17 and ended at 07:39:45 (145
minutes on 4 cores, beside a CI rehearsal and layout runs of the top on the same machine):

.. code-block:: text

   PASS  size, placement, structure, grid, design, crossings, lvs, equiv, electrical, parasitics,
         rtl, corners, slack, macros, coverage, bench, power, ir, routing, drc, gatesim, mutants, goals
   ERROR sdc, exceptions, constrained, clocks: openroad had not finished after 60 minutes
   N/A   lock (the checkout had no locked limits beside it), frozen, rebuilt, antenna, levels, faults, record
   slack: setup/func/SS 0.013195 ns, u_write_queue.head_entry[3]$_DFFE_PP_/QN to u_egress.held_request[296]$_DFF_P_/D
   ir: drop/VDD 0.41476 %, drop/VSS 0.51016 % (at most 0.8)
   figures: die_area_um2=41350 cell_area_um2=22444 power_mw=108.72 setup_slack_ns=0.013195 hold_slack_ns=0.008565
   SIGNOFF FAIL mie_pc (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions

The four failed checks share one timing audit of the functional mode at SS, a single-threaded
openroad session, which ran from 06:01 past its 60-minute time-out while up to about 30 threads ran
on the machine's 15 cores. The partition's configuration now triples its time-outs, as the top's
already did. Its bench, coverage and mutant items ran the testbench of e880997, before the three
cases that 727efd1 added. ``signoff run signoff/mie_pc.toml -j 4 --only
sdc,exceptions,constrained,clocks`` on the same build, with the tripled time-outs and beside one CI
rehearsal, passed all four (exceptions 3 of 3, clocks 10 of 10, constrained 19 of 19, sdc 20 of 20)
in 95 minutes. That is no whole run, so the partition of main is not signed off.

The rehearsals of ``bash .ci/run`` on e81ea7a, 06ce133 and 2d6fa2a passed every step of both lanes
in 3,458, 3,696 and 3,743 s on a loaded machine, with both layouts the same to the byte as those built here (partition DEF
206f1213, top DEF 093c9cba). Coverage read 99.66% of lines and 99.48% of branches in the partition
and 99.45% and 98.69% at the top, and the mutant checks passed, 27 of 30 and 20 of 20 in the
partition and 26 of 30 and 17 of 20 at the top.

The mutant checks sample their mutants from the RTL, and the sample on e880997 left eleven
survivors. Each was read against the RTL and tried by hand in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Survivor
     - Class
     - Reason or test
   * - top 94, the select of the first power word's shadow stuck at 1
     - caught now
     - every staged key word is read back after it is written (keys and fabric reset runs)
   * - top 105, the landing register loaded in every cycle but the start of a load
     - caught now
     - a KEY_LOAD cut by a fabric reset while a rebase holds it off must still give every
       partition the words staged for it (findings run). Before the mend of the slave this mutant
       was equivalent, since the staged words never changed under a load
   * - top 10, bit 2 of the slave's wait counter inverted
     - timing only
     - the wait still ends on the same edge after a reset, and later core-register requests wait up
       to 4 more fabric cycles. The fabric reset run now also cuts loads with the core clock at a
       third of the fabric clock's rate, which catches a wait 5 cycles short
   * - top 102, the staging write enable held in the merge's read states
     - equivalent
     - the extra writes go to the merging entry's own rows, which the merge writes again; a spilled
       line is in a read entry's rows
   * - top 15, bit 1 of the delta victim pointer inverted
     - equivalent
     - the pointer still visits every way once in four fills
   * - top 16, one rebase copy read from another
     - equivalent
     - the four copies come from one register through equal stages
   * - top 5, bit 9 of a counter tag stuck at 0
     - not reached
     - the bit is page bit 19, which needs a metadata base near 2^19 and a walk of 655,360 sectors
       a partition
   * - partition 5, the spare bit 33 of a delta row pair
     - equivalent
     - the bit is only written back to the tag memory
   * - partition 10, one term of a product column inverted
     - equivalent at one lane
     - the constant it adds cancels over the four products of a sector sum
   * - partition 28, offer_exists stuck at 1 in the stream offer
     - equivalent
     - the offer also needs a return beyond the selected ones, and every return's owner is recorded
       before it can arrive

Not run on these layouts: the whole sign-off run of the top and the project's own checks, since
the top is not closed; flat timing across the hierarchy would read the top's misses.
