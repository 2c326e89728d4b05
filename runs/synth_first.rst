First synthesis of both levels
==============================

The first synthesis with the real RTL ran at the slow corner (SS) with LVT, RVT and SLVT cells,
every register kept, and the functional constraints. The partition's lane trials read the sources
of commit 4682f34 from a clean export, with ``HASH_LANES`` changed in a copy of the package.
``rtl/mie_pkg.sv`` itself was not edited. The level rows come from ``make synth-pc`` and
``make synth-top`` on the sources of the checkout at the time, which already held later changes
to the partition. The tool's own lines are kept in ``tools/logs/synth_first.txt``.

Cell counts
-----------

All figures are the synthesis estimate at SS with ideal clocks, and rest on typical-only SRAM views.

.. list-table:: Partition against the lane count (commit 4682f34)
   :header-rows: 1

   * - ``HASH_LANES``
     - Cells
     - Flops
     - Area (um2, macros included)
     - SLVT
     - Estimated WNS (ps)
   * - 1
     - 136,442
     - 33,339
     - 28,749
     - 9.4%
     - -384
   * - 2
     - 144,668
     - 33,530
     - 29,661
     - 13.6%
     - -364
   * - 3
     - 149,183
     - 33,724
     - 30,300
     - 12.6%
     - -359
   * - 4
     - 153,463
     - 33,913
     - 30,869
     - 14.4%
     - -367

Each lane costs about 5,700 cells. No lane count comes near the 70,000 cells of the estimate.
One lane is the nearest, at about twice the estimate, because 33,000 of the cells are flops. By
their names most of the flops sit in the write-data queue (8,400), the tracker (7,900) and the
return path (7,900). The locked planned size of the partition is 140,000 cells, so the size
check (1.5 times) passes at every lane count, but four lanes exceed the 110,000 cells of one
level that a whole sign-off run fits on this machine.

.. list-table:: Levels as built by make
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Buffers and inverters
     - Macros
     - Area (um2)
     - Logic area (um2)
     - SLVT
     - Estimated WNS (ps)
   * - ``mie_pc``, 4 lanes
     - 156,042
     - 35,208
     - 53
     - 30,600
     - 9
     - 31,354
     - 23,319
     - 9.3%
     - -368
   * - ``mie_top``, partitions as black boxes
     - 46,022
     - 10,486
     - 0
     - 11,713
     - 20
     - 33,990
     - 6,470
     - 6.8%
     - -38

The logic area excludes the SRAMs by their Liberty area (8,035 um2 in the partition, 27,520 um2
at the top). The partition's logic is 23,300 um2 against the 12,300 um2 of the plan, so its
floorplan must be redone from these figures. The SLVT share stays well under 28% without any
setting, and every flop is LVT.

Early sign-off
--------------

``make early-pc-synth`` and ``make early-top-synth`` on these netlists gave SIGNOFF PARTIAL, the
best verdict of an early run, with lock, sdc, constrained and exceptions passed at both levels.
At the top the partitions are black boxes without Liberty yet, so paths into and out of them were
not judged.

Two changes to the constraints came out of the first early runs on the netlists. The partition's
limits name no ports, so every port got a ``[[timing.port]]`` entry in the configuration with the
budget that its constraints give. The budgets of the partition-to-top and test ports are now taken
from the functional period in both modes, so that one set of entries holds in shift mode too.

Design problems that remain
---------------------------

These paths miss because of the RTL, not the constraints. The first four are paths from an input
that the partition does not register at its pin, or from an input straight to an output, which no
budget split can meet.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimated slack (ps)
     - Cause
   * - ``rebase_cmd_page`` to ``rebase_req_valid``
     - -160 to -170
     - input to output through logic
   * - ``rst_core_n`` to ``meta_req_ready``
     - -264
     - input to output through logic
   * - ``rebase_cmd_page`` and ``key_valid`` to tracker entries
     - -135 to -280
     - 32-entry compare behind an unregistered input with a 425 ps budget
   * - ``u_egress.u_queue.read_ptr`` to ``dram_req_wdata``
     - -110 to -230
     - FIFO read mux straight to an output, no register at the pin
   * - ``u_return.u_data.read_ptr`` to a hash lane's product
     - -130 to -150
     - FIFO read and the multiplier in one cycle
   * - hash lane ``part_product_q`` to ``out_product``
     - -113
     - second multiplier stage too deep, also with near-zero port budgets

The last row comes from a scratch run with every port budget cut to 20 ps
(``build/flow_syn/regreg``), which shows the register-to-register paths alone. While any path is
far out of reach the synthesis relaxes the whole clock, so the other slacks above are pessimistic
until the first four are mended.
