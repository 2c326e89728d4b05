Straight-wired port margins in the partition's constraints
==========================================================

The top wires every front-end and DRAM port straight to a partition's pins and times it from the
mean clock arrival at its own registers, while the partition timed the same ports from its own
mean. On the top of 7410435 sign-off's slack check read 449 ``dram_rsp_rdata`` and 68
``fe_req_wdata`` inputs short by up to 22.3 ps, and two ``dram_req_ready`` inputs short of hold,
while the partition alone met them. The partition then repaired only extra hold, 60 ps on every
such port in both directions, which the outputs never needed.

Cause
-----

Sign-off's slack check was run on the partition of that top alone (``signoff run
signoff/mie_pc.toml --only slack``) and its worst slack in each port group compared with the
top's. The loss at the top is the sum of the 5% derates on clock paths about twice as long as in the
partition, with no common-path credit on a port delay, and the offset of each partition's registers
from the top's mean:

.. list-table:: Top less partition alone, worst of each group (ps, a positive figure is a loss)
   :header-rows: 1

   * - Partition
     - Inputs, setup SS
     - Inputs, hold FF
     - Outputs, setup SS
     - Outputs, hold FF
   * - ``u_pc0``
     - 33.4
     - 24.2
     - 8.4
     - -2.8
   * - ``u_pc1``
     - 12.4
     - 34.1
     - 31.6
     - -12.0
   * - ``u_pc2``
     - 14.5
     - 31.6
     - 29.1
     - -9.9
   * - ``u_pc3``
     - 28.5
     - 25.6
     - 13.9
     - -4.1

The partition alone had +11.1 ps of setup and +30.5 ps of hold on its worst input and +47.5 ps and
+89.9 ps on its worst output, so the inputs had 41.6 ps for a loss of 46 to 58 ps.

Fix
---

The partition's constraints (commit c310ade) add the margins that cover each column: 35 ps of
setup and 35 ps of hold on the inputs, 35 ps of setup and 10 ps of hold on the outputs. The
repair-only 60 ps hold margin is gone, since every repair now reads the margins from the
constraints. The derivation stands in the plan's section *Timing budgets*. The drop share of the
new limits (0.8% in the partition) leaves room for the extra buffers that sank the first try of
such margins at 0.548% against 0.5% (run record *Straight-wired ports at the top*).

Result
------

The partition was rebuilt from synthesis with ``make route-pc abstract-pc THREADS=8`` and checked
with ``signoff run signoff/mie_pc.toml --only slack,electrical,ir``. Sign-off's figures are
against the margined budgets where so marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (partition of 2ac961d and 7410435)
     - After (c310ade)
   * - setup at SS, hold at FF, flow's routed reports
     - +0.4 ps, +10.0 ps
     - +15.9 ps, +5.2 ps
   * - setup, hold, sign-off
     - +9.4 ps, +9.0 ps
     - +18.6 ps, +4.5 ps (margined)
   * - worst straight input, setup SS and hold FF, sign-off
     - +11.1 ps, +30.5 ps
     - +53.6 ps, +42.4 ps (+18.6 and +7.4 margined)
   * - worst straight output, setup SS and hold FF, sign-off
     - +47.5 ps, +89.9 ps
     - +113.6 ps, +50.1 ps (+78.6 and +40.1 margined)
   * - drop, VDD and VSS
     - 0.454%, 0.478%
     - 0.544%, 0.460% (limit 0.8%)
   * - cells, area, SLVT share
     - 146,114, 22,506.9 um2, 9.31%
     - 143,574, 22,430.8 um2, 10.81%
   * - router violations, antennas
     - 0, 0
     - 0, 0

Sign-off's slack, electrical and ir checks passed on it (``SIGNOFF PARTIAL``, 3 passed). The
partition's whole run on this layout is recorded in run record *Whole sign-off of both levels*.

Not checked
-----------

The margins were derived from one routed top and one route of the partition. The top's own
losses change with its clock tree, so the margins hold only while the top keeps its partitions'
registers within about 10 ps of its mean at both corners.
