Key copies and scan_en trees at the top
=======================================

The whole sign-off run of the top on the layouts of e0c0da3 (top DEF 0c658182, partition DEF
3a64ca02) failed on the slew of two partitions' ``scan_en`` pins and left setup open at -6.9 ps on
key copies into partitions 0 and 3 (run record *Counter requests across the top*). This record gives
the causes, the ECO steps added for them and the runs. Every layout was made with ``THREADS=8``; the
first build is a clean checkout of 7522f99, which changes only a comment against e0c0da3 and
rebuilt both levels to the same DEFs (0c658182 and 3a64ca02). The trials ran in a worktree under
``/var/cache`` with a copy of that build, from the routed and filled top (the ECO stage on).

The scan_en pins
----------------

A session of the layout tool loaded the routed top with its SPEF files and the functional
constraints, then lifted the case analysis on ``scan_en``:

.. code-block:: text

   max slew
   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   u_pc2/scan_en                         263.39  280.33  -16.94 (VIOLATED)
   u_pc1/scan_en                         263.39  270.67   -7.28 (VIOLATED)

Each of these pins hangs on a leaf of the top's ``scan_en`` tree: ``rebuffer855`` (BUFx2, RVT) drives
``u_pc2/scan_en`` (19.2 fF in the partition's view) and the scan enables of 14 of the top's
registers beside it, 32 to 36 fF in all. The flow's routed report and its slew split read the
functional constraints, which hold ``scan_en`` at 0, and the timer passes over a net held at a
constant, so neither saw these pins; sign-off limits their slew in both modes all the same. The
placement and clock tree stages repair these trees with the case analysis lifted, but the routed
layout was not checked that way.

Kept (052e6e8): the ECO stage's slew split and the routed report read the test ports' trees with
their case analysis lifted as well (``flow(case_port_trees)``). The split then puts each of the two
partition pins behind an SLVT BUFx12f, and the routed report writes those limits to
``timing_MODE_limits_test_ports.rpt``. The partition's report of that kind is empty.

The key copies
--------------

On the same top, the registers that launch paths with under 25 ps of setup at SS were listed with
their other slacks. Every key copy among them had 520 to 577 ps of setup on its own input (the
chain's west, landing and far registers feed it a whole cycle ahead) and 11 to 83 ps of hold at FF
on its outputs, counting its scan output. Their ends are the partitions' key pins, and the ECO step
that clocks a partition later refused both partitions, since their outputs had 17.3 ps
(``u_pc0``) and 16.1 ps (``u_pc3``) of setup against the 25 ps target. Sign-off read these paths
about 6 ps worse than the flow.

Kept (052e6e8): an ECO step that clocks earlier the registers whose paths under the setup target end
on a partition's pins. Each moves to a buffer hung one or two levels higher in the tree, the level
whose gain at SS comes nearest the target, as far as its input setup keeps the target and its
outputs' hold (scan inputs left out, since the next step pads them) keeps the hold margin. On the
top's tree one level is about 38 ps at SS.

Runs
----

.. list-table:: ECO stage trials on the routed top of 7522f99 (flow's routed reports, ps)
   :header-rows: 1

   * - Trial
     - Change
     - Setup at SS (TNS)
     - Hold at FF
     - Note
   * - start
     - none (top DEF 0c658182)
     - -0.7 (-0.7)
     - +7.5
     - sign-off: -6.9 ps on 9 key copies, hold +8.6 ps, two ``scan_en`` pins over
   * - a
     - any start register clocked earlier, a buffer of its leaf's size for each leaf's share
     - -13.4 (-1,604.8)
     - -5.5
     - 97 registers moved, among them the ports' relays and queues; the DRAM outputs missed hold.
       Not kept
   * - b
     - only registers whose short paths end on partition pins, the same buffers
     - +2.4 (0)
     - +4.1
     - 38 registers moved (key copies of partitions 0 and 3, one response select); sign-off
       ``--only lock,parasitics,electrical,slack``: setup -1.9 ps on 8 straight-wired DRAM inputs
       into ``u_pc1``, hold +8.3 ps, no slew over. Not kept
   * - c
     - as b, one SLVT BUFx12 for all the registers that take one tree net
     - +4.3 (0)
     - +6.6
     - kept; top DEF cfd26e8a

Trial b's DRAM inputs lost setup because the buffers moved the top's other registers: 15 of them
hung on one tree net, ``clknet_12_13_0_clk_core``, took its load from 24.7 to 45.7 fF, and the mean
clock arrival of the top's 17,120 registers went from 564.6 to 569.2 ps at SS (368.0 to 371.1 ps at
FF), while the partitions' clock pins stayed where they were (293.8 to 303.4 ps). The straight-wired
ports' budgets count from the register nearest that mean, so the DRAM inputs into ``u_pc1`` lost
about 5 ps. With one buffer for each tree net (trial c), four nets gained one load each.

Sign-off's ``--only lock,parasitics,electrical,slack`` on trial c's top read setup +0.29 ps at SS and
hold +8.1 ps at FF, and no pin over a slew limit; it failed only on the two open rows for the slack
and the ``scan_en`` slew, which then had nothing under them, and on the two 'tool:' items. Those two
rows were removed.

The main build
--------------

The checkout of 052e6e8 rebuilt the top to the same DEF as trial c (cfd26e8a); its partition is
3a64ca02, the same to the byte as the one whose whole sign-off passed there (see below), and the
partition's ECO stage, rerun in the worktree with the new scripts, which it does not source, wrote
the same DEF. The flow's routed reports of the top: setup +4.3 ps at SS, hold +6.6 ps at FF, shift
setup +147.2 ps, no router violation, no limit miss with or without the test ports' case analysis.

The partition's whole sign-off, ``make signoff-pc THREADS=8`` on that build (15:32 to 17:37, on 4
cores beside the layout runs):

.. code-block:: text

   SIGNOFF PASS mie_pc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=108.91 period_ns=0.709 setup_slack_ns=0.011522 hold_slack_ns=0.004903

Its figures equal those in runs/signoff.csv to the last digit.

The project's own checks (``make own-checks THREADS=4`` in the worktree, on the same layouts):

- flat timing across the hierarchy: PASS, setup +4.3 ps and hold +0.3 ps in the functional mode,
  shift setup +147.2 ps and hold +0.3 ps
- four-state, SLVT share (10.70% in the partition, 14.23% at the top), final floorplan, counter
  latency: PASS
- hand-off views: FAIL, 10 arcs over the 3 ps bound: the partition's ``rebase_cmd_old[13]`` setup
  arcs at the 40/80/50 point (6.23 to 6.29 ps optimistic at both corners) and the top's
  ``scan_in[19]`` and ``scan_in[27]`` hold arcs at SS (3.07 to 3.53 ps). The abstracts match their
  GDS. At the top every partition's ``rebase_cmd_old[13]`` pin has 309 to 381 ps of setup at SS
  (layout tool, extracted wires), and the scan inputs have about 300 ps of hold at SS. The views
  were written as before, one corner a session from constraints without driving cells; why the
  writer's arc at that point is 6 ps short of flat timing was not traced.

The top's whole sign-off, ``make signoff-top THREADS=8`` on the build of 052e6e8 with the partition's
run above (18:01 to 20:50, 4 cores):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1603 s
   OPEN  electrical   12 of 13 items passed, 1600 s
   PASS  drc          3 of 3 items passed, 10091 s
   SIGNOFF OPEN mie_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=609.06 period_ns=0.709 setup_slack_ns=0.000287 hold_slack_ns=0.008146 timed_endpoints=87508

Open are only the two 'tool:' items on the 4,768 abutted ports (``parasitics``, and ``port_buffers`` in
``electrical``). Drop is 1.41% VDD and 1.88% VSS; mutants 26 of 30 (19 of 20 in control), coverage
99.45% of lines and 98.69% of branches. Its figures are in runs/signoff.csv.

The test command, ``bash .ci/run`` with an empty HOME in a clean clone of 9b95145, passed every step
of both lanes in 3,301 s and built the same DEFs (3a64ca02 and cfd26e8a). Not done: ``signoff run
--release``. The setup margin in sign-off, 0.29 ps,
leaves nothing for a later change of the top.
