Timed placement of the top
==========================

The top's routed setup stood at -205.1 ps in the flow and -225.7 ps in sign-off's slack check
(run record *Combining the top's timing changes*). This record covers the trials that took it to
-38.4 ps in sign-off, and what was kept.

Cause
-----

The top's second global placement, after scan stitching, was called with ``-timing_driven
-routability_driven`` together with ``-skip_io``. With ``-skip_io`` the placer drops its timing and
routability aims, and the log showed it: the step took under a second, and its timing-driven
delta area was 0. The top had therefore never been placed for timing. The clearest sign was the worst
path of the c66ab15 rehearsal: from ``u_pc0``'s ``ctr_req_valid`` pin, whose first buffer stood at
x = 103 um, east to an inverter at x = 601 um among bank 2's loads of the same request, and back west
to the port's ``outstanding`` count at x = 282 um, about 1,000 um of wire for a register 180 um from
that buffer.

The partition keeps ``-skip_io`` (``flow(place_timed)`` is 0 there), since its layout is the one
that passed its whole sign-off run. One trial of the partition with the timed placement, from the
global placement of the same build and otherwise its own flow, read -0.1 ps of setup at SS and
+10.5 ps of hold at FF in the flow's routed reports, against +0.4 ps and +10.0 ps untimed, so it
gains the partition nothing; no sign-off check ran on it.

Trials
------

Every trial started from the global placement of the c66ab15 rehearsal's build (that of the ninth
rehearsal in the run record *CI with routing at both levels*) and ran the top's placement, tree, global route,
detailed route, fill and final stages with the trial's scripts, at 4 threads. "Flow" is the flow's own
routed report at SS; the rows c66ab15, e3 and e7, and e4's first figures, read it as the scripts
did then, with the constraints read before the parasitics (see below), the others as they do now. "Sign-off" is ``signoff run
--only slack`` on the trial's DEF in a copy of that build.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change on c66ab15
     - Flow WNS, TNS (ps)
     - Hold FF (ps)
     - Sign-off setup, endpoints, TNS
     - Sign-off hold
   * - c66ab15
     - none
     - -205.1, -34,905
     - -14.5
     - -225.7 ps, 2,427, 59.2 ns
     - -8.4 ps, 4
   * - e3
     - SLVT allowed from the tree on
     - -167.2, -34,565
     - -13.4
     - not run
     - not run
   * - e4
     - e3 with the timed placement (f11b49d)
     - -63.5, -85,006 (-53.3, -13,341 read again)
     - -11.8 (-12.9)
     - -53.4 ps, 1,405, 17.5 ns
     - -14.1 ps, 6
   * - e7
     - e4 with the extraction rules read at load, for the estimates
     - -109.4, -46,616
     - -10.4
     - not run
     - not run
   * - e8
     - e4 with the tree of SLVT buffers
     - -70.2, -6,647
     - -19.1
     - -59.5 ps, 177, 2.5 ns, and -7.9 ps on 2 straight outputs
     - -17.2 ps, 9; -8.2 ps at TT
   * - e13
     - e8 with the partitions clocked 10 ps after the mean, not 20
     - -89.8, -7,732
     - -5.6
     - -76.4 ps, 828, 8.9 ns
     - -3.4 ps, 3
   * - e14
     - e8 with 14 ps (0487496)
     - -50.1, -4,631
     - -7.2
     - -38.4 ps, 493, 4.1 ns
     - -6.2 ps, 3
   * - e11
     - e8 with 0 ps
     - -81.5, -22,089
     - -5.4
     - not run
     - not run
   * - e15
     - e8 with the partitions' counter request nets held to M6-M7
     - -99.2, -8,241
     - -13.4
     - not run
     - not run
   * - e9
     - e4 with three rounds of routed repair
     - -50.0, -13,142
     - -12.9
     - not run
     - not run
   * - e16
     - e14 with a useful-skew allowance of 30 ps for the tree builder
     - -50.1, -4,631 (no change)
     - -7.2
     - not run
     - not run
   * - e17
     - e14 with the repairs at high effort
     - -48.5, -3,592
     - -13.0
     - not run
     - not run
   * - e18
     - e14 with each SRAM clocked from one tree level higher than before
     - -80.4, -3,548
     - -5.6
     - not run
     - not run
   * - e19
     - e14 with setup repair closing the ends within reach where others cannot meet
     - -52.8, -3,349
     - -9.9
     - not run
     - not run
   * - e20
     - e14 with the tree's slew aim at the registers 80 ps, not 50
     - -53.1, -6,640
     - -3.2
     - not run
     - not run
   * - e21
     - e14 with one buffer in front of the clock pins of the banks' ``sc_code``, ``u_slot.count``
       and queue registers, on each leaf net
     - -67.7, -5,348
     - -8.2
     - not run
     - not run

With the timed placement the top's detailed route took 82 s and left no violation, against about 26
minutes before. SLVT was 16.9% of the top's cells on e4 and 17.2% on e8.

In e9 and in a trial of e8 with the same repair, the routed repair's first and third rounds lost 60 to
90 ps of WNS and were taken back; the second kept a gain under 1 ps. The ECO stage of the top stays at
no rounds.

Ports without their buffers
---------------------------

Sign-off's whole run on the twelfth CI rehearsal (0487496, whose top is e14) failed its port check
on 4,771 ports: the 4,768 straight-wired ones of the tool row and three AHB-Lite inputs,
``ahb_haddr[2]``, ``ahb_haddr[3]`` and ``ahb_htrans[1]``, whose input buffers the placement's setup
repair had taken out. The top does not hold its port buffers through repair (a trial that did, e22,
read -110.8 ps and -16.3 ps of hold in the flow, and also buffered the ``clk_fabric`` port), so the
global route stage now gives such ports a buffer again after its last repair (b3e99a2). On e14's
tree (e23) that buffered exactly those three, and sign-off's ``--only slack,electrical`` read the
port check down to the 4,768 straight-wired ports, setup -37.8 ps on 488 endpoints (4.08 ns) and
hold -6.1 ps on 3 endpoints; the flow read -50.0 ps and -7.0 ps.

Which groups fail
-----------------

Sign-off's failing endpoints on e4 and e14, grouped by start and end with the bus indices left out
(u_pcN stands for any partition, ``dramN_`` and ``feN_`` for any port):

.. code-block:: text

   e4, setup at SS: 1,405 endpoints, -17.5 ns
     841  -28.3 ps  dramN_rsp_rdata -> u_pcN/dram_rsp_rdata      (straight-wired)
     190  -28.0 ps  feN_req_wdata -> u_pcN/fe_req_wdata          (straight-wired)
      72  -53.4 ps  u_pcN/ctr_req_page -> bank queue places
      37  -44.4 ps  bank fsm_way -> counter SRAM write data
      10  -50.9 ps  u_pcN/ctr_req_valid -> bank queue counts
   e14, setup at SS: 493 endpoints, -4.1 ns
     329  -17.8 ps  dramN_rsp_rdata -> u_pcN/dram_rsp_rdata      (straight-wired)
      50  -38.4 ps  tag SRAM read data -> bank sc_code
      49  -17.5 ps  feN_req_wdata -> u_pcN/fe_req_wdata          (straight-wired)
      16   -8.9 ps  u_pcN/ctr_req_page -> bank queue places
       6  -32.0 ps  u_pcN/ctr_req_valid -> bank queue counts
   e14, hold at FF: 3 endpoints
       2   -6.2 ps  dramN_req_ready -> u_pcN/dram_req_ready      (straight-wired)
       1   -1.8 ps  bank mem_set -> counter SRAM address

The straight-wired ports meet the partition's pins with no wire or cell of the top, so only the
clocks decide them. With the tree of LVT buffers the top's registers were clocked about 650 ps after
the root at SS, and the derates on that depth, which the port budgets' reference register carries
without any credit for the tree it shares with the partition's clock pin, opened a window of about
50 ps between the straight inputs' and outputs' slacks. With SLVT buffers the window narrowed, and
the partitions' clock lag then sets which side pays: at 20 ps the inputs kept 3.1 ps and the outputs
missed by 7.9 ps, at 14 ps the inputs missed by 17.8 ps and the outputs kept 10.7 ps. The routes
differ in more than the lag, since each builds its tree again, so these two points do not give a
slope. Hold on the ``dram_req_ready`` inputs, which rests on the partition's timing view, follows the
lag the other way.

The bank paths (tag read data to ``sc_code``, the requests into the queues, ``fsm_way`` into the
counter SRAMs) moved by 20 to 40 ps from one trial to the next with no change aimed at them.

The reference register
----------------------

The flow's routed reports read the constraints before the parasitics, so the port budgets' reference
register, the one nearest the mean clock arrival, was chosen from arrivals without wires: on e4 an
SRAM clock pin whose extracted late arrival came 40 ps after that of the register nearest the mean on
the extracted wires. The reports now read the constraints again once the parasitics are in
(bb79523), and then agree with sign-off within a few ps of WNS (e4: -53.3 ps against -53.4 ps). The
stages that repair (tree, global route) still choose the register from their estimates; with three
corners loaded the flow's choice is also a compromise across them, where sign-off chooses one a corner.

Not kept
--------

- The extraction rules at load (e7): the estimates then read the straight ports nearer the routed
  figures, but the routed bank paths came out worse.
- Routed repair rounds (e9, and on e8 with the constraints read again on extracted wires): no gain.
- M6-M7 for the counter request nets (e15): the requests came out 50 ps worse.
- A lag of 0 or 10 ps: hold improved, setup got worse.
- The useful-skew allowance (e16) changed nothing; high effort (e17) and closing the ends within
  reach (e19) traded a few ps of WNS or TNS against 3 to 6 ps of hold; clocking the SRAMs one tree
  level higher (e18) took the tag read paths to -80.4 ps.
- A looser slew aim for the tree (e20) gained 4 ps of hold and lost 3 ps of setup and 2 ns of TNS.
- Clocking the banks' late-input registers one buffer later (e21) took the tag read paths to -35.3
  ps in the flow's report, but the requests into the queues, whose registers it also delayed, came
  out at -67.7 ps: the repairs and the route of that trial laid those wires otherwise.

Not checked
-----------

Each setting was routed once, so the figures carry the spread of one draw. No whole sign-off run
was made on any trial. The bank paths and the straight-wired ports are not closed; the -35 ps goal
is met by none of the trials, e14 coming nearest at -38.4 ps.
