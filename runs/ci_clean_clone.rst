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

Fourth run
----------

``make ci THREADS=8`` ran in a fresh clone of commit 7e1b672, with a copy of the locked limits
beside it and nothing built beforehand. CI now also runs the three unit benches, the
reference model's self-test, both equivalence proofs, the floorplan check's own test, the scan
shift with its test, and the mutant check at both levels, and prints each step's time.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time (s)
   * - ``bench``
     - PARTIAL at both levels (lock, design, bench pass, 14 and 15 items)
     - 200
   * - ``unit-crypto``, ``unit-pc``, ``unit-top``
     - PASS (the top's run also saw the latency script fail on both bad logs)
     - 85, 35, 57
   * - ``model-selftest``
     - PASS, 9 of 9
     - 0
   * - ``check-setup``
     - PASS
     - 5
   * - ``place-pc``, ``abstract-pc``, ``place-top``
     - built, both syntheses included
     - 106, 0, 81
   * - ``equiv-pc``, ``equiv-top``
     - both netlists equivalent to the RTL
     - 29, 11
   * - ``early-pc`` on the placed DEF
     - PARTIAL (lock, placement, exceptions, constrained, sdc pass)
     - 283
   * - ``early-top`` on the placed DEF
     - PARTIAL (lock, placement, exceptions, constrained, sdc pass)
     - 172
   * - ``floorplan-check``, ``floorplan-check-test``
     - PASS at both levels, and the check failed on each of its five wrong inputs
     - 28, 59
   * - ``scan-shift``, ``scan-shift-test``
     - every chain of both levels shifted, and a chain length told one flop long failed
     - 22, 29
   * - ``mutants-pc``
     - PASS, both draws within their bars
     - 391
   * - ``mutants-top``
     - FAIL: 22 of 30 mutants of the whole design caught (73.3%, at least 85%), the control draw
       passed
     - 1,100

CI took 44 min 53 s of wall time and ended with ``ci: FAILED: mutants-top``, the only step
that failed. The top's eight survivors lie in a counter bank's victim tag, the AHB-Lite slave's
settle count, the SECDED decoder, a partition agent's busy flag, the delta cache's victim choice, a
port queue's head and two SRAM pins. They are listed in ``signoff/pending`` until the testbench
catches them. That row was written after this run, so no run has yet shown it covering the
failure. The mutants took 25 of the 45 minutes.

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
     - 106,626
     - 27,497
     - 5.8%
     - +3
     - -60
     - -126
     - -4.2
   * - ``mie_top``
     - 51,149
     - 13,444
     - 2.5%
     - +1
     - -354
     - -666
     - 1.2

Neither level meets the stage's goal of -35 ps once placed. The placed figures are the layout
flow's own report at SS before any clock tree.

Fifth run
---------

``bash .ci/run`` ran on a clean clone of commit 0b3f18a with a copy of the locked limits beside it,
an empty home folder and eight threads, while the machine was shared with other runs. Every step
passed and ``make ci`` ended with ``ci: all steps passed`` after 2,040 s. The partition's mutant check
passed (7 min). The top's gave SIGNOFF PARTIAL with its one item open, 24 of 30 drawn mutants caught
against the 26 needed (7 min), which the pending list names. The commits after 0b3f18a change no
design, flow or testbench file, so these are the figures of the landed design.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Flops
     - SLVT at synthesis
     - Placed cells
     - Placed WNS (ps)
     - Placed WNS, route wires (ps)
     - Placed hold WNS (ps)
   * - ``mie_pc``, 1 lane
     - 104,473
     - 27,666
     - 3.6%
     - 117,312
     - -11.2
     - -96.3
     - -6.8
   * - ``mie_top``
     - 51,629
     - 13,444
     - 2.8%
     - 86,725
     - -435.7
     - -577.4
     - +1.6

The partition meets the stage's goal of -35 ps by the placement estimate and misses it with the
global route's wires. The top misses it on the crossbar's long wires and rebase control. Early
sign-off on both placed DEFs passed lock, placement, sdc, constrained and exceptions (SIGNOFF
PARTIAL). Both equivalence proofs held, and every floorplan, scan and link test failed its bad
inputs as it should.
