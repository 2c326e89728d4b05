Wire values at the top
======================

With the partition's new port margins (run record *Straight-wired port margins in the
partition's constraints*), the top rebuilt from synthesis on the flow of 7410435 came out at
-145.5 ps setup (TNS -8,521 ps) and -23.4 ps hold in the flow's routed reports, against -44.3 ps
and -3.5 ps on the previous partition. Its worst paths were the partitions' counter requests
into the banks' queues again, now 145 ps short. This record gives the cause, which lay in how the
flow estimated wires before detailed routing, and the fix. A clock trunk to the partitions was
tried on the way and is not kept.

Every run started from the same synthesized top and partition (the partition of c310ade), with
four threads, and was judged on the flow's own routed reports (``reports/timing_func.txt``,
setup at SS and hold at FF on extracted wires). Clock arrivals were read by a session that loads
the final database with its SPEF files, the way the routed reports do.

Cause
-----

The worst path of that top, from ``u_pc0/ctr_req_page[0]`` into
``g_bank[2].u_bank.g_queue[0].u_queue.place[0][5]``, crossed about 600 um through 25 buffers and
two hold buffers::

   324.96  324.96   clock network delay (propagated)
   461.33  786.29 ^ u_pc0/ctr_req_page[0] (mie_pc)
    25.71  812.00 ^ rebuffer8037/Y (BUFx6f_ASAP7_75t_SL)
     ...            (twelve more rebuffer cells)
    22.14 1086.78 v load_slew66776/Y (BUFx6f_ASAP7_75t_SL)
     ...            (eight load_slew cells in a row, 25 to 27 ps each)
    34.19 1396.77 ^ hold108190/Y (BUFx4_ASAP7_75t_R)
    33.53 1430.31 ^ hold108191/Y (BUFx4_ASAP7_75t_R)
   -145.53          slack (VIOLATED)

Two estimates were at fault.

* Before global routing every signal wire was estimated at the platform's single value, 32.3
  ohm/um and 0.173 fF/um. The top's long nets run on M5 to M7, at 19.3, 11.9 and 12.5 ohm/um, so
  the placement's and the clock tree's repairs put a repeater every 25 to 45 um on wires that
  routed faster without them.
* The global route stage's repairs timed the global routes, whose estimate of the clock tree
  is far from the extracted one. On one routed top the three estimates of the same clock read:

  .. list-table:: Clock arrival at FF on one layout (ps)
     :header-rows: 1

     * - Estimate
       - Mean at the top's registers
       - ``u_pc0/clk_core``
     * - global routes
       - 459.6
       - 253.9
     * - placement, clock wires at M5's values
       - 390.5
       - 223.4
     * - extracted from the routed layout
       - 360.8
       - 192.3

  On the global routes the top's registers appeared about 40 ps later against the partitions
  than they were, so hold repair padded paths out of the partitions that had hold in hand. The
  worst path of run w3 below carried nine hold buffers (262 ps at SS) into
  ``u_rebase.pending_page[1][5]``.

Fix
---

The top's settings now estimate signal wires at M5's values from the floorplan on
(``flow(signal_wire_layer)``, read in ``load.tcl``), and its global route stage repairs setup and
hold, and places its skew on purpose, on the placement's estimate
(``flow(route_estimate)``, read in ``global_route.tcl``). The global routes still decide
congestion and guide the detailed router. The partition's settings name neither, so it keeps its
signed-off layout.

Runs
----

.. list-table:: Routed top with the partition of c310ade (flow's reports, ps)
   :header-rows: 1

   * - Run
     - Signal wire values
     - Repairs of the global route stage time
     - Clock tree stage WNS, TNS
     - Global route stage after repair, WNS, TNS, hold
     - Routed setup WNS, TNS
     - Routed hold at FF, TNS
   * - p1 (flow of 7410435)
     - platform's, 32.3 ohm/um
     - global routes
     - -268.7, -41,544
     - -156.5, -20,658, -34.6
     - -145.5, -8,521
     - -23.4, -23.4
   * - w1
     - M6
     - global routes
     - -64.5, -1,255
     - -104.5, -4,695, -20.7
     - -106.7, -1,871
     - -5.4, -61.5
   * - w3
     - M5
     - global routes
     - -33.2, -1,364
     - -8.0, -32, -14.6
     - -68.2, -1,594
     - -1.2, -2.3
   * - w4
     - M6, with slew and load repair on the global routes
     - global routes
     - -64.5, -1,255
     - -359.0, -435,147, -104.0
     - stopped in detailed routing
     - stopped
   * - w5 (kept)
     - M5
     - placement's estimate
     - -33.2, -1,364
     - +1.6, 0, +1.3
     - +12.2, 0
     - -1.2, -2.0

w1 left the core reset's fan-out with a 60 fF wire and a slew of 397 ps at its far register,
because M6's values made that wire look short, and the slew repair that w4 added on the global
routes took the top from -104.5 to -359.0 ps. M5 estimates the crossbar's wires without hiding
the long lower-layer ones. The routed top of w5 has no router violation and no overflow, 100,101
cells and 21.67% SLVT, and its partitions' registers sit 4 to 22 ps after the top's mean at FF.
Its two hold misses are scan inputs (``u_regs.middle_hpow[46]`` and ``[18]``, -1.2 and -0.7 ps)
in the functional mode.

Clock trunk, tried and not kept
-------------------------------

A trunk of SLVT ``BUFx16f`` buffers, one every 100 um along the crossbar strip from the clock pin
to each partition's clock pin, with the tree builder's register tree hung on the trunk's
junction, took the top's registers from 640 ps to about 470 ps of insertion at SS on the
placement's estimate. It needed delay buffers at the inner partitions' pins (their arms are a
third as long) and in front of the register tree, placed by the clock tree stage, again on the
global routes, and once more on the extracted routed layout, where a written and reread SPEF
gave the arrivals. Routed, the three best trials read -228.3 ps (t3, balanced on the global
routes), -129.0 ps (e1, the same top balanced again on the routed layout) and -119.6 ps (w2, with
M6's wire values), with hold at FF of -47.0, -45.6 and -51.8 ps, against +12.2 ps and -1.2 ps for
w5. Each balance on one estimate was undone by the next: the global routes put the trunk 25 ps
and the register tree 76 ps later than extraction at FF, so the partitions came out 53 to 68 ps
behind the top's mean on the routed layout of t3, and the outer arms, mostly wire, scale less
from FF to SS than the tree, which left the outer partitions 25 to 28 ps early at SS on w2. The
trunk's scripts were not committed.

Seen and left
-------------

* The layout session's own extraction (``extract_parasitics`` without ``-for_timing``) leaves the
  clock wires out of the timer: on one routed top it put the mean clock arrival at FF at 137 ps,
  where the SPEF that the final stage writes gives 340 ps. The routed reports and sign-off read
  the SPEF. The partition's routed repair rounds extract this way, and their figures (for example
  -2.3 ps kept in the last round) differ from its routed reports (+15.9 ps).
* The placement stage's own estimate, with ideal clocks, reads -234.1 ps on w5's top.

Not checked
-----------

Each setting was routed once, from one synthesis. Sign-off's slack check on w5 is in run record
*Whole sign-off of both levels*. The bench, the four-state simulation and the scan shift were not
run on these trial layouts.
