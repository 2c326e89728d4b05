Both levels through placement with make
=======================================

``make place-pc`` and then ``make place-top`` ran the whole flow on the Makefile's netlists of
20:20 (partition 110,584 cells with 27,019 flops, top with the partition's placed views), on 8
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
