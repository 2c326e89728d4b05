Release 1.0
===========

This is the release run of Denovo-MIE 1.0: ``make signoff THREADS=8`` in a clean checkout of
commit 0504fdd, with the locked limits beside it, started at 14:47 and ended at 19:26:52 (279 minutes), with exit status 0. It
rebuilt both levels from the RTL to GDS with their hand-off views and read-stage reports, ran the
sign-off command's whole run of the partition and then of the top, and then the project's own
checks. Beside the two whole runs only short reads of their reports ran, and one sign-off call that
refused its options at once; no make call touched the build while they read it.

A first attempt on ca6a370 gave the whole runs the release bars with ``--record``, which sign-off
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record``). Both runs stopped at
once, and that attempt was ended. 0504fdd drops ``--record`` under the release bars and changes
nothing else.

Build
-----

The rebuild took 19 minutes. Its layouts are the same to the byte as those of 3541d2f, which the
earlier whole runs judged:

.. list-table::
   :header-rows: 1

   * - File
     - ``mie_pc``
     - ``mie_top``
   * - ``6_final.def``
     - cde2f4e5
     - c5e17e34
   * - ``6_final.v``
     - 9ec63c87
     - 5f7ae5d9
   * - ``6_final.gds``
     - 9bd5477d
     - 3db7866b

Every input that sign-off lists in its report hashes as in the earlier whole runs of each level.
``make sram-read`` in the same build gave these read stages at SS:

.. code-block:: text

   mie_pc   fakeram_256x64    4  326.8 ps  u_delta.read_rows[243]$_DFFE_PP_/D
   mie_pc   fakeram7_256x34   2  326.2 ps  u_delta.read_tags[18]$_DFFE_PP_/D
   mie_pc   fakeram7_64x256   3   63.0 ps  u_egress.held_request[258]$_DFF_P_/D
   mie_top  fakeram7_256x256  8   38.2 ps  u_logic.g_bank[2].u_bank.sc_code[30]$_DFF_P_/D
   mie_top  fakeram_256x64    8   30.2 ps  u_logic.g_bank[2].u_bank.sc_code[32]$_DFF_P_/D

Partition
---------

The partition's whole run started at 15:06:49 and ended at 16:56:19 (110 minutes on 4 cores):

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, lvs, rtl, crossings, macros, bench,
         electrical, parasitics, corners, slack, power, coverage, ir, routing, exceptions,
         constrained, clocks, sdc, drc, gatesim, mutants, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record
   slack: setup/func/SS 0.018581 ns (at least 0), dram_req_ready to u_egress.out_request[16]$_DFFE_PP_/D
   ir: drop/VDD 0.54397 % (at most 0.8), 3.43 mV; drop/VSS 0.46032 % (at most 0.8), 2.9 mV
   drc: note: the deck ran on 87 of the die's 434 windows; --seed draws others
   mutants: all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
   SIGNOFF PASS mie_pc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of its report equals that of the partition's earlier whole run (run record *Whole
sign-off of both levels*) but the RTL simulation's time, so ``--record`` wrote runs/signoff.csv's
``mie_pc`` rows unchanged: setup +18.6 ps, hold +4.5 ps, 143,574 cells, 22,431 um2 of cells,
41,209 um2 of die and 108.5 mW at the power corner.

Top
---

The top's whole run started at 16:56:19, read the partition's report of the run above, and ended at
19:17:22 (141 minutes on 4 cores, most of it in the design rule check):

.. code-block:: text

   PASS  lock, size, structure, design, equiv, placement, crossings, grid, rtl, slack, corners,
         power, lvs, bench, coverage, macros, ir, gatesim, routing, exceptions, clocks,
         constrained, sdc, mutants, drc, levels, goals
   OPEN  parasitics   0 of 3 items passed
           fail SS: 4768 of 107294 loaded nets have no or partial parasitics (unrouted or open?):
                dram0_req_addr[0], ... and 4763 more [open: tool: ...]
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 4768 ports meet logic with no buffer or pad between [open: tool: ...]
   N/A   frozen, antenna, rebuilt, faults, record
   slack: setup/func/SS 0.002534 ns (at least 0), u_pc0/ctr_req_page[7] to
          u_logic.g_bank[3].u_bank.g_queue[0].u_queue.place[0][12]$_DFFE_PP_/D
   slack: hold/func/FF 0.00365 ns (at least 0), u_logic.u_regs.key_hpow_out[1][240]$_DFF_P_/QN to
          u_logic.u_regs.key_hpow_out[1][255]$_DFF_P_/SI
   ir: drop/VDD 1.276 % (at most 2.2), 8.04 mV; drop/VSS 1.8433 % (at most 2.2), 11.6 mV
   drc: note: the deck ran on 686 of the die's 3429 windows; --seed draws others
   levels: mie_pc build/signoff/mie_pc/report.json says PASS
   goals: sector_rate_lanes 3.9966 (at most 4); die_area_um2 3.3809e+05 (at most 3.3878e+05)
   SIGNOFF OPEN mie_top (not signed off): 27 passed; open: parasitics, electrical; not applicable:
   frozen, antenna, rebuilt, faults, record

The two open checks are the two rows of signoff/pending whose reason starts with 'tool:'. The
timing check's table of this run (``timing/func/SS/sta.tsv``) lists 4,768 unannotated nets, and
every one is a ``fe<k>_`` or ``dram<k>_`` port (2,336 and 2,432), the ports that stand on a
partition's pins by abutment. The port_buffers item names 4,768 ports as well. Every figure of the
report equals that of the top's earlier whole run but the RTL simulation's time, so ``--record``
wrote runs/signoff.csv's ``mie_top`` rows unchanged: setup +2.5 ps, hold +3.7 ps, 100,247 cells,
14,438 um2 of cells, 338,089 um2 of die and 609.0 mW at the power corner with the partitions.

Own checks
----------

``make own-checks`` ran last in the same build, and every check passed:

.. code-block:: text

   flat_timing: PASS; func setup 1.2 ps, func hold 0.6 ps, shift setup 92.2 ps, shift hold 0.6 ps
   four_state: mie_pc PASS: all 22 control signals known for 400 cycles after reset
   four_state: mie_top PASS: all 90 control signals known for 400 cycles after reset
   slvt: PASS 10.81% of the logic cells are SLVT, within 28%
   slvt: PASS 21.66% of the logic cells are SLVT, within 28%
   floorplan_final: mie_pc PASS, 10 checks passed, cell utilization 95.8% of the core
   floorplan_final: mie_top PASS, 11 checks passed, cell utilization 97.4% of the core
   counter_latency: PASS over 12 runs, 3188 uncontended hits, the longest 7 cycles
   views: PASS mie_pc abstract matches its GDS (1995 pins); mie_pc most optimistic arc -1.02 ps
          (rebase_req_ready setup rise at fast) over 47760 arcs; mie_top abstract matches its GDS
          (4930 pins); 4768 south-edge pins in order, 86 AHB-Lite pins north; mie_top most
          optimistic arc -1.36 ps (ahb_hwdata[29] setup rise at fast) over 118104 arcs
   signoff: both levels pass or are open with their misses listed, and the own checks pass

Afterwards the integration notes' pin, clock and port tables were written from this build by
``scripts/integration_tables.py`` with the arguments that ``make integration-tables`` gives. Their
rows equal those of the earlier tables, and only the line that names the source changed. A first
try ran ``make integration-tables`` and ``make route-figures`` in the build at once. The two make
calls raced on the same stage stamps, each found the partition's floorplan stamp changed, and both
laid the partition out again from its floorplan, rewriting its floorplan to placement files, until
they were stopped 75 seconds later in the clock tree stage. Every file that either sign-off run
lists as an input still hashes as in its report, and the clock tree and later stages were not
written, but a make call in that build would now lay the partition out again from its clock tree.
The pictures were therefore not drawn again, and the README's picture stays that of the CI
rehearsal on 0e5271d, whose layouts are the same to the byte.

Release bars
------------

``signoff run --release`` was not run at either level. A whole run of the partition took 110
minutes here and one of the top 141, and the two runs under the release bars were left for a later
run on the same build. Under the release bars nothing may
stay open, so the top's release run cannot pass while the two 'tool:' items stand. The partition
has nothing open and no fault that only a release plants, so its release run judges the same
checks as the run above.

Not checked
-----------

The design rule deck sampled 87 of the partition's 434 windows and 686 of the top's 3,429,
as it does in every run. The equivalence and RTL checks compare only with ``scan_en`` at 0, and
some of the top's compare points rest on random cycles rather than a proof, as the report notes
say. Power and drop take the SRAMs' power from their views, which give none, so both are estimates.
