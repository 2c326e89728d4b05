======================
Denovo-MIE release 1.0
======================

Release 1.0 is the hardened block ``mie_top`` with its four partitions
``mie_pc``, as built from commit 0504fdd and judged by the release run on
that commit. The tag ``v1.0`` marks the commit that follows it, which adds only this note,
the README, the release run's figures and tables in the integration notes,
and the run records. The RTL, constraints, flow, tools and sign-off files at
the tag are those of 0504fdd.

The release run was ``make signoff THREADS=8`` in a clean checkout of
0504fdd. It rebuilt both levels from the RTL to GDS with their hand-off views,
ran the sign-off command's whole run at each level and then the project's own
checks, in 279 minutes, and ended with every level passing or open with its
misses listed. Its reports are summarized in the run record *Release 1.0*.
``signoff run --release`` has not been run at either level yet.


Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL of both levels
     - ``rtl/``, last changed at commit 47442e8 (RTL freeze was declared at
       31fb9cd), with the testbench in ``tb/`` and the reference model in
       ``model/``
   * - Technology set-up without the 2048x39 views, and its link test
     - ``flow/setup/``, described in *Denovo-MIE integration notes*, section
       Technology set-up without the 2048x39
   * - Constraints of the functional and the shift mode
     - ``flow/sdc/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, fill and ECO scripts
     - ``flow/scripts/``, ``tools/``
   * - Sign-off configurations, locked limits and open items
     - ``signoff/``
   * - Hand-off views of each level: GDS, LEF abstract, Liberty at SS, TT and
       FF, routed netlist, SPEF at each corner, SDC of each mode, manifest
     - built by ``make handoff`` into ``build/handoff``; the checksums of the
       release run's views are given below
   * - Integration notes, with the pin, clock and port tables generated from
       the release run's build
     - *Denovo-MIE integration notes*

The manifests of the release run's hand-off list these checksums (SHA-256,
first 16 digits):

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Level
     - File
     - SHA-256
   * - ``mie_pc``
     - ``mie_pc.gds``
     - ``9bd5477d131bb74e``
   * - ``mie_pc``
     - ``mie_pc.lef``
     - ``2b8cd6a1fa8a709b``
   * - ``mie_pc``
     - ``mie_pc.v``
     - ``9ec63c873f47bbf9``
   * - ``mie_pc``
     - ``mie_pc_slow.lib``
     - ``ff6d2d1e090dc5be``
   * - ``mie_pc``
     - ``mie_pc_slow.spef``
     - ``3eb0f858b67fd2ce``
   * - ``mie_pc``
     - ``mie_pc_typical.lib``
     - ``35fe0a665f3528e2``
   * - ``mie_pc``
     - ``mie_pc_typical.spef``
     - ``3eb0f858b67fd2ce``
   * - ``mie_pc``
     - ``mie_pc_fast.lib``
     - ``256e06cae787c8c1``
   * - ``mie_pc``
     - ``mie_pc_fast.spef``
     - ``3eb0f858b67fd2ce``
   * - ``mie_pc``
     - ``mie_pc_body.sdc``
     - ``fb6603b1c574834f``
   * - ``mie_pc``
     - ``mie_pc_func.sdc``
     - ``eb78f978dedd3190``
   * - ``mie_pc``
     - ``mie_pc_shift.sdc``
     - ``7ce8be3de37cba63``
   * - ``mie_top``
     - ``mie_top.gds``
     - ``3db7866bc4d66a2f``
   * - ``mie_top``
     - ``mie_top.lef``
     - ``6c0e5e2f56c461dd``
   * - ``mie_top``
     - ``mie_top.v``
     - ``5f7ae5d97bc2d1fa``
   * - ``mie_top``
     - ``mie_top_slow.lib``
     - ``27ace5cae82948eb``
   * - ``mie_top``
     - ``mie_top_slow.spef``
     - ``35e2d39845224c9a``
   * - ``mie_top``
     - ``mie_top_typical.lib``
     - ``ea4c15c36630529f``
   * - ``mie_top``
     - ``mie_top_typical.spef``
     - ``35e2d39845224c9a``
   * - ``mie_top``
     - ``mie_top_fast.lib``
     - ``62e71bee613429e2``
   * - ``mie_top``
     - ``mie_top_fast.spef``
     - ``35e2d39845224c9a``
   * - ``mie_top``
     - ``mie_top_body.sdc``
     - ``89e91d06552dce67``
   * - ``mie_top``
     - ``mie_top_func.sdc``
     - ``1321f66295a09221``
   * - ``mie_top``
     - ``mie_top_shift.sdc``
     - ``dfb6f420bec2ee27``


Exit criteria
=============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Criterion
     - Result of the release run
   * - One clean build signs off both levels with no 2048x39 instance, the
       top with only its 'tool:' items open
     - Met. ``SIGNOFF PASS mie_pc: 28 passed``, and ``SIGNOFF OPEN mie_top``
       with 27 passed and open only ``parasitics`` and ``electrical``, the two
       'tool:' items, on the partition's GDS of the same build. The macros that sign-off
       checked are 256x64, 256x34 and 64x256 shapes in the partition and
       256x256 and 256x64 shapes at the top, and the build's technology set-up
       reported 193 platform files copied, none naming the 2048x39
   * - The sustained workload meets the sector rate
     - Met. 3.9966 cycles a sector with one hash lane, against 4 (sign-off's
       ``goals``, ``sector_rate_lanes``)
   * - No uncontended counter hit exceeds 7 cycles
     - Met. The longest of 3,188 uncontended hits over the 12 bench runs took
       7 cycles (``make counter-latency``)


What stays open
===============

The top is not signed off. Its sign-off stays open on two items, each a fault
of the sign-off command at the abutted south edge, whose reasons start with
'tool:'. Sign-off reads the 4,768 south-edge ports as unrouted nets
(``parasitics``) and as ports that meet logic without a buffer
(``electrical``, ``port_buffers``), because the partitions' own pins are the
top's ports there. The project's flat timing of both levels' netlists and
parasitics stands in for the first and passes, and the partition's own
``port_buffers`` item, which passes, stands in for the second. Under the
release bars, which let nothing stay open, the two items would fail the top's
release run, which has not been run.

The other known limits are those of the README's open list and of *Denovo-MIE
integration notes*, section Known limits. Among them: every figure that
involves an SRAM rests on typical-only views and is an estimate, the top's
timing margins are thin, and the block is built with one hash lane, since four
would miss the sector rate.
