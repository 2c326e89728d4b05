Equivalence of the synthesized netlists
=======================================

``make equiv-pc`` and ``make equiv-top`` prove each level's synthesized netlist equal to its RTL
(the tool's own lines are in ``tools/logs/equiv_synth.txt``). Both ran in a clean clone of the
flow at commit eabb85d, with the partitions at the top compared at their pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Verdict
     - Time with synthesis
   * - ``mie_pc``
     - 102,856 cells
     - equivalent
     - 1 min 24 s
   * - ``mie_top``
     - 45,220 cells, partitions as black boxes
     - equivalent
     - 45 s
   * - ``mie_pc``, bad input
     - one AND2 of the netlist changed to an OR2
     - not equivalent (exit 1), the difference seen at ``meta_rsp_valid``
     - 3 min 36 s

The proof takes registers as free and lets an x of the RTL take any value, because the
partition's reference holds x in five places. The RTL also has reads that can pass the end of
six-entry arrays in the ingress slots and the partition's FIFO (``rtl/pc/mie_pc_ingress.sv`` and
``rtl/pc/mie_pc_fifo.sv``), which simulation gives as x and a netlist as any value. At the top the check runs without its guard against
glitches on clocks and resets, because the top has two clocks, and leaves crossings to the
crossing check.

Unchecked: the scan-stitched netlist of the layout, which CI must prove too, is not covered by
these targets.
