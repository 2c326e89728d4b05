Bank gaps, density, pin range and SLVT
======================================

These runs placed the same netlists again with one setting changed at a time, on a scratch build
(``LAYOUT_BUILD``), to find what relieves the top's crossbar strip and shortens its long paths. The
partition was the Makefile's netlist of that hour (130,000 cells), the top the Makefile's netlist
with that partition's views.

Cause
-----

The top's cells crowded into the 16 um strip under the bank cluster, while the band's wings stayed
nearly empty. Over the partitions the top has only M7, which runs north to south, so every east to
west wire of the crossbar and of the key and configuration fan-out must pass through the strip or
the band. The key and configuration registers sat beside the AHB-Lite pins at the west end, up to
1,100 um from partition 3.

Fixes
-----

The gaps between the banks' macro groups were widened from 24 to 48 um, so that each bank's logic
fits beside its macros. The top's placement density went from 0.70 to 0.55. The AHB-Lite and test
pins moved from the west quarter of the north edge to its middle third. The partition's repair may
now use SLVT cells; the top's may not, because its share passed the limit.

.. list-table:: Top
   :header-rows: 1

   * - Change
     - WNS (ps)
     - TNS (ps)
     - Global route estimate
   * - bank gaps 24 um (earlier netlist)
     - -925
     - -625,595
     - 9% over, up to 414%, 41,720 gcell edges short
   * - bank gaps 48 um (earlier netlist)
     - -1,038
     - -615,793
     - 7% over, up to 147%, 2 edges short
   * - bank gaps 48 um, density 0.70
     - -670
     - -390,287
     - 8% over, up to 153%, 177 edges short
   * - density 0.55
     - -673
     - -435,618
     - 8% over, up to 151%, 8 edges short
   * - density 0.55, SLVT allowed
     - -524
     - -230,009
     - rejected: 28.6% SLVT, over the 28% limit
   * - density 0.55, partition views with SLVT
     - -627
     - -543,508
     - 8% over, up to 150%, 5 edges short
   * - pins in the middle third
     - -534
     - -283,838
     - 9% over, up to 148%, 4 edges short

.. list-table:: Partition
   :header-rows: 1

   * - Change
     - WNS (ps)
     - TNS (ps)
     - SLVT share
   * - repair with LVT and RVT only
     - -340
     - -2,086,791
     - 9.3% (from synthesis)
   * - repair with SLVT too
     - -288
     - -1,424,834
     - 11.3%

Crossbar strip
--------------

A later top netlist, with the RTL owners' changes of that hour, overflowed the strip again
(``GRT-9012``: 5,766 gcell edges short, "unlikely to close"). Raising the band from 106 to 116 um,
so that the strip is 26 um instead of 16, cleared it:

.. code-block:: text

   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 142% near (540.4, 167.6) um.
   With 14626 tracks over 115% and 0 gcell edges short of free tracks (0.2 tracks a crowded gcell), most such dies close.

.. list-table::
   :header-rows: 1

   * - Band
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Short gcell edges
   * - 106 um
     - 1,264.0 x 243.0
     - -287
     - -400,633
     - 5,766
   * - 116 um
     - 1,264.0 x 253.0
     - -274
     - -334,941
     - 0

The die stays at 5:1 and the partitions keep their 11.664 um channels. The plan's 16 um strip and
227 um die height no longer hold and need to be changed in the plan.

Remaining paths
---------------

After these changes the worst paths are in the RTL, not in the placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Slack (ps)
     - Path
   * - mie_pc
     - -288
     - ``key_valid`` to ``key_ready``, through logic with no register between the ports
   * - mie_pc
     - -275
     - ``key_valid`` and ``key_slot`` ports to ``u_tracker`` (about 6,600 endpoints)
   * - mie_pc
     - -232
     - ``u_tracker.stage_line`` to ``u_tracker.pad_stage_block``
   * - mie_pc
     - -221
     - ``u_hashfeed.u_hash.phase`` to a lane multiplier's part products
   * - mie_top
     - -534
     - ``u_logic.u_regs.key_valid`` through each partition's ``key_ready`` back to ``u_regs.xfer_ack``
   * - mie_top
     - -396
     - ``u_logic.u_regs.key_slot`` to partition 0's ``key_slot`` pin

Not checked
-----------

Each figure is one placement draw; two draws of one setting were not compared. Detailed routing was
not run. SRAM timing is typical only, so every figure is an estimate.
