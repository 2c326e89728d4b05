CI from a clean clone
=====================

``make ci THREADS=4`` ran in a fresh clone of commit 5423128, with nothing built beforehand, so
the platform copy, both syntheses, both layouts through placement, the partition's views, both
early sign-off runs and the floorplan check all ran from the committed sources. It took 10 min
41 s of wall time on four threads and at most 1.9 GB in any one process.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Cause of a failure
   * - ``bench``
     - FAIL at both levels
     - the bench's AHB read of STATUS (0x008) in core cycle 45 is answered with ERROR, in both runs
   * - ``check-setup``
     - PASS
     -
   * - ``place-pc``, ``abstract-pc``, ``place-top``
     - built
     -
   * - ``early-pc`` on the placed DEF
     - PARTIAL (lock, placement, sdc, constrained, exceptions pass), 310 s
     -
   * - ``early-top`` on the placed DEF
     - FAIL
     - ``build/mie_pc/views/mie_pc_typical.lib`` is not written by the layout flow
   * - ``floorplan-check``
     - PASS
     -

The design check at the top also fails: ``designs/mie_top.json`` does not list ``mie_pc`` among its
macros, which sign-off asks for now that the configuration names the partition as a hardened
macro, and ``rtl/top/mie_top_logic.sv`` holds a ``$display`` outside an assertion.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Flops
     - SLVT at synthesis
     - Estimated WNS (ps)
     - Placed WNS (ps)
     - Placed hold WNS (ps)
     - Placed cells
   * - ``mie_pc``, 1 lane
     - 120,004
     - 26,037
     - 8.3%
     - -116
     - -168
     - -9.4
     - 133,025
   * - ``mie_top``
     - 45,621
     - 10,486
     - 6.1%
     - -96
     - -409
     - 2.6
     - 75,494

The placed figures are the layout flow's own report at SS before any clock tree. The partition's
worst paths at synthesis are again design problems: ``rst_core_n`` through logic to
``meta_req_ready`` (-116 ps), the fold multiplier's second stage (-79 ps), the reset's fan-out
into the tracker (-74 ps, the reset is not registered at the pin) and ``u_agent.state`` through
logic to ``key_ready`` (-72 ps, no register at the pin). The top's worst paths end in the
partitions, whose view carries the partition's own misses.

Second run
----------

``make ci THREADS=4`` ran again in a fresh clone of commit 4448149, after the layout flow had
started to write the partition's typical view and the top's design description had listed the
partition among its macros. It took 15 min 0 s of wall time while other runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``bench``
     - FAIL at both levels: two rows of the bench's pending list (``reset_fabric``, ``reset_both``)
       no longer cover a failure and must be removed
   * - ``check-setup``
     - PASS
   * - ``place-pc``, ``abstract-pc``, ``place-top``
     - built
   * - ``early-pc`` on the placed DEF
     - PARTIAL (lock, placement, sdc, constrained, exceptions pass), 328 s
   * - ``early-top`` on the placed DEF
     - PARTIAL (lock, placement, sdc, constrained, exceptions pass), 168 s
   * - ``floorplan-check``
     - PASS at both levels

The partition synthesized to 102,318 cells (27,044 flops, 49 clock gates of 49 in the RTL,
7.0% SLVT) and met the clock by the synthesis estimate with 2 ps to spare. Placed at SS it missed
by 125 ps, and the top by 403 ps. The crossing check on this run's placed top passed with the
listed crossings (8 of 8 items).

Third run
---------

``make ci THREADS=4`` ran once more in a fresh clone of commit eeee91c, followed by
``make equiv-pc equiv-top``. CI took 17 min 48 s of wall time on a busy machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``bench``
     - FAIL at both levels: the pending row ``mie_*:bench:run/test=rebase_race`` no longer covers
       a failure and must be removed
   * - ``check-setup``
     - PASS
   * - ``place-pc``, ``abstract-pc``, ``place-top``
     - built
   * - ``early-pc`` on the placed DEF
     - PARTIAL (lock, placement, sdc, constrained, exceptions pass), 341 s
   * - ``early-top`` on the placed DEF
     - PARTIAL (lock, placement, sdc, constrained, exceptions pass), 207 s
   * - ``floorplan-check``
     - PASS at both levels
   * - ``equiv-pc``, ``equiv-top``
     - both netlists equivalent to the RTL

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Flops
     - SLVT at synthesis
     - Estimated WNS (ps)
     - Placed WNS (ps)
     - Placed WNS, route wires (ps)
     - Placed hold WNS (ps)
   * - ``mie_pc``, 1 lane
     - 106,002
     - 27,497
     - 5.5%
     - +2
     - -49
     - -123
     - -7.7
   * - ``mie_top``
     - 49,898
     - 12,303
     - 2.7%
     - -57
     - -416
     - -745
     - -1.0

The partition's synthesis met the clock by its estimate, and its placement missed by 49 ps
against the goal of -35 ps, by 123 ps with the global route's wires. The top's worst path at
synthesis runs inside a counter bank (a lock page register into a queue entry). Both placed
figures are the layout flow's own report at SS before any clock tree.
