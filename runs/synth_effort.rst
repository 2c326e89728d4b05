Synthesis effort
================

Both levels were synthesized at medium and at high effort from the same sources (the checkout
after commit ee8cf30, one hash lane), with everything else as in the flow. High effort also
builds at medium and keeps the better by the synthesis estimate, so it can only gain by that
measure. The flow now uses high effort at both levels. The tool's lines are in
``tools/logs/synth_effort.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Effort
     - Cells
     - Area (um2)
     - SLVT
     - Estimated WNS (ps)
     - Time (s)
   * - ``mie_pc``
     - medium
     - 118,508
     - 25,505
     - 10.5%
     - -189
     - 12
   * - ``mie_pc``
     - high
     - 112,586
     - 25,180
     - 5.8%
     - -40
     - 27
   * - ``mie_top``, partition's slow view
     - medium
     - 45,763
     - 147,097
     - 4.8%
     - -111 (-11 with the estimated trees)
     - 10
   * - ``mie_top``, partition's slow view
     - high
     - 45,081
     - 147,049
     - 3.3%
     - -110 (-11 with the estimated trees)
     - 26

At medium effort the partition's estimate did not hold one path (a tracker read pointer into the
egress queue), and a timing of the netlist without wires found it 189 ps late. At high effort its
three worst paths miss by 40 ps or less: a counter reply register into the tracker's counts, the
egress queue's read pointer to ``dram_req_wdata`` (still no register at the pin) and
``cfg_enable`` into the metadata walk. At the top the worst paths end at the partitions' pins and
follow the partition's view, so effort changes little there.

Hierarchy
---------

The partition was also synthesized with every module kept and optimized across the borders
(``set_keep_hierarchy -all -across``), so that each gate would carry its unit's name, and flat,
both from the same sources. Both gave 104,912 cells, 27,496 flops and an estimate met with 1 ps
to spare. The kept netlist differs only in its names, which put ``/`` between levels, and the
layout's queries by unit and sign-off's match of registers would have to follow that. Nothing was
gained, so the netlist stays flat, with each register still named by its full RTL path
(``u_tracker.count[3]``). Only the partitions at the top and the SRAMs remain instances.
