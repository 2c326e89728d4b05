First sign-off of the routed levels
===================================

These were the first sign-off runs on routed layouts. The GDS of each level was merged by
``make gds-pc`` and ``make gds-top`` (``flow/gds/merge_gds.py``) from the final DEF, the kit's cell
layouts and, at the top, the partition's own GDS. The runs read the layouts through
``-D build=FOLDER``, on four cores, one after another except where noted below.

Neither level was run whole to its verdict. The partition's run was stopped by the machine after
72 minutes, and the top's design rule check could not finish before the hand-off, so no level has
SIGNOFF PASS or SIGNOFF OPEN yet. The open items in ``signoff/pending`` carry the figures below.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed at
     - Synthesis
     - Router's own checks
   * - Partition, first route
     - 00:43
     - 21:46 netlist, from the RTL before 4ff1d5d and d27ba79
     - no violation, no unrouted net, setup -76.9 ps at the slow corner
   * - Partition after the ECO stage, the one in the top
     - 01:12
     - same netlist
     - no violation, no unrouted net, setup -92.0 ps at the slow corner
   * - Top
     - 01:32
     - 21:50 netlist, with the partition's views of 01:13
     - 497,282 router violations, 64 wiring faults, setup -671 ps, hold -11.7 ps at the fast corner

GDS merge
---------

The merge reads the DEF with the platform's layer map and with the LEF files by absolute path, so
no via is lost to a path counted from the DEF's folder. Each placed master must have shapes in one
of the GDS files, except the kit's SRAMs, which ship no layout and stay empty cells (sign-off then
takes them as their LEF pins). The top's ``mie_pc`` cell is read from the partition's GDS, and its
shapes were compared with that file layer by layer with no difference.

The merge was seen to fail on three bad inputs, each with exit status 1 and no GDS written::

    gds: FAIL, 82 placed masters have no layout: AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL ...
    gds: FAIL, 1 placed masters have no layout: mie_pc
    gds: FAIL, build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds holds no layout of mie_pc

The first left out the SLVT cell GDS, the second gave the top no partition GDS, and the third gave
it a cell library in its place. The merge takes 1 min 44 s at the partition and 3 min 20 s at the
top. Sign-off's ``lvs`` then found the GDS equal to the database at both levels (items
``gds/cells`` and ``gds/wires`` pass).

Partition
---------

The whole run on the first route was started at 00:47 from the working tree, in which other RTL
edits were in progress, and was ended by signal 9 at 72 min, when the machine ran out of memory
after the top's run had been started beside it. Its largest process had reached 12.7 GB. The 23
checks that had ended by then are below. ``drc``, ``gatesim``, ``mutants``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and ``record`` did not end. The
design rule check had covered 43 of its 84 windows in 53 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
     - Key lines
   * - lock, design, bench, coverage, size, equiv, crossings, placement, macros, grid, routing,
       lvs, parasitics, corners, power
     - PASS
     - ``lvs 7 of 7 items passed``, ``routing 6 of 6 items passed``, bench 15 of 15
   * - structure
     - FAIL
     - ``unread_input: ... test_mode``, since listed under ``[[allow]]``
   * - slack
     - FAIL
     - ``setup/func/SS: -0.0678 ns``, cipher stage 4 to 5, 2,131 of 56,086 endpoints, 56.29 ns
       in all; ``output_setup/func/SS: -0.026908 ns`` at ``key_ready``, 4 of 683 endpoints.
       Hold passes at every corner.
   * - electrical
     - FAIL
     - ``slew/func/SS: 73 pins over; worst u_ingress.g_slot[1].u_gate.u_icg/SE 0.4538 ns (at
       most 0.32)``, the same in the shift mode. These are the clock gates' test enables on
       ``scan_en``.
   * - ir
     - FAIL
     - ``drop/VDD: 0.71873 %`` and ``drop/VSS: 0.66111 %`` against the partition's 0.5%
   * - rtl
     - FAIL
     - 44 of 675 outputs and 23,699 of 27,365 registers differ. The layout comes from a netlist
       older than the RTL, and the RTL read was the working tree's.
   * - frozen, rebuilt, antenna
     - N/A
     - nothing frozen, no committed view, no antenna rules in the kit

Top
---

A whole run of the top was started at 01:55 from a clean export of commit 8f6f12c, and was
stopped after 7 minutes. Its design rule check samples a fifth of the 10 um windows, about 625 at
this die, and the partition's pace of 74 s a window puts it far past the hand-off. The top was then
run with ``--only lock,logic,layout,timing,lvs,levels,goals``, which leaves out the function group
and ``drc``.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
     - Key lines
   * - lock, size, structure, crossings, placement, equiv, rtl, grid, macros, corners
     - PASS
     - ``rtl 7 of 7 items passed``, 400 of 50,650 compare points on random cycles
   * - parasitics
     - FAIL
     - ``4768 of 95175 loaded nets have no or partial parasitics``, the south-edge ports
   * - electrical
     - FAIL
     - ``slew/func/SS: 409 pins over; worst u_pc3/test_mode 3.814 ns``;
       ``port_buffers: 4768 ports meet logic with no buffer``
   * - slack
     - FAIL
     - ``setup/func/SS: -0.7449 ns``, ``u_logic.u_reset.core_rst_n`` to
       ``u_logic.u_regs.meta_base_mid[3][1]``, 6,972 of 34,022 endpoints, 1,296 ns in all;
       ``min_period/func/SS: -0.092019 ns`` at ``u_pc0/clk_core``. Hold passes.
   * - lvs
     - FAIL
     - ``shorts: 1079 shorts``, where the router left its violations
   * - routing
     - FAIL
     - 40 of 44 items, 183,731 markers, most of them ``Short/M6`` (33,242) and
       ``Lef58CutSpacingTable/V6`` (27,505)
   * - power, ir
     - ERROR
     - ``macro.report: there is no file build/so/signoff/mie_pc/report.json``, since the
       partition's run had no report
   * - sdc, constrained, exceptions, clocks
     - ERROR
     - ``openroad had not finished after 60 minutes``: the port audit had covered 3,261 ports at
       about 67 a minute. The top's configuration now sets ``patience = 3``.
   * - levels
     - ERROR
     - no partition report, as for power
   * - goals
     - ERROR
     - no ``bench_cycles_per_sector``, since the bench was left out

The run took 77 minutes, and its largest process held 20.1 GB. It wrote the top's eight main
figures to ``runs/signoff.csv`` (setup slack -0.7449 ns, hold slack +0.0006 ns, 52,230
synthesized cells, 12,849 um2 of cells, 1.96 m of wire).

The south-edge ports are the partition's own pins, which stand on the die's edge by abutment, so
their nets at the top have no wire. Sign-off takes them as unrouted and unbuffered. The partition's
run finds its buffer behind each of these pins (``port_buffers`` passes there), and the project's
flat timing check reads both levels' netlists and parasitics across them.

Unchecked
---------

``drc`` ran at neither level to its end, and ``gatesim`` and ``mutants`` ran at neither. A run of
``power``, ``ir`` and ``rtl`` on the partition of the top's layout was started at 02:28 from the
clean export and stopped by hand after 6 minutes, when the two runs together held about 32 GB and
the machine had 4 GB left. So ``power`` and ``ir`` at the top, which take the partition's power
from its report, and ``levels``, which needs a partition run passed on the same GDS, have no
result. The partition's figures come from a layout made from a netlist older than the committed
RTL, so its ``rtl`` result says nothing of the present RTL. Every run must be repeated on a
rebuild of the present RTL, which ``make signoff`` does from a clean checkout.
