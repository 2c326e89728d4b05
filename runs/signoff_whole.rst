Whole sign-off of both levels
=============================

These are the first whole runs of the sign-off command, every check and both modes, at each level.
They judge the layouts of the CI rehearsal on commit 6e76175 (run record *CI with routing at both
levels*), whose RTL is the RTL freeze's, in that rehearsal's clean checkout, with its GDS merged by
``make gds-pc`` and ``make gds-top``. The partition ran through ``make signoff-pc``, the top through
``make signoff-top``, one after the other and never side by side, with ``--record``. Layout and RTL
changes made later in this session (scan-enable trees, port buffers, the partition's grid, the top's
RTL for setup) are not in these layouts.

Memory
------

The partition's whole run was ended twice by the kernel's out-of-memory killer, at 25 minutes with
``-j 6`` and at 35 minutes with ``-j 4``. Each time the sign-off process (8.4 GB) was chosen while the
gate-level simulation's Verilator build (7.6 GB) and four compilers (3 GB each) ran beside two
layout runs of about 3 GB each. The third run, on 4 cores with a swap file of 24 GB added to the
machine, ended normally in 97 minutes with at most 14.2 GB in one process and 5 GB of swap in use.
At this size a whole run needs the machine nearly to itself.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Check
     - Status
     - Key lines
   * - lock, design, size, placement, structure, crossings, lvs, equiv, rtl, coverage, parasitics,
       slack, corners, bench, grid, macros, power, routing, exceptions, clocks, constrained, sdc
     - PASS
     - ``slack 36 of 36 items passed``, ``lvs 7 of 7``, ``routing 6 of 6``, ``bench 15 of 15``
   * - drc
     - PASS
     - ``3 of 3 items passed``; ``the deck ran on 87 of the die's 434 windows``; 56,282 markers in
       12 rules that stock blocks break too, not judged
   * - mutants
     - PASS
     - ``2 of 2 items passed``; seven survivors named in the report, as in CI
   * - electrical
     - OPEN
     - ``slew/func/SS: 94 pins over; worst u_return.g_line[1].g_sector[0].u_gate.u_icg/SE
       0.3902 ns (at most 0.32)``, the same in shift; ``port_buffers: 2 ports ...: fe_req_line,
       fe_req_valid``
   * - ir
     - OPEN
     - ``drop/VDD: 0.65556 %``, ``drop/VSS: 0.74683 %`` (at most 0.5)
   * - gatesim
     - FAIL
     - ``12 of 24 items passed``: every test on the synthesized netlist from the random start
       states ``seed2`` and ``seed3`` stopped at 1 ns on ``mie_top_bank: backing-store reply not
       expected``. The routed netlist passed from every start state.
   * - levels, goals, faults, frozen, antenna, rebuilt, record
     - N/A
     - ``record: 14 figures were written to runs/signoff.csv``

The verdict was ``SIGNOFF FAIL mie_pc (not signed off): 24 passed; failed: gatesim; open: ir,
electrical``. Its figures are the ``mie_pc`` rows of runs/signoff.csv: setup slack +15.5 ps, hold
+9.9 ps, 108,240 synthesized cells, 22,500 um2 of cells, 1.19 m of wire, 108.0 mW at SS.

The gate-level failure came from the top's RTL checks, not from the partition. ``bank_rst_n`` is
two plain flops behind the reset synchronizer, so from a random start it reads low at random for a
cycle, which armed the checks, and then high while the partition's netlist still drove its random
start values. The checks now start after the reset has read low for four cycles in a row (commit
5d86b14). The electrical and drop items were fixed in the layout flow after these layouts were made
(run record *Partition slews, port buffers and drop*).

Top
---

The top's whole run read the partition's report of the run above, on the same partition GDS. In that
checkout the open items' rows for the first route's shorts, routing markers, power, drop and levels
were left out beforehand, since each named a failure of the first route or a missing partition report,
so that what the run found stands on its own. The other rows were those of commit 470b214.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
     - Key lines
   * - lock, size, structure, crossings, equiv, design, placement, grid, bench, corners, coverage,
       rtl, lvs, macros, power, mutants, routing, exceptions, clocks, constrained, sdc
     - PASS
     - ``lvs 7 of 7``, ``routing 6 of 6``, ``power 4 of 4`` (each ``mie_pc`` counted with the
       108 mW of its own run), ``mutants 2 of 2``, ``rtl 7 of 7`` (384 of 61,834 compare points
       on 20,000 random cycles, not proved)
   * - slack
     - FAIL
     - ``setup/func/SS: -0.2581 ns``, ``u_logic.g_bank[3].u_bank.sc_code[17]`` to
       ``op_read_count[28]``, 3,446 of 41,478 endpoints, 225.8 ns in all (listed);
       ``hold/func/FF: -0.000535 ns``, ``dram0_req_ready`` to ``u_pc0/dram_req_ready`` (not listed);
       the shift mode's crossing at -34.7 ps (listed); the minimum-period row had nothing under it
   * - electrical
     - OPEN
     - ``slew/func/SS: 5 pins over; worst u_pc3/test_mode 4.254 ns``, and the 4,768 south-edge
       ports without a buffer at the top (the tool row)
   * - parasitics
     - OPEN
     - ``4768 of 105066 loaded nets have no or partial parasitics``, the south-edge ports (the tool
       row, tried again on sign-off 1.6d with the same result)
   * - ir
     - FAIL
     - ``drop/VDD: 10.657 % (at most 2.5), 67.1 mV at u_pc1``, ``drop/VSS: 8.0619 %, 50.8 mV at u_pc2``
   * - gatesim
     - FAIL
     - ``0 of 24 items passed``: with the top's netlists and the partitions as RTL, mie_hash's one-hot
       phase check fired at time 0 in ``u_pc1`` from every start state
   * - drc
     - PASS
     - ``3 of 3 items passed``; ``the deck ran on 686 of the die's 3429 windows``; 499,654 markers
       in 17 rules that stock blocks break too, not judged
   * - levels
     - FAIL
     - ``build/signoff/mie_pc/report.json says FAIL``, the partition's verdict above
   * - goals
     - PASS
     - ``1 of 1 items passed``
   * - frozen, antenna, rebuilt, faults, record
     - N/A
     - ``record: 16 figures were written to runs/signoff.csv``

The verdict was ``SIGNOFF FAIL mie_top (not signed off): 23 passed; failed: gatesim, ir, slack,
levels; open: parasitics, electrical``, after 98 minutes on 6 cores with at most 24.1 GB in one
process. The design rule check took most of it. Its figures are the ``mie_top`` rows of
runs/signoff.csv: setup slack -258.1 ps, hold -0.5 ps, 58,392 synthesized cells (490,473 with the
partitions), 15,137 um2 of cells, 1.73 m of wire and 602.7 mW at SS with the partitions.

The drop is read at the four partition instances. The top's own cells read at most 8.7 mV (1.4%) on
VDD and 15.2 mV (2.4%) on VSS, at clock buffers just north of the partitions, and the top grid joins
each partition's M6 supply pins through about 725 via arrays a net. The drop analysis's currents are
spread over the M7 and M8 straps (at most 12 mA in one segment), so the partitions' 171 mA each do not
enter at one node. Why the partitions' own reading is four times the top's cells' was not found in
this session, and the item stays open.

The gate-level failure comes from the partition's RTL checks, which the top's gate-level simulation
runs with the partitions as RTL. In a two-state simulation the unit reset registers start at any value,
so the checks ran on random start state. Commit 5654898 arms them after six reset cycles in a row.

After the fixes
---------------

The gate-level simulation was repeated with ``--only gatesim`` on later layouts, with the checks'
arming fixed:

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Result
   * - ``mie_pc``
     - the whole run's partition (6e76175), RTL of 5d86b14
     - ``PASS gatesim 24 of 24 items passed``
   * - ``mie_top``
     - the CI rehearsal's top on 5d86b14, RTL of 5654898
     - ``PASS gatesim 24 of 24 items passed``

Sign-off's slack and electrical checks on the CI rehearsal's layouts on 5d86b14 (``--only
slack,electrical``) passed at the partition (setup +9.4 ps, hold +9.0 ps, no slew over the limit, no
port without a buffer). At the top they failed on setup (-490.6 ps at SS, 3,279 endpoints, 184.4 ns
in all; -144.1 ps at TT, from ``u_pc3/key_ready``), hold (-17.7 ps at FF on two ``dram_req_ready``
ports), 19 slews over the limit (worst 434.7 ps at ``_095429_/B3``), the tool row's ports, and two
rows with nothing under them, which were then removed.

On the top of the CI rehearsal on 380cebd, with the register chains fenced, the same two checks ended
SIGNOFF PARTIAL with both open and every failure listed: setup -248.5 ps at SS (2,841 endpoints,
78.7 ns in all, from ``u_logic.g_bank[3].u_bank.sc_code[6]`` into a port's relay register) and
-5.1 ps at TT, hold -14.8 ps at FF on four ``dram_req_ready`` endpoints, two slews over the limit
(worst 382.0 ps at ``load_slew46439/A``), and the tool row's ports.

Second whole runs, from make signoff
------------------------------------

``make signoff THREADS=8 SIGNOFF_THREADS=4`` ran end to end for the first time on commit 2ac961d, in a
clean checkout with an empty build folder. It rebuilt both levels to GDS (about 24 minutes), then ran
the sign-off command on the partition and then on the top, each with ``--record``, beside other layout
work on the machine and with a 24 GB swap file. The layouts are those of the CI rehearsals on 380cebd
and 1a783ef, to the byte for the partition's netlist and DEF.

The partition's run took 103 minutes and ended::

   SIGNOFF PASS mie_pc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are the ``mie_pc`` rows of runs/signoff.csv: setup slack +9.4 ps, hold +9.0 ps, 108,237
synthesized cells, 22,507 um2 of cells, 1.19 m of wire and 107.9 mW at SS. Lines from its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1746 s
   PASS  electrical   13 of 13 items passed, 1733 s
   PASS  ir           2 of 2 items passed, 3805 s
   PASS  gatesim      24 of 24 items passed, 5533 s
   PASS  drc          3 of 3 items passed, 5656 s
           note: the deck ran on 87 of the die's 434 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6168 s

The mutant check named eight survivors (its notes list them), which the run record *Mutant survivors of both levels*
takes up.

The top's run read the partition's report above and took 99 minutes. Every check that ended passed or
failed only where an open item stands, with three exceptions. The design rule check stopped on window
224 of the die with no output, because the machine's disk had filled (not a finding of the layout).
The levels check found nothing under the open item that named the partition's failed verdict, so that
item is removed. The report file itself could not be written, for the same full disk, so the verdict
line is missing and the run counts as failed. The top's rows of runs/signoff.csv come from this run.

.. code-block:: text

   OPEN  slack        38 of 42 items passed, 1025 s
           fail setup/func/SS: -0.24851 ns ... 2841 of 41366 endpoints miss, by 78.69 ns in all
           fail hold/func/FF: -0.014812 ns (at least 0), dram0_req_ready to u_pc0/dram_req_ready
   OPEN  electrical   10 of 13 items passed, 1023 s
           fail slew/func/SS: 2 pins over; worst load_slew46439/A 0.382 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 2560 s
           fail drop/VDD: 10.455 % (at most 2.5), 65.9 mV at u_pc1 (473.472, 68.397)
   PASS  gatesim      24 of 24 items passed, 2587 s
   PASS  lvs          7 of 7 items passed, 1541 s
   ERROR drc          2 of 3 items passed, 5914 s
           error run: deck.drc stopped early: no output; see build/signoff/mie_top/drc/window224.log
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row mie_top:levels: remove the row

The drop in this run is that of the partition's old abstract. The cause and its fix are in the run
record *Top drop at the partitions*. The rebuild also showed two faults in ``make signoff`` itself,
both fixed: it called the layout's own eco steps as make targets (fixed in 2ac961d before this run),
and it did not find the own-checks target, whose rule line names own-checks-test beside it, so the
project's own checks did not run after the two levels.

Whole runs on the timed top
---------------------------

After the top's timed placement and SLVT tree (run record *Timed placement of the top*), the top's
whole run (``make signoff-top``, 4 cores) was started in the build of the twelfth CI rehearsal, on
0487496, after ``make signoff-build`` had merged both GDS files, with the partition's report of its
whole run on 2ac961d. The partition's DEF, netlist and GDS in that build hash the same as the inputs
that report names. The run was stopped at 89 minutes, in the design rule check at 241 of its 686
windows, to make room on the machine for a whole run on b3e99a2, whose layout differs from
0487496's by three port buffers and the routes that follow from them. Every check that had ended
passed or failed only where an open item stands:

.. code-block:: text

   PASS  size, structure, design, equiv, crossings, grid, placement, bench, rtl, corners, power,
         macros, coverage, lvs, gatesim, ir, routing, exceptions, clocks, constrained, sdc, mutants
   OPEN  parasitics   0 of 3 items passed: 4768 of 112626 loaded nets have no or partial parasitics
   OPEN  electrical   12 of 13 items passed: port_buffers: 4771 ports meet logic with no buffer
   OPEN  slack        39 of 42 items passed
           fail setup/func/SS: -0.03843 ns ... 493 of 41366 endpoints miss, by 4.129 ns in all
           fail hold/func/FF: -0.006209 ns ..., dram1_req_ready to u_pc1/dram_req_ready
   ir: VDD 1.29 %, VSS 1.91 % (the analysis logs' percentage drop)

The port check's 4,771 ports were the 4,768 straight-wired ports of the tool row and three AHB-Lite
inputs that the placement's setup repair had left without a buffer; b3e99a2 buffers those again.
The two tool rows, tried again on sign-off 1.6d, still stand. The drop passed with the partitions'
supply pins in pieces. No verdict line was written, since the run did not end.

The whole run on b3e99a2 ran in the build of the thirteenth CI rehearsal in the same way, with the
partition's DEF, netlist and GDS again hashing as that report names them. It started at 21:55 and
ended at 00:12 (137 minutes on 4 cores; the design rule check ended last, 8,226 s into the run). Its
checks:

.. code-block:: text

   PASS  size, structure, design, crossings, placement, equiv, bench, corners, power, coverage, rtl,
         lvs, macros, ir, gatesim, routing, exceptions, clocks, constrained, sdc, mutants
   OPEN  parasitics   0 of 3 items passed: 4768 of 112629 loaded nets have no or partial parasitics
   OPEN  electrical   12 of 13 items passed: port_buffers: 4768 ports meet logic with no buffer
   OPEN  slack        39 of 42 items passed
           fail setup/func/SS: -0.037751 ns ... 488 of 41366 endpoints miss, by 4.081 ns in all
           fail hold/func/FF: -0.006103 ns ..., dram2_req_ready to u_pc2/dram_req_ready; 3 endpoints
   ir: VDD 1.29 %, VSS 1.91 % (the analysis logs' percentage drop)
   PASS  drc          3 of 3 items passed, 8226 s
           note: the deck ran on 686 of the die's 3429 windows; --seed draws others
           note: 471410 markers lie in 14 rules that stock blocks break too, and are not judged
           note: 469681 markers lie in 14 rules that stock blocks break too, and are not judged

The port check now names only the 4,768 straight-wired ports of its tool row, and the parasitics
check the same 4,768 nets; both rows were tried again on sign-off 1.6d and still stand. The slack
figures are those that sign-off's slack check read on the trial e23 (run record *Timed placement of
the top*), whose DEF and netlist are this layout's.

The verdict was ``SIGNOFF OPEN mie_top (not signed off): 26 passed; open: parasitics, slack,
electrical``. It is the top's first whole run that ended with a verdict, and every miss in it stands
in an open item. The top's rows of runs/signoff.csv come from this run (setup slack -37.8 ps, hold
-6.1 ps, 14,895 um2 of cells, 606 mW at the power corner).

Whole run with skew on purpose at the top
-----------------------------------------

The top's whole run on 7410435 (run record *Clock skew on purpose at the top*) ran in the build of
the sixteenth CI rehearsal in the same way, after ``make signoff-build THREADS=8``, with the
partition's report of its whole run on 2ac961d; the partition's DEF, netlist and GDS hash as that
report names them. It started at 03:40 and ended at 06:27 (167 minutes on 4 cores, with the
project's own checks beside it for the first 20 minutes; the design rule check ended last). Its
checks:

.. code-block:: text

   PASS  size, structure, design, placement, crossings, grid, equiv, bench, rtl, power, corners,
         coverage, lvs, macros, ir, gatesim, routing, exceptions, clocks, constrained, sdc, mutants
   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed: port_buffers: 4768 ports meet logic with no buffer
   OPEN  slack        39 of 42 items passed
           fail setup/func/SS: -0.029615 ns ... 696 of 41366 endpoints miss, by 6.524 ns in all
           fail hold/func/FF: -0.004391 ns, u_logic.g_bank[1].u_bank.fsm_way[0]$_DFFE_PP_/QN to
                ...u_count.u_ram/wd_in[85]; 3 of 41363 endpoints miss
   ir: VDD 1.29 %, VSS 1.91 % (the analysis logs' percentage drop)
   PASS  drc          3 of 3 items passed, 9977 s
           note: the deck ran on 686 of the die's 3429 windows; --seed draws others
           note: 471410 markers lie in 14 rules that stock blocks break too, and are not judged

The clock check passed with the skewed registers and SRAMs. The verdict was ``SIGNOFF OPEN mie_top (not signed off): 26 passed; open: parasitics, slack, electrical``. The top's
rows of runs/signoff.csv come from this run (setup slack -29.6 ps, hold -4.4 ps, 15,193 um2 of cells, 607 mW at the power corner).

Partition with port margins
---------------------------

The partition of c310ade (run record *Straight-wired port margins in the partition's
constraints*) had its whole run in a clone of b8c5b77, whose partition inputs equal c310ade's,
after ``make route-pc abstract-pc gds-pc THREADS=8`` found every stage up to date, with the locked
limits beside the clone. Its DEF, netlist and GDS hash as cde2f4e5, 9ec63c87 and 9bd5477d, and the
partition that the later commits build is byte-identical (DEF hash equal in their rebuilds). It
started at 09:20 and ended at 10:57 (97 minutes on 4 cores, with layout trials beside it):

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, crossings, lvs, equiv, rtl, bench,
         electrical, parasitics, slack, corners, coverage, routing, macros, power, ir, gatesim, drc,
         exceptions, clocks, constrained, sdc, mutants, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record
   ir: drop/VDD 0.54397 % (at most 0.8), 3.43 mV; drop/VSS 0.46032 % (at most 0.8), 2.9 mV
   PASS  drc          3 of 3 items passed, 5250 s
           note: the deck ran on 87 of the die's 434 windows; --seed draws others
   SIGNOFF PASS mie_pc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``mie_pc`` rows of runs/signoff.csv come from this run (setup slack +18.6 ps, hold +4.5 ps,
22,431 um2 of cells, 41,209 um2 of die, 108.5 mW at the power corner).

Top with the routed fixes
-------------------------

The top of 3541d2f (run records *Wire values at the top* and *Routed fixes at the top*) had its
whole run in a clone of 0910969, whose layout inputs equal 3541d2f's, in a build assembled from
the layout trials: the partition of the run above, and the top's stages from the rebuild of
2b45893 with the ECO and final stages of trial e8, whose scripts are 3541d2f's. Its GDS was merged
there with the command of ``make gds-top``, and the partition's report of the run above was copied
to ``build/signoff/mie_pc``, where the top's run reads it. The eighteenth CI rehearsal, on 0e5271d from a clean
checkout, later built the same DEF and netlist at both levels to the byte (c5e17e34 and 5f7ae5d9
for the top), so the run judged that commit's layout.

While the run went on, a ``make`` of the own checks and of the pictures in the same build found the
stamps of the assembled build out of date and laid out the partition from its clock tree and the
top from its placement again, writing the partition's DEF, netlist, views and GDS and the top's DEF,
netlist and SPEF files anew, between 11:05 and 11:24. It was stopped in the top's ECO stage. Every
file that sign-off reads was compared afterwards and hashes as before (the partition's DEF
cde2f4e5, netlist 9ec63c87, GDS 9bd5477d and its four views; the top's DEF c5e17e34, netlist
5f7ae5d9 and SPEF), and the top's GDS was not written again. Checks that read a file in the
seconds of its writing could still have read it part-written; none of them failed.

The run started at 10:59:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, placement, grid, crossings, rtl, corners, slack,
         coverage, bench, lvs, power, macros, ir, gatesim, exceptions, clocks, constrained, sdc,
         routing
   OPEN  parasitics   0 of 3 items passed
           fail SS: 4768 of 107294 loaded nets have no or partial parasitics (unrouted or open?):
                dram0_req_addr[0], ... and 4763 more [open: tool: ...]
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 4768 ports meet logic with no buffer or pad between [open: tool: ...]
   PASS  slack        42 of 42 items passed
   PASS  power, macros, ir, gatesim, exceptions, clocks, constrained, sdc, routing, mutants, levels,
         goals
   ir: drop/VDD 1.276 % (at most 2.2), 8.04 mV; drop/VSS 1.8433 % (at most 2.2), 11.6 mV, at the
       band's tag SRAMs
   power: total 609 mW on the run test=workload, mode func, corner SS
   PASS  drc          3 of 3 items passed, 7518 s
           note: the deck ran on 686 of the die's 3429 windows; --seed draws others
   SIGNOFF OPEN mie_top (not signed off): 27 passed; open: parasitics, electrical; not applicable:
   frozen, antenna, rebuilt, faults, record

It ended at 13:05 (126 minutes on 4 cores, with two CI rehearsals beside it). The ``mie_top`` rows of
runs/signoff.csv come from this run (setup slack +2.5 ps, hold +3.7 ps, 14,438 um2 of cells,
338,089 um2 of die, 609 mW at the power corner).

The two open checks are the two rows whose reason starts with 'tool:', and they cover the
abutted south-edge ports and nothing else: the timing check's list of loaded nets without
parasitics holds 4,768 names, every one a ``fe<k>_`` or ``dram<k>_`` port, of the top's 4,928 ports,
of which exactly these 4,768 are wired straight to a partition's pin. The port_buffers item names
4,768 ports as well. Flat timing across the hierarchy, which stands in for both, passes on the
same layouts (setup +1.2 ps, hold +0.6 ps, ``make flat-timing``).
