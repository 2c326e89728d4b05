Partition paths and reset tree in RTL
=====================================

The partition placed at -11.2 ps by the placement estimate but at -96.3 ps with the global route's
wires, against a stage goal of -35 ps, and its reset reached every flop from the pin within the
177 ps that its port budget leaves. This record covers the RTL changes that answer both. Each run
was ``make place-pc`` in a scratch build folder (synthesis, floorplan, scan, grid and placement with
the committed layout scripts), and the paths with route wires were read from the placed database
with the same global route as the placement report, 400 endpoints deep.

Cause
-----

The worst endpoints with route wires were of four kinds:

- the top's rebase command and end, registered at the north pins by registers whose loads lie in
  the tracker and the rebase agent, up to 200 um away (``end_count_in`` -96.3 ps,
  ``cmd_new_in`` -68.1 ps, ``cmd_page_in`` to ``u_tracker.need_request`` -30.6 ps);
- wide selects of an entry's line, MAC and slot into the DRAM request queue, whose four slots
  stand at the south pins (``u_egress.u_queue`` slot data -35.6 ps, from ``u_tracker.have_t``
  and ``u_egress.job_entry``);
- logic placed ahead of a late decision: the delta cache's miss page waited for its hit
  (``u_delta.op_page`` -46.1 ps), its version match for the stage's load (-41.1 ps), the victim's
  address for the way select (``u_delta.victim_addr`` -40.6 ps), and the key store's load
  decision for the agent's line check (``u_keys.load_go`` -34.9 ps);
- encoded entry numbers in front of 32-entry selects (``u_tracker.ctr_req_page`` -28.3 ps,
  ``u_padfeed.read_block`` -25.9 ps) and the backing-store reply crossing to its pin
  (``meta_rsp_data`` -28.1 ps).

The reset from ``rst_core_n`` went to every flop with a reset, in every unit, within one cycle.

Fix
---

The reset is registered at its pin and then once for each unit, so every flop leaves reset in the
same cycle, two cycles after the partition's pin. The register at the pin was placed 4 um from it.

The rebase command and end take a second register beside the tracker and the agent. The counter
replies keep their single register at the pins, because the tracker already checks a reply a cycle
before it acts, so a reply never acts after a command or end that reached the pins after it. A
trial with the replies also registered twice moved the workload's rate from 3.9966 to 4.0007 cycles
a sector (over the goal of 4), because every page's counter came a cycle later.

``key_ready`` and ``stat_ready`` now come from copies of the load decision and of the walk flag that
drive only their pins. The placer put the ``key_ready`` copy 77 um from its pin, where the register
that drove it before stood 151 um away. The ``stat_ready`` copy stayed beside the walk flag, 137 um
from its pin (138 um before), so a copy alone does not move it. The status pulses and the
backing-store replies take one more register on their way out, and these registers too were placed
about 55 um below the north edge, between their sources and their pins. A register in RTL therefore
gives such a wire a cycle of its own but does not fix where the register stands. Only the layout
can put it at its pin, for example with a placement region for port registers.

In the egress a DRAM request is registered before the request queue, and the queue's room counts
that register. The line and side-band of a job's later sectors are kept in registers taken with the
first sector, so the job states no longer select an entry. In the delta cache the miss page is
taken in every idle cycle, the version match is computed for both pages that the stage may hold and
picked by the stage's load, and a miss adds the victim's address in a state of its own. The agent's
busy flag is decoded from its present state. The counter request and the reply check select by
one-hot entry, the read order's head is a register, the cipher feed copies its three blocks every
cycle and picks one a cycle later, the merge takes its mask in every idle cycle, and the return
check looks up the stored fields and the entry's pad from the hash's output tag a cycle before the
hash result is registered.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (54bc6af)
     - After
   * - Cells at synthesis
     - 104,473 (SLVT 3.6%)
     - 108,237 (SLVT 3.4%)
   * - Placed cells
     - 117,312
     - 120,542
   * - Setup WNS, TNS by the placement estimate (ps)
     - -11.2, -41.1
     - +7.7, 0.0
   * - Setup WNS, TNS with route wires (ps)
     - -96.3, -5,427.7
     - -34.7, -1,035.3
   * - Endpoints failing with route wires
     - over 400
     - 89
   * - Hold WNS before the clock tree, estimate and route wires (ps)
     - -6.8, -5.7
     - -8.1, -5.5
   * - Workload (cycles a sector, one lane)
     - 3.9952
     - 3.9966

The "after" column is the run in ``build/pcrtl/b8``. Its report lines:

.. code-block:: text

   worst slack max 7.7
   tns max 0.0
   worst slack min -8.1
   report: 120542 cells, 20269.1 um2 of cells, 7.1% SLVT
   report: with global route wires, setup worst slack and total negative slack, then hold worst slack
   worst slack max -34.7
   tns max -1035.3
   worst slack min -5.5

Slack with route wires of the endpoints named above (ps; "not listed" means better than the 400
worst endpoints, which end at -2.3 ps before and +15.5 ps after):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before
     - After
   * - ``end_count_in``
     - -96.3
     - +14.8
   * - ``cmd_new_in``
     - -68.1
     - not listed
   * - ``u_delta.op_page``
     - -46.1
     - not listed
   * - ``u_delta.version_match``
     - -41.1
     - -13.4
   * - ``u_delta.victim_addr``
     - -40.6
     - not listed
   * - DRAM request queue slots, and the new request register
     - -35.6
     - -34.7
   * - ``u_keys.load_go``
     - -34.9
     - +8.5
   * - ``u_tracker.ctr_req_page``
     - -28.3
     - -32.8
   * - ``meta_rsp_data``
     - -28.1
     - +1.1
   * - ``u_padfeed`` block registers
     - -25.9
     - -17.5

The worst paths left with route wires run from ``u_tracker.read_head`` into the DRAM request
register (-34.7 ps), from ``u_tracker.need_request`` to ``ctr_req_page`` (-32.8 ps), from the
merge state to the staging memory's data pins (-31.5 ps), and from the command's page to the
entries' counter flags (-29.8 ps).

Routed
------

Both RTL versions were then taken through ``make route-pc`` on 3 threads, each in a clone of commit
2a4333a (the layout scripts of the first routed layouts, *First routed layouts*), one with the
partition's RTL as it was and one with the RTL of commit b0a2ec6. Each ran the whole flow from
synthesis, in 10 to 14 minutes. Figures are at the slow corner for setup and the fast corner for
hold, on extracted wires with propagated clocks, from ``reports/timing_func.txt`` and
``reports/final_layout.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS after the clock tree stage (ps)
     - -44.6
     - +4.0
   * - Setup WNS with global-route wires, before and after repair (ps)
     - -92.3, -21.2
     - -53.3, +6.7
   * - Routed setup WNS, TNS (ps)
     - +0.5, 0.0
     - +8.8, 0.0
   * - Routed hold WNS at the fast corner (ps)
     - +10.6
     - +10.6
   * - Router violations, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Global-route edges over capacity
     - 2,629
     - 1,410
   * - Cells, area (um2), SLVT
     - 143,222, 22,020.3, 11.47%
     - 145,712, 22,499.8, 8.44%

.. code-block:: text

   setup func slow 8.8 0.0
   hold func slow 24.3 0.0
   setup func fast 128.6 0.0
   hold func fast 10.6 0.0

After the change the worst routed endpoints are the registers of the key words and of the rebase
command at the north pins (``u_keys.held_cipher`` +8.8 ps, ``cmd_new_in`` +12.0 ps), which take
their inputs with the 425 ps port delay, and the cipher's sixth stage (+9.6 ps). Before, they were
the staging memory's write data (+0.5 ps) and ``ctr_req_page`` (+1.1 ps). The route of the first
routed layouts differed by up to 40 ps between runs of the same scripts, so the routed gain of 8 ps
rests on one run each and is within that spread. The earlier stages gained more: 49 ps after the
clock tree and 39 ps with global-route wires before repair.

Checks
------

The RTL of commit b0a2ec6 was checked in a clone of commit 2a4333a with only the partition's RTL
and its smoke bench changed, because the working checkout held uncommitted changes to the top
at the time:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make unit-pc``, ``make unit-crypto``
     - 8 passed, 0 failed, and 7 passed, 0 failed
   * - ``make bench-pc``, ``make bench-top``
     - PASS, 15 and 16 items, all 12 runs; ``bench_cycles_per_sector=3.9966``
   * - ``make equiv-pc``
     - PASS, ``EQUIVALENT (exit 0)`` on the netlist of 108,237 cells
   * - ``make mutants-pc``
     - PASS, 26 of 30 caught in the whole design (86.7%, at least 85%) and 16 of 20 in control
       (80%, at least 70%)
   * - ``make equiv-pc-layout`` on the routed netlist
     - PASS, ``EQUIVALENT (exit 0)`` with ``scan_en`` held at 0
   * - ``make four-state-pc`` on the routed netlist
     - PASS, all 22 control signals known for 400 cycles after resets of 8 cycles
   * - ``make four-state-test``
     - the partition's half fails as it must (``stat_ready unknown in 597 samples`` once the reset
       of ``u_delta.walk_done_port``, which now drives the pin, is cut), and the top's half could
       not run, since the clone held no routed top

The mutant check passes with no mutant to spare in the whole design. Its eight survivors are a
tag bit of the delta cache's row register, one partial-product term of the hash lane, an entry's
rebase wait flag and the offer's exists flag in the return path, and in control a bit of the read
head, the agent's hash offer, the compare stage's rebase hold and the end's refused flag; each needs
a sharper testbench check.

In that clone the sign-off command's lock check was not applicable, since the locked limits lie
outside the repository, so only the design and bench checks count there. ``make bench-pc`` on the
working checkout, whose top RTL was being changed at the time, failed the findings run: KEY_LOAD
ended 18 cycles after it began while every agent was rewriting its lines. The same partition RTL
with the committed top passes that run, so the failure is not charged to this change. Once the
top's changes had landed, ``make bench-pc`` and ``make bench-top`` on the shared checkout at commit
3bd3fa0 passed every check that they run, the lock included (15 and 16 items, 3.9966 cycles a
sector).

The unit bench's count of the initialization walk's writes waited for ``stat_init_done`` alone.
That signal rises once the last write has entered the DRAM request queue, so with a stalled DRAM
port the count came out one short (79 of 80). The bench now waits up to 64 cycles for the queue to
drain, and this change of the bench was not itself tried on a bad input.

Runs between
------------

Seven placements of intermediate RTL came out between -106.0 and +17.8 ps by the placement estimate
and between -101.3 and -177.7 ps with route wires. In six of them the setup repair stopped early
with ``RSZ-9960 The target was taken to be out of reach``, after its first sizing step made the
worst slack worse, so one deep path decided the whole result. The paths that did so were registers
added with a deep select in front of them (the order head's line, the offered entry's pad flag, a
copy of the stage's line), the key-power address taken a cycle after the pick, and the return
check. All but the last were taken out again, and the last was split across two cycles. The seventh
run met the estimate at +17.8 ps but read -120.4 ps with route wires, on the job's line register,
which the final RTL splits into one register for reads and one for writes. The base run and the final run ended their repair
normally. One placement of each netlist was run, and a new seed moves such figures by 1 to 2% of
the period.

Unchecked
---------

The top was not placed or routed on the new partition's views, so flat timing across the levels
was not run. The reset's port budget was not changed in the constraints. No run was repeated with
another seed. Every figure rests on typical-only SRAM views and is an estimate.
