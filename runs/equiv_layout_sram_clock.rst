Equivalence of the routed netlists and the SRAM clock pins
==========================================================

``make equiv-pc-layout`` and ``make equiv-top-layout`` prove each level's last layout netlist
(``6_final.v``) equal to the RTL with ``scan_en`` held low and the scan outputs taken off both
sides, since the RTL ties them low and the layout drives them from the chains. The first CI rehearsal
with routing, on a clean clone of commit 091bf23 with 8 threads, proved the routed partition equal
in 27 s and found the routed top different::

    Found difference for PO: u_logic.g_bank[0].u_bank.g_macro[0].u_count.u_ram.clk (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

Cause
-----

The clock tree stage takes the SRAMs' clock pins off their nets before the tree is built and hangs
each on a buffer beside the nearest leaf of the register tree afterwards. It took the nearest leaf of
any tree. At the top, bank 0's two counter SRAMs lie nearer the AHB-Lite logic than any core leaf,
and the tree stage's log shows them hung on the fabric clock::

    cts: u_logic.g_bank\[0\].u_bank.g_macro\[0\].u_count.u_ram beside clkbuf_leaf_17_clk_fabric, 59.4 um away

That would have clocked bank 0's counters at 700 MHz, asynchronous to every register that reads them.
The timing reports did not show it as a failure of its own, because the paths became crossings.

Fix
---

``flow/scripts/cts.tcl`` now notes the net that each SRAM clock pin was on, traces every leaf
back through the tree's buffers to the net that its branch grows from, and takes only leaves of the
pin's own net. A net that only SRAMs load would get no tree, so its pins go back on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank 0 counter SRAMs hung on
     - ``equiv-top-layout``
     - ``equiv-pc-layout``
   * - before (091bf23)
     - ``clkbuf_leaf_17_clk_fabric``, 59.4 and 65.4 um away
     - NOT-EQUIVALENT
     - EQUIVALENT
   * - after
     - ``clkbuf_leaf_77_clk_core``, 83.5 and 89.5 um away
     - EQUIVALENT
     - EQUIVALENT

Both levels were rerouted from their placed databases in the same clone with 8 threads. The
partition's SRAMs kept their leaves and its routed timing stayed at +8.8 ps setup and +10.6 ps hold.
The top's routed figures were -702.9 ps setup at SS and +4.7 ps hold at FF, with 545,248 router
violations, against -551.3 ps, +7.0 ps and 557,586 before; the top does not route in either run.
