========================
Denovo-MIE design review
========================

The plan review read the plan against the requirements and worked concrete
cases through it. Each finding below was shown with a failing case, and each
was fixed in the plan that *Denovo-MIE specification* now describes. No
requirement was relaxed. The last column names the testbench run
(``+test=NAME``), model or sign-off check that covers the finding. A finding
counts as closed only when that run passes. The present state of each run is
recorded in the project's run table. For this document all 12 testbench runs
were built with the simulator at commit 0b3f18a and run once each, and every
one passed. Later commits were not run here.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 15 27 8 26 18

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pseudo-channels share a pad
     - Line 0x1230 is written in all four pseudo-channels under one counter,
       slot and delta, and the pads are then equal. A line swapped between two
       pseudo-channels in DRAM passes, and the XOR of two MACs leaks ``H``
     - serious
     - ``pc_id``, tied by the top, is XORed into the cipher key
     - ``+test=poison`` (swap between two DRAM models, expects poison), and
       the reference model's pad check
   * - DR-2
     - Rebase waits for the write that caused it
     - A write parks on delta 15 and asks for a rebase. A drain of every older
       entry of the page waits for that write, which waits for the new
       counter, and the page stays locked
     - serious
     - Parked writes and entries behind them are left out of the drain, a
       request in ingress counts as new, the agent has its own line buffer,
       requests for one page merge, parked writes go on with delta 1 under
       C+16
     - Message model, ``+test=rebase`` (overflow while all four
       pseudo-channels stream into the page)
   * - DR-3
     - Counter replies in flight at the rebase
     - A lookup for P leaves one cycle before the bank locks P. Its reply is
       discarded and the read waits forever, or it asks again, gets C, and a
       later write reuses version C+1
     - serious
     - The command carries C and C+16, replies for P are ignored until the
       end, held lookups are answered after the bank holds C+16, orphan
       replies are dropped
     - Message model, ``+test=rebase_race`` (lookups in flight at the
       command, swept over the offsets around it)
   * - DR-4
     - Address match misses the request one stage ahead
     - Sector 1 of a line is compared while sector 0 is still being
       resolved and takes a second entry. Both become read-modify-writes, the
       later one restores the old sector 0, and the lanes see eight sectors
       a line, so the rate falls to a quarter
     - serious
     - The compare stage also checks the request in the resolve stage, so
       sector 1 joins sector 0's entry
     - Pipeline model, ``+test=order`` (back-to-back full-line writes),
       ``+test=workload`` (sector rate)
   * - DR-5
     - In-order DRAM returns deadlock across partitions
     - Pseudo-channels 0 and 1 each read a page of the other's bank, and
       both counters miss. Each fill return is queued behind a line read
       that waits for the other fill
     - serious
     - A line read goes out only with its counter and delta present,
       metadata requests win the arbiter, metadata returns go to their owner
     - Message model, ``+test=miss`` (crossed counter misses)
   * - DR-6
     - A failing line gets a fresh MAC
     - A bit flips in DRAM in line 0x1231. A masked write or a rebase reads
       it, fails, merges and writes it back with a valid MAC. Corrupted
       data later reads without poison
     - serious
     - A failing read-modify-write stores slot field 0xFF, a rebase leaves a
       failing line unwritten, both are counted, memory is initialized with
       full-line writes
     - ``+test=poison`` (bit flip, then a masked write and then a rebase,
       each expecting poison)
   * - DR-7
     - Page counter wraps
     - A line written again and again rebases every 16 writes. After 2^28
       rebases the counter passes 0xFFFF_FFF0, wraps to 0, and old copies of
       lines verify again
     - serious
     - A rebase from C >= 0xFFFF_FFF0 is refused, the write is stored with
       slot field 0xFF, a sticky status bit and the page are reported
     - ``+test=rebase`` (counter preloaded near the top in the DRAM model's
       metadata region)
   * - DR-8
     - No SRAM is reset
     - The first lookup after power-up reads X tags. A fill request and
       the poison of a read on an unloaded slot are X. A core reset in
       mid-traffic leaves random valid and dirty bits
     - serious
     - Tags are cleared set by set after a core reset with ``fe_req_ready``
       at 0, a flop register marks loaded slots, a core reset discards
       cached metadata and keys
     - Four-state simulation after reset, ``+test=reset_core``,
       ``+test=reset_fabric``, ``+test=reset_both``
   * - DR-9
     - Key load between a line's pad and its hash
     - A read on slot 5 takes its pad when its version is known and its hash
       about 40 cycles later. A load of slot 5 in between mixes old and new
       keys
     - minor
     - A load of slot s waits until no entry holds s, and new requests for s
       wait meanwhile
     - ``+test=keys`` (load during traffic on that slot)
   * - DR-10
     - Row writes without a mask lose delta updates
     - In a write stream through one page, line n+1 reads the row before
       line n's update lands and writes it back with line n's old delta, so
       line n reads poisoned and its next write reuses a version. The bank
       has the same race between a fill and a rebase write
     - serious under a write stream
     - A pending row write is forwarded to a lookup of the same set, and a
       bank has one row update in flight at a time
     - Pipeline model, ``+test=order`` (write stream within one page)
   * - DR-11
     - The top's share of the IR drop was too small
     - The SRAMs draw 180 mW, and one feed point a bump gives about 3.2% at
       the top against a 2% share
     - serious
     - Feed points spread across each bump pad on wide M8 and M9 straps, the
       3% split as 2.5% at the top and 0.5% in the partition, later
       moved to 2.2% and 0.8% (plan, *Power grid*)
     - Sign-off ``ir`` check at both levels
   * - DR-12
     - A page change in all four streams misses the sector rate
     - Contiguous streams enter page P+1 together, and four lookups reach one
       bank at once. With a tag write on each hit the fourth waits 6 cycles,
       which costs 1.06 cycles a sector
     - serious
     - Hits write nothing, a bank answers every queued lookup of the page it
       just read, the write-data queue is sized from the measured delay
     - ``+test=workload`` with contiguous streams, its cycles-per-sector
       figure and the sign-off sector-rate goal
   * - DR-13
     - The bank's first cycle was too full
     - Clock to output, 620 um of wire, arbitration, fan-out to four macros
       and SRAM setup came to 591 to 729 ps against 709 ps
     - minor
     - The request goes from the pin into a register for that partition at
       the bank, and arbitration takes the next cycle. The crossbar was also
       held to M6 and M7, but that left its long nets one east-west layer and
       stopped the top's detailed route, so the router now picks their layers
     - Sign-off ``slack`` check at SS, and the latency assertion in the RTL
   * - DR-14
     - Halos did not fit the band or the partition's macro row
     - The band left 8 um around the 84 um macro against a 10 um default
       halo, and nine 10 um halos made a 274 um macro row in a 260 um
       partition
     - minor
     - Halos of 2 um north and south, common 6 um pin channels between
       mirrored neighbours, a 16 um logic strip, die of about 1,133 x 227 um
     - Floorplan check script, sign-off ``placement`` check
   * - DR-15
     - The top's grid did not reach its cells or SRAMs
     - The band's SRAMs have supply pins only on M4 and its cells sit on M1
       rails. A grid of M7 to M9 alone leaves them unconnected
     - minor
     - M1 and M2 rails, M5 and M6 straps and M5 macro grids in the band,
       joined to M7 at the V6 cut pitch
     - Sign-off ``grid`` check, and the flow's check for unconnected supplies

Further cases
=============

The following cases were found by reading the plan after the review. Each
changed the design as shown.

.. list-table::
   :header-rows: 1
   :widths: 7 37 34 22

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - A write hit never set the dirty bit of its delta tag, so the updated
       deltas were lost when the way was evicted
     - The tag is written with dirty set in the update cycle and forwarded
       like a row write
     - ``+test=miss``
   * - R2-2
     - The drain deadlocked with in-order read returns and the write-data
       queue, because an older entry without a version could block one that
       the drain waited for
     - Versions are assigned in acceptance order, and every entry without a
       version is left out of the drain
     - Message model, ``+test=rebase``
   * - R2-3
     - A full-line write could be split between its sectors by a rebase or
       key-load hold, or by an idle cycle, and became two read-modify-writes
     - The line command, in which sector 1 is always accepted into the entry
       of sector 0
     - ``+test=rebase``, ``+test=keys``
   * - R2-4
     - Counters and deltas in DRAM had no start value, and a core reset
       rolled them back to older values
     - The initialization walk after power-up and every core reset,
       followed by new keys
     - The bring-up of every run, which checks the walk's writes in DRAM,
       and ``+test=reset_core``
   * - R2-5
     - An entry behind a parked write could lose its counter reply, which
       the command had made the partition ignore
     - The end message carries C+16, and left-out entries take it
     - Message model, ``+test=rebase``
   * - R2-6
     - A key load could change a slot's keys while the rebase agent was
       re-signing a line of that slot
     - A load waits until the agent is idle, and the agent never waits for a
       load
     - ``+test=keys``, ``+test=findings`` (a load of the slot of a page's
       lines offered while a write of another slot rebases the page, at six
       offsets)

Model findings
==============

The protocol models found two further cases while they were written. Each
changed the design as shown, and each now has a directed case in the
testbench's ``findings`` run.

.. list-table::
   :header-rows: 1
   :widths: 7 37 30 26

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - M1
     - Two partitions overflow one page. The second one's request waits at
       the top, the rebase ends, and the first partition writes the line again
       at once and parks a second write while the first request still waits
     - One rebase request register a partition, used in common by writes
       that park on its page. A write that parks on another page waits for the
       register
     - Message model, ``+test=findings`` (pseudo-channels 1 and 0 overflow
       one page 0 to 168 cycles apart while rebase control serves another
       page, then pseudo-channel 0 parks on a second page and writes its line
       again at once, in eight rounds)
   * - P1
     - A read sits in the resolve stage ordered behind an older read of its
       line. The older one retires, and in that cycle the resolve stage gives
       its entry to the new read, which then waits for itself
     - The resolve stage drops the match bits of retiring entries, including
       the entry that it allocates in that cycle
     - Pipeline model, ``+test=findings`` (one line read back to back in
       all four pseudo-channels through a full tracker, with returns and
       then DRAM requests held back)

Changes after the review
========================

These changes to the plan were made during implementation. Each is described
in *Denovo-MIE specification*. They have not had a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - One hash lane instead of four, with the ingress queue, write-data
       queue and return buffer sized from the lane count
     - The first synthesis gave 153,463 cells a partition at four lanes and
       136,442 at one. One lane came nearest the cell estimate and the
       110,000 cells that one sign-off run fits on this machine
     - ``+test=workload`` and the sign-off sector-rate goal at one lane
   * - A 42 um logic strip instead of 16 um, which makes the band 132 um and
       the outline 4.70 : 1
     - The 16 um strip overflowed in placement, because the top has only
       north-to-south M7 over the partitions, and at 26 um the top's detailed
       route stopped with over 487,000 violations in the strip (run record
       *Top routed in a taller band*)
     - Floorplan check script, placement and routing runs
   * - While a key load is offered, every new front-end transfer is held,
       not only those for the loaded slot
     - Every request accepted before the load must be in the tracker, under
       the old keys, when the load waits for the slot to drain
     - ``+test=keys``
   * - A second register for each counter reply beside the partition's pins,
       so that an uncontended hit takes 7 cycles instead of 6
     - The placed top showed the reply select and its long wire too slow for
       one cycle (-340 ps by the placement estimate)
     - Latency assertion in the RTL, the project's latency script, placed
       timing
   * - Pin channels between mirrored macros in the partition widened by
       0.01 um for each pin that faces them, where that gives more than 6 um,
       and a placement density of 0.70
     - The channel of the staging and cipher-key memories carries 1,042 wires,
       and 12.3% of the partition was over routing capacity with 6 um
       channels
     - Floorplan check script, placement runs
   * - The top's registers that face a partition are held by inclusive
       fences over its pins: the counter replies, the rebase messages and
       request, the configuration and status copies, and the port's bank
       queues in the strip above them. The AHB-Lite slave's control and read
       registers are held under its pins
     - Without fences the placer pulled them toward the middle of the die,
       and exclusive fences around whole stages were 140 ps or more slower
     - Floorplan check script (its fences item), placement runs, placed
       timing
   * - Every counter reply enters a queue for its bank at the partition's
       port, and a round-robin select among the four queue heads loads the
       register beside the pins. A queue has a place more than it can hold
       and takes the reply wires in every cycle. The banks send the stored
       code word, which the port checks, through a reply register for each
       half of the die. A hit still takes 7 cycles
     - The push decision, the select over four banks and the long wire
       shared one cycle, -317.7 ps by the placement estimate (run record
       *Top fences for the crossbar's replies*)
     - Latency assertion in the RTL, the project's latency script, the
       port's queue-bound assertion, ``+test=stress``, placed timing
   * - A bank offers the macros the set of the first waiting lookup whether
       or not its page is locked, passes over a locked one for a cycle, and
       registers each rebase operation beside it. Its small queues take their
       input in every cycle
     - The lock compare, the grant and the queue pushes stood on the path to
       the SRAM address pins and the queue enables
     - ``+test=rebase``, ``+test=rebase_race``, ``+test=findings``, placed
       timing
   * - Configuration and status pass three registers, the key copy of
       partition 3 a second middle register and the rebase command three
       copies. Each partition's rebase request is held beside it, and the
       AHB-Lite slave reads the key words back from a shadow copy
     - Their one-cycle paths still crossed up to a millimetre of the placed
       top
     - ``+test=rebase``, ``+test=keys``, ``+test=reset_core``, placed
       timing
   * - Rebase control, key words, configuration and status take a register
       beside each partition
     - Their one-cycle paths crossed 484 to 729 um of the placed top
     - ``+test=rebase``, ``+test=keys``, placed timing
   * - A checked line read that the front end does not take moves from the
       return buffer into its entry's staging rows while the buffer is full,
       and is returned from there in its turn
     - Every DRAM return of a partition passed through the return buffer in
       request order, so a front end that took no returns held up the top's
       counter fills and the rebase agent's reads behind its line reads, and
       with them the commands of every other partition that used that bank or
       page
     - ``+test=findings`` (port 3 holds its returns while port 0 looks up
       a counter of bank 3 and while it rebases a page that port 3 reads),
       and ``+test=stress`` and ``+test=findings``, whose front ends take
       returns in 8 to 50% of cycles
   * - KEY_SLOT and the staged key words clear with the fabric reset
     - They read as zero after it, and a key load cut by the reset is
       repeated by software
     - ``+test=reset_fabric``, ``+test=reset_both``
   * - The words that the core lands stay still through a fabric reset and
       take the bus's copy, which the reset clears at once, when the wait for
       core requests ends
     - A reset that met a KEY_LOAD as its request rose cleared them before
       the core landed them, which loaded slot 0 with all-zero keys
     - ``+test=reset_fabric`` (a fabric reset in each cycle of a KEY_LOAD,
       and at four points of the cycles around the request's rise)
   * - A transfer whose address phase the bus completes while the AHB-Lite
       slave is in reset ends with ERROR, in the reset, and has no effect
     - The slave dropped it, held the data phase until it left reset and
       then answered OKAY, so a KEY_SLOT write was lost and the KEY_LOAD
       after it loaded slot 0 with the new words. It keeps no record of a
       transfer through its reset, which would start it with an undefined
       one at power-up
     - ``+test=reset_fabric`` (the first KEY_SLOT write, ID read, META_BASE
       read, CTRL write and KEY_LOAD at each fabric edge from two before the
       release to twelve after it, with the bus's ready from another slave)
