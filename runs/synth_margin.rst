Synthesis margin against placement
==================================

At commit c78ffde the partition's synthesis estimate met the clock with 4 ps to spare, while its
placement missed by 46 ps, and by 101 ps with the global route's wires. Synthesis keeps no margin
of its own, so a late derate at synthesis alone (``derate`` in the estimate's figures) was tried
as a margin for what placement loses. Each variant was synthesized and placed through the
committed layout flow in a clean clone, with nothing else changed.

.. list-table::
   :header-rows: 1

   * - Derate at synthesis
     - Cells
     - SLVT
     - Estimated WNS (ps)
     - Placed WNS (ps)
     - Placed WNS, global route wires (ps)
     - Placed hold WNS (ps)
   * - none (the flow)
     - 102,856
     - 6.7%
     - +4
     - -46
     - -101
     - -7.3
   * - 5%
     - 105,744
     - 10.4%
     - -37
     - -110
     - -148
     - -8.4
   * - 10%
     - 102,680
     - 8.3%
     - -33
     - -57
     - -150
     - -6.0

Neither margin helped. The 5% variant spent 2,900 more cells and more SLVT and placed worse, and
the 10% variant placed about as well as the flow by the estimate but worse by the route's wires.
The spread between variants is as large as any gain, so synthesis stays without a margin. The
placed misses are register-to-register reads of 32-entry structures (the egress queue's job
entry into its slots, the tracker's order pointer into its stage registers), which the layout and
the RTL must shorten. The figures rest on typical-only SRAM views and are estimates.
