CI with routing at both levels
==============================

CI now routes both levels and runs in two lanes side by side: a function lane (bench, unit benches,
the reference model's self-test, coverage and mutants at both levels, 6 threads) and a layout lane
(synthesis to routed and extracted layout at both levels, the route check, the equivalence proofs of
the synthesized and routed netlists, early sign-off, the floorplan, scan and own-check tests,
8 threads). Each rehearsal below ran ``bash .ci/run`` on a clean clone with a copy of the locked
limits beside it and an empty home folder, on a machine that other runs shared.

First rehearsal (091bf23)
-------------------------

CI took 2,492 s and failed two steps. ``route-check`` failed because the top's router violations
and setup misses were not yet listed as open items. ``equiv-top-layout`` found the routed top
different from the RTL at a counter SRAM's clock pin: the clock tree stage had hung bank 0's counter
SRAMs on a leaf of the fabric clock. The cause and the fix are in the run record *Equivalence of the
routed netlists and the SRAM clock pins*. The top did not route in this run (557,586 router
violations), which the run record *Top routed in a taller band* took up.

Second rehearsal (31fb9cd)
--------------------------

This is the design at RTL freeze, with the SRAM clock fix and the 132 um band. CI took 1,885 s
(31 min 25 s). Every step passed except ``route-check``, which failed on one unlisted miss::

    route check: listed: mie_top:slack:setup/func/slow worst slack -261.2 ps (open item mie_top:slack:setup/func/*)
    route check: FAIL: mie_top:slack:setup/shift/slow worst slack -39.2 ps

That miss is now listed in ``signoff/pending``, and the route check passes on this run's reports
with the committed list (checked by hand on the same reports).

.. list-table::
   :header-rows: 1

   * - Function lane step
     - Time (s)
     - Layout lane step
     - Time (s)
   * - ``bench``
     - 260
     - ``check-setup``
     - 4
   * - ``unit-crypto``, ``unit-pc``, ``unit-top``
     - 71, 31, 57
     - ``route-pc`` (synthesis to extracted layout and views)
     - 276
   * - ``model-selftest``
     - 0
     - ``route-top``
     - 301
   * - ``coverage-pc``, ``coverage-top``
     - 180, 217
     - ``route-check``, ``route-check-test``
     - 1, 0
   * - ``mutants-pc``
     - 573
     - ``equiv-pc``, ``equiv-top``, ``equiv-pc-layout``, ``equiv-top-layout``
     - 21, 8, 25, 10
   * - ``mutants-top``
     - 495
     - ``early-pc``, ``early-top``
     - 253, 158
   * -
     -
     - ``floorplan-check``, ``floorplan-check-test``, ``scan-shift``, ``scan-shift-test``
     - 32, 63, 40, 35
   * -
     -
     - ``own-checks-test``
     - 92

Figures of the routed levels, from the layout flow's final reports (SS for setup, FF for hold, 5%
OCV, propagated clocks, extracted wires; SRAM views typical only, so estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mie_pc``
     - ``mie_top``
   * - Cells at synthesis
     - 108,237 (28,536 flops)
     - 58,392 (17,172 flops)
   * - Routed cells, cell area
     - 145,712, 22,499.8 um2
     - 98,018, 15,136.8 um2
   * - SLVT share
     - 8.44%
     - 0.16%
   * - Die
     - 303.264 x 136.350 um
     - 1,262.304 x 268.380 um
   * - Setup, func, SS
     - +8.8 ps
     - -261.2 ps (TNS -233,006 ps)
   * - Setup, func, FF
     - +128.6 ps
     - +132.7 ps
   * - Hold, FF
     - +10.6 ps
     - +3.3 ps
   * - Setup, shift, SS
     - +4,299.8 ps
     - -39.2 ps
   * - Router violations, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Global route edges over the reserved capacity
     - 1,410
     - 0
   * - Coverage, lines and branches
     - 99.64%, 99.15%
     - 99.46%, 98.50%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20

The top's worst paths run inside the counter banks (``sc_code`` into ``op_read_count``, -261.2 ps)
and through a port's reply select (``read_at`` into ``ctr_rsp_count``, -254.5 ps). The shift-mode
miss is one staged key word, ``u_logic.u_ahb.stage_cipher[72]`` to
``u_logic.u_regs.middle_cipher[72]``, against its 709 ps crossing bound.

After the run, in the same clone, ``make own-checks`` gave: flat timing open (setup -261.2 ps
functional and -39.2 ps shift, hold +5.4 ps, the worst path across a partition boundary -173.2 ps
from ``u_logic.walk_done_all`` into ``u_pc3``'s tracker), four-state passing at both levels (22 and 90
control outputs known for 400 cycles), SLVT passing, the counter-hit latency passing (867
uncontended hits, the longest 7 cycles), and the final floorplan check failing on the partition's
scan chains. That check traced chain 0 of the routed partition as breaking after
``rst_tracker_n``, whose output repair had buffered through a ``CKINVDCx14`` clock inverter, which
the trace did not follow. ``scripts/scan_shift.sh`` run by hand on the same routed netlist shifted
all eight chains in and out, so the trace was at fault. With ``CKINV`` cells followed like buffers
and inverters, the final check passed at both levels on the third rehearsal's layouts, the placed
check and its test passed as before, and the scan shift, now run on the routed netlists, passed at
both levels and failed on a chain length told one flop long. ``make
sram-read`` on the same layouts gave the read-stage slack of each SRAM shape: +114.2 ps for the
top's 256x256 counters, -88.2 ps for its 256x64 tags, and +90.0 to +328.8 ps for the partition's
shapes.

Third and fourth rehearsals (e3a4b82, 6e76175)
----------------------------------------------

The third rehearsal ran on commit e3a4b82, with the misses above listed, and every step of both lanes
passed (``ci: all steps of both lanes passed``, 1,926 s). The fourth ran on commit 6e76175, after the
scan trace fix below and with the scan shift moved to the routed netlists, and every step passed again
in 1,831 s (30 min 31 s). Both gave the routed figures of the table above to the last digit, since
the flow's thread count is pinned.

Fifth and sixth rehearsals (5d86b14, 380cebd)
----------------------------------------------

The fifth rehearsal ran on commit 5d86b14, with the partition's scan-enable trees, port buffers and
grid and the top's RTL changes for setup. Every step passed except ``route-check``, on two unlisted
misses::

    route check: listed: mie_top:slack:setup/func/slow worst slack -493.3 ps (open item mie_top:slack:setup/func/*)
    route check: FAIL: mie_top:slack:hold/func/fast worst slack -16.3 ps
    route check: FAIL: mie_top:slack:hold/shift/fast worst slack -16.3 ps

The sixth ran on commit 380cebd, with the top's register chains fenced, the simulation checks' arming
fixed and the hold miss listed. Every step of both lanes passed (``ci: all steps of both lanes
passed``) in 2,016 s (33 min 36 s), on a machine where a whole sign-off run of the top used 6 cores at
the same time. The partition's synthesized netlist of the sixth equals the fifth's byte for byte, so
its layout is the same.

.. list-table::
   :header-rows: 1

   * - Level
     - Rehearsal
     - Setup WNS / TNS (ps)
     - Hold FF (ps)
     - Shift setup (ps)
     - Cells
     - Area (um2)
     - SLVT
   * - ``mie_pc``
     - fifth and sixth
     - +0.3 / 0
     - +10.0
     - +4,291.3
     - 146,114
     - 22,506.9
     - 9.31%
   * - ``mie_top``
     - fifth
     - -493.3 / -193,915
     - -16.3
     - +146.7
     - 99,526
     - 13,827.4
     - 0.13%
   * - ``mie_top``
     - sixth
     - -237.0 / -78,742
     - -14.8
     - +107.2
     - 100,845
     - 14,089.7
     - 0.19%

Both levels have 0 router violations, unrouted nets and antenna violations. The function lane's
figures in the sixth: mutants 26 of 30 and 16 of 20 (``mie_pc``), 26 of 30 and 17 of 20
(``mie_top``); coverage 99.65% of lines and 99.20% of branches (``mie_pc``), 99.41% and 98.38%
(``mie_top``). The step times were 259 s for the bench, 627 s and 572 s for the mutants, 282 s and
305 s for routing the partition and the top. After the run, ``make own-checks`` in the same clone
passed every check: flat timing stays listed (setup -237.0 ps, hold -7.1 ps at a straight-wired
port), four-state, SLVT share (9.31% and 0.19%), the final floorplan check and the counter latency
(7 cycles over 867 hits).

A seventh rehearsal on 1a783ef, which changes only documents, the open items' texts and pictures,
passed every step of both lanes in 1,818 s (30 min 18 s) with the same routed figures.

Eighth and ninth rehearsals (6a520d6, c66ab15)
----------------------------------------------

The eighth rehearsal, on 6a520d6, stopped when the machine's disk filled beside a whole sign-off
run and other layout work, and gave no figures. The ninth ran on c66ab15, which adds only the
own-checks fix of ``make signoff`` and an open-item change, and passed every step of both lanes in
3,116 s (51 min 56 s), beside two sign-off checks and the GDS merge on the same machine. Its top is
the combination that the run record *Combining the top's timing changes* chose, and its partition
is the signed-off one, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mie_pc``
     - ``mie_top``
   * - setup at SS (WNS, TNS, ps)
     - +0.3, 0
     - -205.1, -34,905
   * - hold at FF (ps)
     - +10.0
     - -14.5 (TNS -51.0)
   * - shift setup at SS (ps)
     - met
     - +126.3
   * - router violations, unrouted, antennas, overflow
     - 0, 0, 0, 2,224 edges over reserve
     - 0, 0, 0, 0 (30 violations before one round of rerouting their 34 nets)
   * - routed cells, area (um2), SLVT
     - 146,114, 22,506.9, 9.31%
     - 100,370, 15,265.0, 0.17%
   * - mutants (all, control)
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage (lines, branches)
     - 99.65%, 99.46%
     - 99.41%, 98.56%

In a copy of its build, ``make counter-latency`` found 3,188 uncontended hits over the 12 bench
runs, the longest 7 cycles, and ``make four-state`` kept 22 and 90 control outputs known for 400
cycles after reset. The layout lane's stages took longer than in the seventh rehearsal because the
machine was shared.

A tenth rehearsal on cb1e1b5, whose changes after c66ab15 are documents, open items and pictures,
passed every step of both lanes in 2,761 s (46 min 1 s) with the same routed figures.

Eleventh to thirteenth rehearsals (f11b49d, 0487496, b3e99a2)
-------------------------------------------------------------

The eleventh rehearsal, on f11b49d (the top's timed placement and SLVT from the tree on), passed
every step of both lanes in 1,846 s, beside trial routes on the same machine. Its top is the trial
e4 of the run record *Timed placement of the top*, to the figure. The twelfth, on 0487496 (the
routed reports read the constraints again on the extracted wires; the top's tree of SLVT buffers
and a 14 ps partition clock lag), passed every step in 2,000 s (33 min 20 s); its top DEF is that
of the trial e14 to the byte, and its partition's DEF and netlist are those of the ninth rehearsal,
whose partition is the signed-off one. The function lane took most of the time: the mutant checks
545 s and 486 s, against 323 s and 238 s for the partition's and the top's layout.

.. list-table::
   :header-rows: 1

   * - Figure (twelfth rehearsal)
     - ``mie_pc``
     - ``mie_top``
   * - setup at SS (WNS, TNS, ps)
     - +0.4, 0
     - -50.1, -4,631
   * - hold at FF (ps)
     - +10.0
     - -7.2 (TNS -15.1)
   * - shift setup at SS (ps)
     - met
     - +124.9
   * - router violations, unrouted, antennas, overflow
     - 0, 0, 0, 2,224 edges over reserve
     - 0, 0, 0, 0
   * - routed cells, area (um2), SLVT
     - 146,114, 22,506.9, 9.31%
     - 105,578, 14,895.2, 18.00%
   * - mutants (all, control)
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage (lines, branches)
     - 99.65%, 99.46%
     - 99.41%, 98.56%

The partition's setup reads +0.4 ps, not +0.3, because the reports now choose the port budgets'
reference register on the extracted wires; its layout is unchanged. In the rehearsal's build,
``make own-checks`` passed: flat timing read -43.9 ps of setup in the functional mode at SS (TNS
-17,682 ps, 1,452 endpoints, from a bank's tag SRAM into its ``sc_code``), -1.7 ps of hold at FF
on one endpoint (a bank's ``mem_set`` into a counter SRAM's address) in both modes and +124.9 ps of
shift setup; ``make counter-latency`` found 3,188 uncontended hits, the longest 7 cycles; ``make
four-state`` kept 22 and 90 control outputs known for 400 cycles after reset; SLVT was 18.00% of the
top's logic cells.

The thirteenth rehearsal, on b3e99a2 (ports that repair left meeting logic buffered again after
the global route's repairs), passed every step of both lanes in 2,104 s (35 min 4 s). Its top DEF
and netlist are those of the trial e23 of the run record *Timed placement of the top* to the byte,
and its partition is again the signed-off one. Against the twelfth it differs only at the top:

.. list-table::
   :header-rows: 1

   * - Figure (thirteenth rehearsal)
     - ``mie_top``
   * - setup at SS (WNS, TNS, ps)
     - -50.1, -4,680
   * - hold at FF (ps)
     - -7.1 (TNS -14.8)
   * - shift setup at SS (ps)
     - +126.9
   * - router violations, unrouted, antennas, overflow
     - 0, 0, 0, 0
   * - routed cells, area (um2), SLVT
     - 105,581, 14,895.4, 18.00%

In its build ``make own-checks`` passed: flat timing read -43.6 ps of setup in the functional mode at
SS (TNS -14,789 ps, 1,273 endpoints, from a bank's tag SRAM into its ``sc_code``), -1.3 ps of hold
at FF on one endpoint (a bank's ``mem_set`` into a counter SRAM's address) in both modes and +126.9
ps of shift setup; the counter-hit latency, four-state and SLVT figures were those of the twelfth.

Fourteenth to sixteenth rehearsals (ed8b065, 32c91c0, 7410435)
--------------------------------------------------------------

The fourteenth rehearsal, on ed8b065, and the fifteenth, on 32c91c0, whose changes after b3e99a2 are
documents, open items and pictures, passed every step of both lanes in 1,991 s and 1,792 s with the
thirteenth's routed figures. The fifteenth's build gave the trials of the run record *Clock skew on
purpose at the top* their placement.

The sixteenth, on 7410435 (the top's registers and SRAMs at the ends of the worst paths clocked apart
after the global route's setup repair), passed every step of both lanes in 2,500 s, with a sign-off
check and a GDS build beside it on the machine for part of that time. Its top DEF and netlist are
those of the trial s7 to the byte, and its partition's DEF, netlist and GDS hash as the partition's
whole run on 2ac961d names them. Against the thirteenth it differs only at the top:

.. list-table::
   :header-rows: 1

   * - Figure (sixteenth rehearsal)
     - ``mie_top``
   * - setup at SS (WNS, TNS, ps)
     - -44.3, -6,305
   * - hold at FF (ps)
     - -3.5 (TNS -7.4)
   * - shift setup at SS (ps)
     - +115.0
   * - router violations, unrouted, antennas, overflow
     - 0, 0, 0, 0
   * - routed cells, area (um2), SLVT
     - 109,190, 15,193.1, 17.53%

The flow's worst setup paths are straight-wired outputs, which sign-off's check reads as met
(+17.4 ps); its own worst path is -29.6 ps. In the rehearsal's build ``make own-checks`` passed: flat
timing read -38.3 ps of setup in the functional mode at SS (TNS -15,626 ps, 1,401 endpoints, from
u_pc1's egress into the straight-wired output ``dram1_req_addr[20]``), -3.4 ps of hold at FF on one
endpoint (a bank's ``fsm_way`` into a counter SRAM's write data) in both modes and +115.0 ps of shift
setup; ``make counter-latency`` found 3,188 uncontended hits, the longest 7 cycles; ``make
four-state`` kept 22 and 90 control outputs known for 400 cycles after reset; SLVT was 17.53% of the
top's logic cells. The rehearsal's scan shift simulation shifted every chain of both levels' routed
netlists in and out.

Seventeenth and eighteenth rehearsals (0910969, 0e5271d)
---------------------------------------------------------

The seventeenth, on 0910969, stopped when the machine's disk filled with layout trials beside it
(a unit bench could not write its log), and is not counted. The eighteenth, on 0e5271d (the
partition's port margins, the top's wire values and the routed fixes), passed every step of both
lanes in 2,003 s, with the top's whole sign-off run beside it. Its DEF and netlist of both levels
hash as the layouts of both whole runs (run record *Whole sign-off of both levels*): cde2f4e5 and
9ec63c87 for ``mie_pc``, c5e17e34 and 5f7ae5d9 for ``mie_top``.

.. list-table::
   :header-rows: 1

   * - Figure (eighteenth rehearsal)
     - ``mie_pc``
     - ``mie_top``
   * - setup at SS (WNS, TNS, ps)
     - +15.9, 0
     - +21.1, 0
   * - hold at FF (ps)
     - +5.2
     - +1.8
   * - shift setup at SS (ps)
     - met
     - +92.2
   * - router violations, unrouted, antennas, overflow
     - 0, 0, 0, 3,388 edges
     - 0, 0, 0, 0
   * - routed cells, area (um2), SLVT
     - 143,574, 22,430.8, 10.81%
     - 100,247, 14,438.0, 21.66%

The longest steps were the partition's route (469 s), the mutant checks (552 s and 454 s), the
bench (368 s) and the top's route (304 s).

The nineteenth, on c892f1a (the top's timing views without reset arcs, and the view check that holds
them to it), passed every step of both lanes in 2,097 s with the top's whole sign-off run beside it,
and built the same DEF and netlist at both levels as the eighteenth. Its own checks' tests took 308
s, with the top's views now written for the view check's test.

The twentieth, on 9f6451f (release 1.0: the release run's documents and records after 0504fdd),
passed every step of both lanes in 2,065 s with nothing beside it, and built the same DEF and
netlist at both levels (cde2f4e5 and 9ec63c87, c5e17e34 and 5f7ae5d9), the layouts that the release
run signed off. Its own checks' tests took 406 s.

Sign-off of the routed partition
--------------------------------

``signoff run signoff/mie_pc.toml -j 3 -D build=FOLDER`` then ran on this rehearsal's routed
partition with ``--only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,
power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, leaving out the
design rule and LVS decks (no GDS was merged for this layout) and the function group, which CI runs.
It ended after 106 minutes with ``SIGNOFF FAIL mie_pc (not signed off): 15 passed; failed: rtl,
slack, electrical; open: ir; not applicable: antenna``:

.. list-table::
   :header-rows: 1

   * - Check
     - Status
     - Key lines
   * - size, placement, structure, grid, crossings, equiv, macros, parasitics, corners, routing,
       power, clocks, sdc, constrained, exceptions
     - PASS
     - ``routing 6 of 6 items passed``, ``equiv 6 of 6 items passed``, ``sdc 20 of 20 items
       passed``, ``clocks 10 of 10 items passed``
   * - antenna
     - N/A
     - ``the kit has no antenna rules``
   * - ir
     - OPEN
     - ``drop/VDD: 0.65556 % (at most 0.5)``, ``drop/VSS: 0.74683 % (at most 0.5)``, with ideal
       supplies on the 25 M6 pin shapes of each net
   * - rtl
     - FAIL on the open item alone
     - ``nothing fails under the pending row mie_pc:rtl: remove the row`` (removed)
   * - slack
     - FAIL on the open items alone
     - ``nothing fails under the pending row mie_pc:slack:setup/func/*`` and
       ``...output_setup/func/SS`` (both removed), so setup and hold pass in both modes
   * - electrical
     - FAIL
     - ``port_buffers: 2 ports meet logic with no buffer or pad between: fe_req_line,
       fe_req_valid``, ``slew/func/SS: 94 pins over; worst
       u_return.g_line[1].g_sector[0].u_gate.u_icg/SE 0.3902 ns (at most 0.32)``

The rtl and slack failures were the stale rows alone, which are now removed, and the two ports
without a buffer are now listed, so with the present open items the same checks leave electrical
and ir open and nothing else. The constraint audit behind clocks, sdc, constrained and exceptions
took most of the 106 minutes.

Not run here: the sign-off command's whole run at either level, any sign-off check on this top,
the GDS merge and ``make signoff``.
