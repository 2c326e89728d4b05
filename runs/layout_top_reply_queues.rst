Top crossbar replies queued at the ports
========================================

The placed top missed its timing mostly on paths where a long wire and a decision shared one cycle.
Each counter reply crossed from its bank's reply register to a port, where the push into that port's
queue for the bank depended on the round-robin select over all four banks' valids, and the queue's
write enable fanned out to about 60 data bits far from the select. Configuration, the key words, the
status pins and rebase control each had single-cycle paths across up to a millimetre of the die.

The RTL now gives each long wire a cycle with almost no logic, and the layout holds the registers that
face a partition over its pins:

- Every reply goes into its bank's queue at the port. A queue holds at most two replies (the port's
  credits) and one end message, since the next rebase waits for all four partitions to hold the end,
  and it has a fourth place that is always free. That place takes the reply wires in every cycle, so
  the reply's valid moves only a one-hot pointer. A round-robin select among the four queue heads, with
  each head's SECDED check beside it, loads the copy beside the partition's pins. The banks send the
  stored code word through one reply register for each half of the die. A hit still takes 7 cycles.
- A bank's lookup queues are its input registers and take the request wires in every cycle. The set of
  the first waiting lookup goes to the macros without the lock compare, and a locked or joining first
  lookup is passed over for a cycle.
- Configuration and status pass three registers, partition 3's key copy a second middle register,
  and the rebase command three copies. Rebase control holds each partition's request beside it and
  registers the banks' answers, and each bank registers rebase operations beside it.
- The AHB-Lite slave reads its key words back from a shadow copy beside the bus, and the busy flag of
  the key load is registered.
- The fences hold, over each partition's pins, its counter replies, its rebase messages and request,
  its configuration and status copies, and, in the strip above, its port's bank queues. A further fence
  holds the AHB-Lite slave's control, read data and shadow registers under its pins.

Runs
----

Every run placed the top from the tree's RTL with ``make place-top BUILD=build/toprtl THREADS=3``,
with ``-o`` on the partition's netlist, stamp and views, which were those of the main build at
00:23, so the partition's views are the same in every row. Each row is one placement. The base row is
the RTL of commit 54bc6af with its settings. The rows B to K are the steps on the way, on RTL and
settings that were not committed as such; L is the committed state (RTL of commit 00c4dfc, settings
of commit 1a7ec7e). Timing is setup at SS with ideal clocks, by the placement estimate and then with
the global route's wires. Cells and flops are at synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS, TNS (ps)
     - With route wires (ps)
     - Over 100%, peak, short edges
     - Hold (ps)
     - Cells, flops
   * - base
     - committed RTL and fences
     - -252.6, -325,596
     - -523.0, -856,175
     - 7%, 146%, 9
     - 0.4
     - 51,188, 13,444
   * - B
     - replies queued at the ports, configuration, rebase and key changes, fences over the pins
     - -359.8, -102,314
     - -540.4, -488,730
     - no warning
     - 0.8
     - 55,452, 15,277
   * - C
     - B, with the ports' bank queues fenced beside them
     - -249.4, -219,259
     - -597.5, -1,083,140
     - 9%, 156%, 13
     - -0.3
     - 55,218, 15,277
   * - D
     - C, a reply register for each port, bank grant without the lock compare
     - -312.0, -86,774
     - -692.6, -583,617
     - 9%, 157%, 290
     - 1.7
     - 56,055, 16,685
   * - E
     - D, raw code word to the ports, check after the select, status in three registers
     - -204.0, -65,191
     - -580.3, -552,241
     - 9%, 176%, 1,262
     - 1.7
     - 53,966, 17,382
   * - F
     - E, a reply register for each half of the die, a check for each queue head
     - -314.7, -231,032
     - -703.7, -1,031,589
     - 9%, 155%, 3
     - 0.9
     - 58,888, 16,880
   * - G
     - F, key copies loaded from the start's register, a further command copy
     - -539.2, -83,015
     - -663.3, -565,159
     - 9%, 153%, 19
     - 0.8
     - 60,034, 17,229
   * - H
     - G, the bank's lookup queues as its input registers
     - -364.6, -72,174
     - -518.7, -609,335
     - 9%, 142%, 0
     - 0.4
     - 56,520, 16,781
   * - I
     - H, late push in the queues' counts, a joining first lookup not granted (RTL of commit bc41344)
     - -341.6, -72,749
     - -586.5, -657,618
     - 9%, 157%, 59
     - 1.7
     - 57,132, 16,781
   * - J
     - I, the whole AHB-Lite slave fenced under its pins
     - -381.4, -123,544
     - -744.3, -966,430
     - 11%, 165%, 642
     - 1.7
     - 57,132, 16,781
   * - K
     - I, the slave's control registers fenced
     - -339.0, -73,376
     - -617.1, -689,144
     - 9%, 160%, 142
     - 0.6
     - 57,132, 16,781
   * - L
     - K, shadow key words for reads, registered key busy flag (committed)
     - -220.5, -62,942
     - -541.1, -635,950
     - 9%, 157%, 0
     - 1.7
     - 57,976, 17,172

The worst path groups were read from each placed database by a scratch query (worst slack and
endpoint count for each pair of start and end register groups, not kept in the project):

.. list-table::
   :header-rows: 1

   * - Path
     - base, estimate
     - base, route wires
     - L, estimate
     - L, route wires
   * - bank reply to the port's queues
     - -212.3 (1,530 ends)
     - -318.2 (1,969 ends)
     - -94.1 (45 ends)
     - -419.5 (1,064 ends)
   * - bank reply to the port's stage registers
     - -228.1
     - -297.4
     - gone
     - gone
   * - port select to the copy beside the pins
     - met
     - met
     - -163.6
     - -354.9
   * - configuration to partition 3's pins
     - -252.6
     - -492.9
     - met
     - met
   * - key words from the middle register
     - met
     - -523.0
     - met
     - met
   * - key copy to partition 3's pins
     - met
     - met
     - -148.1
     - -541.1
   * - rebase request held beside its partition
     - -188.6
     - -504.7
     - met
     - met
   * - status pin register of partition 3
     - -177.5
     - -401.0
     - met
     - met
   * - status register after the pin register
     - met
     - met
     - -142.4
     - -491.3
   * - bank lookup queue to its own entries
     - -236.9
     - -372.6
     - gone
     - gone
   * - into a bank's output stage (``sc_entry``), from any start
     - -194.0
     - -338.9
     - -220.5
     - -356.6

With L the worst setup slack by the placement estimate is in a bank's join of a lookup into the
read of its page (``sb_page`` to ``sc_entry``, -220.5 ps). Then come partition 3's ``rebase_req_ready``
from the walk flag (-198.7 ps), the bank's miss queue (-166.3 ps), the port's select with the queue
heads' checks (-163.6 ps) and the reset copies of the configuration (-156.5 ps). With route wires the
worst are the key copy of partition 3 to its pins (-541.1 ps), the core reset to the configuration's
middle registers (-509.7 ps), the status and configuration chains (-491.3 and -477.7 ps) and the
banks' reply wires (-452.9 and -419.5 ps).

Result
------

Against the committed RTL, the placement estimate's WNS went from -252.6 to -220.5 ps and TNS from
-325,596 to -62,942 ps. With route wires the WNS went from -523.0 to -541.1 ps and TNS from -856,175 to
-635,950 ps. Hold stays positive before the clock tree, and no gcell edge of the route estimate is
short of tracks, against 9. The stage's goal of -35 ps is still missed by both measures.

The runs show a pattern rather than a steady gain. Every run leaves some group of registers stretched
between its source and its loads, and that group sets the WNS, so one placement a row moves the WNS by
100 to 300 ps from run to run, while TNS fell to a fifth in every run from D on. Extra register stages
only help where the placer spreads them along their wire, and the route wires of the chains that it
did not spread still fail by 400 to 500 ps. A reply register for each port (D, E) gained on the
estimate but cost up to 1,262 short gcell edges near the bank cluster; one for each half of the die
keeps the tracks. Fencing all of the AHB-Lite slave (J) drew the key copies off their partitions.

The counter-hit check is the RTL assertion and the project's script over the 12 testbench runs, all
passing. On commit bc41344 it gave ``FIGURE counter_hit_cycles 7`` over 581 uncontended hits, and on
the RTL and testbench of commit 1a7ec7e over 868, of which 15 took 6 cycles. Each of those stood beside
another partition's 7-cycle hit of the same page, whose read it joined. The ``workload`` run gave
3.9966 cycles a sector on commit 1a7ec7e, as on the partition's commit b0a2ec6 before it.

Checks
------

On the committed state, ``make equiv-top BUILD=build/toprtl THREADS=3`` proved the synthesized top of
run L equal to its RTL (``equiv: PASS``), and ``make floorplan-check BUILD=build/toprtl`` passed both
levels on run L's layout (``fences: PASS (17 fences holding 6113 registers, faults: )``). ``make
unit-top`` passed all 20 items. The port's new assertion on the queue bound failed, as it should, in a
scratch bench that pushed replies from all four banks in every cycle after a reset, and stayed quiet
before that reset from a random start.

``make mutants-top BUILD=build/toprtl THREADS=3`` ran on a clean copy of commit 1a7ec7e (789 s) and
stays open: 25 of 30 drawn mutants caught against the 26 needed, and the control draw passed. Two of
the five survivors swap equal copies, the bank's reply code word between the two halves of the die
(``reply_code[k / 2]``) and the rebase command between partitions (``cmd_new_out[k]``), so no bench
can catch them, but the tool did not prove them equal. The others are the AHB-Lite settle count's
bit 2, a partition's delta victim pointer, and the double-error flag of the SECDED check at port 1's
queue for bank 2, which the testbench's double-bit errors do not reach through that port and bank.

Not checked
-----------

Each row is one placement with one seed, and the rows B to K are not committed states. The partition's
views are those of 00:23, before the partition's own RTL changes of this session. The clock tree,
detailed routing, early sign-off and the scan shift were not run on these layouts, and the picture in
``doc/figures`` was not redrawn. The scratch query's figures were not cross-checked against the
reports beyond the worst path of each run.
