Constraints on the placed partition
===================================

Two runs held the partition's constraints to the first placed layout (``4_place.def`` from the
layout flow on the netlist of ``runs/synth_first``, 174,398 cells).

Early sign-off on the placed DEF
--------------------------------

``signoff run signoff/mie_pc.toml --early`` on a copy of the placed DEF gave SIGNOFF PARTIAL with
lock, placement (taps), sdc, constrained and exceptions passed in both modes. It timed 151,280
endpoints and took 510 s on four cores, against 240 s on the synthesized netlist. That time
matters for CI, which runs it on every landing.

Constraints read again after a clock tree
-----------------------------------------

A scratch session (``build/flow_syn/cts_resource.tcl``, not part of the flow) loaded the placed
database as the layout stages do, built a stock clock tree, set ``::clock_tree_built`` and read
``flow/sdc/mie_pc_func.sdc`` twice more. Both reads went through without an error.

====================================  ==========================================
Item                                  Seen
====================================  ==========================================
port reference before the tree        ``-clock clk_core``
port reference after the tree         ``-clock clk_core -reference_pin`` (a register near the mean)
mean clock arrival at the registers   380 ps (slow corner, stock tree)
stock tree                            latency 289 to 415 ps, skew 126 ps, 2,463 buffers
====================================  ==========================================

With the reference pin, an output such as ``fe_rsp_valid`` is timed against the mean arrival, so
the tree's depth no longer comes out of the 285 ps budget. The stock tree's 126 ps of skew and its
415 ps of latency are for the layout to improve; they were not judged here.
