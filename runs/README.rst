Runs
====

Each row is one run that decided something, with its record beside this file. Figures at
synthesis are the synthesis tool's own estimate at the slow corner with ideal clocks. Every
figure rests on SRAM views with a typical corner only, so it is an estimate.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - Area (um2)
     - SLVT
     - WNS (ps)
     - Early sign-off
   * - :doc:`setup_link_test`
     - platform
     - link test
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`synth_first`
     - ``mie_pc``
     - synthesis
     - 156,042
     - 31,354
     - 9.3%
     - -368
     - PARTIAL (lock, sdc, constrained, exceptions pass)
   * - :doc:`synth_first`
     - ``mie_top``
     - synthesis
     - 46,022
     - 33,990
     - 6.8%
     - -38
     - PARTIAL (lock, sdc, constrained, exceptions pass)
   * - :doc:`sdc_placed`
     - ``mie_pc``
     - placement
     - 174,398
     - n/a
     - n/a
     - n/a
     - PARTIAL on the placed DEF (lock, placement, sdc, constrained, exceptions pass)
   * - :doc:`early_top_views`
     - ``mie_top``
     - synthesis
     - 45,564
     - 146,313
     - 5.4%
     - -245
     - PARTIAL with a scratch typical view; fails in the flow without it
   * - :doc:`ci_clean_clone`
     - ``mie_pc``
     - placement
     - 120,004
     - 25,501
     - 8.3%
     - -116 (placed -168)
     - PARTIAL on the placed DEF
   * - :doc:`ci_clean_clone`
     - ``mie_top``
     - placement
     - 45,621
     - 147,631
     - 6.1%
     - -96 (placed -409)
     - FAIL, no typical view of the partition
   * - :doc:`synth_effort`
     - ``mie_pc``
     - synthesis
     - 112,586
     - 25,180
     - 5.8%
     - -40
     - not run
   * - :doc:`synth_margin`
     - ``mie_pc``
     - placement
     - 102,856
     - 24,336
     - 6.7%
     - +4 (placed -46, -101 with route wires)
     - not run
   * - :doc:`ci_clean_clone` (second run)
     - ``mie_pc``
     - placement
     - 102,318
     - 24,269
     - 7.0%
     - +2 (placed -125)
     - PARTIAL on the placed DEF
   * - :doc:`ci_clean_clone` (second run)
     - ``mie_top``
     - placement
     - 45,438
     - 142,428
     - 6.2%
     - -31 (placed -403)
     - PARTIAL on the placed DEF
   * - :doc:`equiv_synth`
     - both
     - equivalence
     - 102,856 and 45,220
     - n/a
     - n/a
     - n/a
     - not run
   * - :doc:`ci_clean_clone` (third run)
     - ``mie_pc``
     - placement
     - 106,002
     - 24,573
     - 5.5%
     - +2 (placed -49, -123 with route wires)
     - PARTIAL on the placed DEF
   * - :doc:`ci_clean_clone` (third run)
     - ``mie_top``
     - placement
     - 49,898
     - 145,301
     - 2.7%
     - -57 (placed -416, -745 with route wires)
     - PARTIAL on the placed DEF
   * - :doc:`sdc_budgets`
     - both
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - PARTIAL on both placed DEFs (lock, placement, sdc, constrained, exceptions pass)
   * - :doc:`ci_clean_clone` (fourth run)
     - ``mie_pc``
     - placement
     - 106,626
     - 24,611
     - 5.8%
     - +3 (placed -60, -126 with route wires)
     - PARTIAL on the placed DEF
   * - :doc:`ci_clean_clone` (fourth run)
     - ``mie_top``
     - placement
     - 51,149
     - 145,268
     - 2.5%
     - +1 (placed -354, -666 with route wires)
     - PARTIAL on the placed DEF
   * - :doc:`ci_clean_clone` (fifth run, 0b3f18a)
     - ``mie_pc``
     - placement
     - 104,473
     - 24,717
     - 3.6%
     - +2 (placed -11.2, -96.3 with route wires)
     - PARTIAL on the placed DEF
   * - :doc:`ci_clean_clone` (fifth run, 0b3f18a)
     - ``mie_top``
     - placement
     - 51,629
     - 146,059
     - 2.8%
     - -83 (placed -435.7, -577.4 with route wires)
     - PARTIAL on the placed DEF


Layout
------

WNS and TNS are setup at the slow corner with on-chip variation and uncertainty, and hold is at the
fast corner. For placed runs the clocks are ideal and hold is before the clock tree, and overflow is
the global route estimate's share of the die over capacity. Routed runs have propagated clocks and
extracted wires; their overflow is the count of gcell edges that the last global route left over its
capacity, and DRC is the router checker's count on the final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`layout_top_port_buffers`
     - mie_top
     - placement
     - -638
     - -756,754
     - 4.7
     - 10% of the die
     - n/a
     - 9,652
   * - :doc:`layout_pc_first_rtl`
     - mie_pc
     - placement
     - -577
     - -3,792,757
     - -31.4
     - no warning
     - n/a
     - 26,717
   * - :doc:`layout_density_pins_slvt`
     - mie_top
     - placement
     - -274
     - -334,941
     - 2.1
     - 7% of the die, no short edges
     - n/a
     - n/a
   * - :doc:`layout_make_flow`
     - mie_pc
     - placement
     - -112
     - -154,359
     - -8.8
     - no warning
     - n/a
     - 20,403
   * - :doc:`layout_make_flow`
     - mie_top
     - placement
     - -412
     - -159,197
     - -1.0
     - 7% of the die, no short edges
     - n/a
     - 10,149
   * - :doc:`layout_make_flow` (20:25 RTL)
     - mie_pc
     - placement
     - -46.1 (-101.0 with routes)
     - -24,921
     - -7.3
     - 12% of the die, no short edges
     - n/a
     - 19,318
   * - :doc:`layout_make_flow` (20:25 RTL)
     - mie_top
     - placement
     - -261.1 (-647.9 with routes)
     - -158,786
     - -0.9
     - 6% of the die, no short edges
     - n/a
     - 10,169
   * - :doc:`layout_make_flow` (20:58 RTL)
     - mie_pc
     - placement
     - -71.9 (-106.9 with routes)
     - -58,914
     - -9.1
     - no warning
     - n/a
     - 19,405
   * - :doc:`layout_make_flow` (20:58 RTL)
     - mie_top
     - placement
     - -340.2 (-761.6 with routes)
     - -381,255
     - 0.9
     - 7% of the die, no short edges
     - n/a
     - 11,121

   * - :doc:`layout_pc_channels` (first run, 21:06 checkout)
     - mie_pc
     - placement
     - -49.0 (-123.3 with routes)
     - -14,199
     - -7.7
     - 12.3% of the die, up to 128%
     - n/a
     - 19,625
   * - :doc:`layout_pc_channels` (same netlist, channels by pins, density 0.70)
     - mie_pc
     - placement
     - -47.9 (-96.2 with routes)
     - -25,018
     - 1.2
     - 8.1% of the die, up to 136%
     - n/a
     - 19,535
   * - :doc:`layout_pc_channels` (21:47 netlist, as committed)
     - mie_pc
     - placement
     - -66.6 (-113.2 with routes)
     - -53,454
     - -4.2
     - 10% of the die, up to 130%
     - n/a
     - 19,555
   * - :doc:`layout_top_fences_layers` (first run, 21:08 netlist)
     - mie_top
     - placement
     - -416.4 (-744.5 with routes)
     - -556,136
     - -1.0
     - 6.6% of the die, up to 133%
     - n/a
     - 11,037
   * - :doc:`layout_top_fences_layers` (21:51 netlist, as committed)
     - mie_top
     - placement
     - -367.1 (-725.7 with routes)
     - -150,485
     - 0.2
     - 6% of the die, up to 134%
     - n/a
     - 11,815
   * - :doc:`layout_top_fences2` (21:50 netlist, constraints of 281bc8b, reply fences, as committed)
     - mie_top
     - placement
     - -317.7 (-619.9 with routes)
     - -395,821
     - 0.5
     - 8% of the die, up to 151%
     - n/a
     - 12,703
   * - :doc:`layout_top_reply_queues` (RTL of 54bc6af, before)
     - mie_top
     - placement
     - -252.6 (-523.0 with routes)
     - -325,596 (-856,175 with routes)
     - 0.4
     - 7% of the die, up to 146%, 9 short edges
     - n/a
     - 12,172
   * - :doc:`layout_top_reply_queues` (RTL of 00c4dfc, fences of 1a7ec7e)
     - mie_top
     - placement
     - -220.5 (-541.1 with routes)
     - -62,942 (-635,950 with routes)
     - 1.7
     - 9% of the die, up to 157%, no short edges
     - n/a
     - 14,745
   * - :doc:`route_first` (SLVT tree, high effort, as committed)
     - mie_pc
     - routed, final
     - -12.9
     - -427
     - 9.9
     - 2,166 edges over the 25% reserve, all with free tracks
     - 0
     - 21,895
   * - :doc:`route_first` (top on those views)
     - mie_top
     - routed, final (does not close)
     - -759.9
     - -1,337,561
     - -10.7
     - 101 edges, 8% of the die over what detailed routing fills
     - 487,418
     - 12,979
   * - :doc:`route_first` (top of commit 1a7ec7e's fences)
     - mie_top
     - routed, final (does not close)
     - -463.3
     - -716,695
     - -28.3
     - 2 edges, 8% of the die over what detailed routing fills
     - 533,182
     - 15,553
   * - :doc:`pc_rtl_paths` (RTL of 54bc6af, before)
     - mie_pc
     - placement
     - -11.2 (-96.3 with routes)
     - -41 (-5,428 with routes)
     - -6.8
     - no warning
     - n/a
     - 19,748
   * - :doc:`pc_rtl_paths` (RTL of b0a2ec6, reset tree and shorter paths)
     - mie_pc
     - placement
     - +7.7 (-34.7 with routes)
     - 0 (-1,035 with routes)
     - -8.1
     - no warning
     - n/a
     - 20,269
   * - :doc:`pc_rtl_paths` (RTL of 54bc6af, routed on the scripts of 2a4333a)
     - mie_pc
     - routed, final
     - +0.5
     - 0
     - 10.6
     - 2,629 edges over capacity
     - 0
     - 22,020
   * - :doc:`pc_rtl_paths` (RTL of b0a2ec6, routed on the scripts of 2a4333a)
     - mie_pc
     - routed, final
     - +8.8
     - 0
     - 10.6
     - 1,410 edges over capacity
     - 0
     - 22,500
   * - :doc:`route_top_band` (116 um band, no layer range)
     - mie_top
     - detailed route, stopped at 33,732 violations
     - -776.5 (route wires)
     - -929,619 (route wires)
     - -29.5
     - 11 edges, 8.9% of the die over what detailed routing fills
     - 33,732 when stopped
     - n/a
   * - :doc:`route_top_band` (140 um band, M6-M7 range)
     - mie_top
     - routed, final (does not close)
     - -323.9
     - -340,571
     - -24.5
     - 0 edges, 3.7% of the die over what detailed routing fills
     - 293,852
     - 15,153
   * - :doc:`route_top_band` (140 um band, no range, stack gap)
     - mie_top
     - routed, final
     - -292.6
     - -121,415
     - -48.2
     - 0 edges, 4.0% of the die over what detailed routing fills
     - 0
     - 15,084
   * - :doc:`route_top_band` (132 um band, no range, stack gap, as committed)
     - mie_top
     - routed, final
     - -266.1
     - -125,904
     - -8.1
     - 0 edges, 4.7% of the die over what detailed routing fills
     - 0
     - 14,626
   * - :doc:`route_top_band` (clean clone of 0387916, synthesized anew)
     - mie_top
     - routed, final
     - -352.9
     - -256,667
     - -17.1
     - 0 edges, 4.6% of the die over what detailed routing fills
     - 0
     - 14,989
   * - :doc:`equiv_layout_sram_clock` (SRAM clocks on their own tree)
     - mie_top
     - routed, final
     - -702.9
     - -1,145,699
     - +4.7
     - 16 edges (116 um band)
     - 545,248
     - 15,388
   * - :doc:`ci_routed` (second rehearsal, 31fb9cd, RTL freeze)
     - mie_pc
     - routed, final
     - +8.8
     - 0
     - +10.6
     - 1,410 edges over the reserve, each with free tracks
     - 0
     - 22,500
   * - :doc:`ci_routed` (second rehearsal, 31fb9cd, RTL freeze)
     - mie_top
     - routed, final
     - -261.2
     - -233,006
     - +3.3
     - 0 edges
     - 0
     - 15,137
   * - :doc:`top_rtl_timing` (first seven changes, 0912f53)
     - mie_top
     - routed, final
     - -662.7
     - -164,117
     - -10.7
     - 0 edges
     - 0
     - 13,623
   * - :doc:`top_rtl_timing` (all changes, 9268081)
     - mie_top
     - routed, final
     - -275.8
     - -79,387
     - -15.1
     - 0 edges
     - 0
     - 14,364
   * - :doc:`top_rtl_timing` (key copies as arrays, same logic)
     - mie_top
     - routed, final
     - -438.8
     - -99,764
     - +4.3
     - 0 edges
     - 0
     - 14,286
   * - :doc:`top_rtl_timing` (trial, key copies fenced, settings not committed)
     - mie_top
     - routed, final
     - -477.3
     - -79,603
     - -14.5
     - 0 edges
     - 0
     - 13,869
   * - :doc:`route_pc_electrical` (trees, port buffers, grid)
     - mie_pc
     - routed, final
     - +0.3
     - 0
     - +10.0
     - 2,224 edges over the reserve, each with free tracks
     - 0
     - 22,507
   * - :doc:`route_pc_electrical` (on that partition, 605c256)
     - mie_top
     - routed, final
     - -355.1
     - -186,656
     - +6.8
     - 0 edges
     - 0
     - 14,399
   * - :doc:`top_chain_fences` (chain and reset synchronizer fences, on 5d86b14)
     - mie_top
     - routed, final
     - -237.0
     - -78,742
     - -14.8
     - 0 edges
     - 0
     - 14,090
   * - :doc:`ci_routed` (sixth rehearsal, 380cebd)
     - mie_pc
     - routed, final
     - +0.3
     - 0
     - +10.0
     - 2,224 edges
     - 0
     - 22,507
   * - :doc:`ci_routed` (sixth rehearsal, 380cebd)
     - mie_top
     - routed, final
     - -237.0
     - -78,742
     - -14.8
     - 0 edges
     - 0
     - 14,090
   * - :doc:`top_port_paths` (straight-port margins and clock-pin placement, r5)
     - mie_pc
     - routed, final
     - +2.1
     - 0
     - +10.0
     - 2,256 edges
     - 0
     - 22,215
   * - :doc:`top_port_paths` (straight-port margins and clock-pin placement, r5)
     - mie_top
     - routed, final
     - -302.8
     - -51,620
     - -4.1
     - 0 edges
     - 0
     - 14,193
   * - :doc:`top_long_paths` (reply and key-copy fences, chains without reset, h)
     - mie_top
     - routed, final
     - -282.1
     - -155,892
     - +1.3
     - 0 edges
     - 0
     - 14,351
   * - :doc:`top_long_paths` (main at 3795245)
     - mie_top
     - routed, final
     - -534.1
     - -111,875
     - -3.2
     - 0 edges
     - 0
     - 14,250
   * - :doc:`top_combined` (c1, fences, chains without reset and clock-pin placement, 077ae8d)
     - mie_top
     - routed, final
     - -291.4
     - -91,800
     - -17.6
     - 0 edges
     - 45,532
     - 15,087
   * - :doc:`top_combined` (c2, without the fences and the chains without reset)
     - mie_top
     - routed, final
     - -205.1
     - -34,142
     - -14.8
     - 0 edges
     - 30
     - 15,265
   * - :doc:`ci_routed` (ninth rehearsal, c66ab15)
     - mie_pc
     - routed, final
     - +0.3
     - 0
     - +10.0
     - 2,224 edges
     - 0
     - 22,507
   * - :doc:`ci_routed` (ninth rehearsal, c66ab15)
     - mie_top
     - routed, final
     - -205.1
     - -34,905
     - -14.5
     - 0 edges
     - 0
     - 15,265
   * - :doc:`top_timed_placement` (e4, timed placement and SLVT from the tree on)
     - mie_top
     - routed, final
     - -53.3
     - -13,341
     - -12.9
     - 0 edges
     - 0
     - n/a
   * - :doc:`top_timed_placement` (e8, with the tree of SLVT buffers)
     - mie_top
     - routed, final
     - -70.2
     - -6,647
     - -19.1
     - 0 edges
     - 0
     - n/a
   * - :doc:`top_timed_placement` (e14, with a 14 ps partition clock lag)
     - mie_top
     - routed, final
     - -50.1
     - -4,631
     - -7.2
     - 0 edges
     - 0
     - 14,895
   * - :doc:`ci_routed` (twelfth rehearsal, 0487496)
     - mie_pc
     - routed, final
     - +0.4
     - 0
     - +10.0
     - 2,224 edges
     - 0
     - 22,507
   * - :doc:`ci_routed` (twelfth rehearsal, 0487496)
     - mie_top
     - routed, final
     - -50.1
     - -4,631
     - -7.2
     - 0 edges
     - 0
     - 14,895
   * - :doc:`ci_routed` (thirteenth rehearsal, b3e99a2)
     - mie_top
     - routed, final
     - -50.1
     - -4,680
     - -7.1
     - 0 edges
     - 0
     - 14,895
   * - :doc:`top_clock_skew` (s1, SRAM clocks chosen at the tree stage)
     - mie_top
     - routed, final
     - -42.1
     - -7,700
     - -3.5
     - 0 edges
     - 0
     - n/a
   * - :doc:`top_clock_skew` (s3, s1 with the reads counted 20 ps short)
     - mie_top
     - routed, final
     - -44.1
     - -14,093
     - -5.7
     - 0 edges
     - 0
     - n/a
   * - :doc:`ci_routed` (sixteenth rehearsal, 7410435; trial s7 of :doc:`top_clock_skew`)
     - mie_top
     - routed, final
     - -44.3
     - -6,305
     - -3.5
     - 0 edges
     - 0
     - 15,193
   * - :doc:`partition_port_margins` (c310ade)
     - mie_pc
     - routed, final
     - +15.9
     - 0
     - +5.2
     - 3,388 edges
     - 0
     - 22,431
   * - :doc:`top_wire_values` (p1, the flow of 7410435 on the partition of c310ade)
     - mie_top
     - routed, final
     - -145.5
     - -8,521
     - -23.4
     - 0 edges
     - 0
     - n/a
   * - :doc:`top_wire_values` (w5, kept; t3, e1 and w2 with a clock trunk, not kept)
     - mie_top
     - routed, final
     - +12.2 (t3 -228.3, e1 -129.0, w2 -119.6)
     - 0
     - -1.2
     - 0 edges
     - 0
     - 14,427
   * - :doc:`top_routed_fixes` (e8, kept)
     - mie_top
     - routed, final, with the routed fixes
     - +21.1
     - 0
     - +1.8
     - 0 edges
     - 0
     - n/a
   * - :doc:`held_returns_key_cut` (e880997)
     - mie_pc
     - routed, final
     - +12.9
     - 0
     - +10.1
     - 2,999 edges
     - 0
     - 22,444
   * - :doc:`held_returns_key_cut` (06ce133, not closed)
     - mie_top
     - routed, final, with the routed fixes and two repair rounds
     - -51.1
     - -1,460
     - +7.9
     - 0 edges
     - 0
     - 14,945
   * - :doc:`top_counter_requests` (8ab4f2a, counter requests at 71%)
     - mie_pc
     - routed, final
     - +6.2
     - 0
     - +4.7
     - 1,025 edges
     - 0
     - 22,577
   * - :doc:`top_counter_requests` (8ab4f2a, not closed)
     - mie_top
     - routed, final, with the slew split, the routed fixes and two repair rounds
     - -57.9
     - -907
     - +6.1
     - 0 edges
     - 0
     - 14,861
   * - :doc:`top_counter_requests` (e0c0da3, bank row 90 um west, not closed)
     - mie_top
     - routed, final, with the slew split, the routed fixes and two repair rounds
     - -0.7
     - -0.7
     - +7.5
     - 0 edges
     - 0
     - 13,829
   * - :doc:`top_key_copies_scan_en` (052e6e8, key copies clocked earlier, test ports' slews split)
     - mie_top
     - routed, final, with the slew split, the routed fixes and two repair rounds
     - +4.3
     - 0
     - +6.6
     - 0 edges
     - 0
     - 13,837

Function
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Check
     - Result
   * - :doc:`coverage_first`
     - ``mie_top``
     - coverage
     - 99.49% of lines, 98.33% of branches
   * - :doc:`coverage_first`
     - ``mie_pc``
     - coverage
     - 99.62% of lines, 99.13% of branches
   * - :doc:`ci_clean_clone` (fifth run)
     - ``mie_pc``
     - mutants
     - pass
   * - :doc:`ci_clean_clone` (fifth run)
     - ``mie_top``
     - mutants
     - 24 of 30 caught, 26 needed (open)
   * - :doc:`ci_routed` (second rehearsal)
     - ``mie_pc``
     - coverage, mutants
     - 99.64% of lines, 99.15% of branches; mutants pass, 26 of 30 and 17 of 20
   * - :doc:`ci_routed` (second rehearsal)
     - ``mie_top``
     - coverage, mutants
     - 99.46% of lines, 98.50% of branches; mutants pass, 26 of 30 and 18 of 20
   * - :doc:`ci_routed` (second rehearsal)
     - both
     - equivalence of the routed netlists
     - both proved equal to the RTL
   * - :doc:`ci_routed` (sixth rehearsal)
     - ``mie_pc``
     - coverage, mutants
     - 99.65% of lines, 99.20% of branches; mutants pass, 26 of 30 and 16 of 20
   * - :doc:`ci_routed` (sixth rehearsal)
     - ``mie_top``
     - coverage, mutants
     - 99.41% of lines, 98.38% of branches; mutants pass, 26 of 30 and 17 of 20
   * - :doc:`mutant_survivors`
     - ``mie_pc``
     - coverage, mutants
     - 99.65% of lines, 99.46% of branches; mutants pass, 27 of 30 and 18 of 20
   * - :doc:`mutant_survivors`
     - ``mie_top``
     - coverage, mutants
     - 99.41% of lines, 98.56% of branches; mutants pass, 26 of 30 and 18 of 20
   * - :doc:`held_returns_key_cut` (rehearsal on e81ea7a)
     - ``mie_pc``
     - coverage, mutants
     - 99.66% of lines, 99.48% of branches; mutants pass, 27 of 30 and 20 of 20
   * - :doc:`held_returns_key_cut` (rehearsal on e81ea7a)
     - ``mie_top``
     - coverage, mutants
     - 99.45% of lines, 98.69% of branches; mutants pass, 26 of 30 and 17 of 20
   * - :doc:`first_transfer_reset` (1d5253f)
     - ``mie_top``
     - bench
     - 16 of 16 items pass (the slave before the mend fails the reset_fabric run)

Sign-off
--------

Whole sign-off runs, and runs of some checks where a whole one could not end. The GDS is the
merged one of ``make gds-pc`` and ``make gds-top``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Layout
     - Verdict
     - Failed
   * - :doc:`signoff_first`
     - ``mie_pc``
     - first route, 00:43
     - none, ended by the machine at 72 min with 23 checks done
     - slack (-67.8 ps), electrical (73 slews), ir (0.72%), rtl
   * - :doc:`signoff_first`
     - ``mie_top``
     - first route, 01:32
     - SIGNOFF FAIL with --only, without drc and the function group
     - slack (-744.9 ps), electrical, parasitics, routing (183,731 markers), lvs (1,079 shorts), power and ir not run
   * - :doc:`route_pc_electrical`
     - ``mie_pc``
     - trees, port buffers and grid, routed on 4 threads
     - ``--only electrical,ir,slack``: all three pass, drop 0.454% and 0.478%, setup +9.4 ps, hold +9.0 ps
     - none (the run ended FAIL only on the open drop row, which is now removed)
   * - :doc:`route_pc_electrical`
     - ``mie_top``
     - on that partition, RTL of 605c256
     - ``--only electrical``: SIGNOFF PARTIAL, electrical open, slew 0 pins over (199.3 ps)
     - none; port_buffers fails on the 4,768 south-edge ports, listed as the tool's limit
   * - :doc:`signoff_whole`
     - ``mie_pc``
     - CI rehearsal on 6e76175
     - SIGNOFF FAIL, whole run, 97 min on 4 cores
     - gatesim (12 of 24, the top's RTL checks from a random start); electrical and ir open
   * - :doc:`signoff_whole`
     - ``mie_top``
     - CI rehearsal on 6e76175, with that partition's run
     - SIGNOFF FAIL, whole run, 98 min on 6 cores, drc passes on 686 windows
     - gatesim (the partition's RTL checks), ir (10.7% and 8.1% at the partitions), slack (-258.1 ps,
       hold -0.5 ps), levels; parasitics and electrical open
   * - :doc:`signoff_whole`
     - both
     - later layouts, ``--only gatesim`` and ``--only slack,electrical``
     - PARTIAL
     - gatesim 24 of 24 at both levels; the partition's slack and electrical pass; the fenced top's
       slack and electrical open with every failure listed
   * - :doc:`top_drop`
     - ``mie_top``
     - build of 208e02a, the partition's supply pins in pieces
     - ``--only power,ir``: drop 1.278% (VDD) and 1.895% (VSS)
     - none
   * - :doc:`top_drop`
     - ``mie_pc``
     - build of 208e02a
     - ``--only power,ir``: PASS, 0.454% and 0.478%
     - none
   * - :doc:`top_port_paths`
     - ``mie_pc``
     - straight-port margins (r5)
     - ``--only slack,electrical,ir``: slack and electrical pass
     - ir (VSS 0.548% against 0.5%); the margins were taken back
   * - :doc:`signoff_whole` (``make signoff``)
     - ``mie_pc``
     - clean rebuild on 2ac961d
     - SIGNOFF PASS, whole run, 103 min on 4 cores
     - none
   * - :doc:`signoff_whole` (``make signoff``)
     - ``mie_top``
     - clean rebuild on 2ac961d, with that partition's run
     - no verdict: the report could not be written on a full disk, 99 min on 4 cores
     - drc (stopped on a full disk), levels (an open item with nothing under it, removed); slack,
       electrical, ir, parasitics open as listed
   * - :doc:`top_combined`
     - ``mie_top``
     - CI rehearsal on c66ab15
     - ``--only slack,electrical`` and ``--only power,ir``: setup -225.7 ps at SS, hold -8.4 ps at
       FF, no slew over the limit, drop 1.284% and 1.895%
     - the slew and drop rows, which had nothing under them and were removed; slack open as listed
   * - :doc:`top_timed_placement`
     - ``mie_top``
     - trials e4, e8, e13 and e14 on the build of c66ab15
     - ``--only slack``: setup -53.4, -59.5, -76.4 and -38.4 ps at SS; hold -14.1, -17.2, -3.4 and
       -6.2 ps at FF
     - slack open as listed; on e8 two straight outputs (-7.9 ps), on no other trial
   * - :doc:`top_timed_placement`
     - ``mie_top``
     - trial e23, the DEF and netlist of the thirteenth CI rehearsal (b3e99a2)
     - ``--only slack,electrical``: setup -37.8 ps at SS on 488 endpoints, hold -6.1 ps at FF on 3
     - slack open as listed; electrical open on the 4,768 straight-wired ports of the tool row alone
   * - :doc:`signoff_whole` (``make signoff-top``)
     - ``mie_top``
     - thirteenth CI rehearsal, b3e99a2, with the partition's run on 2ac961d
     - SIGNOFF OPEN, 26 passed, whole run, 137 min on 4 cores
     - parasitics, slack, electrical open as listed
   * - :doc:`signoff_whole` (``make signoff-top``)
     - ``mie_top``
     - twelfth CI rehearsal, 0487496
     - none: stopped in the design rule check at 241 of 686 windows, at 89 min
     - parasitics, slack, electrical open as listed; three AHB-Lite ports without buffers (fixed
       in b3e99a2)
   * - :doc:`top_clock_skew`
     - ``mie_top``
     - trials s1, s3 and s7 on the build of the rehearsal on 32c91c0
     - ``--only slack``: setup -60.2, -40.6 and -29.6 ps at SS; hold -2.0, -5.9 and -4.4 ps at FF
     - slack open as listed
   * - :doc:`signoff_whole` (``make signoff-top``)
     - ``mie_top``
     - sixteenth CI rehearsal, 7410435, with the partition's run on 2ac961d
     - SIGNOFF OPEN, 26 passed, whole run, 167 min on 4 cores
     - parasitics, slack, electrical open as listed
   * - :doc:`partition_port_margins`
     - ``mie_pc``
     - the partition of c310ade, routed with its port margins
     - ``--only slack,electrical,ir``: setup +18.6 ps at SS, hold +4.5 ps at FF, drop 0.544% VDD
     - none
   * - :doc:`top_wire_values`
     - ``mie_top``
     - trial w5, the same layout as main's flow gives on the partition of c310ade
     - ``--only slack,electrical``: setup -3.3 ps at SS on 3 endpoints, hold -4.2 ps at FF on 14
     - slack open as listed; electrical open on the 4,768 straight-wired ports of the tool row alone
   * - :doc:`top_routed_fixes`
     - ``mie_top``
     - trials e3, e5 and e8 on the routed top of w5
     - ``--only slack``: setup +2.5 ps, met and +2.5 ps at SS; hold -2.7, -0.8 and +3.7 ps at FF
     - on e8 nothing fails but the two slack rows, which come out
   * - :doc:`release_1_0` (``make signoff``)
     - ``mie_pc``
     - release run, clean checkout of 0504fdd, the layouts of 3541d2f to the byte
     - SIGNOFF PASS, 28 passed, whole run, 110 min on 4 cores
     - none
   * - :doc:`release_1_0` (``make signoff``)
     - ``mie_top``
     - release run, the same build
     - SIGNOFF OPEN, 27 passed, whole run, 141 min on 4 cores
     - parasitics and electrical (port_buffers), the two 'tool:' rows, on the 4,768 abutted ports alone
   * - :doc:`held_returns_key_cut` (``make signoff-pc``)
     - ``mie_pc``
     - clean checkout of e880997, the mended RTL
     - SIGNOFF FAIL, 23 passed, whole run, 145 min on 4 cores beside other runs
     - clocks, sdc, constrained and exceptions: their timing audit ran past its 60-minute time-out
   * - :doc:`top_counter_requests`
     - ``mie_pc``
     - clean checkout of 893e187
     - SIGNOFF PASS, whole run, 28 passed, setup +11.5 ps, hold +4.9 ps
     - none
   * - :doc:`top_counter_requests`
     - ``mie_top``
     - CI rehearsal's build of 8ab4f2a, with that partition
     - ``--only lock,parasitics,electrical,slack``: SIGNOFF FAIL (slack open at -70.6 ps; electrical
       failed only on the slew row, which is now removed)
     - the two 'tool:' items again
   * - :doc:`top_counter_requests` (``make signoff-top``)
     - ``mie_top``
     - clean checkout of e0c0da3 (top DEF 0c658182), with the partition's run on 893e187
     - SIGNOFF FAIL, 26 passed, whole run, 163 min on 4 cores
     - electrical (slew on two partitions' ``scan_en`` pins); open: slack (-6.9 ps, key copies) and the
       two 'tool:' items
   * - :doc:`top_key_copies_scan_en` (``make signoff-pc``)
     - ``mie_pc``
     - build of 7522f99 and 052e6e8 (partition DEF 3a64ca02)
     - SIGNOFF PASS, 28 passed, whole run, 125 min on 4 cores beside other runs
     - none
   * - :doc:`top_key_copies_scan_en` (``make signoff-top``)
     - ``mie_top``
     - build of 052e6e8 (top DEF cfd26e8a), with the partition's run above
     - SIGNOFF OPEN, 27 passed, whole run, 168 min on 4 cores; setup +0.29 ps, hold +8.1 ps
     - the two 'tool:' items

The README's status before the release run, with its targets table and open list, is kept in
:doc:`status_before_release`.
