=============================
Denovo-MIE integration notes
=============================

Denovo-MIE is delivered as one hardened block, ``mie_top``, that contains four
copies of the hardened partition ``mie_pc``. You place it between the memory
controller's front end and its DRAM scheduler for four HBM3E pseudo-channels.
The GPU carries 64 instances. The ports and registers are specified in
*Denovo-MIE interface*, and the design in *Denovo-MIE specification*.


Views
=====

The hand-off holds the following views for each level. Only those of
``mie_top`` are needed to place the block. Those of ``mie_pc`` are handed over
so that the partition can be timed flat inside the top.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - The layout, with the partitions and SRAMs merged in
   * - LEF
     - Abstract with the outline, pins and obstructions
   * - Liberty
     - Timing models at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF)
   * - Netlist
     - The final gate netlist
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes

The hand-off also contains the technology set-up script that removes the
withdrawn 2048x39 views (``flow/setup/setup_platform.sh``). ``make handoff``
collects the views into ``build/handoff/mie_pc`` and ``build/handoff/mie_top``
with a manifest of their checksums. The SRAM views have a typical corner only,
and every timing figure that involves an SRAM is an estimate until the memory
release ships slow and fast views.

Rebanked counter shapes
-----------------------

Each counter bank keeps the 2,048 entries of 39 bits (a 32-bit counter and 7
check bits) that the withdrawn 2048x39 held, on two 256x256 macros with four
entries a row, ways 0 to 3 in the first and 4 to 7 in the second. Its tags are
in two 256x64 macros. The read stage runs from the macro's clock through its
read data into the bank's first register. ``make sram-read`` reports the worst
read-stage slack of each shape at SS from the routed layout with its extracted
wires. On the routed top of the CI rehearsal on commit 31fb9cd (run record *CI
with routing at both levels*) it gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - Shape
     - Macros
     - Read-stage slack
     - Worst path
   * - 256x256, counters
     - 8
     - +114.2 ps
     - read data through the way select into the SECDED code register
       (``g_bank[2].u_bank.sc_code``)
   * - 256x64, tags
     - 8
     - -88.2 ps
     - read data through the tag compare and the miss decision into the
       count of the bank's miss queue (``g_bank[3].u_bank.u_slot.count``)

The tag read stage is among the top's open setup misses.

Placement
=========

The block is 1,262.304 x 268.380 um at RTL freeze (commit 31fb9cd), as derived
in *Denovo-MIE specification*, section Floorplan. The outline follows the
partition's synthesized area, so a later RTL change can move it. It must be placed in orientation N. A
mirrored block would reverse the order of the south-edge pins, which both
neighbours rely on. The front end and the DRAM scheduler abut the south edge.
Signals inside the block use M1 to M7, and M8 and M9 carry its power, so no
layer is left for chip signals over the block.


Pins
====

Every wide interface is on the south edge, in this order from west to east:

#. pseudo-channel 0, front-end port then DRAM port,
#. pseudo-channel 1, likewise,
#. pseudo-channel 2, likewise,
#. pseudo-channel 3, likewise.

Within each pseudo-channel, the signals follow in this order, each bus with its
bits ascending:

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Port
     - Signals in order
     - Pins
   * - Front end
     - ``req_valid``, ``req_ready``, ``req_write``, ``req_line``,
       ``req_addr[26:0]``, ``req_slot[5:0]``, ``req_wdata[255:0]``,
       ``req_mask[31:0]``, ``rsp_valid``, ``rsp_ready``,
       ``rsp_rdata[255:0]``, ``rsp_poison``
     - 584
   * - DRAM
     - ``req_valid``, ``req_ready``, ``req_write``, ``req_addr[26:0]``,
       ``req_wdata[255:0]``, ``req_sband[31:0]``, ``rsp_valid``,
       ``rsp_ready``, ``rsp_rdata[255:0]``, ``rsp_sband[31:0]``
     - 608

That is 1,192 pins a pseudo-channel and 4,768 on the south edge. Each
partition's pins lie directly below the partition, and the south edge of the
top is made of the four partitions' own south edges.

The AHB-Lite port, ``clk_core``, ``clk_fabric``, both resets and the test ports
are on the north edge. ``clk_core`` is at the middle of the north edge. The
AHB-Lite pins and the other test pins stand between about 16% and 29% of the
die width from the west corner, just west of the counter banks, so that the
slave's logic sits under them. The scan pins of the partitions' chains
(``scan_in`` and ``scan_out`` bits 0 to 31) stand above their own partitions.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Frequency
     - Notes
   * - ``clk_core``
     - 1.41 GHz (709 ps)
     - All front-end and DRAM ports. The block's own tree starts at the
       north-edge pin, and its insertion delay is in the Liberty view
   * - ``clk_fabric``
     - 700 MHz (1,428 ps)
     - AHB-Lite only, asynchronous to ``clk_core``
   * - Both in ``shift``
     - 200 MHz
     - With ``scan_en`` at 1

The block was timed with these external delays, which your side of each
interface must meet: 285 ps for the front end, 320 ps for the DRAM scheduler
and 715 ps for AHB-Lite, in both directions, measured from the clock at the
block's pin. In the ``shift`` mode the test ports were timed with 213 ps,
which is 30% of the functional period and well inside the 5,000 ps of the
mode. Uncertainty was 21 ps for setup and 8 ps for hold.


Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted
asynchronously. Each is released synchronously inside the block. Both clocks
must run while a reset is asserted. The minimum lengths are given in
*Denovo-MIE interface*, section Resets.

The front end and the DRAM scheduler must be reset together with
``rst_core_n``, or must have no transfer outstanding with the block when it is
asserted, because the block keeps no record of reads sent before a core
reset.


Power
=====

The block's supply pins are M9 straps over the whole die. M8 and M9 are fed at
points spread across each bump pad, and a bump pitch of 50 um was assumed. Give
the block's owner the bump map so that the feed points can be placed on it. The
committed placement has 375 feed points on each of VDD and VSS, on the M9
straps under each assumed pad (run record *Top fences and crossbar layers*),
and the drop has not yet been analysed on them. The static IR drop limit inside
the block is 3% of the supply, split as 2.2% in the top and 0.8% in the
partitions. That budget starts at the bumps, so the drop of the package and the
chip's own grid must be budgeted separately. The SRAMs alone draw about 180 mW
at the figures used for the check (3 mW each, 6 mW for each 256x256). The
block's total power comes from the sign-off power run on the sustained
workload.


Metadata region
===============

The block keeps its page counters and line deltas in DRAM, in a metadata region
at the top of every pseudo-channel. Software chooses its start, META_BASE, as a
page number (a multiple of 4, at most 0x3D0000). Pages from META_BASE upward
must be reserved in every pseudo-channel and must not be written by any other
master, because the block trusts their contents. The block refuses front-end
requests into the region, but it cannot see traffic that bypasses it.

The region holds META_BASE delta sectors and META_BASE / 4 counter sectors,
which is 40 bytes for each data page of 1 KB in the pseudo-channel. A
pseudo-channel holds 2^22 pages of 1 KB (4 GB), and the rest of the reserved
range is unused.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - META_BASE
     - Data in each pseudo-channel
     - Metadata in use
     - Reserved share
   * - 0x3D0000
     - 3,904 MB
     - 152.5 MB
     - 4.7%
   * - 0x200000
     - 2,048 MB
     - 80 MB
     - 50%

Here MB is 2^20 bytes.


Software sequence
=================

After power-up, and after every core reset, software must run these steps in
order:

#. Hold both resets for at least their minimum lengths with both clocks
   running, then release them.
#. Read STATUS until the access returns OKAY and CORE_READY is 1. Accesses to
   core registers give ERROR while the core is in reset.
#. Write META_BASE with ENABLE still 0.
#. Write CTRL with INIT set and ENABLE clear, which starts the
   initialization walk in all four pseudo-channels. ENABLE must be set in a
   later write, not in the same one.
#. Read STATUS until INIT_DONE is 1.
#. For every slot that will be used, write KEY_SLOT, KEY_HPOW0 to KEY_HPOW7
   and KEY_CIPHER0 to KEY_CIPHER3, then write KEY_LOAD. The KEY_LOAD transfer
   completes once all four partitions hold the keys.
#. Write CTRL with ENABLE set.
#. Write every line with a full-line write before it is read.

The keys must be new after every core reset. The walk sets every counter and
delta back to zero, so versions repeat, and under the old keys a stale copy of
a line in DRAM would verify again. For the same reason, protected memory must
be treated as unwritten after a core reset.

Software computes the key powers. For a hash key ``H``, it writes ``H``,
``H^2``, ``H^3`` and ``H^4`` in GF(2^64) with the reduction polynomial given in
*Denovo-MIE interface*, section Stored line format. The block uses the words as
given.

A key can be changed at any time by the load sequence above. Lines written
under the old keys of that slot then read as poisoned. Software must rewrite
them first or treat them as lost.

A fabric reset alone leaves the core running and clears KEY_SLOT and the
staged key words. A KEY_LOAD that a fabric reset cuts can load a mix of old
and cleared words, so stage and load that slot again.

Refused rebase
--------------

STATUS.REBASE_REFUSED is set when a page's counter reaches 0xFFFF_FFF0 and it
can no longer be rebased. REFUSED_PAGE then holds the page. The writes that
caused the refusal were stored poisoned and are counted in POISON_STORED.
Further writes to that page's lines are refused as each line's delta runs out.
Software must move the page's data elsewhere, and the page can be used again
only after a core reset, the initialization walk and new keys. Clear the bit by
writing 1 to it.

Status counters
---------------

META_REFUSED, POISON_STORED and REBASES count from the last core reset and
saturate at 2^32-1. A rising POISON_STORED with no refused rebase points to
lines that failed their check on a read-modify-write, which is a sign of
corruption in DRAM or of a write on a slot that was not loaded.
