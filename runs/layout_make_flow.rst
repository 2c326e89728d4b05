Both levels through placement with make
=======================================

``make place-pc`` and then ``make place-top`` ran the whole flow on the Makefile's netlists of
20:00 (partition 110,584 cells with 27,019 flops, top with the partition's placed views), on 8
threads, followed by ``make floorplan-check scan-shift``. Each stage's time:

.. list-table::
   :header-rows: 1

   * - Stage
     - mie_pc (s)
     - mie_top (s)
   * - floorplan, macros, pins, taps
     - 1.5
     - 1.8
   * - scan swap
     - 0.7
     - 0.6
   * - power grid
     - 0.7
     - 0.9
   * - global placement and scan stitch
     - 3.0
     - 1.4
   * - placement and repair
     - 31.7
     - 14.2
   * - timing report and global route estimate
     - 3.8
     - 11.4

With synthesis, the partition's views and the picture, both levels take under five minutes. The
partition came out at 304.560 x 136.890 um at the 63% start and the top at 1,265.328 x 252.990 um.

.. code-block:: text

   mie_pc   worst slack max -111.8   tns max -154359.0   worst slack min -8.8
            report: 123775 cells, 20402.8 um2 of cells, 9.7% SLVT
   mie_top  worst slack max -412.2   tns max -159196.6   worst slack min -1.0
            report: 73623 cells, 10149.3 um2 of cells, 0.6% SLVT
            [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 140%
            near (698.8, 167.6) um ... 0 gcell edges short of free tracks

The floorplan check passed every check at both levels, and the scan shift moved random bits through
all 8 partition chains (3,254 and 3,255 flops) and through the top's 34 chains (its own 10,010 and
472 flops, and one stand-in flop for each partition chain).

Long paths
----------

Neither level meets the stage's goal of -35 ps. The worst path of each group of units:

.. list-table::
   :header-rows: 1

   * - Level
     - Slack (ps)
     - From
     - To
   * - mie_pc
     - -112
     - ``u_tracker.u_response.read_ptr``
     - ``u_return.fe_rsp_rdata``
   * - mie_pc
     - -108
     - ``u_hashfeed.u_hash.phase``
     - a lane multiplier's part products
   * - mie_pc
     - -107
     - ``u_tracker.stage_line``
     - ``u_tracker.stage_line``
   * - mie_pc
     - -106
     - ``u_padfeed.u_prince`` stage 4 key
     - stage 5 state
   * - mie_pc
     - -95
     - ``reply_entry_in``
     - ``u_tracker.count`` (1,004 endpoints)
   * - mie_top
     - -412
     - partition 0's ``ctr_req_valid`` pin
     - ``u_logic.g_port[0].u_port.ctr_req_ready``
   * - mie_top
     - -277
     - partition 0's ``key_ready`` pin
     - ``u_logic.u_regs.load_wait``
   * - mie_top
     - -268
     - ``u_logic.u_regs.cfg_meta_base``
     - partition 0's ``cfg_meta_base`` pin
   * - mie_top
     - -240
     - ``u_logic.g_bank[3].u_bank.walk_done``
     - bank 3's tag macro address
   * - mie_top
     - -224
     - partition 0's ``ctr_req_valid`` pin
     - ``u_logic.g_bank[3].u_bank.in_page``

The partition's paths are logic depth inside one cycle. The top's paths cross from a partition's
pin, whose timing view already spends part of the cycle inside the partition, over up to 700 um of
wire to a bank or the register file in the middle. They were handed to the RTL owners.

Not checked
-----------

Timing is with ideal clocks, and hold is before the clock tree. The partition's views come from its
placement, so the top's figures rest on the partition's estimated pin timing. Detailed routing was not
run. SRAM timing is typical only, so every figure is an estimate.

A later run
-----------

After the changes recorded beside this file (soft blockages in the pin channels, the counter pins
next to the clock, chains that start and end at their ports, a 26 um strip), ``make place-pc
place-top`` and then ``make floorplan-check scan-shift floorplan-check-test scan-shift-test`` ran
on the netlists of about 20:25 (partition 102,856 cells, 27,045 flops, 49 clock gates). The report now
also times the placed design with the global route's wires, which see each net's layers and read
worse than the placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - mie_pc
     - mie_top
   * - die (um)
     - 297.648 x 133.920
     - 1,250.208 x 250.020
   * - start utilization
     - 63.0%
     - n/a
   * - placed cells (area um2)
     - 116,702 (19,318)
     - 73,031 (10,169)
   * - SLVT share
     - 11.5%
     - 0.6%
   * - setup WNS, TNS (ps), placement estimate
     - -46.1, -24,921
     - -261.1, -158,786
   * - setup WNS, TNS (ps), global route wires
     - -101.0, -83,031
     - -647.9, -1,116,103
   * - hold WNS (ps), before the tree
     - -7.3
     - -0.9
   * - global route estimate
     - 12% over, up to 138%, no short edges
     - 6% over, up to 141%, no short edges
   * - placement and repair (s)
     - 34.0
     - 24.8

Every floorplan check passed at both levels, the scan shift passed through every chain, and both
tests failed their wrong inputs as they should (``test: floorplan check failed on every wrong
input``, ``test: the scan shift failed on a wrong chain length``).

The partition's worst paths by the placement estimate are the ``cfg_init_start`` port into
``u_meta.walk_left`` (-46 ps) and ``reply_entry_in`` into ``u_tracker.count`` (-43 ps). The top's
are the AHB-Lite ports: ``ahb_hready`` into ``u_logic.u_ahb.data_word`` (-261 ps) and
``u_logic.u_ahb.data_word`` out to ``ahb_hrdata`` (-189 ps), because the AHB-Lite pins stand above
the bank macros and the slave's logic sits beside the cluster. Next come ``u_logic.g_port[3]`` to
partition 3's ``rebase_end_count`` (-193 ps) and, with global route wires, the key and
configuration nets that run from ``u_logic.u_regs`` to all four partitions.

AHB-Lite pins and early sign-off
--------------------------------

The same netlists placed again with the top's north pins just west of the bank macros (north range
0.16 to 0.29 of the edge instead of 0.35 to 0.65) closed the AHB-Lite port paths, and the worst path
became the key fan-out from ``u_logic.u_regs`` to partition 3:

.. list-table::
   :header-rows: 1

   * - North pins
     - WNS (ps)
     - TNS (ps)
     - WNS, TNS with route wires (ps)
     - Worst path
   * - middle third, over the macros
     - -261.1
     - -158,786
     - -647.9, -1,116,103
     - ``ahb_hready`` to ``u_logic.u_ahb.data_word``
   * - west of the macros
     - -253.0
     - -169,030
     - -550.4, -857,378
     - ``u_logic.u_regs.key_cipher`` to partition 3

The key and configuration registers drive all four partitions in one cycle, up to about 900 um
away. No pin placement closes that; it needs a register stage near each partition in the RTL.

``signoff run --early`` on the final placed DEFs (middle-third pins at the top) gave
``SIGNOFF PARTIAL`` with every early check passed at both levels: lock, placement (taps of all
116,702 and 73,031 cells), exceptions, constrained and sdc. It took 5.3 minutes for the partition and
3 minutes for the top on 4 threads. The top with the west pins was not run through early sign-off.

Last netlists of the session
----------------------------

With the RTL of 20:58 (partition 104,912 cells, 27,496 flops; each partition with its own copies of
the key words at the top) and the scan chains ordered as loops, ``make place-pc place-top
floorplan-check scan-shift floorplan-check-test scan-shift-test`` took 3.5 minutes and passed every
check and test:

.. list-table::
   :header-rows: 1

   * - Figure
     - mie_pc
     - mie_top
   * - die (um)
     - 298.944 x 134.190
     - 1,251.504 x 250.290
   * - placed cells, SLVT share
     - 116,952, 8.4%
     - 79,835, 0.4%
   * - setup WNS, TNS (ps), placement estimate
     - -71.9, -58,914
     - -340.2, -381,255
   * - setup WNS, TNS (ps), global route wires
     - -106.9, -97,556
     - -761.6, -1,396,388
   * - hold WNS (ps), before the tree
     - -9.1
     - 0.9

The top's worst paths are now inside ``u_logic.u_rebase`` (``pending`` to ``op_page``) and from the
banks' reply registers to the partition-side registers of other partitions (``g_bank[1]`` to
``g_port[3]``, about 290 ps short).

