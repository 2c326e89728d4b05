Top drop at the partitions
==========================

The whole sign-off run on the layouts of 6e76175 (run record *Whole sign-off of both levels*) read
the top's static drop at 10.66% on VDD and 8.06% on VSS against the top's 2.5%, at the partition
instances, while the top's own cells read at most 1.4% and 2.4%. This record finds the cause in
sign-off's own output and removes it in the partition's abstract. Every run was made in a clone of
the repository with a copy of the routed build of 208e02a (both levels rebuilt to the
final layout, their GDS then merged with ``make gds-pc gds-top``). Sign-off ran ``--only power,ir``
on 4 cores. The first two top runs took the partition at 108 mW, the power of its last whole run,
through a local ``macro_mw`` setting that was never committed, because the partition's new whole
run had not yet written its report. The last top run read that report (107.9 mW, SIGNOFF PASS, on
the same partition GDS) with the committed configuration, and gave the same drop to the last digit.

Cause
-----

The baseline run on that build reads the same as the whole run did::

    drop/VDD: 10.462 % (at most 2.5), 65.9 mV at u_pc1 (473.472, 68.397)
    drop/VSS: 8.0502 % (at most 2.5), 50.7 mV at u_pc2 (788.4, 68.013)

The worst node is not a cell inside the partition. ``ir/VDD.voltage.csv`` lists each partition as a
single terminal, which stands at the centre of the partition's supply pin shapes, halfway along the
straps and on the middle one. The partition's abstract gives each net 25 M6 straps as its pins, each
one rectangle across the whole partition (0.288 x 301.1 um, 5.4 um apart), and the top joins them to
its 28 M7 straps of the net over the partition with 700 via arrays.

``ir/VDD.current.csv`` shows how the analysis draws the partition's current. Of u_pc1's 171.4 mA,
all leaves the grid at 25 nodes on the column x = 473.472 um, one at the centre of each pin
rectangle, and the analysis gives these nodes one terminal and one voltage. The M6 segments into those nodes carry all of it,
so 100.6 mA of the 171.4 mA comes down the two M7 straps beside the centre column (44.9 mA at x =
467.5 um and 55.8 mA at 478.3 um) and crosses the last 4.8 to 6.0 um of the M6 pins. With
sign-off's 0.38 ohm a square on M6 those pieces are 6.4 to 7.9 ohm each and carry up to 6.6 mA,
which alone accounts for up to 42 mV of the 65.9 mV. The rest lies on those two M7 straps (0.401 ohm
a square, 0.74 ohm/um at 0.544 um) and the M8 straps that feed them. VSS at u_pc2 shows the same,
with 77.9 mA in the one M7 strap beside the centre column.

The top's own worst cells stood just north of a partition's centre column. ``clkbuf_leaf_3_clk_core`` at (473.3, 138.5) read 10.1 mV on VDD, and
``clkbuf_leaf_70_clk_core`` at (786.4, 140.9) read 16.0 mV on VSS, which is 2.54% and over the top's
share on this layout. The partition's current had pulled down the M7 and M8 straps that these cells
share.

Fix
---

The abstract cuts every supply pin of the partition into pieces of 10.8 um, the top's M7 strap
pitch, so each M6 strap becomes 28 rectangles and the analysis draws the current at 700 points a
net spread over the partition. The pieces overlap by 1.08 um, twice an M7 strap's width, so each of
the top's joins lands wholly on one piece. The metal and the partition's own layout do not change,
and neither does the top's grid: the grid step on the new abstract built the same 700 via arrays
over each partition and the same via count on the whole die, and the top routed from the floorplan
on it gave a DEF, a netlist and a GDS byte for byte equal to those before. Sign-off's ``macros`` and
``grid`` checks pass on the top with the new abstract (15 of 15 and 7 of 7 items).

No strap, width or feed point was changed, and the 50 um bump pitch stays.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``--only power,ir``)
     - Before (build of 208e02a)
     - After
   * - Top drop, VDD
     - 10.462%, 65.9 mV at ``u_pc1``
     - 1.278%, 8.05 mV at bank 0's first tag SRAM (450.5, 244.5)
   * - Top drop, VSS
     - 8.050%, 50.7 mV at ``u_pc2``
     - 1.895%, 11.9 mV at bank 1's first tag SRAM (595.7, 244.1)
   * - Partitions ``u_pc0`` to ``u_pc3``, VDD (mV)
     - 64.3, 65.9, 52.9, 51.0
     - 3.9, 3.4, 4.4, 4.9
   * - Partitions ``u_pc0`` to ``u_pc3``, VSS (mV)
     - 49.6, 46.6, 50.7, 36.7
     - 2.4, 3.1, 3.6, 3.9
   * - Worst top cell north of the partitions, VDD and VSS (mV)
     - 10.1, 16.0
     - 2.7, 5.6
   * - Largest current in one segment, VDD
     - 12.8 mA, on M8 over ``u_pc3``'s centre column
     - 2.6 mA
   * - Partition's own drop, VDD and VSS (``signoff/mie_pc.toml``)
     - 0.454%, 0.478%
     - 0.454%, 0.478% (2.86 and 3.01 mV), the same layout
   * - Top setup at SS, hold at FF, shift setup at SS (flow reports)
     - -237.0 ps (TNS -78,741.7 ps), -14.8 ps, +107.2 ps
     - the same layout

The worst drop is now in the band, at the tag SRAMs, and did not move with the fix (8.07 and 11.94 mV
before). The check's item for the pending row ``mie_top:ir:drop/*`` fails, since nothing is left
under it, and the row must go.

A top run took 24 to 30 minutes on 4 cores, 8 to 11 of them for the power workload, with at most
6.1 GB in one process. The drop solver's session was seen at 4.8 GB, on 4.5 million resistors a
net.

Checks
------

``make floorplan-check route-check THREADS=4`` passed on the rerouted top and the partition, the
top with its setup and hold misses listed as open items. The rerouted top reads 0 router
violations, 0 unrouted nets and 0 overflow, setup -237.0 ps at SS, hold -14.8 ps at FF and shift
setup +107.2 ps, and the partition +0.3 ps setup at SS and +10.0 ps hold at FF, all as before. The
equivalence of the routed top was not proved again, since its netlist is the same file.

Weaknesses and what was not checked
-----------------------------------

- The analysis joins the centres of a block's pin shapes to one terminal. With the pieces, the
  current therefore flows to the pieces that the grid feeds best, chiefly those under the M8 pad
  rows, and the partition's figure is the drop to its pins taken together. In the run after the
  fix the six VDD straps south of the first VDD pad row (y below 36 um) drew 7.6 mA of u_pc1's
  171.4 mA. A load spread evenly over the 25 straps, 0.245 mA at each join, would add about 20 mV on
  the M7 straps between that row and the partition's south edge by hand (six joins a strap below
  the row, 3.98 ohm of M7 a 5.4 um step), which would put VDD over the top's share there. VSS has a
  pad row 10 um from the south edge, and its longest stretch between rows (24 to 60 um) gives about
  8 mV by the same estimate. An M8 VDD strap along the die's
  south edge, joined to the M9 VDD straps, would feed that band from both ends. It was not tried.
- The M6 pins' own resistance along a strap is in neither analysis. The partition's own run takes
  its pins as ideal, and the top's sees them only between a join and the centre of its piece.
- The routed top's DEF, netlist and GDS equal those before, so sign-off's slack, electrical and
  other checks were not run again, and the top's setup and hold misses stand as listed.
- The partition's own ``--only power,ir`` run took 38 minutes and 7.6 GB on 4 cores and passed on
  the same layout as before, with a margin of only 0.022% on VSS.
