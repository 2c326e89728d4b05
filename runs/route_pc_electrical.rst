Partition slews, port buffers and drop
======================================

The routed partition of the CI rehearsal on 31fb9cd (run record *CI with routing at both levels*)
failed three of sign-off's items outside its function group: the slew of the scan-enable tree at
the slow corner, two front-end ports that met logic without a buffer, and the static drop. The top
of the same rehearsal drove ``test_mode`` straight to the four partitions. Every run below was made
in a clone of the repository with a copy of that rehearsal's build, on 4 threads where the rehearsal
had 8, so each rerun started at the first stage that a change touched. The partition's RTL and
netlist are the rehearsal's. The tops were synthesized anew with each partition's views, the last
from the RTL of 605c256, which changed only the top's RTL. Figures are at SS for setup and FF for
hold, on typical-only SRAM views, so they are estimates.

Cause
-----

**Slew.** The placement's fanout bound of 24 gives ``scan_en`` a tree of buffers, but both modes
hold ``scan_en`` at a constant, and repair passes over a net under case analysis. The tree was built
on the placement's wire estimate and never repaired again, and on the routed layout its leaves
reached the return path's clock-gate SE pins at 390 ps against 320 ps. The layout flow's own limit
report was empty, because the timer leaves constant nets out of it. Sign-off limits them all the
same, as its report of the rehearsal's partition shows::

    slew/func/SS: 94 pins over; worst u_return.g_line[1].g_sector[0].u_gate.u_icg/SE 0.3902 ns (at most 0.32)

**Port buffers.** The placement step had buffered both ports. The clock tree stage's setup repair
took the buffers out again, since removing a buffer is one of its moves, so ``fe_req_line`` met an
AO32 gate and ``fe_req_valid`` an AND2 gate. ``fe_req_addr[0]`` lost its buffer too, but it met only
a buffer and an inverter, which sign-off accepts.

**Drop.** The grid feeds each M2 rail only where an M5 strap crosses it, every 5.4 um. The partition's
M6 straps are its pins, which sign-off takes as ideal supplies, so the whole drop lies in the rails,
the via stacks from M2 to M5 and the M5 straps. In the bulk of the core that came to about 2 mV, of
the 3.15 mV (0.5% of 0.63 V) allowed. The 35 nodes of each net over the limit sat on rail segments
fed from one end only that carried an SRAM's clock buffer or a clock tree leaf: in the 2.9 um channel
beside the first delta SRAM, at the row ends just west of the staging SRAM, where the nearest strap
fell into the SRAM's halo, and in the top 3.5 um of the core above the last M6 strap::

    drop/VDD: 0.65556 % (at most 0.5), 4.13 mV at reply_count_in[12]$_DFF_P_ (70.605, 128.25)
    drop/VSS: 0.74683 % (at most 0.5), 4.71 mV at output1962 (188.487, 135)

**Top.** The top's repair of its case-analysis ports has not buffered ``test_mode`` in any run so
far, and the cause was not found. The net runs from the port only into the four partitions' pins,
which sets it apart from every net that the repair does buffer. On the rehearsal's routed top it
reached ``u_pc3/test_mode`` at 4.53 ns, by the layout tool's own limit report with the case analysis
lifted. ``scan_en`` already had a tree there, built by the fanout bound.

Fix
---

- Both levels repair the nets of their case-analysis ports with that case analysis lifted, with 20%
  of the slew limit in hand (``flow(case_port_trees)``): in the clock tree stage, and in the global
  route stage where the level repairs there, because on the partition the placement's estimate had
  put the tree under the limit. At the top each partition pin on such a net first gets a buffer of
  its own 2 um outside the partition, and repair then builds the trunk along the strip.
- The partition keeps its port buffers (``flow(keep_port_buffers)``). They are held through setup
  repair and freed for hold repair, which can pad the port's net in front of them, and a port that
  has lost its buffer all the same gets a new one. Held through hold repair as well, they left the
  clock tree stage's repair of the straight-wired ports 16 to 27 ps short of its extra margin, and
  freed, it met that margin.
- The partition's M5 straps stand at a 2.7 um pitch, which halves each rail's length between via
  stacks. Their offset of 2.15 um puts a strap pair in the middle of the channel beside the first delta
  SRAM and 0.5 um short of the row ends west of the staging SRAM, and the M6 offset of 2.133 um centres
  the M6 straps between the core's first and last rows. Width, spacing and the via joins are as
  before. The offset was chosen among eight at that pitch on one routed partition, by the layout
  tool's own drop analysis with the instance powers of sign-off's run, and it mattered, since other
  offsets left up to 0.80% by that estimate. The estimate is rough. It read 0.87% and 0.96% on the
  rehearsal's layout, where sign-off read 0.66% and 0.75%, and 0.30% and 0.49% on the middle
  column's layout below, where sign-off read 0.455% and 0.478%.
- The straight-wired ports' extra hold margin of 60 ps is repaired once more after the global route
  stage's own repairs, which had taken it to about 20 ps on the partition.

Results
-------

The middle column is the partition routed with every change but the last, and the last column is
the committed flow. Sign-off ran on both with ``--only electrical,ir,slack``, and on the committed
partition its electrical, ir and slack checks pass with no open item left::

    drop/VDD: 0.45381 % (at most 0.5), 2.86 mV at input3 (272.295, 134.73)
    drop/VSS: 0.47778 % (at most 0.5), 3.01 mV at clkbuf_leaf_293_clk_core (298.188, 119.34)
    slew/func/SS: 0 pins over; worst hold65822/Y 0.2642 ns (at most 0.32)
    port_buffers: 0 ports meet logic with no buffer or pad between

.. list-table::
   :header-rows: 1

   * - Partition
     - Rehearsal (31fb9cd, 8 threads)
     - All but the port hold step
     - Committed
   * - Sign-off slew at SS, pins over and worst
     - 94, 390.2 ps
     - 0, 256.8 ps
     - 0, 264.2 ps
   * - Ports meeting logic without a buffer
     - 2
     - 0
     - 0
   * - Drop, VDD and VSS (sign-off)
     - 0.656%, 0.747%
     - 0.455%, 0.478%
     - 0.454%, 0.478%
   * - Setup, func, SS (flow / sign-off)
     - +8.8 ps / pass
     - +0.3 ps / +9.9 ps
     - +0.3 ps / +9.4 ps
   * - Hold, FF (flow / sign-off)
     - +10.6 ps / pass
     - +10.1 ps / +9.0 ps
     - +10.0 ps / +9.0 ps
   * - Extra hold margin left on the straight-wired inputs, of 60 ps
     - 43 ps
     - 19 ps
     - 32 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0
   * - Global route edges over the reserved capacity
     - 1,410
     - 2,190
     - 2,224
   * - Cells, cell area
     - 145,712, 22,499.8 um2
     - 144,659, 22,392.0 um2
     - 146,114, 22,506.9 um2
   * - SLVT share
     - 8.44%
     - 9.55%
     - 9.31%
   * - M5 supply metal, share of the core
     - 2,340 um2, 5.8%
     - 3,660 um2, 9.1%
     - 3,660 um2, 9.1%

The extra M5 straps cost routing room: the global route's edges over the reserve rose by about 800,
all with free tracks, and the partition's setup slack in the flow's own report fell from +8.8 to
+0.3 ps, while sign-off's read +9.9 ps on the same kind of layout. Detailed routing stayed clean.

.. list-table::
   :header-rows: 1

   * - Top
     - Rehearsal (31fb9cd)
     - With the middle column's partition (RTL of 0912f53)
     - Committed (RTL of 605c256)
   * - ``test_mode`` at ``u_pc3``
     - 4.53 ns, no buffer
     - a tree of 24 buffers along the strip and one beside each partition pin
     - the same
   * - Sign-off slew at SS
     - not run on this top (first route: 409 pins over, 3.814 ns)
     - 0 pins over, worst 267.1 ps
     - 0 pins over, worst 199.3 ps
   * - Setup, func, SS
     - -261.2 ps
     - -349.7 ps
     - -355.1 ps (TNS -186,656 ps)
   * - Setup, shift, SS
     - -39.2 ps
     - +130.2 ps
     - +138.4 ps
   * - Hold, FF
     - +3.3 ps
     - -38.4 ps, 9 endpoints
     - +6.8 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 1
     - 0, 0
   * - Cells, cell area
     - 98,018, 15,136.8 um2
     - 96,835, 13,890.9 um2
     - 94,145, 14,399.0 um2

The top's setup and shift figures moved with its new RTL as much as with the partition, and are not
judged here. The hold on the ports that the top wires straight to the partitions' pins swings from
one route to the next. With the middle column's partition and the RTL of 0912f53 the top missed it
by 38.4 ps at ``u_pc3/dram_req_ready``, and the tops routed on the way, with the rehearsal's RTL,
read -26.6, -30.1 and -44.0 ps there. With the committed partition and the RTL of 605c256 the worst
hold endpoint is elsewhere, at +6.8 ps. The partition cannot give ``dram_req_ready`` its whole extra
margin, because its short paths share their cells with setup paths of 9.5 ps slack, so 32 ps of the 60 ps
are left at the worst such input. The one wiring fault of the 0912f53 top was a loop on one net at
(967.0, 138.7) um, just north of ``u_pc3``.

Checks
------

On the committed partition and top, ``make equiv-pc-layout equiv-top-layout floorplan-check
scan-shift`` passed: both routed netlists were proved equal to the RTL, both placed layouts passed
the floorplan check, and all 8 chains of 3,567 flops of the partition and every chain of the top
shifted in and out. ``make route-check`` passed with the open items as committed, the top's setup
miss being the only one it listed. Sign-off's electrical check on the committed top ended open on
``port_buffers`` alone, at the 4,768 south-edge ports that are listed as the tool's limit.

Not checked
-----------

Sign-off ran only its electrical, ir and slack checks on the partition and its electrical check on
the top, and none of its other checks on these layouts, the design rule check and LVS among them. The top's drop has not been analysed. The drop's margin is thin (0.478% against 0.5%) and
rests on where the clock buffers land: the worst node of the middle column is a clock tree leaf at
the core's east edge, where the nearest VSS strap falls 0.06 um outside the rows, and the same holds
for the committed one. The thread count
differs from CI's, so CI's layouts will not match these to the last digit. One comment in the clock
tree stage's script was reworded after these runs, and nothing else in the flow changed.
