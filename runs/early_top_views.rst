Top constraints against the partition's views
=============================================

The top was synthesized again once the partition's abstract and its slow and fast timing views
existed (``build/mie_pc/views``, written from the first placed partition). Synthesis read the
slow view, so the paths into and out of the four partitions were timed for the first time.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Area (um2, partitions included)
     - SLVT
     - Estimated WNS (ps)
     - Worst path
   * - black boxes (``runs/synth_first``)
     - 46,022
     - 33,990
     - 6.8%
     - -38
     - inside a counter bank
   * - partition's slow view
     - 45,564
     - 146,313
     - 5.4%
     - -245
     - ``fe0_req_addr`` into ``u_pc0``

The new worst paths end inside the partitions: the partition's view asks for its inputs early
because its own input paths miss (about -345 ps at its placement). They are the partition's
problems of ``runs/synth_first`` seen from the top, not faults of the top.

Early sign-off at the top first stopped because sign-off reads every macro at the typical corner
too, and the partition had no typical view. The configuration now names
``build/mie_pc/views/mie_pc_typical.lib``, which the layout flow does not write yet. A scratch
session wrote one from the same placed partition at TT, from the constraints without drivers, and
early sign-off on the top's netlist with it gave SIGNOFF PARTIAL: lock, sdc, constrained and
exceptions passed in both modes, with 40,004 endpoints timed. The only note is that both resets
are timed by their ``set_max_delay`` alone, as intended.

The same was then done on the placed top of the clean-clone CI run (``runs/ci_clean_clone``), with
a scratch typical view written from that run's placed partition. Early sign-off on the placed
top's DEF gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and exceptions passed,
60,972 endpoints timed, in 135 s on four cores.

Unchecked: the typical view used here is a scratch file, so the early check at the top stays
failing in the flow until the layout writes that view.

Clock-domain crossings
----------------------

``signoff run --only crossings`` on the same placed top first failed with 2,725 unlisted
crossings: both resets, the handshake's request and acknowledge, the core-alive flag, and the words
that cross under the handshake (staged key words, the access word, read data and error). The top's
configuration now lists them as synchronisers, qualified words and resets, and the check then
passed with 8 of 8 items. It judges structure only, so the stability of the qualified words is
left to the testbench.
