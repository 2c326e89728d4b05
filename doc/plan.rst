========================
Denovo-MIE specification
========================

Denovo-MIE checks the integrity of every 64-byte line that a GPU writes to or
reads from four HBM3E pseudo-channels. Each line carries a 56-bit Carter-Wegman
MAC and an 8-bit key slot field in the 64 side-band bits that ECC would
otherwise use. The block sits between the memory controller's front end and its
DRAM scheduler, one partition for each pseudo-channel, with a common top that
holds the page counters. It is built in ASAP7 for 1.41 GHz (709 ps).

The memory release used here withdraws the 2048x39 SRAM. The counter banks that
the first architecture placed on that shape are rebuilt on 256x256 SRAMs with
the same number of entries and the same check bits. The technology set-up
removes the 2048x39 views by script, and any reference to it fails to link.

This document is the plan of record. The ports, messages and registers that you
see from outside are specified in *Denovo-MIE interface*. The review of this
plan is kept in *Denovo-MIE design review*, and the chip team's notes are in
*Denovo-MIE integration notes*.


Operation
=========

On a write, the partition takes the line's data from the front end, gives the
line a new version, computes its MAC and sends both sectors to DRAM with the
MAC and the slot field in the side-band bits. On a read, it fetches both
sectors of the line, recomputes the MAC under the line's present version and
the requested slot's keys, and returns the data. If any check fails, the return
is poisoned and carries zero data.

The version of a line is a 32-bit page counter plus a 4-bit delta kept for each
line. Every write increments the line's delta, so a line is never stored twice
under one version. When a delta would pass 15, the page is rebased: its counter
advances by 16, every line of the page is checked and signed again under the
new counter, and all its deltas return to zero.

The MAC is the low 56 bits of a polynomial hash of the line's eight 64-bit
blocks in GF(2^64) under the slot's hash key ``H``, XORed with a pad. The pad
is the PRINCE encryption of the line address, the version and the slot under
the slot's cipher key, with ``pc_id`` XORed into the key so that the four
pseudo-channels do not share a pad even when their lines, versions and slots
are equal. The hash is computed as two sector sums, which the partition folds
into one, so that a swap of the two sectors changes it. The exact definitions
are in *Denovo-MIE interface*, section Stored line format.

Software loads the key powers ``H``, ``H^2``, ``H^3`` and ``H^4`` and the
cipher key of each of 64 slots over AHB-Lite. The hardware does not compute the
powers.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Name
   * - Top level, hardened as one GDS
     - ``mie_top``
   * - Partition, hardened once and placed four times
     - ``mie_pc`` (instances ``u_pc0`` to ``u_pc3``)
   * - Core clock, 1.41 GHz (709 ps)
     - ``clk_core``
   * - Fabric clock, 700 MHz (1,428 ps), asynchronous to the core
     - ``clk_fabric``
   * - Resets, active low
     - ``rst_core_n``, ``rst_fabric_n``
   * - Modes
     - ``func``, and ``shift`` (both clocks at 200 MHz, ``scan_en`` = 1)
   * - Front-end port of pseudo-channel k
     - ``fe<k>_*`` at the top, ``fe_*`` on the partition
   * - DRAM-scheduler port of pseudo-channel k
     - ``dram<k>_*`` at the top, ``dram_*`` on the partition
   * - AHB-Lite port on the fabric clock
     - ``ahb_*``
   * - Test ports
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - Partition-to-top ports
     - ``ctr_*``, ``meta_*``, ``rebase_*``, ``key_*``, ``cfg_*``, ``stat_*``
       and ``pc_id``
   * - Sign-off configurations
     - ``signoff/mie_pc.toml`` and ``signoff/mie_top.toml``, each including
       its locked limits

The partition has one set of views. All four copies are placed in orientation
N, because a mirrored copy would reverse the order of its south-edge pins. The
partition has one clock, ``clk_core``, and receives a reset that the top has
already synchronized. The top ties ``pc_id`` of partition k to k.

Sizing constants are in the package ``mie_pkg``. The one that you may change is
``HASH_LANES`` (1 to 4). The design is built with one lane, which gives one
sector every 4 cycles. The queues that follow the sector rate are sized from it
(see Sizes and margins).


Partition
=========

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Ingress
     - Input registers at the south edge, request decode, metadata-region
       check and line-command pairing.
   * - Pending-line tracker
     - 32 entries, one for each line in flight. A two-stage address match
       (compare, then resolve) orders each request behind older ones to the
       same line. The compare stage also checks the request that is in the
       resolve stage, so sector 1 of a line joins the entry of sector 0. The
       resolve stage drops the match bits of entries that retire in its cycle,
       including the entry that it allocates in that cycle, so that no entry
       waits for itself. A masked or single-sector write becomes a
       read-modify-write, and its new bytes are staged in the 64x256 at rows
       ``2e`` and ``2e+1`` for entry ``e``.
   * - Page-counter buffer
     - Four registered entries of recent page counters, so that a stream
       within one page asks the top once. A rebase command drops the page's
       entry. Only a reply that an entry waits for fills the buffer, and an
       entry whose lookup is unanswered is not reused until its reply
       arrives, so no bound on the reply latency is needed.
   * - Delta cache
     - 1,024 pages in 4 ways of 256 sets (set ``page[7:0]``, tag
       ``page[21:8]``). Data in four 256x64, way w in macro w, 16 deltas of 4
       bits a page. Tags in two 256x34, two ways a macro, 17 bits a way (14
       tag, valid, dirty, one spare). Round-robin replacement per set, in
       flops. Misses and dirty victims go to the metadata region through the
       partition's own DRAM port.
   * - Version
     - Page counter plus the line's delta, plus one on a write, 32 bits.
   * - Cipher
     - PRINCE, 12 rounds with the reflection in the middle, in 7 pipeline
       stages of about two rounds each. Its 64-bit output is the pad.
   * - Key store
     - Two 64x256, one row a slot. The first holds ``H`` to ``H^4``
       (``hpow[63:0]`` = ``H`` up to ``hpow[255:192]`` = ``H^4``). The second
       holds the cipher key in bits 127:0, and its upper half is unused
       because the release lists no 64x128. A load writes both rows in one
       cycle. A 64-bit flop register marks the loaded slots.
   * - Hash lanes
     - ``HASH_LANES`` GF(2^64) multipliers of two pipeline stages. Lane j
       takes block j of a sector times ``H^(4-j)``. With fewer lanes, each
       lane takes blocks in turn and accumulates.
   * - Fold
     - One more multiplier that forms ``T = S0*H^4 xor S1``.
   * - Write-data queue
     - A flop FIFO of 8 sectors a lane, rounded up to a power of two (8 at
       one lane), that holds full-line write data while its MAC is computed.
   * - Egress
     - DRAM request arbiter, side-band packing, read check and poison, and
       the front-end return registers at the south edge.
   * - Rebase agent
     - Re-signs the partition's 16 lines of a page under its new counter, with
       a line buffer of its own.
   * - Metadata agent
     - Reads and writes counter sectors in this pseudo-channel's metadata
       region for the top's bank of the same number.

Clock gates gate the hash lanes, the cipher stages and the write-data queue by
their valid bits.

Pipeline
--------

A request is registered at the pins, decoded and checked against the metadata
region in ingress. Ingress holds 4 + 2 x ``HASH_LANES`` transfers (6 at one
lane). It keeps two places free before it takes a sector 0 of a line command,
so that sector 1 always finds room whatever holds the command behind it, unless
that sector 0 came right after another sector 0. The
tracker then compares its line against all 32 entries and resolves the match in
the next cycle. A new line takes a free entry, and a request to a line in
flight is ordered behind the entry that holds it. Sector 1 of a line command
always joins the entry that sector 0 opened.

With an entry assigned, the partition looks up the page counter in its buffer
(and asks the top on a miss) and reads the line's delta from the delta cache. A
write increments the delta and writes the row back in its update cycle,
together with the dirty bit of the way. A row write still pending is forwarded
to a lookup of the same set, because the 256x64 has no write mask and a lookup
would otherwise read the old row.

Once the version is known, the cipher computes the pad. Full-line write data
enters the hash lanes at acceptance and waits in the write-data queue. When the
MAC is ready, the two sectors go to DRAM with the side-band bits. A read is
sent to DRAM only once its counter and delta are present. Its two returned
sectors pass through the hash lanes and the fold, and egress compares the
result with the stored MAC and slot field and returns the data in acceptance
order. While the front end takes no returns and the return buffer is full, the
checked line at the buffer's head moves into its entry's two staging rows,
which a read does not otherwise use, and is returned from there in its turn.
The DRAM returns behind it, among them the top's counter fills and the rebase
agent's reads, therefore never wait on the front end.

A read-modify-write first reads the old line and checks it under the write's
slot. The merged line is then hashed and stored under the new version. If the
old line fails its check, the merged line is stored with slot field 0xFF and
the event is counted, so that a line that once failed is never given a fresh
MAC. The MAC bits of a line stored with slot field 0xFF are not specified,
because the slot field alone poisons every read of it, and a testbench must
not compare them.

Some steps take a register of their own to keep wires and wide selects apart. A
DRAM request is registered once between the arbiter and the request queue at
the pins, and the queue's room counts that register, so every request reaches
DRAM a cycle later. The cipher feed copies both of the tracker's blocks and the
agent's block in every cycle and picks among them a cycle later. The return
check looks up the stored side-band and the entry's pad from the hash's output
tag a cycle before the hash result is registered. A delta miss forms the
victim's address a cycle after it reads the victim's tag, so every miss takes
one cycle more.

Delta-cache port
----------------

The delta cache has one port for the lookup and the update of a line. One
lookup and one update a line fit the sustained rate exactly at four lanes,
where a line takes two cycles. At one lane a line takes eight, and the port is
idle most of the time. A read hit therefore does not write its tag. A write hit
writes the tag, with its dirty bit set, in the same update cycle as the row,
and that tag write is forwarded to a later lookup of the set like a row write.
A fill or a victim write-back takes the port for its own cycles, and lookups
wait meanwhile.

Boundary registers and reset
----------------------------

Every input from the top is registered at the partition's north edge. The
rebase command and the rebase end are registered once more beside the tracker
and the rebase agent, which lie up to about 200 um from those pins, so the wire
across the partition has a cycle of its own. A counter reply keeps its single
register at the pins, because the tracker checks it against its entry a cycle
before it acts. It therefore also acts two cycles after its pins, so a reply
never acts after a command or an end that reached the pins after it. A second
reply register would delay every page's counter by a cycle, which took the
workload's rate over 4 cycles a sector (run record *Partition paths and reset
tree in RTL*). The status pulses and the backing-store replies leave through
one more register beside their pins. ``key_ready`` and ``stat_ready`` come from
copies of the load decision and of the walk flag that drive nothing but their
pins, so they change in the same cycle as the registers that the partition
itself reads.

The reset from the top is registered at its pin and then once for each unit
(ingress, key store, tracker, delta cache, write-data queue, metadata agent,
rebase agent, cipher feed, egress, returns, hash feed, and the boundary
registers themselves). Every flop of the partition therefore leaves reset in
the same cycle, two cycles after the partition's ``rst_core_n``, and each copy
reaches only its own unit's flops, in a cycle of its own. The minimum reset
length in *Denovo-MIE interface*, section Resets, counts both stages.


Top
===

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Crossbar
     - 4x4 between the partitions' ``ctr_*`` ports and bank ``page[1:0]``. A
       request runs from the partition's pin into an input register for that
       partition at the bank. Each bank arbitrates round-robin. A reply
       leaves the bank's output stage for a reply register of its half of
       the die, which stands with the queues of partition 1 (for partitions
       0 and 1) or partition 2 (for partitions 2 and 3), and enters the
       partition's queue for the bank, beside the partition. Each queue head
       is checked into a register beside the partition's pins, and a
       round-robin select among these four registers drives the pins.
   * - Counter banks
     - Four banks of 2,048 entries in 8 ways of 256 sets (set ``page[9:2]``,
       tag ``page[21:10]``). Tags in two 256x64, four 16-bit ways a macro (12
       tag, valid, dirty, two spare). Counters in two 256x256, four 39-bit
       entries a row (32-bit counter and 7 check bits), ways 0 to 3 in the
       first and 4 to 7 in the second. Replacement state is kept in flops.
   * - Backing store
     - Bank b fills and writes back through the ``meta_*`` port of partition
       b, from counter sectors in pseudo-channel b's metadata region.
   * - Rebase control
     - Serves one page at a time, merges requests for the same page and locks
       the page in its bank. Each partition's request is held beside it,
       where its end messages and done pulses arrive, and a copy of the held
       requests reaches the control a cycle later. The ready to each
       partition is a register beside it. The picked page passes two
       registers before it goes to the bank, which registers every operation
       beside it. The bank sends its counter as the stored code word, which
       is registered as it arrives, checked and corrected a cycle later and
       added to in the cycle after that. Done pulses and end messages pass a
       second register on their way to the control, which counts them. The
       command reaches each partition through three copies, the last beside
       it.
   * - AHB-Lite slave
     - Key words, configuration and status on the fabric clock. The key words
       are written twice, once for the core's key copies and once as a shadow
       beside the bus, from which they are read back.
   * - Crossing
     - A four-phase request and acknowledge handshake with two-flop
       synchronizers carries each core-register access to the core and its
       read data back.
   * - Key and configuration fan-out
     - Broadcasts a slot's keys to all four partitions and tracks which of
       them have taken it. The staged words cross into one landing register
       on the core clock. A cycle later they are in the copy beside
       partition 1, in a west register and in a middle register. The west
       register reaches the copy of partition 0 and the middle register that
       of partition 2 a cycle after that, and through a second register the
       middle one reaches the copy of partition 3 two cycles after that.
       Every register after the landing one follows its source in every
       cycle. The load is offered once all four copies hold the words.
       Configuration passes three registers on its way to each partition,
       and status three registers on its way back.

A bank reads the tags and counters of a set in the same cycle. A hit writes
nothing, which lets a bank take a lookup every cycle. Lookups of the page that
was just read are answered from that read, which matters when contiguous
streams in all four pseudo-channels enter the same page together. The 256x256
has no write mask, so a counter write reads the row first, and a bank has one
row update in flight at a time. A counter sector read from DRAM is checked by
its SECDED code on its way into the bank.

Rebase control takes one request from each partition at a time and picks among
them round-robin.

A port lets its partition have two lookups outstanding at each bank (the
credits). A reply frees its credit a cycle after it leaves its queue. A bank's
queue at a port therefore holds at most two replies and one end message, since
the next rebase starts only when all four partitions hold the end. An
assertion in the port checks the bound. The queue shifts toward its head, so
the head is always its first register. Every free place is written from the
reply wires in every cycle, so a reply's valid moves only the count and the
long wire drives no data enable. The banks send the stored code word. Each
queue head is checked and corrected on its way into a register of its own
beside the partition's pins, together with the round-robin select, and the
select among those four registers passes to the pins without a further
register. The partition takes its inputs early in its cycle, which leaves
room for the select there. At most one queue head of a port holds an end
message, since one rebase runs at a time, so the end message's fields are
registered beside their own pins from whichever head holds it, with no select.

A bank's lookup queues are its input registers. They shift toward their head
in the same way. Each takes the request wires into its first free place in
every cycle, and a lookup that reaches an empty queue is its head in the next
cycle. The bank offers the macros the set of the first
waiting lookup in round-robin order whether or not its page is locked, so the
lock compare stays off the address pins. A first lookup that is locked, or that
joins the read of its page, is passed over for that cycle, and nothing is
granted in it.


Rebase
======

Normal case
-----------

A write that would take a line's delta past 15 parks in its tracker entry, and
its partition sends ``rebase_req`` for page P once. Rebase control serves one
page at a time and merges into it every request for P that it has taken before
the end message reaches the requesting partition. It locks P in its bank, so
that lookups of P that arrive are held, and reads the counter C. It then
broadcasts ``rebase_cmd`` with the old counter C and the new counter C+16 to
all four partitions.

On the command, each partition does the following:

* New requests to P are held at ingress. A request still in the ingress
  register counts as new. A command that arrives in the cycle in which a
  lookup of P resolves stops that lookup, and the entry is left out. In the
  cycle of a command no entry of any page takes its version, so that the
  command's page compare stays off the version stage.
* The page-counter buffer drops P, and counter replies for P are ignored until
  the end message.
* Every entry of P that has no version yet is left out of the drain. It drops
  its counter, even one that a reply gave it before the command, and takes
  the end message's count later. Entries that already have a version finish
  normally.
* The rebase agent waits until no entry of P with a version has work
  outstanding. An entry has work outstanding from the moment it has a
  version, or is to be stored poisoned, until its DRAM write is sent and
  its read has returned, whether or not it has reached the DRAM port yet.
  The agent then reads each of the partition's 16 lines of P
  into its own line buffer and checks it under C plus the line's delta, with
  the keys of the line's stored slot. A line that passes is written back under
  C+16 with delta 0 and a new MAC. A line that fails is left unwritten and
  stays poisoned.
* The agent sets P's delta row to zero (dirty) and pulses ``rebase_done``.

When all four partitions have pulsed ``rebase_done``, rebase control writes
C+16 into the bank and broadcasts ``rebase_end`` with the count C+16. It then
unlocks P and only then answers the held lookups, with C+16. The next rebase
starts once all four partitions have received the end message, so that at most
one end message waits in any crossbar queue. Entries that were left out take
the count from the end message, and parked writes go on with delta 1 under
C+16.

Version order
-------------

A partition assigns versions in acceptance order. An entry gets its version
only after every older entry has one, and a parked write stops assignment
behind it until its page's rebase ends. This is the simplest form that keeps
the drain free of deadlock. The drain waits only for entries that have a
version, and those do not wait for the rebase. Entries without a version wait
for the end message, which carries the count that they need. No entry depends
on a counter reply that the command made it ignore.

The delta row is read and updated in the version stage, in acceptance order,
and only for an entry that gets its version there. An entry that is left out
of a rebase has not incremented the row, so the agent checks every line under
C plus a delta that matches DRAM.

Rebase requests
---------------

A partition has one rebase request register. A write that parks on a page
whose request is still waiting there shares it. A write that parks on another
page waits until the register is free. A request that still waits in the
register while another partition's rebase of the same page ends is sent
anyway. It costs one extra rebase of the page (16 versions) and is otherwise
harmless.

Refused rebase
--------------

A counter at or above ``0xFFFF_FFF0`` cannot advance by 16 without wrapping,
and a wrapped counter would let old copies of lines verify again. Rebase
control therefore refuses such a rebase. It sends ``rebase_end`` with the count
C and ``refused`` set and sends no command. It sets the sticky status bit
REBASE_REFUSED and records the page in REFUSED_PAGE. Each partition stores its
parked writes of P with slot field 0xFF and counts them as poisoned stores.
Software must treat the page as no longer writable under the present keys.


Key load
========

A key load carries slot s, its powers and its cipher key to all four partitions
at once. While the load is offered, a partition takes no new front-end transfer
except the transfer right after a sector 0 that it has taken. It takes the load
only when every accepted command has entered the tracker, no tracker entry holds s
and the rebase agent is idle, so that no line combines a pad under old keys
with a hash under new ones. All new transfers are held, not only those for s,
so that every request accepted before the load is already in the tracker, under
the old keys, when the load waits for the slot to drain. It then writes both
key rows in one cycle and marks s loaded. The rebase agent never waits for a
load, and the load and the rebase cannot wait on each other.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 24 20 11 11

   * - Role
     - Shape
     - Per level
     - Total
     - Size (um)
   * - Delta data
     - ``fakeram_256x64``
     - 4 a partition
     - 16
     - 16.72 x 42.0
   * - Delta tags
     - ``fakeram7_256x34``
     - 2 a partition
     - 8
     - 8.93 x 42.0
   * - Staging of partial writes and of line reads that the front end holds up
     - ``fakeram7_64x256``
     - 1 a partition
     - 4
     - 33.25 x 46.8
   * - Key powers and cipher key
     - ``fakeram7_64x256``
     - 2 a partition
     - 8
     - 33.25 x 46.8
   * - Counter tags
     - ``fakeram_256x64``
     - 2 a bank
     - 8
     - 16.72 x 42.0
   * - Counters
     - ``fakeram7_256x256``
     - 2 a bank
     - 8
     - 33.25 x 84.0

That makes 52 SRAMs, against 48 in the first architecture. Each withdrawn
2048x39 (2,048 entries of 39 bits, 20.33 x 166.6 um) becomes two 256x256 that
hold 256 sets of 8 ways, which is the same 2,048 entries with the same 7 check
bits. A 256x256 row holds four 39-bit entries in bits 155:0. The other 100 bits
are written as zero and not read. Because a row holds four ways, a counter
write must read the row first and write it whole.

Every SRAM is instantiated through a wrapper of its shape in ``rtl/lib``. The
simulation models read the old word on a write, and their output is undefined
after a cycle with ``ce`` low. The read latency is one cycle.

The SRAM views have a single typical corner, with an access time of 218 ps and
an address setup of 50 ps. Timing takes a 10% derate on them (240 ps and 55
ps). Every figure in this document that rests on these views is an estimate.


Counter-hit latency
===================

The specification's limit is 7 cycles from the partition's request register to
the counter in its input register, without contention. The plan used 6 and
kept one cycle for the placed design to take if a stage missed. The placed top
showed the reply select and the long wire back to the partition too slow for
one cycle, so a hit takes all 7. Every reply now goes straight into a queue at
its partition's port. The check of each queue head is the only logic after the
long wire, and the select among the checked heads shares the last cycle with
the partition's own input path.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Cycle
     - Register at its end
     - Work in the cycle
   * - 0
     - Partition request register
     - Page-counter buffer miss, request formed
   * - 1
     - Input register for this partition at the bank
     - Up to 735 um of wire, placed (estimate)
   * - 2
     - SRAM address latch
     - Round-robin offer and address select, ending at the SRAM pins
   * - 3
     - Bank output register
     - SRAM read (240 ps derated, estimate), tag compare of 8 ways, way select
   * - 4
     - Reply register of the half of the die, with the queues of
       partition 1 or 2
     - Up to about 400 um of wire from the bank (routed, estimate)
   * - 5
     - The partition's queue for this bank, beside the partition
     - Up to about 300 um of wire from the reply register (routed,
       estimate), and the queue write
   * - 6
     - Checked head of each bank's queue and the select, beside the
       partition's pins
     - SECDED check and correction of each queue head, round-robin select
   * - 7
     - Partition input register
     - Select among the four checked heads, pin to register

The SRAM read, the bank select and the long wires do not share a cycle. An
assertion in the RTL holds every uncontended hit within 7 cycles and prints
each timed lookup, and the project's script takes the longest hit from the log.
All 12 runs of the testbench were built with the simulator on the RTL of the
run record *Top setup paths in RTL*, and every run passed. The script read their
logs together (``FIGURE counter_hit_cycles 7``). Of the 867 uncontended hits,
856 took 7 cycles and 11 took 6. Each of the 11 stood in the log beside another
partition's lookup of the same page, whose read it joined, so it skipped the
address cycle. Under contention a hit took up to 12 cycles, and in the
``workload`` run every hit took 7.


Clocks, resets and test
=======================

``clk_core`` enters at the middle of the north edge. A trunk at the top feeds
each partition's clock pin, at the middle of the partition's north edge, and
the banks. The top's registers are balanced to the partition's insertion delay
as its timing view states it, and the crossbar registers above the partitions
must lie within the partition's port skew. ``clk_fabric`` reaches only the
AHB-Lite slave and its side of the handshake.

The top's SRAMs hang on the register tree, each behind a buffer of its own. After
the global route, the registers and SRAMs at either end of the worst paths are
clocked up to 60 ps earlier or later, by half the difference between their input
and output slacks, so that the banks' tag reads and counter writes share the
slack of the paths around them (run record *Clock skew on purpose at the top*).

Each reset is asserted asynchronously and released synchronously by a
``mie_reset_sync`` in its own domain. The core reset reaches the partitions and
the banks through a tree of plain flops with two levels, a trunk flop and one
flop beside each destination, and inside ``mie_pc`` it is a synchronous reset.
All other flops have a synchronous reset or none, because the ASAP7 scan flop
has no asynchronous reset. The minimum reset lengths that follow from the
synchronizers, the tree and the handshake are given in *Denovo-MIE interface*,
section Resets.

After a core reset, the partitions clear the delta tags and the top clears the
counter tags, one set a cycle for 256 cycles, with ``fe_req_ready`` at 0. The
loaded-slot register is cleared. A core reset alone therefore discards the
cached metadata and the keys. The counters and deltas in DRAM are no longer
trusted either, because cached updates were lost, so software must run the
initialization walk again and load new keys.

Scan chains stay inside one clock domain and are stitched in layout, and in RTL
``scan_out`` is tied low. Each partition has 8 chains of balanced length (3,437
or 3,438 flops each in the run record *Partition pin channels and density*).
The top has one chain for each domain, so its two chains follow the size of
their domains (12,966 core and 474 fabric flops in the floorplan check of the
committed top placement of *Top fences and crossbar layers*).
``scan_en`` drives the test enable of every clock gate. In the ``shift`` mode
both clocks run at 200 MHz.


Floorplan
=========

The outline is about 5:1, with the four partitions in a row along the south
edge and the top's logic and counter banks in a band above them. The first two
subsections derive the outline from the cell estimate of the requirements and
the macro sizes, and the third redoes it from synthesis and placement.

The outlines that the 63% starting utilization gave at RTL freeze (commit
31fb9cd) are goals on the die area from then on: 303.264 x 136.350 um
(41,350 um2) for ``mie_pc`` and 1,262.304 x 268.380 um (338,777 um2) for
``mie_top``. Sign-off holds each level to them, so closure works inside these
outlines and does not grow them.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,808.96
   * - ``fakeram7_256x34``
     - 2
     - 8.93 x 42.0
     - 750.12
   * - ``fakeram7_64x256``
     - 3
     - 33.25 x 46.8
     - 4,668.30
   * - Total
     - 9
     -
     - 8,227.38

The estimate of 70,000 cells at about 0.176 um2 a cell gives 12,300 um2 of
cells. At 63% starting utilization, counting cells and macros against the core
area, a partition needs (12,300 + 8,227) / 0.63 = 32,583 um2. The partition is
272 x 121 um (32,912 um2), which puts the estimate at 62.4%.

The macros stand along the north edge of the partition, grouped by unit, with
their pins (left edge, M4) facing open rows. Neighbours are mirrored so that
two share one pin channel of about 6 um. The row is 4 x 16.72 + 2 x 8.93 + 3 x
33.25 = 184.5 um of macros, plus five pin channels (30 um) and 2 um halos
between groups (8 um), which is 222.5 um of the 272 um. The tallest macro with
its halo takes 48.8 um of the 121 um height. The key store is placed nearest
the hash lanes and the cipher.

The input and output registers sit in a band along the south edge. The hash
lanes and the fold sit in the middle, because every lane takes front-end write
data from the west half and DRAM read data from the east half.

Band and die
------------

The band holds the 84 um tall 256x256 with 2 um halos north and south (88 um)
and a 16 um logic strip along the partitions' north edges for the crossbar
registers that face each partition (104 um). A further 2 um along the north
edge holds the AHB-Lite and test pins and their input cells, which makes the
band 106 um tall.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Arithmetic
   * - Die width
     - 4 x 272 + 3 x 12 = 1,124 um of partitions and channels, plus 4.5 um at
       the west and east ends, so 1,133 um
   * - Die height
     - 121 + 106 = 227 um
   * - Aspect ratio
     - 1,133 / 227 = 4.99
   * - Die area
     - 257,191 um2
   * - Top macros
     - 8 x 2,793.0 + 8 x 702.24 = 27,962 um2
   * - Top cells
     - 30,000 x 0.176 = 5,280 um2 (estimate)

The band is sized by the macro height, not by the top's logic, which fills
about a quarter of it. The counter banks stand in the band, bank 0 to 3 west
to east, each with its logic beside its macros, and the row is centred on the
partitions' counter-request pins, 90 um west of the die's middle, so that the
two longest request ways, partition 0 to bank 3 and partition 3 to bank 0,
are about equal. The crossbar
registers for each partition sit in the logic strip right above its ``ctr_*``
pins. This bounds the longest crossbar wire to about 620 um, against about 880
um with each bank above its own partition. The AHB-Lite pins, the fabric-domain
logic and the test pins are on the north edge.

Redone from synthesis and placement
-----------------------------------

The first synthesis (run record *First synthesis of both levels*) gave the
partition 136,442 cells and 28,749 um2 at one lane, of which 8,035 um2 are the
SRAMs by their Liberty area, so 20,714 um2 of logic. That is against 70,000
cells and 12,300 um2 in the estimate. Most of the difference is flops, chiefly
in the write-data queue, the tracker and the return path, and the queues were
then sized from the lane count. The top gave 46,022 cells and 6,470 um2 of
logic with the partitions as black boxes.

The floorplan script sizes the partition from its netlist at 63% and keeps the
272 : 121 shape. The top's script stacks the band on the row of partitions and
widens the die to 5 : 1 where the row is narrower. The committed placement of
both levels (run record *Top fences and crossbar layers*, section Committed
state) read a partition netlist of 106,626 cells and gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Arithmetic
   * - Partition
     - 299.376 x 134.730 um at 63% starting utilization
   * - Band
     - 2 + 84 + 2 (macro and halos) + 42 (logic strip) + 2 (north margin) =
       132 um, which the row step makes 132.03 um
   * - Die height
     - 134.73 + 132.03 = 266.76 um
   * - Row of partitions
     - 4 x 299.376 + 3 x 11.664 (the 12 um channel on the placement step)
       + 2 x 4.32 (edge margins) = 1,241.1 um
   * - Die width
     - 1,254.528 um, the width of a 5:1 outline on a 116 um band (5 x 250.83 um
       on the 0.432 um step), which is wider than the row
   * - Aspect ratio
     - 1,254.528 / 266.76 = 4.70
   * - Band use
     - 27,962 um2 of macros and 14,626 um2 of routed top cells in 1,254.5 x
       132.0 um (26%)

In the partition, the pin channel between two mirrored macros is widened by
0.01 um for each pin that faces it, where that gives more than 6 um. The
staging memory and the cipher-key memory face each other with 521 pins each,
so their channel is 10.8 um, and the channel of the key powers and the first
delta memory is 6.9 um. The macro row is then 222.2 um of the 299.4 um, and
the placement density target is 0.70. In the run record *Partition pin channels
and density* these two changes took the share of the partition over routing
capacity from 12.3% to 8.1% and its worst slack with route wires from -123 to
-96 ps on one netlist (one placement each). A hot spot of up to 136% stays at
the cipher memory's pin edge.

The logic strip is 42 um rather than the 16 um derived above. Over the
partitions the top has only M7, which runs north to south, so every east to
west wire of the top passes through the strip or, on M6 alone, over the
macros. At 16 um the strip overflowed in placement. At 26 um the detailed
router could not route it, and the global router found 8 to 9% of the die,
nearly all of it the strip between x 300 and 870 um, asking for more than
detailed routing can fill (run record *Top routed in a taller band*). At
42 um that share is 4.7%, and the top routes with no violation, as it does
at 50 um. The die keeps
the width of the 5:1 outline that the 116 um band gave, so it grows in height
only, and the channels between the partitions stay 11.664 um. With the row about 117 um longer than in the
first outline, the longest crossbar path, from partition 0's ``ctr_req_page``
pin to bank 3's input register, spans 735 um in the placed top (run record
*Top fences and crossbar layers*, first netlist). That is within the 800 um
that the requirements allow for.

Placement alone does not keep the crossbar stages above their partitions.
Without fences the placer pulls them and the banks' reply registers toward the
middle of the die, and exclusive fences around whole stages made the placed top
slower by 140 ps or more (run record *Top fences and crossbar layers*). The
top's layout therefore holds every register that faces a partition with an
inclusive fence, which other logic may share, in the lowest 8 um of the strip
over the pins that it faces: the counter replies, the rebase messages with the
partition's own rebase request, and the configuration and status copies. Each
port's bank queues stand in the strip above its counter replies, up to 60 um to
either side of those pins and 24 um above the partition, so the long wire from
the banks ends in the queues and the select after them is short. The reply
registers of the banks, the middle registers of the key words and the
configuration, and the rebase command's first copies are left to the placer.

A further fence holds the AHB-Lite slave's control, read data and shadow key
registers under its pins on the north edge, because its read select comes late
from the address pins. The staged key words stay out of it, since with them
the fence drew the partitions' key copies off their pins.

With the replies queued at the ports (run record *Top crossbar replies queued
at the ports*), the placed top's worst setup slack went from -252.6 to
-220.5 ps and its total negative slack from -325,596 to -62,942 ps by the
placement estimate, against the RTL before the change, placed on the same
partition views with the fences of that time. With the global route's wires
the worst slack went from -523.0 to -541.1 ps and the total from -856,175 to
-635,950 ps, and no gcell edge came out short of tracks, against 9. Each
placement leaves a different group of registers stretched across the die,
which moves the worst slack by 100 to 300 ps from run to run, and the placed
top still misses the stage's goal.

No net of the top is held to a range of layers. When the nets whose pins
spanned more than 300 um were held to M6 and M7, as DR-13 asks of the
crossbar, the range passed to every buffer that repair put on them, 14,933
nets in all, which could run east to west on M6 alone. The global router saw
no overflow on M6, while the detailed router left most of its shorts there.
The global router chooses each net's layers by its resistance. Every figure
here rests on typical-only SRAM views and is an estimate.

Pins
----

The partitions sit flush with the south edge, and their south-edge pins are the
top's pins. They run in the order that both neighbours expect: pseudo-channel 0
to 3 from west to east, and within each the front-end port and then the DRAM
port, bits ascending. That is 584 front-end and 608 DRAM pins, which is 1,192 a
pseudo-channel and 4,768 on the south edge. The partition's other 800 pins and
its clock are on its north edge, facing the top's logic strip.


Power grid
==========

Signals use M1 to M6 in the partition and M1 to M7 at the top. M8 and M9 carry
power only. The partition's grid has M1 and M2 rails and ends on M6 straps,
which are its supply pins. In the band, the top has M1 and M2 rails, M5 and M6
straps, and M5 grids over the SRAMs, whose supply pins are on M4. These join M7
at the V6 cut pitch that the platform needs. M7 to M9 cover the whole die. The
bumps feed M9 at points spread across each bump pad on wide M8 and M9 straps,
and a 50 um bump pitch is assumed until integration gives the map. The top's
grid step writes its feed points for the sign-off drop analysis, 375 on VDD
and 456 on VSS for the 268.38 um tall die of the CI rehearsal on commit
31fb9cd (run record *CI with routing at both levels*), where the taller band
gives VSS a sixth row of pads. The partition's abstract gives each M6 supply
strap in pieces of the top's M7 pitch, because the drop analysis draws a
block's current at the centre of each pin shape it is given, and one-piece
straps put all of a partition's current on one column. Sign-off then reads
1.28% on VDD and 1.89% on VSS at the top (run record *Combining the top's
timing changes*).

The static drop limit of 3% of the supply is split between the levels, because
the partition's drop adds to the top's. The top takes 2.2% (13.86 mV at 0.63 V)
and the partition 0.8% (5.04 mV), because the top's SRAM cluster and long
straps carry most of the current. The split was first 2.5% and 0.5%. The first
full pass measured 1.91% at the top (VSS, at the band's tag SRAMs, in the whole
run on 7410435) and 0.48% in the partition (VSS, in its whole run on 2ac961d),
and a partition routed with margins on its straight-wired ports read 0.548%
(run record *Straight-wired ports at the top*). The split moved by 0.3 points
from the top to the partition: the top keeps 0.29 points over its measured
drop (about 15% of it) and the partition gets 0.25 points over the margined
reading (about 45% of it), which leaves room for those margins and for the
partition's SRAM clock buffers at the end of its top row, where its worst
point lies. The sum stays 3%. For the check, each SRAM counts as 3 mW and
each 256x256 as 6 mW, which gives 180 mW of SRAM power in the block (108 mW in
the partitions, 72 mW at the top).


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``clk_core``
     - 709 ps
   * - ``clk_fabric``
     - 1,428 ps, asynchronous to ``clk_core``
   * - Shift mode
     - 5,000 ps on both clocks
   * - Uncertainty
     - 21 ps setup, 8 ps hold
   * - Derate
     - 5% on-chip variation, plus 10% on SRAM views
   * - Corners
     - SS at 0.63 V and 100 C for setup and hold, FF for hold
   * - Front-end port delay
     - 285 ps in and out
   * - DRAM-scheduler port delay
     - 320 ps in and out
   * - AHB-Lite port delay
     - 715 ps in and out, on ``clk_fabric``
   * - Threshold voltage
     - SLVT at most 28% of cells, LVT unrestricted

After the port delay and the uncertainty, a front-end input has 403 ps and a
DRAM input 368 ps to reach its first register. Both ports are therefore
registered at the pins.

The top wires these ports straight to the partition's pins, with no cell
between, and times them from the mean clock arrival at its own registers. The
partition times them from the mean arrival at its own registers. At the top,
the clock paths to the reference and to the partition's registers are about
twice as long as in the partition alone, and no common-path credit is given on
a port delay, so the 5% derates take about twice as much. The partition's
registers also sit some picoseconds away from the top's mean. The partition's
constraints therefore add a margin to each straight-wired port, in each
direction, that covers what the top loses against the partition alone.

.. list-table:: Straight-wired ports at the top less the partition alone
   (sign-off's slack check on the routed top of commit 7410435 and on its
   partition, worst of each group, ps)
   :header-rows: 1

   * - Partition
     - Inputs, setup SS
     - Inputs, hold FF
     - Outputs, setup SS
     - Outputs, hold FF
   * - ``u_pc0``
     - 33.4
     - 24.2
     - 8.4
     - -2.8
   * - ``u_pc1``
     - 12.4
     - 34.1
     - 31.6
     - -12.0
   * - ``u_pc2``
     - 14.5
     - 31.6
     - 29.1
     - -9.9
   * - ``u_pc3``
     - 28.5
     - 25.6
     - 13.9
     - -4.1

A positive figure is a loss. The inputs lose 46 to 58 ps of setup and hold
together, and the outputs 6 to 20 ps, and the split between setup and hold
moves with each partition's clock offset. The margins cover the worst loss in
each column: 35 ps of setup and 35 ps of hold on the inputs, 35 ps of setup on
the outputs, and 10 ps of hold on the outputs, which lose none. The partition's
inputs then carry -max 355 ps and -min -35 ps at the DRAM port (320 ps and
-35 ps at the front end), and its outputs -max 355 ps and -min -10 ps. These
only tighten the specification's budgets.

The partition-to-top ports are registered on both sides. The partition's
constraints split the cycle between its register at the pin and the top's
register:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partition ports
     - Top's share
     - Delay
   * - ``ctr_req_*`` outputs
     - 71%
     - 503 ps
   * - the other ``ctr_*``, ``meta_*``, ``rebase_*``, ``key_*``, ``cfg_*``,
       ``stat_*``, ``pc_id``
     - 60%
     - 425 ps
   * - ``rst_core_n``
     - 25%
     - 177 ps
   * - ``scan_en``, ``test_mode``
     - 30%
     - 213 ps
   * - ``scan_in``, ``scan_out`` in the ``shift`` mode
     - 30%
     - 213 ps
   * - ``scan_in``, ``scan_out`` in the ``func`` mode
     - 10%
     - 71 ps

The 60% is the most that the top can be given, because on the placed top the
partition took up to 308 ps of the cycle at these pins (run record *Port
budgets against the placed top*). In that run the top's registers for these
pins lay up to 796 um away and its side took up to 635 ps, so the misses of
``ctr_req_*``, ``stat_*``, ``rebase_req_ready`` and ``meta_req_index`` need
registers near the partition's pins at the top and cannot be closed by any
split of the budget. In that run the partition's registers behind ``key_ready``
and ``stat_ready`` lay about 175 um from their pins. Each pin now has a
register copy of its own that drives nothing else (section Boundary registers
and reset). In the run record *Partition paths and reset tree in RTL* the
placer put the ``key_ready`` copy 77 um from its pin, against 151 um before,
but left the ``stat_ready`` copy beside the walk flag, 137 um away. The counter
replies take the far budget, because the top places their registers up to 322
um from the pins rather than in the strip above them. The reset keeps 25%. It
needed that while it reached every flop of the partition without a register,
which took 456 of the 511 ps left to it. It now ends at one register beside its
pin, so the same 60% as the other ports would do, but the constraints have not
been changed. In the ``func`` mode the chains carry no data, and their ports
have 10% only because sign-off asks for a delay above zero on every port in
every mode.

The counter requests' outputs give the top 71%. Each bank's lookup reads the
head of the requesting partition's queue in the cycle that writes it, so the
head stands by the bank, and the request from the farthest partition crosses
most of the die in that cycle. With 60% the top missed by 51 ps there, and the
partition, which met the 206 ps left to it, now drives these pins about 45 ps
sooner (run record *Counter requests across the top*). The top still misses on
these paths.

The partition's timing views carry its derates in their setup and hold arcs
and none in their clock-to-output arcs, and the top derates only cell and net
delays, so a path through a partition takes the 5% once.

Paths between the two clocks pass only through the two-flop synchronizers of
the handshake.

Each stage before detailed routing times estimated wires, and the top's repairs
act on those estimates. Signal wires are estimated at M5's values, where the
top's long nets run, and the global route stage's repairs time the placement's
estimate, because the global routes put the top's clock tree about 100 ps later
at FF than extraction does (run record *Wire values at the top*). The last few
misses are fixed on the routed layout, timed on its extracted wires (run record
*Routed fixes at the top*). The worst setup slack of the top at each stage,
against the routed figure, on the layout of commit 3541d2f:

.. list-table:: Top's setup WNS at SS by stage (ps)
   :header-rows: 1

   * - Stage
     - Wires
     - Clocks
     - WNS
   * - Placement, after repair
     - estimated, M5's values
     - ideal
     - -234.1
   * - Clock tree, after repair
     - estimated, M5's values
     - estimated tree
     - -33.2
   * - Global route, after repair
     - estimated, M5's values
     - estimated tree
     - +1.6
   * - Detailed route, filled
     - extracted
     - routed tree
     - +12.2
   * - ECO stage, the flow's reports
     - extracted
     - routed tree
     - +21.1
   * - Sign-off's slack check
     - its own extraction
     - routed tree
     - +2.5

The placement figure has ideal clocks and so no skew on purpose. Sign-off reads
the crossbar's paths up to 26 ps slower than the flow, which the ECO stage's
25 ps target covers. On the RTL of commit 06ce133, with its mended return path
and key staging, the top reads -36.6 ps after the global route and -51.1 ps in
the flow's reports, after the ECO stage's fixes and two repair rounds on the
routed layout, and is not closed (run record *Held front-end returns and a cut
KEY_LOAD*).


Sizes and margins
=================

Lane count
----------

The requirements expected one lane to take about a third off the partition. The
first synthesis (run record *First synthesis of both levels*, lane trials at
commit 4682f34) gave 136,442 cells at one lane and 153,463 at four, about 11%
less, because most of the cells are flops whose number does not follow the
lanes. One lane came nearest the cell estimate, so the design uses one lane and
the sizes below follow from it.

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Size
     - Rule
     - One lane
     - Four lanes
   * - Line time (cycles)
     - 8 / ``HASH_LANES``
     - 8
     - 2
   * - Tracker window (cycles)
     - 32 entries x line time
     - 256
     - 64
   * - Ingress queue (transfers)
     - 4 + 2 x ``HASH_LANES``
     - 6
     - 12
   * - Write-data queue (sectors)
     - 8 x ``HASH_LANES``, rounded up to a power of two
     - 8
     - 32
   * - Return buffer (lines)
     - 4 up to two lanes, else 8
     - 4
     - 8

Tracker depth
-------------

By Little's law, 32 entries cover 32 line times from acceptance to the end of a
line's check. That is 256 cycles at one lane and 64 cycles at four.

DRAM read latency bound
-----------------------

A read holds its entry for its fixed pipeline cycles plus the DRAM read latency
L, and it retires when its return leaves for the front end. The sector rate
holds while that sum stays within the tracker window and the return buffer
keeps up. At four lanes the plan put the fixed part at about 24 cycles, of
which 6 are the wait for the counter before the read goes out, which gives a
bound of about 40 cycles.

The tracker's RTL states the bound. A line read holds its entry for the DRAM
read latency plus about 46 cycles with one lane, or 35 with four, against a
window of 256 or 64 cycles. The sustained rate therefore holds up to a read
latency of about 210 cycles with one lane and about 29 with four. The
four-lane fixed part is thus 11 cycles longer than the plan's 24.

The bound was also measured. The testbench's workload run (``+test=workload``)
was built with the DRAM model's fixed latency, 24 cycles in the committed
testbench, set instead from a plusarg, and run once for each latency below. The
one-lane table comes from commit 4448149. The four-lane table comes from commit
13723da with ``HASH_LANES`` set to 4 in a copy of the package.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - DRAM read latency (cycles)
     - ``FIGURE cycles_per_sector``, one lane
   * - 0
     - 3.9636
   * - 24
     - 3.9924
   * - 48
     - 4.0254
   * - 96
     - 4.0913
   * - 160
     - 4.1793
   * - 200
     - 4.2342
   * - 216
     - 4.2562
   * - 224
     - 4.3386
   * - 240
     - 4.5034
   * - 256
     - 4.6683

At one lane the figure rises by about 0.0014 a cycle up to 216 cycles. That
slope is the pass changes of the workload, in which the first reads after the
writes wait out the latency once. Above 216 it rises by about 0.01 a cycle,
because the tracker is full. The measurement therefore agrees with the bound
of about 210 cycles. Note that the workload's own figure passes the goal of
4.0 only up to about 29 cycles, because of the pass changes, so the workload
must keep its DRAM latency of 24 cycles. Every run passed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - DRAM read latency (cycles)
     - ``FIGURE cycles_per_sector``, four lanes
   * - 0
     - 1.0240
   * - 16
     - 1.0440
   * - 24
     - 1.0549
   * - 28
     - 1.0618
   * - 32
     - 1.0968
   * - 36
     - 1.1401
   * - 40
     - 1.1813
   * - 48
     - 1.2637
   * - 64
     - 1.4286

At four lanes the figure rises in the same way up to 28 cycles and by about
0.01 a cycle from 32, because the tracker is full, which agrees with the bound
of about 29 cycles. An earlier measurement at commit 5d07e1e, before registers
were added at the partition's boundary, put the knee at 34 cycles. The
four-lane figure misses the goal of 1.0 at every latency, by 2.4% at zero
latency and by 5.5% at the workload's 24 cycles, so four lanes would not meet
the sector rate on the present RTL. Every run of both tables passed.

Write-data queue
----------------

A full-line write holds its data from acceptance until its MAC is ready and its
first sector goes to DRAM. That takes about 20 cycles with a counter hit
(ingress and match, counter and delta, version, 7 cipher stages, MAC and
request). By Little's law the queue needs 20 x ``HASH_LANES`` / 4 sectors,
which is 5 at one lane and 20 at four. The queue holds 8 and 32, which covers
32 cycles in both cases and leaves 12 cycles for counter contention, such as
four streams entering one bank's page together. The depth must be checked
against the worst counter delay that the workload run measures. In that run,
built at commit 0b3f18a as in Counter-hit latency, every hit took 7 cycles and
the longest lookup, a miss, took 46 cycles. That is more than the queue
covers, so a counter miss can hold acceptance back for a while, but the run's
``FIGURE cycles_per_sector`` was still 3.9952, within the goal of 4.0.

Page-counter buffer
-------------------

Four entries let each of four interleaved streams within different pages keep
its counter. A stream within one page asks the top once a page, which is one
lookup every 32 sectors.


Verification
============

The reference model computes the MAC and the expected front-end returns of one
partition, including rebases and a core reset. The self-checking testbench
drives all four pseudo-channels of ``mie_top`` with DRAM models and an AHB-Lite
master, compares every return and every line written to DRAM with its own
model, and selects one run with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - Sustained full-line writes and reads that hit, all four streams in
       step. Prints ``FIGURE cycles_per_sector`` and ``FIGURE hash_lanes``
   * - ``order``
     - Same-line and same-page order, back-to-back line writes, and
       read-modify-writes
   * - ``rebase``
     - Delta overflow under traffic, overflows in several pages, and refused
       rebases
   * - ``rebase_race``
     - Lookups of a page in flight when another partition's rebase command
       for it arrives, swept over the offsets around the command
   * - ``miss``
     - Counter and delta misses, crossed fills and dirty evictions of both
       caches
   * - ``poison``
     - Swapped lines, bit flips, wrong and unloaded slots, bad slot fields
       and the metadata region
   * - ``keys``
     - Key loads while traffic uses the same slot
   * - ``stress``
     - Back-pressure on every ready and gaps in the DRAM returns
   * - ``reset_core``
     - The core reset alone in mid-traffic
   * - ``reset_fabric``
     - The fabric reset alone in each cycle of a core-register transfer and
       of a KEY_LOAD, and the first transfer of each kind at each fabric edge
       from two before the release to twelve after it, on another slave's
       ready
   * - ``reset_both``
     - Both resets together from random points
   * - ``findings``
     - The protocol models' findings M1 and P1 as directed cases, with split
       line commands, a key load offered while a page of that slot is
       rebased, and counter sectors read with a single flipped bit in each of
       the 39 code positions in every bank, or with two

The mutant check draws faults into a netlist of the design and runs the
testbench against each. It catches 26 of 30 mutants at both levels, and 17
(partition) and 18 (top) of the 20 drawn in control logic, in the CI rehearsals
with routing (run record *CI with routing at both levels*). At the top, the
testbench preloads counters with scattered bits, makes counter replies wait in
every port's queue, steps the rebase count exactly and reads counters with two
flipped bits through every port. Of the top's surviving mutants, the settle
count's bit 2, the delta victim pointer's bit 1 and the copies of the bank's
reply code and the rebase command's new count cannot change what is seen at a
port or register, by reading of the RTL; no proof was run. The survivors of
the control draw (the staging write enable and the hash feed's select during
a key load) change only timing that no check measures.

Protocol models
---------------

The rebase protocol and the tracker are model-checked in Murphi, at the
smallest sizes at which requests collide. The message model holds two
partitions, two pages in two banks whose counter fills cross between the
partitions, rebase control and an in-order DRAM queue in each partition. A
delta of 0 to 1 and a step of 2 stand in for 0 to 15 and 16, so that the first
rebase of a page is granted and the next refused. The pipeline model holds one
partition cycle by cycle: ingress, the compare and resolve stages with the
resolve-stage bypass, two tracker entries, the page-counter buffer, and a
single-ported delta cache of one set with its forwarding. Both treat a
message that a state does not expect as an error, and both check ownership
of the lock, line data, strictly rising versions of each line, lost deltas,
order within a line and deadlock. The models' own description (*Protocol
models*) lists what each leaves out to stay within five minutes. Chiefly the
message model has no masked writes, key loads or resets, and the pipeline
model has no line data, MACs or key-load holds.

The decisions that the models forced are stated in this document where the
design is described: the work that the drain waits for, the counters that
left-out entries drop, reply handling in the page-counter buffer, the rebase
request register, the delta update at version assignment, a command during a
lookup, the match bits of retiring entries, and sector 1 of a line command.
The models also rely on every counter being a multiple of 16, which
*Denovo-MIE interface* states. Their two findings, M1 and P1, are entered in
*Denovo-MIE design review*, and the testbench's ``findings`` run repeats each
as a directed case.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Model run
     - Result
   * - Both models, commit 849c582, two threads (the models' own record)
     - No error found. Message model 8,545,824 states in 93 s, pipeline model
       18,079,065 states in 171 s
   * - Message model as first committed (4235b0f), one thread, run for this
       document
     - No error found. 8,862,572 states and 35,166,418 rules fired in 191 s

Each finding of the plan review and each further case is mapped to its run in
*Denovo-MIE design review*. The counter-hit limit is held by an assertion in
the top's RTL and measured from the simulation log by the project's own script.

Risks
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Answer
   * - About 4,768 south-edge pins whose order ignores the lanes' bit slices
     - Registers at the pins, lanes in the middle, one cycle to cross the
       partition
   * - A 32-entry address match on every request
     - Compare and resolve in separate stages
   * - Bank mux and long crossbar wire after a slow SRAM read
     - Banks clustered in the middle, registers at both ends, the SRAM read in
       a cycle of its own
   * - The counter-hit path now takes all 7 allowed cycles
     - No stage can be added to it. A path that still misses must be mended
       by placement or logic within its cycle
   * - Rebase racing with requests, counter replies and buffer fills
     - The rebase protocol above, model-checked before its RTL
   * - One delta-cache port for the lookup and the update of a line
     - Hits write no tag, pending row writes are forwarded
   * - SRAM timing rests on a single typical view
     - 10% derate, and every figure that rests on it is marked as an estimate
   * - The partition came out at 136,442 cells in the first synthesis and
       106,626 in the netlist of the committed placement, against the 70,000 estimated, and near the
       110,000 cells of one level that a whole sign-off run fits on this
       machine
     - One lane, queues sized from the lane count, and the outline redone
       from synthesis. The flop count (write-data queue, tracker, return
       path) is the first place to cut further
   * - Neither level meets timing when placed. The worst setup slack is
       -66.6 ps in the partition (run record *Partition pin channels and
       density*) and -317.7 ps at the top (run record *Top fences for the
       crossbar's replies*) by the placement estimate, and -113.2 and
       -619.9 ps with the global route's wires
     - The run records list the worst paths by start and end register. At the
       top these are a port's queue for a bank, the crossbar's stage
       registers, the rebase unit and the configuration copies, which need
       shorter wires or logic within their cycle
