Combining the top's timing changes
==================================

Three lines of work on the top's timing landed on one afternoon: the straight-wired ports and the
partitions' clock pins (run record *Straight-wired ports at the top*), the long register-to-register
paths (*Long register-to-register paths of the top*) and the drop at the partitions (*Top drop at the
partitions*). Each was routed on its own from the build of 208e02a, never with the others. This record
covers the routes of their combination and what was kept. Every route ran in a clean clone with the
build of the ``make signoff`` rebuild on 2ac961d copied in, with ``make route-top THREADS=8``.

Partition
---------

The partition's straight-port margins (5b4608d) gave the top's straight ports most of their gain, but
the partition routed with them read 0.548% of VSS drop in sign-off's ir check, against its 0.5%, while
the partition without them had just passed the whole sign-off run. The margins were taken back
(077ae8d), so that the partition stays the signed-off one. The partition rebuilt in every route below
gave a netlist and DEF equal to the byte to those of the signed-off run.

Routes
------

.. list-table::
   :header-rows: 1

   * - Route
     - Changes on the top of 208e02a
     - WNS, TNS (ps)
     - Hold FF (ps)
     - Shift (ps)
     - Router violations
   * - 208e02a
     - none
     - -237.0, -78,742
     - -14.8
     - +107.2
     - 0
   * - c1 (077ae8d)
     - setup repair on the global routes, reply-register and key-copy fences, chains without reset,
       clock-pin placement, slew guard, supply pins in pieces
     - -291.4, -91,800
     - -17.6
     - +113.0
     - 45,532
   * - c2
     - c1 without the fences and the chains without reset
     - -205.1, -34,142
     - -14.8
     - +126.3
     - 30
   * - CI rehearsal (c2 with the reroute of the last violations)
     - as c2
     - -205.1, -34,905
     - -14.5
     - +126.3
     - 0 (30 before the reroute)

c1 left 45,532 violations after the router's last pass, with 86 wiring faults, and was not kept.
c2's router stalled at 18 to 30 violations over its last ten passes (end-of-line keep-out and
spacing, and ten shorts between signal nets). Tearing up the 34 signal nets that those violations touch,
in one incremental global route, and routing them again left none in 2 minutes. The route stage now
does that for up to three rounds whenever the router leaves violations (``flow(route_fix_rounds)``),
and a level that routes clean is not touched. The fences and the reset change are therefore out of
main, and so is the plan's text on them.

Where the time goes
-------------------

The router's report of failing paths, on the routed top of a trial route of 2ac961d whose repairs were
allowed to pay 20% of area for 1% of the period (-222.5 ps, -125,961 ps), lists for each failing register where its time goes and what
the best wires would take. Of 268 failing registers, 185 spend more on buffers and wire than on logic,
and 218 would meet their clock with the router's best wires over the same route. The median wire
over 150 um runs at 1.33 ns a millimetre against a best of 0.365. The key landing register into the
middle one is one such path: 365 um in a straight line, fourteen BUFx2 repeaters 20 to 50 um apart at
about 50 ps each, and -144 ps. Another 53 registers are fed through nets whose route is over twice the
distance between their pins, since one buffer tree serves sinks near and far (the partitions'
request pins into the ports' counts run 880 um for 221 um).

Placement trials with smaller buffers barred, with a wider wire-length limit for repair, with every
buffer size open to repair, or with area priced lower against time, left the median at 0.86 to 0.94 ns a millimetre
at placement, so the repeaters' spacing does not come from those settings. Setup repair on the global
routes with wider wire rules for late nets gave the same slack as without. These
trials were one placement or one global route each and were not kept.

Sign-off on the rehearsal's top
-------------------------------

Sign-off's checks ran on a copy of the CI rehearsal's build on c66ab15, with the GDS merged and the
partition's report of its whole run on 2ac961d:

.. code-block:: text

   OPEN  slack        38 of 42 items passed, 588 s
           fail setup/func/SS: -0.22573 ns ... u_pc0/ctr_req_valid to
                u_logic.g_port[0].u_port.outstanding[2][1]$_DFF_P_/D; 2427 of 41366 endpoints miss, by 59.21 ns in all
           fail setup/func/TT: -0.006197 ns ... 2 of 41366 endpoints miss
           fail hold/func/FF: -0.008436 ns (at least 0), dram0_req_ready to u_pc0/dram_req_ready; 4 of 41363 endpoints miss
   FAIL  electrical   12 of 14 items passed, 587 s
           fail pending/slew/*: nothing fails under the pending row mie_top:electrical:slew/*: remove the row

No slew is over the limit any more, so that open item is removed. Sign-off's power and drop checks
(``--only power,ir``) on the same build passed both drop items, so the open item of the drop is
removed as well::

   PASS  power        4 of 4 items passed, 514 s
   drop/VDD pass 1.2838 % (at most 2.5), 8.09 mV at sram_clkbuf45576 (461.43, 222.75)
   drop/VSS pass 1.8949 % (at most 2.5), 11.9 mV at u_logic.g_bank[1].u_bank.g_macro[0].u_tag.u_ram (595.712, 244.08)
   fail pending/drop/*: nothing fails under the pending row mie_top:ir:drop/*: remove the row

Flat timing of the same two levels (``make flat-timing``) reads -204.8 ps of setup in the functional
mode at SS (TNS -48,174 ps, 2,661 endpoints, from u_pc0's ``ctr_req_valid``), +0.7 ps of hold at FF,
and +126.3 ps and +0.7 ps in the shift mode. The straight-wired ports' hold, which the top's own
timing reads at -14.5 ps against the partition's timing view, is met there.

Not checked
-----------

c1 and c2 were routed once each, and the rehearsal's route is c2's again with the new reroute
step. No whole sign-off run was made on the rehearsal's top.
