Top fences and crossbar layers
==============================

The top was placed on three netlists. The first came from the checkout's working tree at 21:08
(commit 80efc8f with edits of the top's RTL in progress, 49,898 cells). The second came from the
working tree at 21:31, in which the crossbar stage above each partition has two registers: the reply
is selected near the banks into a first register, and a copy of it stands beside the partition's
pins. The third, of 21:51, was synthesized against the partition's committed placement and gives
the committed state below. Each
experiment ran on a scratch build (``build/flow_pnr/expT*``) on 4 threads, with the partition's views
of the same hour. Timing is setup at the slow corner with ideal clocks, by the placement estimate and
then with the global route's wires. The router's own lines are kept in
``tools/logs/layout_top_fences_layers.txt``.

Where the placer puts the registers
-----------------------------------

Without fences the placer pulls the crossbar's registers toward the middle of the die, away from
where the plan puts them. These are the median x positions (um) on the first netlist:

.. list-table::
   :header-rows: 1

   * - Registers
     - Median x
     - Intended place
   * - partition 0's crossbar stage (``u_logic.g_port[0]``)
     - 583
     - over its counter pins at x 88
   * - partition 1's stage
     - 583
     - over its pins at x 399
   * - partition 2's stage
     - 695
     - over its pins at x 710
   * - partition 3's stage
     - 717
     - over its pins at x 1,021
   * - bank 0's input registers (``in_*``)
     - 497
     - at bank 0, whose macros span x 363 to 454
   * - bank 0's reply registers (``rsp_*``)
     - 618
     - at bank 0
   * - bank 3's input registers
     - 778
     - at bank 3, x 799 to 890

The input registers stand at their banks, as the plan asks. The crossbar stages and the banks'
reply registers do not. On the second netlist both registers of a stage went to its partition (for
partition 3 the first register at x 1,039 and the copy at x 1,040), so the long wire still comes
before the select and the new copy gains nothing. The banks' reply registers were again pulled
toward the middle (bank 0's to x 575, bank 3's to x 658).

Fences
------

A new step (``flow/scripts/fences.tcl``) makes an exclusive fence for each entry that the level's
settings give (``fence_boxes``), at the start of the global placement stage. It must come after the
scan swap, which replaces every flop by a new instance, so that a fence made in the floorplan lost
all its members. The first five fence runs below were made that way: their fences were empty
exclusive areas, which pushed all logic out of them and into the channels between the partitions.
The floorplan check's new ``fences`` item found it on one of those layouts (``fences: FAIL (9 fences
holding 0 registers ...)``), and passed once the step had moved (``9 fences holding 5451
registers``). Synthesis keeps the RTL's names on registers only, so a fence holds registers, and the
logic between them is placed freely.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Fences
     - WNS, TNS (ps)
     - With route wires (ps)
     - Over 100%, peak
   * - 21:08
     - none (first run, as taken over)
     - -416.4, -556,136
     - -744.5, -1,588,618
     - 6.6%, 133%
   * - 21:08
     - empty (members lost): whole stages, banks' logic, rebase
     - -1,531.0
     - -2,052.0
     - 12%, 911%
   * - 21:08
     - empty: whole stages, banks' registers, rebase
     - -1,009.9
     - -1,139.0
     - 7%, 139%
   * - 21:31
     - none
     - -323.4, -156,853
     - -546.6, -649,845
     - 7%, 132%
   * - 21:31
     - whole stages over their partitions, banks' input and reply registers under their macros, rebase in the middle
     - -1,291.8, -2,080,633
     - -1,756.5, -4,093,952
     - 13%, 312%
   * - 21:31
     - copies over their partitions, banks' registers under their macros
     - -675.7, -572,088
     - -779.5, -818,569
     - 7%, 133%
   * - 21:31
     - as above, and the first registers of all four stages in the gap between the middle banks
     - -2,760.6, -6,139,238
     - -3,751.9, -10,280,381
     - 14%, 3,959%
   * - 21:51
     - none (committed)
     - -367.1, -150,485
     - -725.7, -788,872
     - 6%, 134%
   * - 21:51
     - copies over their partitions, each stage's first registers in its own quarter of the strip under the bank cluster
     - -505.4, -599,126
     - -869.0, -1,796,895
     - 10%, 240%

Every fenced layout was slower than the unfenced one. With a stage over its partition, each reply
crosses up to 620 um from a bank and then passes the select (about 300 ps of logic in 9 to 12
gates) in the same cycle. With the first registers fenced near the banks, the select's wires to all
four partitions' copies and credit logic jammed the channel between partitions 1 and 2, or, spread
under the whole cluster, the strip and the partition channels. The top's
settings therefore give no fences (``fence_boxes`` returns none), and the step and the check stay
in the flow for the stages that the RTL owners are adding.

Crossbar layers
---------------

The plan asks that the crossbar's nets use M6 and M7 (DR-13). The placement step now gives every
signal net whose pins span more than a set length the layer range M6-M7 before repair, through a
hook of the router's own command (``tools/pnr_hooks.tcl``). Repair's buffers on such a net take the
range over. The placement estimate cannot follow it, because it prices every net by one set of
wire values, so only the global route and the timing with its wires see the range.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Nets on M6-M7
     - WNS, TNS (ps)
     - With route wires (ps)
   * - 21:08
     - none
     - -416.4, -556,136
     - -744.5, -1,588,618
   * - 21:08
     - 2,265 over 150 um
     - -285.9
     - -746.7, -1,828,557
   * - 21:31
     - none
     - -323.4, -156,853
     - -546.6, -649,845
   * - 21:31
     - 2,426 over 150 um
     - -208.5, -66,915
     - -584.2, -840,963
   * - 21:31
     - 844 over 300 um (kept)
     - -242.8, -121,020
     - -592.5, -711,712

The range gained nothing with route wires: the router already chooses layers by their resistance,
and over the partitions the top has only M7, which runs north to south, so every east to west wire
of the range must share M6 in the strip and the band. The range is kept at 300 um, as the plan
asks, because it cost least there. The lower figures by the placement estimate come from repair's
different choices, not from the range, which the estimate does not see.

Paths for the RTL
-----------------

These are the top's worst paths on the first netlist, without fences. Distance is between the
path's start and end.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - With route wires (ps)
     - Gates
     - Note
   * - partition 0's ``ctr_req_page`` pin
     - ``g_bank[3].u_bank.in_page[0]``
     - -416.4
     - -561.8
     - 0
     - 735 um, and the partition's view spends 205 ps before its pin; the best wire alone is 268 ps
   * - ``u_rebase.pending``
     - ``u_rebase.op_page``, ``op_valid``, ``rr_ptr``
     - -403.4
     - -744.5
     - 10
     - 484 um inside one unit: its registers follow their own partitions and banks
   * - ``g_bank[0].u_bank.rsp_valid``
     - ``g_port[3].u_port.end_page_q``, ``rsp_page_q``
     - -380.8
     - -592.9
     - 12
     - 541 um of wire before 295 ps of select logic
   * - ``u_regs.key_valid``
     - ``u_regs.key_cipher``, ``key_hpow``
     - -298.4
     - -591.8
     - 4
     - one enable for all 1,536 key copy bits, spread along the strip
   * - partition 3's ``stat_meta_refused``, ``stat_init_done``, ``stat_poison_stored`` pins
     - ``u_regs`` counters
     - -298.0
     - -596.9
     - 1
     - 729 um after 275 ps inside the partition
   * - ``u_reset.core_rst_n``
     - ``u_regs.cfg_meta_base``
     - -285.6
     - -680.5
     - 2
     - the reset reaches the copies for all four partitions from one register
   * - ``u_ahb.stage_cipher``, ``stage_hpow`` (fabric clock)
     - ``u_regs.key_cipher``, ``key_hpow``
     - -130.1
     - -729.3
     - 2
     - the crossing's 709 ps bound over 507 um to the copies of far partitions
   * - ``u_regs.key_cipher``
     - partition 3's ``key_cipher`` pin
     - -287.4
     - n/a
     - 1
     - 587 um

No placement closes a path that crosses 500 to 735 um in one cycle with 200 to 300 ps of logic
or of the partition's own delay on it. Each needs a register stage in the strip or a multicycle
bound with its proof. On the second netlist the reply select moved behind a register, but the
placer then put that register beside the partition (see above), so the select's place needs
either its wires shortened in the RTL or a fence that does not jam the channels.

Committed state
---------------

``make place-pc`` and ``make place-top`` then ran with the scripts of commit b9abe78 (no fences, nets over
300 um on M6-M7) on the netlists of 21:47 (partition) and 21:51 (top, synthesized against that
partition's views), followed by ``make floorplan-check scan-shift floorplan-check-test
scan-shift-test``. Every floorplan check passed at both levels, the scan shift passed through all 8
partition chains and all 34 top chains, and both tests failed their wrong inputs as they should,
the new missing-fence case included (``test: missing_fence: check: fences: FAIL``).

.. list-table::
   :header-rows: 1

   * - Figure
     - mie_pc
     - mie_top
   * - die (um)
     - 299.376 x 134.730
     - 1,254.528 x 250.830
   * - placed cells (area um2), SLVT share
     - 119,892 (19,555), 9.3%
     - 80,603 (11,815), 1.0%
   * - setup WNS, TNS (ps), placement estimate
     - -66.6, -53,454
     - -367.1, -150,485
   * - setup WNS, TNS (ps), global route wires
     - -113.2, -101,029
     - -725.7, -788,872
   * - hold WNS (ps), before the tree
     - -4.2
     - 0.2
   * - global route estimate
     - 10% over, up to 130%
     - 6% over, up to 134%

``signoff run --early`` on both placed DEFs (4 threads, 6 and 4 minutes) passed the lock,
placement (taps of all 119,892 and 80,603 cells), exceptions and constrained checks at both levels.
The top passed sdc as well (``SIGNOFF PARTIAL``). The partition failed sdc (``SIGNOFF FAIL``): its
constraints in the working tree, then being edited by their owner, give the scan ports an input and
output delay of 0 in the functional mode, where the sign-off configuration expects a maximum above
0 (``fail input_delay/func: scan_in[0] ... [0, 0] ns as written at SS``). That is a constraint
matter, not the layout's.

The top's worst paths are now the first reply registers of partition 0's stage
(``g_port[0].u_port.rsp_count_q``), the key copies (``u_regs.key_cipher``) and, on the fabric
crossing, ``u_regs.middle_hpow``. Neither level meets the stage's goal of -35 ps.

The pictures ``doc/figures/mie_pc_placed.png`` and ``doc/figures/mie_top_placed.png`` are these two
placements, drawn by ``flow/scripts/picture.tcl`` and made small by ``make figures``, which fails
a picture over 300 KB (seen once at 1,600 px for the partition, 376,053 bytes). The top's grid step
writes its feed points to ``build/mie_top/power_sources.toml``, and ``make power-sources`` copies
them to ``signoff/mie_top_power.toml`` (375 points on each of VDD and VSS, on the M9 straps under
each assumed 50 um pad). A copy of the top's sign-off configuration with that file in its include
list passed ``signoff validate``, and the same copy failed it with a misspelt key in the fragment,
so the fragment is read. The drop analysis on those points was not run.

Not checked
-----------

Each row is one placement; a new seed moves the figures by some tens of ps at the top. The fence
runs on the first netlist are kept in the table only to show what empty fences did. No clock tree,
hold repair or detailed routing was run. The netlists of 21:08 and 21:31 were synthesized from a
working tree with the RTL owners' edits in progress, so neither is exactly a commit.
