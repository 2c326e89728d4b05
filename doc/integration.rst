=============================
Denovo-MIE integration notes
=============================

Denovo-MIE is delivered as one hardened block, ``mie_top``, that contains four
copies of the hardened partition ``mie_pc``, one for each HBM3E
pseudo-channel. You place it between the memory controller's front end and its
DRAM scheduler. The GPU carries 64 instances. The ports, messages and
registers are specified in *Denovo-MIE interface*, and the design in
*Denovo-MIE specification*. This note describes release 1.0, and its figures
come from the release run on commit 0504fdd (*Denovo-MIE release 1.0*). The
partition is signed off. The top's sign-off is open on two items that are
faults of the sign-off command, listed in section Known limits.


Hand-off views
==============

``make handoff`` builds both levels to their GDS and timing views where they
are not built yet, then copies the views of each level into
``build/handoff/mie_pc`` and ``build/handoff/mie_top`` and writes a
``MANIFEST`` beside them. The manifest gives the SHA-256 checksum of each
file and the commit that the views were built from, marked as modified when
the working tree differed from that commit. The collection stops with an error
when any view is missing or empty. The GDS comes from the merge step
(``make gds-pc``, ``make gds-top``), the abstract and the timing views from the
routed database (``make abstract-pc``, ``make views-top``), and the netlist and
the parasitics from the final layout stage.

Only the views of ``mie_top`` are needed to place the block. Those of
``mie_pc`` are handed over so that you can time the partition flat inside the
top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``<level>.gds``
     - The final layout with the standard cells merged in. The top's GDS
       contains the partition's GDS in its four instances. The SRAMs are
       empty cells, because the kit ships no layout of them
   * - ``<level>.lef``
     - Abstract with the outline, the pins and obstructions over the layers
       that the level uses
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT and FF, each written from the
       routed layout and its extracted wires in a session of its own
   * - ``<level>.v``
     - The routed gate netlist
   * - ``<level>_slow.spef``, ``<level>_typical.spef``,
       ``<level>_fast.spef``
     - Parasitics extracted from the final layout at each corner
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_body.sdc``
     - Constraints of the functional and the scan shift mode. Each mode file
       reads the common body file beside it
   * - ``MANIFEST``
     - Checksums and commit

The timing views are written with the input driving cells of the constraints
left out, because a view would otherwise count the driver of the clock port
into every arc.

Note that the body files source the sign-off command's SDC procedures for the
mean clock arrival (``at_mean_arrival``, see section Port timing). That file is
installed with that command and is not part of the hand-off. You need it
wherever you read the constraints.

The technology set-up script that removes the withdrawn SRAM is handed over
with the repository at the manifest's commit. ``make handoff`` does not copy
it.


Technology set-up without the 2048x39
=====================================

The memory release withdraws the 2048x39 single-port SRAM
(``fakeram7_2048x39``). ``flow/setup/setup_platform.sh`` writes the copy of
the ASAP7 platform that the whole flow reads, ``build/platform/asap7``
(``make setup``). The script does the following:

#. It copies the kit's platform folder (``$FLOW_HOME/platforms/asap7``) and
   leaves out every file whose name contains ``fakeram7_2048x39``. These are
   the shape's LEF, Liberty and Verilog views, and the kit has no GDS of it.
#. It removes the shape's entry from the memory generator's list
   (``fakeram.cfg``), together with the comma that the entry before it then
   leaves.
#. It refuses the copy if any file name, the contents of any file, or the
   contents of any packed (``.gz``) file still names the shape.
#. It writes ``manifest.sha256`` with the checksum of each file in the copy.

Every other file is kept as the kit ships it, among them the technology LEF,
the standard-cell views, the rule decks and the views of the other memory
shapes, including the four that the design uses (``fakeram7_256x256``,
``fakeram_256x64``, ``fakeram7_256x34`` and ``fakeram7_64x256``). The copy
holds 193 files (run record *Platform copy and link test*).

``make check-setup`` runs the link test. It links two small netlists from
``tests/cases/setup`` against the copy. The netlist of a listed shape (256x34)
must link, so that a broken copy cannot pass, and the netlist that names the
2048x39 must fail because its LEF master is missing. The test fails if the
2048x39 links, if the listed shape does not, or if the link stops for any
other reason. On the present set-up it prints::

    check-setup: linking tests/cases/setup/listed_ram.v against build/platform/asap7
        link: linked listed_ram with 1 instances
    check-setup: linking tests/cases/setup/withdrawn_ram.v against build/platform/asap7
        [ERROR ORD-2013] instance u_ram LEF master fakeram7_2048x39 not found.
        link: FAILED withdrawn_ram: ORD-2013
    check-setup: PASS, fakeram7_2048x39 fails to link as expected

The test was seen to fail on a copy with the 2048x39 views left in, and to
refuse the kit's own folder (run record *Platform copy and link test*).


Rebanked counter shapes
=======================

Each of the four counter banks holds the 2,048 entries of 39 bits (a 32-bit
counter and 7 check bits) that one withdrawn 2048x39 held. The entries are
kept as 256 sets of 8 ways. The counters are in two ``fakeram7_256x256``
macros with four entries a row, and the tags are in two ``fakeram_256x64``
macros with four 16-bit ways a row. The block has 8 macros of each shape at
the top and 52 SRAMs in all, none of them 2048x39.

Bank ``b`` holds the pages with ``page[1:0]`` = ``b``. The set is
``page[9:2]``, which is the row address of all four macros of the bank, and
the tag is ``page[21:10]``. Way ``w`` (0 to 7) is in macro ``m`` = ``w[2]``,
at place ``j`` = ``w[1:0]`` in the row:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Field of way ``w``
     - Macro, under ``u_logic.g_bank[b].u_bank``
     - Bits of row ``page[9:2]``
   * - Counter
     - ``g_macro[m].u_count.u_ram`` (256x256)
     - ``39j+31`` to ``39j``
   * - Check bits
     - ``g_macro[m].u_count.u_ram``
     - ``39j+38`` to ``39j+32``
   * - Tag (``page[21:10]``)
     - ``g_macro[m].u_tag.u_ram`` (256x64)
     - ``16j+11`` to ``16j``
   * - Valid
     - ``g_macro[m].u_tag.u_ram``
     - ``16j+12``
   * - Dirty
     - ``g_macro[m].u_tag.u_ram``
     - ``16j+13``
   * - Spare, written 0
     - ``g_macro[m].u_tag.u_ram``
     - ``16j+15`` and ``16j+14``

Bits 255 to 156 of each counter row are written as zero and never read. The
39 bits of an entry are the stored code word ``{check[6:0], counter[31:0]}``,
as defined in *Denovo-MIE interface*, section Counter code. A lookup reads the
same row of all four macros in one cycle and compares the eight ways. A miss
fills the lowest-numbered way that is not valid, or else the way that a
round-robin pointer of the bank names. The pointer is kept in flops and moves
on whenever a missing page is written into the bank. Because a row holds
four ways and the 256x256 has no write mask, a counter write reads its row
first and writes it whole.

``make sram-read`` reports the worst path through the read data of each SRAM
shape at SS, from the routed layout with its extracted wires, into
``reports/sram_read.txt`` of each level's layout folder. The read stage runs
from the macro's clock through its read data into the bank's first register.
The figures below are those of the release run's top, on commit @RELEASE@
(run record *Release 1.0*). They are estimates on the typical-only SRAM
views.

.. list-table::
   :header-rows: 1
   :widths: 18 9 13 60

   * - Shape
     - Macros
     - Slack at SS
     - Worst path
   * - 256x256, counters
     - 8
     - +38.2 ps
     - Read data of ``g_bank[2]``'s second counter macro over five
       repeaters, through the way select into the code register of the
       output stage (``g_bank[2].u_bank.sc_code[30]``), with two hold buffers
       ahead of it
   * - 256x64, tags
     - 8
     - +30.2 ps
     - Read data of ``g_bank[2]``'s first tag macro through the tag compare
       of a way and the way select into the same code register
       (``g_bank[2].u_bank.sc_code[32]``), with three hold buffers ahead of it

The hold buffers on these paths were added by the flow's hold repair, and they
take 74 ps and 123 ps of the stage at SS. At commit 31fb9cd the tag read stage
read -88.2 ps, into a bank's miss queue.


Placement
=========

The block is 1,262.304 x 268.380 um, the outline of RTL freeze (commit
31fb9cd) as derived in *Denovo-MIE specification*, section Floorplan. Sign-off
holds each level to its outline at RTL freeze, and closure works inside it. The
partition's outline at the same commit is 303.264 x 136.350 um.

You must place the block in orientation N. A mirrored block would reverse the
order of the south-edge pins, which both neighbours rely on. The front end and
the DRAM scheduler abut the south edge. Signals inside the block use M1 to M7,
and M8 and M9 carry its power, so no layer is left for chip signals over the
block.


Pins
====

Every wide interface is on the south edge, in this order from west to east:

#. pseudo-channel 0, front-end port and then DRAM port,
#. pseudo-channel 1, likewise,
#. pseudo-channel 2, likewise,
#. pseudo-channel 3, likewise.

Within each port the signals follow in the order below, each bus with its
bits ascending. At the top each name carries the pseudo-channel number
(``fe<k>_``, ``dram<k>_``).

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - Port
     - Signals in order
     - Pins
   * - Front end
     - ``fe_req_valid``, ``fe_req_ready``, ``fe_req_write``,
       ``fe_req_line``, ``fe_req_addr[26:0]``, ``fe_req_slot[5:0]``,
       ``fe_req_wdata[255:0]``, ``fe_req_mask[31:0]``, ``fe_rsp_valid``,
       ``fe_rsp_ready``, ``fe_rsp_rdata[255:0]``, ``fe_rsp_poison``
     - 584
   * - DRAM
     - ``dram_req_valid``, ``dram_req_ready``, ``dram_req_write``,
       ``dram_req_addr[26:0]``, ``dram_req_wdata[255:0]``,
       ``dram_req_sband[31:0]``, ``dram_rsp_valid``, ``dram_rsp_ready``,
       ``dram_rsp_rdata[255:0]``, ``dram_rsp_sband[31:0]``
     - 608

That is 1,192 pins a pseudo-channel and 4,768 on the south edge, all on M5.
The partitions sit flush with the south edge, and each south pin of the top is
the pin of its partition, wired straight through with no cell between.

The table below is generated from the top's abstract by a committed script,
which the file names together with the build that it was read from.

.. include:: tables/south_pins.rst

The AHB-Lite port, ``clk_core``, ``clk_fabric``, both resets and the test
ports are on the north edge. ``clk_core`` is at the middle of the north edge.
The AHB-Lite pins, the other clock and reset pins and the test controls stand
between about 9% and 22% of the die width from the west corner, just west of
the counter banks, so that the slave's logic sits under them. The scan pins of
the partitions' chains (``scan_in`` and ``scan_out`` bits 0 to 31) stand above
their own partitions.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Where it enters and what it reaches
   * - ``clk_core``
     - 1.41 GHz (709 ps)
     - Middle of the north edge. A trunk at the top feeds the clock pin of
       each partition, at the middle of the partition's north edge, and the
       banks. All front-end and DRAM ports are on this clock
   * - ``clk_fabric``
     - 700 MHz (1,428 ps), asynchronous to ``clk_core``
     - North edge, beside the AHB-Lite pins. It reaches only the AHB-Lite
       slave and its side of the handshake
   * - Both, in the ``shift`` mode
     - 200 MHz (5,000 ps)
     - With ``scan_en`` and ``test_mode`` at 1 (section Scan)

The insertion delay and the skew of each clock at each level, at SS and FF,
are in the table below. It is measured on the routed layouts with their
extracted wires by a committed script, which the file names together with the
build that it came from, and it states which registers each figure counts.

.. include:: tables/clocks.rst

The clock trees of both levels are built of SLVT buffers. The top's registers
are balanced to the partition's insertion delay as the partition's timing view
gives it, so that the top's registers and those inside the partitions are
clocked together. After the tree is built, the layout places each partition's
registers 14 ps after the top's mean arrival at FF, either by adding tree
buffers in front of a partition's clock pin or by taking that pin's leaf up the
tree (from commit 0487496 on, run record *Timed placement of the top*). After
the global route, the registers and SRAMs at the ends of the top's worst paths
are clocked up to 60 ps earlier or later, by half the difference between their
input and output slacks (run record *Clock skew on purpose at the top*), so
those registers are off the balance on purpose.

Sign-off counts only the registers of the level that it judges. Because the
partitions are macros at the top, the registers inside them, which include
each register behind a front-end or DRAM pin, are in neither the top's mean
arrival nor its skew. They are counted in the partition's own figures.


Port timing
===========

Both directions of each interface have the same budget, which is the time that
your side may take. The block was timed with these external delays:

.. list-table::
   :header-rows: 1
   :widths: 32 18 22 28

   * - Ports
     - Clock
     - Longest, in and out
     - Shortest, in and out
   * - Front end, ``fe<k>_*``
     - ``clk_core``
     - 285 ps
     - 0 ps
   * - DRAM, ``dram<k>_*``
     - ``clk_core``
     - 320 ps
     - 0 ps
   * - AHB-Lite, ``ahb_*``
     - ``clk_fabric``
     - 715 ps
     - 0 ps
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 213 ps
     - 0 ps
   * - ``scan_in``, ``scan_out`` in the ``shift`` mode
     - ``clk_core``, bit 33 ``clk_fabric``
     - 213 ps
     - 0 ps
   * - ``scan_in``, ``scan_out`` in the ``func`` mode
     - ``clk_core``, bit 33 ``clk_fabric``
     - 71 ps
     - 0 ps

The front-end, DRAM and AHB-Lite budgets hold in the ``shift`` mode too. The
test ports have 30% of the functional core period in the ``shift`` mode, well
inside its 5,000 ps, and the chains 10% in the ``func`` mode, where they carry
no data. Uncertainty is 21 ps for setup and 8 ps for hold, and cell and net
delays are derated by 5% early and late (10% on the SRAMs).

Every budget counts from the mean clock arrival at the level's own registers,
not from the clock pin. The constraints take the reference from the sign-off
command's SDC procedures. Before the clock tree it is the ideal clock. Once the tree is
built, the delays of each corner are given against a reference pin, the clock
pin of the register whose arrival is nearest that corner's mean, and the flow
reads the constraints again after the tree and after extraction so that the
reference follows the real arrivals. Your registers at the other end of each
interface must therefore be clocked at the block's mean register arrival,
which means that your tree must be balanced to the block's insertion delay in
the clock table above.

The resets have no clock. ``rst_core_n`` is bounded to 709 ps and
``rst_fabric_n`` to 1,428 ps from the pin, so that an assertion reaches its
synchronizer in the cycle in which it starts, and neither has a hold check.
Paths between the two clocks pass only through the handshake's two-flop
synchronizers and are bounded to 709 ps. You can treat the two clocks as
asynchronous.

The top wires ``fe<k>_*`` and ``dram<k>_*`` straight to the pins of partition
``k``, and the registers behind these pins are the partition's. The top's
constraints count these ports from the top's mean register arrival, and the
partition's registers are clocked 14 ps after it at FF (section Clocks). The
clock paths to those registers are about twice as long at the top as in the
partition alone, and the derates take correspondingly more. The partition's
constraints therefore time these ports with margins on the budgets, counted
from the partition's own mean register arrival:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Partition ports
     - Longest delay
     - Shortest delay
   * - ``fe_*`` inputs
     - 320 ps (285 + 35)
     - -35 ps
   * - ``fe_*`` outputs
     - 320 ps (285 + 35)
     - -10 ps
   * - ``dram_*`` inputs
     - 355 ps (320 + 35)
     - -35 ps
   * - ``dram_*`` outputs
     - 355 ps (320 + 35)
     - -10 ps

The margins cover what the top of commit 7410435 lost on these paths against
the partition alone, up to 34 ps of setup and 34 ps of hold on the inputs and
up to 32 ps of setup on the outputs. The partition's layout adds no margin of
its own on these ports. The budgets that your side must meet are those of the
top, in the first table of this section.

The timing views give, for each port group, the setup and hold constraints of
the inputs and the clock-to-output delays of the outputs at SS and FF. These
figures, with the budgets and the difference between each view and flat
timing of the routed netlists, are in the table below, which a committed script
generates from the views (the file names it and the build).

.. include:: tables/port_views.rst


Power
=====

Sign-off's power check reports the power at SS on the testbench's sustained
workload (``+test=workload``, 7,154.6 ns of the ``func`` mode at 709 ps). The
figures below come from the whole runs of both levels in the release run.

.. list-table::
   :header-rows: 1
   :widths: 15 12 29 16 12 16

   * - Level
     - Power at SS
     - Of which in macros
     - Leakage
     - Energy
     - Run
   * - ``mie_pc``
     - 108.5 mW
     - 62.4 mW in its 9 SRAMs
     - 3.7 mW
     - 776.4 nJ
     - Release run, ``mie_pc``
   * - ``mie_top``, whole block
     - 609.0 mW
     - 568.8 mW, the four partitions at 108.5 mW each and the top's 16 SRAMs
     - 6.1 mW in the top's own cells and SRAMs
     - 4,357.0 nJ
     - Release run, ``mie_top``

At the top, sign-off counts each partition at the power of the partition's
own run and not from its activity inside the top. Glitch power is left out,
because the activity comes from a simulation without cell delays. The SRAMs
count only what their Liberty views give plus the figure that the sign-off
configuration states for each macro (3 mW, and 6 mW for each 256x256), so all
power and drop figures are estimates.

The static IR drop limit is 3% of the supply. Because the partition's drop adds
to the top's, it is shared as 2.2% (13.86 mV at 0.63 V) at the top and 0.8%
(5.04 mV) in the partition, as derived in *Denovo-MIE specification*, section
Power grid. The budget starts at the feed points, which the analysis takes as
ideal supplies. You must budget the drop of the package and of the chip's grid
separately.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Level
     - VDD
     - VSS
     - Checked against
     - Run
   * - ``mie_pc``
     - 0.544% (3.43 mV)
     - 0.460% (2.90 mV)
     - 0.8%
     - Release run, ``mie_pc``
   * - ``mie_top``
     - 1.276% (8.04 mV), at a bank's tag SRAM
     - 1.843% (11.6 mV), at a bank's tag SRAM
     - 2.2%
     - Release run, ``mie_top``

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Level
     - Grid
     - Supply pins
   * - ``mie_pc``
     - M1 and M2 rails, M5 and M6 straps, M5 grids over the SRAMs
     - The M6 straps. The abstract gives each strap in pieces of about
       10.8 um, the top's M7 pitch, because the drop analysis draws a block's
       current at the centre of each pin shape
   * - ``mie_top``
     - In the band, M1 and M2 rails, M5 and M6 straps and M5 grids over the
       SRAMs. Over the whole die, M7 straps at a 10.8 um pitch joined to the
       partitions' M6 pins, and 2 um M8 and M9 straps under the assumed bump
       pads. M8 and M9 carry power only
     - On M9 by the sign-off configuration. The release run's abstract gives
       the supply pins only where the M7, M8 and M9 straps end at the die's
       edge (VDD on 234, 30 and 150 shapes, 0.04 um deep) and covers every
       layer with one obstruction, so place the bumps against the straps of
       the GDS and of this note

The block is fed from above, through bumps on its M9 straps. A 50 um bump
pitch is assumed until you give the bump map, with VDD and VSS pads
alternating at half the pitch. Each pad is covered on M8 and on M9 by three
2 um straps at a 6 um pitch, so that the supply enters at points spread across
the pad and not at one. The grid step writes a feed point wherever an M9 strap
under a pad crosses the middle of that pad's M8 straps, into the generated
``signoff/mie_top_power.toml``. For the 268.11 um tall die of the release run
it wrote 375 points on VDD and 450 on VSS. Send the bump map, so
that the straps, the feed points and the drop analysis can be redone on it.


Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low. Each is asserted
asynchronously and released synchronously by a two-flop synchronizer in its
own domain. Both clocks must run while a reset is asserted, and neither reset
needs the other domain to be in reset. Hold each reset for at least its
minimum length:

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Reset
     - What the length must cover
     - Minimum
   * - ``rst_core_n``
     - The synchronizer releases 2 cycles after the pin. A tree of plain
       flops then carries the reset on, a trunk flop and a flop beside each
       destination at the top, and inside each partition a register at the
       pin and one for each unit. The top's core flops leave reset 4 cycles
       after ``rst_core_n`` rises and the partitions' flops 6 cycles after.
       Every stage is a plain flop, so the tree delays the reset but keeps its
       length. The fabric side sees the core in reset through a two-flop
       synchronizer of its own
     - 8 ``clk_core`` cycles and 3 ``clk_fabric`` cycles, whichever is
       longer
   * - ``rst_fabric_n``
     - The fabric logic leaves reset 3 cycles after the pin rises and then
       waits 8 more before it starts a core access or takes a register
       write, so that an acknowledge still on its way from an access begun
       before the reset is never taken as the answer to a new one, and the
       core lands the key words of a cut KEY_LOAD before they clear
     - 4 ``clk_fabric`` cycles

At the functional frequencies the 8 core cycles (5.67 ns) are the longer part
of the core reset's minimum (3 fabric cycles are 4.28 ns). The derivation is
given in *Denovo-MIE interface*, section Resets, and the testbench holds each
reset for exactly these lengths, alone, together and in mid-traffic.

After ``rst_core_n`` is released, ``fe_req_ready`` stays 0 for the 6 cycles
of the synchronizer and the tree and then for the 256 cycles of the tag-clear
walk. ``dram_rsp_ready`` can be 1 once the partition has left reset.
``stat_ready`` therefore rises about 264 cycles after the release, and
STATUS.CORE_READY 3 cycles later. A core reset asserted during that walk starts
it again after its release. After ``rst_fabric_n`` is released, the first core
register access can start 11 fabric cycles later. A transfer to the block whose
address phase the bus completes while the slave is in reset, up to the third
fabric edge after the release, ends with ERROR and has no effect, so software
repeats it (*Denovo-MIE interface*, section Resets).

The front end and the DRAM scheduler must be reset together with
``rst_core_n``, or drop all transfers that they have outstanding with the
block when it is asserted, because the block keeps no record of reads sent
before a core reset. A fabric reset alone leaves the core and its traffic
running.


Start-up and keys
=================

Two walks must end after every core reset before traffic can start. The
tag-clear walk is the hardware's own. Each partition clears its delta tags and
the top its counter tags, one set a cycle for 256 cycles, and ``fe_req_ready``
stays 0 until it ends. ``dram_rsp_ready`` can be 1 once the partition has left
reset. The
initialization walk is started by software. It writes zero to every delta and
counter sector of the metadata region through each partition's DRAM port,
which takes at least META_BASE x 1.25 cycles (3.5 ms at 1.41 GHz for the
largest META_BASE). ``fe_req_ready`` stays 0 until it has ended and ENABLE is
set.

After power-up and after every core reset, software must run these steps in
order:

#. Hold both resets for at least their minimum lengths with both clocks
   running, then release them.
#. Read STATUS until the access returns OKAY and CORE_READY is 1. Accesses to
   core registers give ERROR while the core is in reset.
#. Write META_BASE with ENABLE still 0.
#. Write CTRL with INIT set and ENABLE clear, which starts the initialization
   walk in all four pseudo-channels. ENABLE must be set in a later write, not
   in the same one.
#. Read STATUS until INIT_DONE is 1.
#. For each slot that will be used, write KEY_SLOT, KEY_HPOW0 to KEY_HPOW7
   and KEY_CIPHER0 to KEY_CIPHER3, then write KEY_LOAD.
#. Write CTRL with ENABLE set.
#. Write every line with a full-line write before it is read.

Software computes the key powers. For a hash key ``H`` it writes ``H``,
``H^2``, ``H^3`` and ``H^4`` in GF(2^64), with the reduction polynomial given
in *Denovo-MIE interface*, section Stored line format. The block uses the
words as given and does not check them.

Software must follow these rules for keys:

* The keys must be new after every core reset. The reset clears the loaded
  slots, and the initialization walk sets all counters and deltas back to zero,
  so versions repeat, and under the old keys a stale copy of a line in DRAM
  would verify again. For the same reason protected memory must be treated as
  unwritten after a core reset. KEY_SLOT and the staged key words keep their
  values through a core reset, but loading them again would reuse the old
  keys.
* A load of slot ``s`` waits until every accepted command has entered the
  tracker, no tracker entry holds ``s`` and the rebase agent is idle. Until
  then no partition takes a new front-end transfer, on any slot, except
  the sector 1 of a line command that it has begun. Expect traffic to pause
  while ``s`` drains.
* The KEY_LOAD transfer holds the bus until all four partitions have taken
  the keys. A second load cannot start before the first ends.
* A key can be changed at any time by the same sequence. Lines written under
  the old keys of that slot then read as poisoned, so rewrite them first or
  treat them as lost.
* A core reset during a load abandons it, and the KEY_LOAD transfer ends with
  ERROR.
* A fabric reset alone clears KEY_SLOT and the staged key words. A KEY_LOAD
  that a fabric reset cuts either loads the slot and words that were staged
  for it or nothing, so stage and load that slot again. Every other slot keeps
  its keys.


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


DRAM read latency
=================

The sustained rate of one sector every 4 cycles holds while the DRAM read
latency, from the cycle in which a read is accepted to the cycle in which its
return is accepted, is at most about 210 cycles. A line read holds its tracker
entry for that latency plus about 46 cycles, and 32 entries cover 256 cycles at
one hash lane. Above the bound the tracker is full and the rate falls, by
about 0.01 cycles a sector for each further cycle of latency, while the
results stay correct. The bound is derived and measured in *Denovo-MIE
specification*, section Sizes and margins. The sustained sector rate holds for
full-line reads and writes whose page counter and delta row are cached. Counter
and delta misses and rebases lower it.

Note that a workload which turns from writes to reads also waits out the
latency once at each turn. The testbench's workload, which does that, measures
4.0 cycles a sector or less only up to a latency of about 29 cycles
(*Denovo-MIE specification*, section Sizes and margins), and its DRAM model
answers in 24 cycles.


Scan
====

The chains are stitched in layout, each within one clock domain, and in RTL
``scan_out`` is tied low. Only the routed netlists shift. Bit ``8k+i`` of
``scan_in`` and ``scan_out`` is chain ``i`` of partition ``k``, bit 32 the
top's core chain and bit 33 its fabric chain. The lengths below are those
that the floorplan check of the release run counted in the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - Chains
     - Bits
     - Clock
     - Flops a chain
     - Shifted data
   * - 8 in each partition
     - 0 to 31
     - ``clk_core``
     - 3,567
     - Comes out inverted
   * - Top, core
     - 32
     - ``clk_core``
     - 16,248
     - Comes out as shifted in
   * - Top, fabric
     - 33
     - ``clk_fabric``
     - 864
     - Comes out as shifted in

The four flops of the two reset synchronizers are on no chain. At these
lengths a full load of the longest chain takes 16,248 shift cycles, 81.2 us at
200 MHz.

In the ``shift`` mode both clocks run at 200 MHz with ``scan_en`` and
``test_mode`` at 1. ``scan_en`` selects the scan input of each scan flop and
is the test enable of each clock gate. ``test_mode`` has no function in the
present logic and is only buffered to the four partitions. Drive it at 1 in
the ``shift`` mode and at 0 in the ``func`` mode, as the constraints hold it.
Both controls are static during a mode and have buffer trees of their own at
each level.

Sign-off does not trace the chains. The project's scan-shift simulation
(``make scan-shift``) shifts a pattern through each chain of the routed
netlists and compares what comes out. The partition's chains are shifted in
the partition's netlist, and at the top each partition chain is stood in for
by one flop, which checks the top's wiring of it. On the CI rehearsals on
0e5271d and c892f1a, whose layouts the release run rebuilt to the byte, all
chains of both levels passed. The release run itself does not shift them.


Refused rebase
==============

STATUS.REBASE_REFUSED is set when a page's counter reaches 0xFFFF_FFF0 and it
can no longer be rebased. REFUSED_PAGE then holds the page. The writes that
caused the refusal were stored poisoned and are counted in POISON_STORED.
Later writes to lines of the page whose delta is below 15 are stored as usual,
and each write to a line at delta 15 is refused again and stored poisoned.
Software must move the page's data elsewhere, and the page can be used again
only after a core reset, the initialization walk and new keys. Clear the bit
by writing 1 to it.

META_REFUSED, POISON_STORED and REBASES count from the last core reset and
saturate at 2^32-1. A rising POISON_STORED with no refused rebase points to
lines that failed their check on a read-modify-write, which is a sign of
corruption in DRAM or of a write on a slot that was not loaded.


Known limits
============

The SRAM views have a typical corner only, with 218 ps of access time and 50
ps of address setup, which the constraints derate by 10% each way. Every timing
figure that involves an SRAM, the Liberty views of both levels included, is an
estimate until the memory release ships slow and fast views.

The block is built with one hash lane (``HASH_LANES`` = 1), and the workload
measured 3.9966 cycles a sector against the limit of 4 in the top's whole
sign-off run of the release run. With four hash lanes the partition would miss the
sector rate. Its workload figure then misses 1.0 at each latency measured,
by 2.4% at zero latency and by 5.5% at 24 cycles (*Denovo-MIE
specification*, section Sizes and margins).

Two open sign-off items are faults of the sign-off command at the abutted
south edge, and their reasons start with ``tool:``:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - What sign-off sees
     - What stands in
   * - ``parasitics``
     - The 4,768 south-edge ports are the partitions' own pins on the die's
       edge, so their nets have no wire at the top and are read as unrouted
     - The project's flat timing of both levels' netlists and parasitics
       across the boundary (``make flat-timing``)
   * - ``electrical``, ``port_buffers``
     - The same ports meet the partitions' pins directly, and the buffer
       behind each is inside the partition
     - The partition's own ``port_buffers`` item, which passes

The top's Liberty views give ``rst_core_n`` and ``rst_fabric_n`` no timing
arc. The constraints bound each reset by a maximum delay from its pin with the
clock's latency ignored (709 ps and 1,428 ps, section Port timing), which no
clocked Liberty arc can hold: the view writer had turned it into a setup arc
about 500 ps more optimistic than flat timing. Apply those bounds in your own
constraints. In the release run every other port arc of both levels' views is
within 1.4 ps of flat timing (``make check-views``), the most optimistic by
1.36 ps at the top and 1.02 ps in the partition.

The figures below are those of the release run on commit 0504fdd: sign-off's
whole run of each level, the project's checks and the flow's routed reports.
Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - ``mie_top``, release run
   * - Sign-off verdict
     - SIGNOFF OPEN with 27 checks passed, open only the two items whose
       reason starts with 'tool:' (parasitics and port_buffers on the abutted
       south-edge ports), which flat timing stands in for
   * - Setup, sign-off's check
     - +2.5 ps, every corner and mode met
   * - Setup, the flow's reports
     - +21.1 ps
   * - Hold
     - +3.7 ps in sign-off's check, +1.8 ps in the flow's reports, on
       straight-wired inputs of ``u_pc2`` and ``u_pc3``
   * - Flat timing
     - Setup +1.2 ps and hold +0.6 ps in the functional mode, +92.2 ps and
       +0.6 ps in the shift mode

The partition is signed off: its whole run in the release run ended SIGNOFF
PASS with 28 checks passed, at +18.6 ps of setup and +4.5 ps of hold in sign-off's check against
its margined port budgets.

The margins of the top are thin (sign-off's setup +2.5 ps, flat timing's
+1.2 ps), so a change to the top or to the partition's views can undo them.

The hold of the straight-wired ports at the top rests on the partition's
timing view. The drop reading near the partitions' south edge is optimistic,
because the analysis ties a block's pin pieces to one terminal (run record
*Top drop at the partitions*).
