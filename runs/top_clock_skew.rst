Clock skew on purpose at the top
================================

After the timed placement (run record *Timed placement of the top*), sign-off's slack check on the
top of b3e99a2 read -37.8 ps of setup at SS, 488 endpoints and 4.08 ns in all. The worst paths ran
from a bank's tag SRAM into ``sc_code``. This record covers the trials that took the top to -29.6 ps
and what was kept (7410435).

Cause
-----

Each SRAM is hung on the register tree by a clock buffer of its own, on the net of the leaf buffer
nearest its clock pin. That leaf may lie on another branch than the registers that the SRAM's read
data reaches. On the worst path, ``u_logic.g_bank[0].u_bank.g_macro[1].u_tag.u_ram`` shared only the
tree's first four levels with ``sc_code[13]``, and the flow's routed report gave the SRAM's clock
598.8 ps against 503.6 ps at the register, with 22.0 ps of reconvergence credit:

.. code-block:: text

   598.77  598.77   clock network delay (propagated)
   239.80  838.57 v u_logic.g_bank[0].u_bank.g_macro[1].u_tag.u_ram/rd_out[21] (fakeram_256x64)
   ...
   503.56 1212.56   clock network delay (propagated)
    22.03 1213.59   clock reconvergence pessimism
                     -43.58   slack (VIOLATED)

The tag SRAMs' inputs had 37 to 162 ps in hand while their reads missed by up to 43.6 ps. In the same
way the banks' ``fsm_way`` registers had 236 ps in hand on their inputs while their paths into the
counter SRAMs' write data, which carry the SRAMs' hold padding, missed by 44 ps on some routes, and the
``sc_code`` registers had 64 ps in hand on their outputs while their inputs missed.

Fix
---

After the global route's setup repair, each register or SRAM at either end of a path that misses is
clocked apart by half the difference between its input and output slacks, when that is at least
20 ps, and by 60 ps at most. An earlier clock comes from a buffer of the leaf's size on the tree net
whose arrival at the slow corner is nearest the aim, up to eight levels above the leaf; a later one
from SLVT delay buffers in front of the pins. Instances of one leaf that ask for the same move share
the buffer. Setup is then repaired again, and hold repair follows as before. The partition's layout
is unchanged.

Trials
------

Every trial started from the placement of the CI rehearsal on 32c91c0, whose layout is that of
b3e99a2, and ran the top's tree, global route, detailed route, fill and final stages at 4 threads.
"Flow" is the flow's routed report at SS (WNS, TNS) and FF (hold); "sign-off" is ``signoff run
--only slack`` on the trial's DEF in a copy of that build.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow WNS, TNS (ps)
     - Hold FF (ps)
     - Sign-off setup, endpoints, TNS
     - Sign-off hold
   * - b3e99a2
     - none
     - -50.1, -4,680
     - -7.1
     - -37.8 ps, 488, 4.08 ns
     - -6.1 ps, 3
   * - s1
     - at the tree stage, each SRAM's buffer on the best of the nets above its leaf and above the
       leaf of its worst read path's register
     - -42.1, -7,700
     - -3.5
     - -60.2 ps, 892, 9.65 ns
     - -2.0 ps, 4
   * - s2
     - s1 with up to three delay buffers for SRAMs whose inputs are the worse side
     - -70.4, -9,490
     - -4.7
     - not run
     - not run
   * - s3
     - s1 with the read paths counted 20 ps short
     - -44.1, -14,093
     - -5.7
     - -40.6 ps, 1,319, 17.28 ns
     - -5.9 ps, 2
   * - s4
     - s3 with the router's spacing for long late nets on the global routes
     - -44.1, -14,093 (no change)
     - -5.7
     - not run
     - not run
   * - s5
     - s3 with the repairs' price of area at 20 % for 1 % of period
     - -39.8, -22,651
     - -25.8
     - not run
     - not run
   * - s7
     - registers and SRAMs at the global route stage, as above (7410435)
     - -44.3, -6,305
     - -3.5
     - -29.6 ps, 696, 6.52 ns
     - -4.4 ps, 3

s1 moved the tag SRAMs' reads out of the worst paths (-21.5 ps in sign-off), but the tree stage's
estimate misjudged them: on the routed layout the reads came out up to 85 ps worse than the estimate
said, the inputs better, and the requests into the queues came out at -60.2 ps. s2 delayed the counter
SRAMs, whose write data then missed by 70 ps. The router's own tuning of the routed tree with 60 ps
of skew to spend, tried on s3's routed layout, changed no clock cell, and a hold-only round of routed
repair on s7 was taken back by the router, since its slew repair first took setup to -330 ps.

Which groups fail on s7
-----------------------

Sign-off's failing setup endpoints, grouped by start and end with the bus indices left out:

.. code-block:: text

      4  -29.6 ps  u_pcN/ctr_req_valid -> bank queue empty flags
     46  -28.1 ps  u_pcN/ctr_req_page -> bank queue places
      1  -25.1 ps  bank cap_row -> meta_req_data
      7  -24.4 ps  u_pcN/ctr_req_entry -> bank queue places
      1  -23.0 ps  u_pcN/meta_rsp_valid -> bank fsm_state
    449  -22.3 ps  dramN_rsp_rdata -> u_pcN/dram_rsp_rdata          (straight-wired)
     68  -22.0 ps  feN_req_wdata -> u_pcN/fe_req_wdata              (straight-wired)
     12  -16.3 ps  bank fsm_new_code -> counter SRAM write data
      9  -14.8 ps  tag SRAM read data -> bank sc_code

Hold misses on s7 are ``fsm_way`` into a counter SRAM's write data (-4.4 ps), clocked earlier by the
new step, and the straight-wired ``dram_req_ready`` of two partitions (-3.6 and -1.1 ps).

Seen and left
-------------

The counter SRAMs' write data need about 50 ps of hold, and hold repair pads them at the outputs of
the ``cap_row`` registers, whose other loads lead into ``meta_req_data``: the -25.1 ps path there
runs through ten hold buffers (325 ps at SS). On s3, two hold buffers (70 ps at SS) stood on a partition's
request wire in front of a queue place whose hold sign-off then read with 75 ps in hand. Neither
was changed here.

Not checked
-----------

The whole run on 7410435 (run record *Whole sign-off of both levels*) read the same slack as s7.
Each setting was routed once, so each figure carries the spread of one draw. The requests into the
queues still cross the die in one cycle from a partition's pin and share no more than the tree's root
with the partition's clock, and the straight-wired ports stay bound by the partition's timing view.
