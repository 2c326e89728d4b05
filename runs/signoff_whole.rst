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
