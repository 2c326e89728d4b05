Port budgets against the placed top
===================================

The constraints were held against the layouts that the flow had just placed at 21:31 (partition
``4_place.def`` of 21:29, its views of 21:30, top ``4_place.def`` of 21:31), copied to
``build/cons2/snap`` so that later runs could not change them. Three questions were settled: how the
scan ports are timed in each mode, whether the partition-to-top budgets match where the top puts
its registers, and whether the top's derate stacks on the partition's views.

Scan ports in the two modes
---------------------------

The chains carry data only while ``scan_en`` is high. Before this run every scan port had 30% of
the functional period (213 ps) in both modes, so the functional mode timed the path from each
chain's last flop to ``scan_out`` as if something sampled it there. On the placed top the worst
of these read -5.7 ps (``u_pc3`` chain 6 to ``scan_out[30]``), down from -280 ps before the chains
were ordered as loops.

Three forms were tried with early sign-off on the placed top before the present one:

.. list-table::
   :header-rows: 1

   * - Functional-mode scan delays
     - Early sign-off at the top
   * - none (delays in the shift mode only)
     - FAIL, ``constrained``: 34 inputs have no ``set_input_delay`` and 34 outputs no
       ``set_output_delay`` in ``func``
   * - 0 ps, with no port entry for ``func``
     - FAIL, ``sdc``: no ``[[timing.port]]`` gives ``input_ns`` or ``output_ns`` for the scan
       ports in ``func``
   * - 0 ps, with a ``func`` entry of ``[0.0, 0.0]``
     - FAIL, ``sdc``: ``[0, 0] ns as written at SS (max above 0)``

Sign-off thus wants every port delayed in every mode, by more than 0. The constraints now give
``scan_in`` and ``scan_out`` 213 ps (30%) in the shift mode and 71 ps (10%) in the functional
mode, and each configuration states both. The 10% is a bound and not a budget that anything
outside asks for: in the functional mode ``scan_in`` reaches only scan inputs that ``scan_en``
holds unselected, and nothing samples ``scan_out``. Every path stays timed in both modes, so no
exception is needed and none is hidden. ``scan_en`` and ``test_mode`` keep 213 ps in both modes.

Partition-to-top budgets
------------------------

A scratch session (``build/cons2/budget/budget.tcl``) loaded the placed top with the partition's
slow view, the functional constraints and placement parasitics, and reported the worst path
through each group of partition pins on each of the four partitions. For an output of the
partition its share is the arrival at the pin and the top's share is the rest of the 688 ps
(709 ps less 21 ps of uncertainty) less the slack. For an input the top's share is the arrival at
the pin. Distances are Manhattan, from the pin to the top's register.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget (ps)
     - Partition's share, worst (ps)
     - Top's share, worst (ps)
     - Where
     - Worst slack (ps)
   * - ``ctr_req_*`` out
     - 425
     - 228
     - 635
     - ``u_pc0``, 700 um
     - -156.5
   * - ``ctr_req_ready``, ``ctr_rsp_*`` in
     - 425 (was 177 for ``ctr_rsp_*``)
     - 165
     - 476
     - ``u_pc0``, 322 um
     - 81.0
   * - ``meta_*`` out
     - 425
     - 248
     - 464
     - ``u_pc0``, 237 um
     - 5.6
   * - ``meta_*`` in
     - 425
     - 206
     - 535
     - ``u_pc0``, 383 um
     - -3.0
   * - ``rebase_*`` out
     - 425
     - 298
     - 380
     - ``u_pc3``, 522 um
     - 9.9
   * - ``rebase_*`` in
     - 425
     - 247
     - 587
     - ``u_pc3``, 514 um
     - -49.8
   * - ``key_ready`` out
     - 425
     - 274
     - 360
     - ``u_pc3``, 302 um
     - 53.2
   * - ``key_*`` in
     - 425
     - 206
     - 505
     - ``u_pc0``, 303 um
     - 84.1
   * - ``cfg_*`` in
     - 425
     - 308
     - 362
     - ``u_pc3``, 221 um
     - 71.6
   * - ``stat_*`` out
     - 425
     - 294
     - 589
     - ``u_pc3``, 796 um
     - -138.1
   * - ``rst_core_n`` in
     - 177
     - 456
     - 234
     - ``u_pc0``, 203 um
     - 0.5

The partition needs up to 308 ps of the cycle at these pins, so 60% (425 ps) is the most the top
can be given, and the far budget stays. The top's registers are not where the plan puts them: the
top has no fences, and its registers for these pins lie up to 796 um away, so the top's side takes
up to 635 ps. The misses of ``ctr_req_*`` (banks 2 and 3 from ``u_pc0``), ``stat_*`` (``u_pc3``),
``rebase_req_ready`` and ``meta_req_index`` cannot be closed by any split of the budget. They need
registers near the partition's pins at the top, as the plan's 16 um strip has them.

The partition's own registers are not at its pins either. The register behind ``key_ready``
lies 173 um from its pin and the one behind ``stat_ready`` 177 um, so its side of these outputs
took 241 to 269 ps at placement, where the same path's clock-to-output (74 ps) and output buffer
(36 ps) alone come to 110 ps. Moving those registers to the north edge would give the top back
more than 100 ps on each.

The counter replies were budgeted as if their registers sat in the strip right above the pins
(177 ps). They lie up to 322 um away and take up to 476 ps, while the partition needs at most
165 ps of them, so they now take the far budget of 425 ps.

The reset keeps 177 ps. Inside the partition it reaches every flop with no register on the way
and took 456 ps of the 511 ps that the budget leaves, so it fits with 55 ps to spare at placement.
That margin is thin for a clock tree and routed wires. A registered reset tree in the partition
(a flop at the pin and one copy for each unit) would let the reset take the far budget too. At
the top, ``u_pc0``'s reset register is 203 um from its pin and used 234 ps of the 177 ps, with a
flat slack of 0.5 ps.

Derates on the partition's views
--------------------------------

A scratch session (``build/cons2/derate/derate.tcl``) wrote the partition's slow view twice from
the same placed partition, once with the constraints' derates and once with every derate set to
1.0, and compared the two table by table.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - Ratio, with derates to without
   * - clock to output
     - 683
     - 1.0000 (all)
   * - setup
     - 1,307
     - 1.020 to 1.047
   * - hold
     - 1,307
     - 0.935 to 0.968

The view written with derates equals the flow's own view. The partition's derates are in its setup
and hold arcs and not in its clock-to-output arcs, and the top derates only cell and net delays,
not checks. So every part of a path through a partition takes 5% once, and nothing stacks. The
top's constraints now say so.

One difference was seen and not explained: the view's clock-to-output arc of ``stat_ready`` is
222.5 ps at a 2 fF load, where the partition's own timing without derates reads 229.5 ps (241.0
ps with them). The top therefore sees that output about 8 ps early.

Early sign-off with the new constraints
---------------------------------------

Both configurations passed ``signoff validate``. Early sign-off on the copied placed DEFs, two
threads each:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Endpoints timed
     - Time
   * - ``mie_pc``
     - PARTIAL
     - lock, placement (taps), exceptions, constrained, sdc (20 of 20 items)
     - 113,540
     - 616 s
   * - ``mie_top``
     - PARTIAL
     - lock, placement (taps), exceptions, constrained, sdc (21 of 21 items)
     - 72,740
     - 358 s

Unchecked: the budgets were measured before the clock tree and with placement parasitics, and the
top's side of each path changes with every new top placement.
