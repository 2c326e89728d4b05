Partition placement on the first full RTL
=========================================

The partition's first complete RTL (four hash lanes) was synthesized outside the Makefile, because
its design description did not yet list the new files, and placed with ``make place-pc`` on a
scratch build. Each stage took seconds on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, macros, pins, taps
     - 2.3
   * - scan swap (33,757 flops)
     - 0.7
   * - power grid
     - 0.8
   * - global placement and scan stitch
     - 3.6
   * - placement and repair
     - 27.8
   * - timing report and global route estimate
     - 5.8

The floorplan came out at 335.664 x 150.660 um for 22,973 um2 of cells and 8,227 um2 of macros at
the 63% start, larger than the plan's 272 x 121 um because the netlist has 154,459 cells against the
70,000 planned. The global route estimate gave no congestion warning.

.. code-block:: text

   report: setup worst slack and total negative slack, then hold worst slack
   worst slack max -577.1
   tns max -3792756.6
   worst slack min -31.4
   report: 169312 cells, 26717.0 um2 of cells

Long paths
----------

The placed timing misses the period by far. The worst path of each group of start and end units:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - -577
     - ``cfg_meta_base`` port
     - ``u_egress.u_queue.storage``
   * - -551
     - ``u_return.u_data.read_ptr``
     - ``u_keys.u_hpow`` address
   * - -550
     - ``u_ingress.head_ptr``
     - ``u_hashfeed.u_hash`` lane multiplier
   * - -527
     - ``dram_req_ready`` port
     - ``u_egress.u_queue.storage``
   * - -517
     - ``dram_req_ready`` port
     - ``u_tracker.dep_valid``
   * - -485
     - ``u_write_queue.read_ptr``
     - ``u_egress.u_queue.storage``
   * - -465
     - ``rebase_cmd_page`` port
     - ``u_tracker.count`` (6,332 endpoints)

These are logic depth in the RTL, not placement: ports that feed logic without a register at the
pin, and queue pointers that select wide data into a multiplier or a FIFO in the same cycle. They
were handed to the RTL owners. Hold at the fast corner is before the clock tree and was not repaired.

Not checked
-----------

The synthesis of this run is not the Makefile's, so cell counts and slack differ from what the
project's synthesis gives. SRAM timing is typical only, so every figure is an estimate.
