====================
Denovo-MIE interface
====================

Denovo-MIE is reached through the front-end and DRAM-scheduler ports of four
pseudo-channels, an AHB-Lite port for keys and configuration, and its clock,
reset and test pins. Each partition also talks to the top through message
ports, which are specified here as well, because the partition is hardened on
its own and its ports are timed and checked at its boundary. The design behind
these ports is described in *Denovo-MIE specification*.

Every signal is sampled and driven on the rising edge of ``clk_core``, except
the AHB-Lite port and the top's fabric-domain scan chain, which use
``clk_fabric``, and the two reset inputs. Widths come from the package
``mie_pkg``.


Top ports
=========

The four pseudo-channels have identical ports, named with their number ``k`` (0
to 3). ``fe<k>_*`` and ``dram<k>_*`` are wired straight to the ``fe_*`` and
``dram_*`` ports of partition ``u_pc<k>`` and behave exactly as described for
the partition.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.41 GHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock, 700 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - asynchronous
     - Fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode
   * - ``scan_in``
     - in
     - 34
     - both
     - Chain inputs. Bit ``8k+i`` is chain ``i`` of partition ``k``, bit 32 the
       top's core chain (``clk_core``), bit 33 its fabric chain
       (``clk_fabric``)
   * - ``scan_out``
     - out
     - 34
     - both
     - Chain outputs, in the order of ``scan_in``
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - Byte offset into the register map
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - Transfer type. NONSEQ (2) and SEQ (3) start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - Transfer size. Only 2 (a 32-bit word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - The bus's ready, high when the previous transfer ends
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - Low while this slave holds its transfer or is in reset, high otherwise.
       In reset it is high only in the second cycle of an ERROR response
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - Read data
   * - ``fe<k>_req_*``, ``fe<k>_rsp_*``
     - 
     -
     - core
     - Front-end port of pseudo-channel ``k``, as ``fe_*`` below
   * - ``dram<k>_req_*``, ``dram<k>_rsp_*``
     -
     -
     - core
     - DRAM port of pseudo-channel ``k``, as ``dram_*`` below


Partition ports
===============

All partition ports are on ``clk_core``. ``rst_core_n`` of the partition is the
output of the top's reset tree. The partition registers it at the pin and once
more for each unit, so its flops are reset synchronously two cycles after the
pin.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset tree
   * - ``pc_id``
     - in
     - 2
     - Pseudo-channel number, tied to k by the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains 0 to 7. In RTL ``scan_out`` is tied low
   * - ``fe_req_valid``
     - in
     - 1
     - A request transfer is offered
   * - ``fe_req_ready``
     - out
     - 1
     - The partition can take the transfer
   * - ``fe_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``fe_req_line``
     - in
     - 1
     - The transfer is a sector of a line command
   * - ``fe_req_addr``
     - in
     - 27
     - Sector address within the pseudo-channel
   * - ``fe_req_slot``
     - in
     - 6
     - Key slot of the request
   * - ``fe_req_wdata``
     - in
     - 256
     - Write data of the sector. Byte ``k`` is bits ``8k+7:8k``
   * - ``fe_req_mask``
     - in
     - 32
     - Byte ``k`` of the sector is written where bit ``k`` is 1
   * - ``fe_rsp_valid``
     - out
     - 1
     - A read return is offered
   * - ``fe_rsp_ready``
     - in
     - 1
     - The front end can take the return
   * - ``fe_rsp_rdata``
     - out
     - 256
     - Read data, zero when poisoned
   * - ``fe_rsp_poison``
     - out
     - 1
     - The read failed a check
   * - ``dram_req_valid``
     - out
     - 1
     - A DRAM request is offered
   * - ``dram_req_ready``
     - in
     - 1
     - The scheduler can take the request
   * - ``dram_req_write``
     - out
     - 1
     - 1 for a sector write, 0 for a sector read
   * - ``dram_req_addr``
     - out
     - 27
     - Sector address
   * - ``dram_req_wdata``
     - out
     - 256
     - Write data of the sector
   * - ``dram_req_sband``
     - out
     - 32
     - Side-band bits of the sector
   * - ``dram_rsp_valid``
     - in
     - 1
     - A read return is offered
   * - ``dram_rsp_ready``
     - out
     - 1
     - The partition can take the return
   * - ``dram_rsp_rdata``
     - in
     - 256
     - Read data of the sector
   * - ``dram_rsp_sband``
     - in
     - 32
     - Side-band bits of the sector
   * - ``ctr_req_valid``, ``ctr_req_ready``
     - out, in
     - 1, 1
     - Counter lookup handshake
   * - ``ctr_req_page``, ``ctr_req_entry``
     - out
     - 22, 5
     - Page to look up, and the tracker entry that waits for it
   * - ``ctr_rsp_valid``
     - in
     - 1
     - One-cycle counter reply, always taken
   * - ``ctr_rsp_page``, ``ctr_rsp_entry``, ``ctr_rsp_count``
     - in
     - 22, 5, 32
     - Page, entry and counter of the reply
   * - ``meta_req_valid``, ``meta_req_ready``
     - in, out
     - 1, 1
     - Backing-store request handshake from the top's bank of this number
   * - ``meta_req_write``, ``meta_req_index``, ``meta_req_data``
     - in
     - 1, 20, 39
     - Write or read, counter index (page >> 2), and the coded counter
   * - ``meta_rsp_valid``, ``meta_rsp_data``
     - out
     - 1, 39
     - One-cycle read return to the bank, in request order
   * - ``rebase_req_valid``, ``rebase_req_ready``, ``rebase_req_page``
     - out, in, out
     - 1, 1, 22
     - Rebase request for a page
   * - ``rebase_cmd_valid``, ``rebase_cmd_page``
     - in
     - 1, 22
     - One-cycle rebase command and its page
   * - ``rebase_cmd_old``, ``rebase_cmd_new``
     - in
     - 32, 32
     - Counter before and after the rebase
   * - ``rebase_done``
     - out
     - 1
     - One-cycle pulse when the partition has finished the page
   * - ``rebase_end_valid``, ``rebase_end_page``
     - in
     - 1, 22
     - One-cycle end message and its page
   * - ``rebase_end_count``, ``rebase_end_refused``
     - in
     - 32, 1
     - Counter in force after the end, and whether the rebase was refused
   * - ``key_valid``, ``key_ready``
     - in, out
     - 1, 1
     - Key-load handshake
   * - ``key_slot``, ``key_hpow``, ``key_cipher``
     - in
     - 6, 256, 128
     - Slot, key powers and cipher key
   * - ``cfg_enable``
     - in
     - 1
     - Front-end traffic is allowed
   * - ``cfg_meta_base``
     - in
     - 22
     - META_BASE, first page of the metadata region
   * - ``cfg_init_start``
     - in
     - 1
     - One-cycle pulse that starts the initialization walk
   * - ``stat_ready``
     - out
     - 1
     - Out of reset and the tag-clear walk has finished
   * - ``stat_init_done``
     - out
     - 1
     - The initialization walk has finished since the last core reset
   * - ``stat_meta_refused``
     - out
     - 1
     - One-cycle pulse for each refused front-end transfer into the
       metadata region
   * - ``stat_poison_stored``
     - out
     - 1
     - One-cycle pulse for each line stored with slot field 0xFF


Front-end port
==============

Transfers
---------

A request is transferred in a cycle in which ``fe_req_valid`` and
``fe_req_ready`` are both 1. While ``fe_req_valid`` is 1 and the transfer has
not happened, the front end must keep it at 1 and keep every field stable. It
must not wait for ``fe_req_ready`` before it raises ``fe_req_valid``. Returns
use ``fe_rsp_valid`` and ``fe_rsp_ready`` in the same way, and the partition
keeps a return and its fields stable until it is taken.

The address is a sector address within the pseudo-channel. A sector is 32 bytes
and a line is two sectors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Bits of ``fe_req_addr``
   * - Line
     - ``addr[26:1]`` (26 bits)
   * - Sector within the line
     - ``addr[0]``
   * - Page (4 KB, of which this pseudo-channel holds 16 lines)
     - ``addr[26:5]`` (22 bits)
   * - Line within the page
     - ``addr[4:1]``

The same page number names a page in all four pseudo-channels, and the four
share its counter.

Commands
--------

A command is either a single-sector command of one transfer or a line command
of two.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - ``line``
     - ``addr[0]``
     - Meaning
   * - 0
     - 0 or 1
     - Single-sector command on sector ``addr[0]``
   * - 1
     - 0
     - Sector 0 of a line command
   * - 1
     - 1
     - Sector 1 of the line command whose sector 0 was the previous accepted
       transfer. Otherwise a single-sector command on sector 1

A line command is exactly two consecutive accepted transfers: sector 0 and then
sector 1 of the same line, with equal ``write`` and ``slot`` and with ``line``
= 1 in both. The front end must not send anything else between them. Once
sector 0 has been accepted, the partition takes sector 1 into the same tracker
entry regardless of any rebase or key-load hold, and ``fe_req_ready`` can be 0
between the two only in cycles in which the front end offers no sector 1. The
partition starts a line command only when both transfers are in. If the
transfer after a sector 0 is not its sector 1, the sector 0 is carried out as a
single-sector command. If that transfer is itself a sector 0, ``fe_req_ready``
can be 0 when its sector 1 is offered.

A write is a full-line write when it is a line command and both masks are all
ones. The partition then writes both sectors without reading DRAM. Every other
write (a single-sector write, or a line command with any mask bit 0) is a
read-modify-write of the whole line: the partition reads the old line, checks
it, merges the new bytes where the mask is 1 and writes the whole line. A write
with an all-zero mask is a read-modify-write that changes no byte.

A read of either kind fetches the whole line, because the MAC covers both
sectors.

Returns
-------

Every accepted read transfer gives exactly one return, in acceptance order. A
line read therefore gives two, sector 0 and then sector 1. Writes give no
return. A return carries the data of the latest earlier-accepted write to the
line, merged byte by byte over the earlier writes, or else it is poisoned. A
poisoned return has ``fe_rsp_poison`` = 1 and ``fe_rsp_rdata`` = 0.

A return is poisoned when any of the following holds:

* the stored slot field is 64 or more, which includes 0xFF for a line stored
  poisoned,
* the stored slot field differs from ``fe_req_slot``,
* the slot ``fe_req_slot`` is not loaded,
* the recomputed MAC differs from the stored MAC,
* the address is in the metadata region.

Both returns of a line read carry the same poison, because the check covers the
whole line. A read on a slot that is not loaded, or into the metadata region,
is answered without a DRAM read. A line that has not been written since the
initialization walk returns whatever DRAM holds. It is poisoned unless its
contents carry a valid MAC by chance. Software must write a line before it
reads it.

Readiness
---------

``fe_req_ready`` is 0 while the partition is in reset, during its tag-clear
walk, and until ``cfg_enable`` is 1 and the initialization walk has finished
since the last core reset. Outside these times the partition can also hold it
at 0 for flow control, such as a full tracker or write-data queue, a key load
being offered, a held request at ingress (see Where requests meet), or a full
return path while ``fe_rsp_ready`` is 0. The exception is sector 1 of a line
command, as given above. ``fe_req_ready`` is driven from a register and does
not depend on ``fe_req_valid`` in the same cycle.


Stored line format
==================

The partition stores each line as two sectors with 32 side-band bits each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - Sector 0 side-band
     - ``MAC[31:0]``
   * - Sector 1 side-band
     - ``{slot_field[7:0], MAC[55:32]}``
   * - Slot field
     - The slot (0 to 63), or 0xFF for a line stored poisoned

The MAC of a line is computed from these quantities:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Definition
   * - Field
     - GF(2^64) with reduction ``x^64 + x^4 + x^3 + x + 1``. Bit ``i`` of a
       64-bit word is the coefficient of ``x^i``
   * - Key powers
     - ``hpow[63:0]`` = ``H``, ``hpow[127:64]`` = ``H^2``,
       ``hpow[191:128]`` = ``H^3``, ``hpow[255:192]`` = ``H^4``, as loaded.
       The hardware uses these words as given and does not check them
   * - Block
     - ``bj`` = ``data[64j+63:64j]`` of a sector, ``j`` = 0 to 3
   * - Sector sum
     - ``S = b0*H^4 xor b1*H^3 xor b2*H^2 xor b3*H``
   * - Line hash
     - ``T = S0*H^4 xor S1``, with ``S0`` from sector 0
   * - Cipher input
     - ``{line[25:0], version[31:0], slot[5:0]}``, the line in bits 63:38
   * - Cipher key
     - The slot's 128-bit cipher key XOR ``{126'b0, pc_id[1:0]}``
   * - Pad
     - PRINCE encryption of the cipher input with ``k0`` = ``key[127:64]``
       and ``k1`` = ``key[63:0]`` (standard PRINCE, 12 rounds with the
       reflection in the middle)
   * - MAC
     - ``T[55:0] xor pad[55:0]``
   * - Version
     - Page counter plus the line's delta, modulo 2^32

A write increments the line's delta and stores the line under the new version.
A read checks the line under the present version. The MAC bits of a line stored
with slot field 0xFF are not specified, because the slot field alone poisons
every read of it.


DRAM port
=========

Requests and returns use valid and ready in the same way as the front end. Each
request is one sector. A write carries 256 data bits and 32 side-band bits and
has no mask. A read is answered by one return with 256 data bits and 32
side-band bits. The scheduler must return reads in request order, with any
latency, and must keep request order per sector address, so that a read sent
after a write to the same sector returns that write's data. The partition may
send a read of a line right after a write to it.

The partition sends these requests:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Sectors
   * - Line read, read part of a read-modify-write, rebase read
     - Sector reads of both sectors of the line
   * - Line write, rebase write
     - Sector writes of both sectors with their side-band bits
   * - Delta fill and write-back
     - One delta sector (see Metadata region)
   * - Counter read and write for the top's bank
     - One counter sector
   * - Initialization walk
     - Writes of zero to every delta and counter sector of the region

Metadata requests (delta, counter and walk) win the partition's arbiter,
followed by line writes, then reads and read-modify-write reads. A line read is
sent only once its counter and delta are present, and metadata returns go
straight to their owner. A partition's returns therefore do not wait on another
partition.

The sustained sector rate holds while the DRAM read latency, from the cycle in
which a read is accepted to the cycle in which its return is accepted, is at
most about 210 cycles with one hash lane, as built, or about 29 cycles with
four. Beyond it the rate falls, and the results stay correct. The bound is
derived, and was measured, in *Denovo-MIE specification*, section Sizes and
margins. The sustained sector rate holds for full-line reads and writes whose
page counter and delta row are cached. Counter and delta misses and rebases
lower it.


Metadata region
===============

Layout
------

META_BASE is a page number, a multiple of 4 and at most 0x3D0000. Data pages
are the pages below it. A front-end address with ``addr[26:5]`` >= META_BASE is
in the metadata region. In every pseudo-channel the region starts at sector
META_BASE x 32 and holds META_BASE delta sectors and META_BASE / 4 counter
sectors.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Sector
     - Address
     - Content
   * - Delta sector of page p
     - META_BASE x 32 + p, in every pseudo-channel
     - Bits 63:0 are the page's delta row for this pseudo-channel's 16 lines
       (line ``i`` in bits ``4i+3:4i``). All other bits and the side-band
       are 0
   * - Counter sector of page p
     - META_BASE x 32 + META_BASE + (p >> 2), in pseudo-channel ``p[1:0]``
     - Bits 38:0 are ``{check[6:0], counter[31:0]}``. All other bits and the
       side-band are 0

The upper bound on META_BASE keeps the region inside the pseudo-channel,
because META_BASE x 33.25 sectors must not exceed 2^27.

Counter code
------------

The check bits form a SECDED (39,32) Hamming code in which the all-zero word is
a valid code word, so that zeroed memory reads as counter 0. Counter bit ``j``
sits at Hamming position ``POS[j]``, the positions from 3 to 38 that are not
powers of two, in ascending order (bit 0 at 3, bit 1 at 5, bit 2 at 6, up to
bit 31 at 38). Check bit ``i`` (0 to 5) is the XOR of the counter bits whose
position has bit ``i`` set. Check bit 6 is the XOR of the 32 counter bits and
check bits 0 to 5, which gives every code word even parity.

Every counter is a multiple of 16, because it starts at 0 from the walk and
grows by 16 a rebase. The refusal at 0xFFFF_FFF0 keeps every version below
2^32 only for such counters. A counter that is not a multiple of 16 (for
example 0xFFFF_FFEF, which would be rebased to 0xFFFF_FFFF) is outside this
specification, and a testbench that preloads counters must preload multiples
of 16.

A bank checks every counter sector that it reads. A word with a single-bit
error is corrected. A word that cannot be corrected (even parity with a nonzero
syndrome, or odd parity with a syndrome above 38) is taken as the rebase limit
0xFFFF_FFF0. The page's lines then read as poisoned, because their versions no
longer match, and the next rebase of the page is refused.

Initialization walk
-------------------

After power-up and after every core reset, software must run the initialization
walk and then load new keys in every slot that it uses. The walk starts on a
``cfg_init_start`` pulse, which is honoured once after each core reset and only
while ``cfg_enable`` is 0. Each partition then writes zero to every delta and
counter sector of its region, META_BASE + META_BASE / 4 sectors from META_BASE
x 32 upward, through its DRAM port. Once its last write has entered the DRAM
request queue, it raises ``stat_init_done``, which stays at 1 until the next
core reset. With META_BASE = 0 there is nothing to write, and
``stat_init_done`` rises at once. The walk takes at least META_BASE x 1.25
cycles, which is 3.5 ms at 1.41 GHz for the largest META_BASE.


Registers
=========

The AHB-Lite slave on ``clk_fabric`` takes aligned word accesses only. A
transfer with ``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]`` other than
0, gives ERROR, and so does an unmapped offset (0x028 to 0x03C, and 0x070
upward). ERROR is the two-cycle AHB response: ``ahb_hreadyout`` low with
``ahb_hresp`` = 1, then ``ahb_hreadyout`` high with ``ahb_hresp`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 12 42

   * - Offset
     - Name
     - Access
     - Domain
     - Bits
   * - 0x000
     - ID
     - RO
     - fabric
     - 0x4D49_4501
   * - 0x004
     - CTRL
     - RW
     - core
     - 0 ENABLE. 1 INIT, a write of 1 starts the initialization walk and it
       reads 0
   * - 0x008
     - STATUS
     - RO, bit 3 W1C
     - core
     - 0 CORE_READY (all partitions ready). 1 INIT_DONE (all four). 2
       KEY_BUSY (a key load not yet taken by all four). 3 REBASE_REFUSED
       (sticky)
   * - 0x00C
     - META_BASE
     - RW
     - core
     - 21:0
   * - 0x010
     - REFUSED_PAGE
     - RO
     - core
     - 21:0, page of the last refused rebase
   * - 0x014
     - META_REFUSED
     - RO
     - core
     - Refused front-end transfers into the metadata region, all partitions,
       saturating at 2^32-1
   * - 0x018
     - POISON_STORED
     - RO
     - core
     - Lines stored with slot field 0xFF, saturating at 2^32-1
   * - 0x01C
     - REBASES
     - RO
     - core
     - Completed rebases, saturating at 2^32-1
   * - 0x020
     - KEY_SLOT
     - RW
     - fabric
     - 5:0
   * - 0x024
     - KEY_LOAD
     - WO
     - core
     - Any write loads the staged key words into slot KEY_SLOT of all four
       partitions
   * - 0x040 to 0x05C
     - KEY_HPOW0 to KEY_HPOW7
     - RW
     - fabric
     - Word ``i`` is ``hpow[32i+31:32i]``
   * - 0x060 to 0x06C
     - KEY_CIPHER0 to KEY_CIPHER3
     - RW
     - fabric
     - Word ``i`` is ``cipher[32i+31:32i]``

The core registers reset to 0 with the core reset. KEY_SLOT and the key words
reset to 0 with the fabric reset and keep their values through a core reset.
Unused bits read as 0. A write to a read-only register or bit is ignored and
answered OKAY, and KEY_LOAD reads as 0. Fabric registers answer in one cycle,
and a read right behind a write to the same fabric register returns the written
data. A core register is reached through a four-phase request and acknowledge
handshake with two-flop synchronizers, and the transfer is held with
``ahb_hreadyout`` low until it completes. A KEY_LOAD write is held until all
four partitions have taken the key, so KEY_BUSY can be seen at 1 only after a
fabric reset has abandoned a KEY_LOAD transfer. A core-register access while
the core is in reset is answered with ERROR, and so is an access that was
waiting on the core when its reset was asserted. STATUS follows the partitions'
levels three cycles late, and the status counters follow their pulses five
cycles late, because each status pin passes three registers between its
partition and the core registers.

CTRL.ENABLE drives ``cfg_enable`` and META_BASE drives ``cfg_meta_base`` of
every partition. Software must write META_BASE only while ENABLE is 0 and
before the walk starts. A write of 1 to CTRL.INIT sends one ``cfg_init_start``
pulse to every partition. The walk starts only if ENABLE was 0 and stays 0 in
that write. Software must therefore write INIT and ENABLE in separate writes.


Partition-to-top messages
=========================

All messages are on ``clk_core``. A message with ready is transferred when
valid and ready are both 1, and its sender holds it until then. A message
without ready is a one-cycle pulse that the receiver always takes.

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 40

   * - Message
     - Direction
     - Fields
     - Rule
   * - Counter lookup
     - partition to top
     - page, entry
     - Valid and ready. Goes to bank ``page[1:0]``
   * - Counter reply
     - top to partition
     - page, entry, count
     - Exactly one for each accepted lookup, in any order. The partition
       drops a reply for which no entry waits
   * - Backing-store request
     - top bank b to partition b
     - write, index, data
     - Valid and ready. Reads or writes the counter sector at META_BASE x 32
       + META_BASE + index
   * - Backing-store return
     - partition b to bank b
     - data
     - One for each read, in request order
   * - Rebase request
     - partition to top
     - page
     - Valid and ready, once for each parked page
   * - Rebase command
     - top to all four
     - page, old, new
     - Pulse with old = C and new = C+16
   * - Rebase done
     - partition to top
     - none
     - Pulse when the partition has finished the commanded page
   * - Rebase end
     - top to all four
     - page, count, refused
     - Pulse. count = C+16 after a rebase, or C with refused = 1
   * - Key load
     - top to all four
     - slot, hpow, cipher
     - Valid stays at 1 until every partition has raised its own
       ``key_ready``. The top tracks which have taken it
   * - Configuration
     - top to all four
     - enable, meta base, init start
     - Levels, and a pulse for init start
   * - Status
     - partition to top
     - ready, init done, meta refused, poison stored
     - Levels, and pulses that the top counts

Metadata requests on a partition's DRAM port win its arbiter, so the top's
counter fills do not wait behind line traffic.


Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, any order is correct and the
testbench must accept every one.

Two requests to one line
------------------------

Requests to one line take effect in acceptance order. A read returns the data
of the latest write accepted before it, and a later write does not change it.
Two writes are applied in order, and the masked bytes of the later one win.
Sector 1 of a line command joins the entry of sector 0, even in the cycle right
after it. Pseudo-channels have separate address spaces, and requests on
different ports do not meet on a line.

Two requests to one page
------------------------

Different lines of one page have their own deltas and are independent. The
order in which their DRAM requests go out is free, and their returns still come
back in acceptance order. All four pseudo-channels share the page's counter
through one bank. The order in which the bank serves their lookups is free, and
lookups that queue for the page just read are answered from that read.

A request against a rebase
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When the request is accepted
     - Outcome
   * - Before the command, with a version
     - Finishes under its version, and the rebase agent waits for its DRAM
       operations before it reads the line
   * - Before the command, without a version
     - Left out of the drain. Takes the end message's count. Its version
       is C+16 plus the line's new delta
   * - In the ingress register at the command
     - Counts as new and is held
   * - In the resolve stage at the command, with its lookup resolving
     - The lookup is stopped, and the entry is left out as above
   * - During the rebase (new request to P)
     - Held at ingress until the end message, then served under C+16.
       Requests to other pages behind it wait too, because acceptance is in
       order
   * - After the end
     - Normal, under C+16 plus the line's delta
   * - The parked write that asked for the rebase
     - Stored after the end with delta 1, version C+17

A line that fails its check during the rebase is not written back and stays
poisoned. A line whose stored slot is not loaded fails its check. Counter
replies for P that arrive between the command and the end are ignored, and
lookups of P in the bank are held until the bank holds C+16. A second rebase
request for P, from this or another partition, that the top has taken before
the end message reaches that partition is merged into the rebase. A request
sent after the end is a new rebase. This includes a request that waited in its
partition's register while another partition's rebase of the page ran, which
costs the page 16 versions and is otherwise harmless. Rebases of different
pages are served one at a time, and the next starts only when all four
partitions have received the last end message. Their order is free.

Counter exhaustion
------------------

A rebase from a counter C >= 0xFFFF_FFF0 is refused. The top sends the end
message with count C and refused = 1 and no command, sets STATUS.REBASE_REFUSED
and REFUSED_PAGE, and does not count a rebase. Every parked write of P is
stored with slot field 0xFF and counted in POISON_STORED, and its line's delta
stays at 15. The partitions saw no command, so entries of P behind the parked
write then take their versions under C as usual. Later writes to lines of P
whose delta is below 15 are stored normally, and each later write to a line at
delta 15 asks again and is refused again.

Key load against traffic and the rebase agent
---------------------------------------------

While a key load is offered, a partition takes no new front-end transfer except
the transfer right after a sector 0 that it has taken. It takes the
load of slot s only in a cycle in which every accepted command has entered the
tracker, no tracker entry holds s and the rebase agent is idle. Requests
accepted before the load therefore finish under the old keys, and requests
accepted after it use the new keys. A line written under the old keys of s then
reads as poisoned unless the keys are equal. Traffic on other slots pauses at
ingress for the same time but is otherwise not affected. The rebase agent never
waits for a load. The four partitions take a load independently. For a while
some partitions may hold the new keys and others the old. KEY_LOAD completes
only when all four have taken it. A second KEY_LOAD cannot start before,
because the first holds the bus. A core reset during a load abandons it and
clears every loaded slot, and the KEY_LOAD transfer ends with ERROR.

Counter and delta misses
------------------------

A delta miss reads the page's delta sector through the partition's own DRAM
port and, if the victim is dirty, writes the victim's sector first. A counter
miss in bank b reads the counter sector through partition b's port. Fills
therefore cross between partitions when a pseudo-channel uses a page of another
bank. Because a line read goes out only after its counter and delta are
present, and metadata requests win the arbiter, crossed fills complete in any
order and no partition waits on another's line returns. The order of fills and
write-backs among partitions is free.

Metadata-region addresses
-------------------------

A front-end transfer into the metadata region pulses ``stat_meta_refused``
once. A write there is dropped. A read there returns poison with zero data, in
its place in the return order. A line command into the region counts twice.

Full-line write against holds
-----------------------------

A rebase or key-load hold can delay sector 0 of a line command but does not
split the command. Once sector 0 is accepted, sector 1 is taken regardless of
the hold, and the line stays a full-line write. An idle cycle between the two
sectors does not split it either.

Write on a slot that is not loaded
----------------------------------

A write on a slot that is not loaded is stored with slot field 0xFF and pulses
``stat_poison_stored``. A read-modify-write whose old line fails any poison
rule against the write's slot stores the merged line with slot field 0xFF and
pulses ``stat_poison_stored``.

Registers against traffic
-------------------------

Writing META_BASE or CTRL.ENABLE with traffic in flight is not supported.
KEY_SLOT and the key words can be written at any time. A load takes the words
as they are at the KEY_LOAD write.


Resets
======

Each reset is asserted asynchronously and released synchronously in its own
domain. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Resets the partitions and the top's core domain. Every request,
       return and message in flight is abandoned. The tags are cleared for
       256 cycles after release. The loaded-slot register, CTRL, META_BASE,
       STATUS, REFUSED_PAGE and the status counters are cleared, and
       ``stat_init_done`` falls. KEY_SLOT and the key words keep their
       values. Core-register accesses are answered with ERROR until the core
       is out of reset
   * - ``rst_fabric_n`` alone
     - Resets the AHB-Lite slave, which holds ``ahb_hreadyout`` at 0 while
       it is in reset, but in the second cycle of an ERROR. A transfer whose
       address phase the bus completes while the slave is in reset (on
       another slave's ready), at a fabric edge from the first after
       ``rst_fabric_n`` falls to the third after it rises, ends with that
       ERROR and has no effect, so software repeats it. One at the fourth
       edge or later is carried out, a register write or core access after
       the 8-cycle wait. KEY_SLOT and the key words are cleared to 0. The core keeps its state and traffic
       continues. A core-register access in progress is abandoned on the
       fabric side, and the core side finishes the access it has begun, a
       key load included, and lowers its acknowledge when it sees the
       request fall. A transfer that the reset cuts ends after it with OKAY
       and read data 0, whether or not it took effect. A KEY_LOAD cut by
       the reset either loads the slot and words that were staged for it or
       nothing, so software must stage and load that slot again. Every other
       slot keeps its keys
   * - Both
     - Everything above

The front end and the DRAM scheduler must drop their own outstanding transfers
with a core reset, because a partition that leaves reset has no record of reads
sent before it.

Minimum lengths
---------------

A reset must stay asserted while both clocks run, long enough for its
synchronizer, the reset tree and the handshake that it must clear. Neither
reset needs the other domain to be in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Rule
     - Minimum
   * - ``rst_core_n``
     - The core reset leaves its synchronizer 2 cycles after release and
       passes two tree levels at the top and two register stages in each
       partition. The top's core flops leave reset 4 cycles after
       ``rst_core_n`` rises, and the partitions' flops 6 cycles after. Each
       stage is a plain flop, so the tree delays the reset but keeps its
       length. The fabric side sees the core in reset through a two-flop
       synchronizer
     - 8 ``clk_core`` cycles and 3 ``clk_fabric`` cycles, whichever is
       longer
   * - ``rst_fabric_n``
     - The fabric logic leaves reset 3 cycles after release, then waits 8
       more before it starts a core access or takes a register write, so
       that an acknowledge still on its way from an access begun before the
       reset is never taken as the answer to a new one, and the core lands
       the key words of a cut KEY_LOAD before they clear
     - 4 ``clk_fabric`` cycles

Either clock can run at any frequency up to its rated one, in any phase, while
the fabric clock is at most three times as fast as the core clock. Up to that
ratio an acknowledge from an access cut by a fabric reset has passed the fabric
side's synchronizer before the 8-cycle wait ends, and the core has landed the
key words of a cut KEY_LOAD.

After ``rst_core_n`` is released, ``fe_req_ready`` stays 0 for the 6 cycles of
the synchronizer and the tree and then for the 256-cycle tag-clear walk, so
``stat_ready`` rises about 264 cycles after release, and STATUS.CORE_READY three
cycles after ``stat_ready``. ``dram_rsp_ready`` can be 1 once the partition has
left reset. A
core reset asserted during the walk starts it again after its release, so the
walk does not lengthen the minimum assertion but always follows it.
``fe_req_ready`` rises only after software has run the initialization walk and
set ENABLE. A core-register access can start 11 fabric cycles after
``rst_fabric_n`` rises.
