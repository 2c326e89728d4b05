Top fences for the crossbar's replies
=====================================

The top now fences the crossbar's reply registers where the plan puts them. Each port's counter
replies (``g_port[k].u_port.ctr_rsp_*``) stand over the partition's ``ctr_`` pins and its rebase
replies (``rebase_end_*``) over its ``rebase_end_`` pins, in the lowest 8 um of the strip between
the partitions and the bank macros. The stage registers of all four ports (``rsp_*_q`` and
``end_*_q``) stand in the rest of the strip, within 95 um of the middle of the die. The fences are
inclusive, so the other logic can share their rows. Every box is worked out in
``fence_boxes`` (``flow/scripts/settings_mie_top.tcl``) from the placed partitions, their pins and
the bank macros, and the floorplan check works it out afresh from the placed DEF.

.. list-table::
   :header-rows: 1

   * - Fence
     - Registers
     - Box (um)
     - Taken from
   * - ``ctr_port0`` to ``ctr_port3``
     - 60 a port
     - x 83.4-123.0, 394.4-434.0, 705.4-745.0, 1,016.5-1,056.1, y 134.7-142.7
     - the partition's ``ctr_`` pins, 5 um either side, and its north edge
   * - ``end_port0`` to ``end_port3``
     - 56 a port
     - x 201.4-229.9, 512.4-540.9, 823.4-851.9, 1,134.5-1,163.0, y 134.7-142.7
     - the partition's ``rebase_end_`` pins, 5 um either side
   * - ``reply_stage``
     - 464
     - x 532.3-722.3, y 142.7-161.7
     - the middle of the die, 95 um either side, up to the macros' 2 um halo

The stage box keeps the 190 um width of x 540-730 from an earlier scratch run, set symmetric about
the middle of the die, so it lies 8 um further west. That scratch run gave -151 ps on the stage
registers, on a netlist and constraints that were not recorded, and it was not reproduced here.

Runs
----

Every run below placed the same top netlist (``build/mie_top/1_synth.v`` of 21:50) against the same
partition views, with the constraints of commit 281bc8b, on 8 threads, through ``make`` with
``LAYOUT_BUILD=build/layout3/<run>``. The committed figures of -367.1 and -725.7 ps in the earlier
fence record predate that commit's constraints, so the first row reruns the committed layout
scripts without fences as the base. Timing is setup at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - WNS, TNS (ps)
     - With route wires (ps)
     - Over 100%, peak, short edges
     - Hold (ps)
   * - base
     - none
     - -347.8, -140,721
     - -680.2, -755,341
     - 6%, 132%, 0
     - 0.3
   * - run1
     - exclusive, both copies over the ``ctr_`` pins, stage in the strip's middle
     - -409.0, -431,225
     - -624.0, -1,268,071
     - 8%, 147%, 28
     - -0.6
   * - run2 (committed)
     - inclusive, as in the table above
     - -317.7, -395,821
     - -619.9, -1,171,079
     - 8%, 151%, 253
     - 0.5
   * - run3
     - as run2, and the ports' bank queues (``g_queue*``, 2,976 registers) in the stage fence
     - -590.0, -415,809
     - -1,077.4, -1,377,232
     - 14%, 1,869%, 117,911
     - -2.1

The worst slack of each register group, by the placement estimate, was read from each placed
database by a scratch query (``build/layout3/query.tcl``, not kept in the project):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - base
     - run1
     - run2
   * - stage registers ``rsp_*_q``, ``end_*_q``
     - -347.8
     - -279.9
     - -265.1
   * - copies ``ctr_rsp_*``, ``rebase_end_*``
     - 143.6
     - 24.9
     - 47.0
   * - rebase unit ``u_rebase``
     - -198.4
     - -409.0
     - -265.8
   * - key copies ``u_regs.key_*``
     - 20.6
     - 6.5
     - 28.5
   * - middle key register ``u_regs.middle_*``
     - -50.9
     - 91.7
     - 33.7
   * - status registers ``u_regs.*_pin``, ``*_q``
     - -32.6
     - -126.4
     - -55.9

The stage fence moves the selects' long wires ahead of the stage registers, which gains 83 ps on
that group. In run1 the exclusive strip pushed the rebase unit's logic aside, and its paths became
the worst at -409.0 ps. With inclusive fences the rebase unit lost 67 ps instead. The worst path of
run2 ends in partition 0's queue for bank 0 (``g_port[0].u_port.g_queue[0].u_queue.entry``,
-317.7 ps), and with route wires in ``u_regs.meta_base_mid`` (-619.9 ps). Fencing the queues with
the stage (run3) packed 3,440 registers into 3,610 um2 and jammed the strip. The middle key
register and the status copies were not fenced. The middle register gained 85 ps without a fence
of its own, and the status copies lost 23 ps.

Result
------

The committed fences improve the top's WNS by 30.1 ps by the placement estimate and by 60.3 ps
with route wires. TNS is 2.8 times the base by the estimate and 1.6 times with route wires, and the
route estimate finds 253 gcell edges short of free tracks against none. The placement stays far
from the stage's goal of -35 ps.

``make place-top`` then ran in ``build/mie_top`` with the scripts of commit 674c294 and gave the run2
figures exactly. It was called with ``-o`` on both levels' netlists and stamps, the partition's
placement and its views, because the working tree held RTL edits in progress that would otherwise
have started a new synthesis of both levels. ``make floorplan-check floorplan-check-test`` with the
same options passed every check at both levels (``fences: PASS (9 fences holding 928 registers,
faults: )``), and the test failed every wrong input. With the new settings, the check of the base
layout failed as it should (``fences: FAIL (9 fences holding 0 registers, faults: {no fence
ctr_port0} ...``).

Not checked
-----------

Each run is one placement with one seed. The netlist of 21:50 predates a later commit to
``rtl/top/mie_top_bank.sv``, so it is not exactly the committed RTL. The scan shift, early sign-off,
the clock tree, hold repair and detailed routing were not run on the fenced top, and the figure in
``doc/figures`` was not redrawn. The extra congestion at the stage fence (peak 151% near x 719,
y 163) was not tried by a detailed route.
