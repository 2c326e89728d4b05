Counter requests across the top
===============================

The top's layout of the mended RTL missed setup in the banks' queues for other partitions' counter
requests. This record gives what was read, what was tried and what was kept. All layouts were made
with ``THREADS=8`` in clean checkouts under ``/var/cache``; setup is the worst at SS and hold the worst
at FF, from the flow's routed reports unless another source is named.

What the paths are
------------------

Each bank takes a counter request from any partition into the head of that partition's queue
(``g_bank[b].u_bank.g_queue[k].u_queue.place[0]``, with ``count`` and ``empty``), and its lookup reads
the head in the same cycle, so the heads stand by the bank. The banks stand in the middle of the band,
from x = 367 to 895 um on a die 1,262 um wide, and the partitions' pins are at their middles, so the
request from partition 0 to bank 3 or from partition 3 to bank 0 crosses about 700 um east to west and
100 to 180 um north, through the crowded strip, in one cycle. A register at the partition's side would
add a cycle to the 7-cycle uncontended counter hit, so the RTL was left as it is.

On the top of the CI rehearsal on 2d6fa2a (-51.1 ps, TNS -1,460 ps; global route -36.6 ps) the worst
path left ``u_pc0`` 476.5 ps after its clock pin and passed 14 SLVT buffers. Timed alone on its own
extracted wires, the partition drove ``ctr_req_page[12]`` 507.6 ps after its clock port: 307.9 ps of
clock tree, then its register's QN through an INVx1 shared with its own logic (127 ps of slew) and the
output buffer, 200 ps in all. Its constraints gave these pins the far ports' 60% of the period, which
they met with 41 ps to spare, so nothing asked for more.

The partition's counter requests
--------------------------------

The partition's constraints and sign-off's port budget now give ``ctr_req_*`` outputs 71% of the
period. Three settings were laid out from the same RTL:

.. list-table::
   :header-rows: 1

   * - Share of the period
     - Partition setup / hold (ps)
     - ``ctr_req`` pins after the clock port (ps)
     - Note
   * - 60% (2d6fa2a)
     - +12.9 / +10.1
     - 507.6 (probe on its SPEF)
     - before
   * - 72%
     - -7.8 / +10.0
     - 466 to 468
     - misses on five of these pins, and -1.8 ps on a staging SRAM's write data
   * - 70%
     - +3.0 / +6.3
     - 485 to 487
     -
   * - 71%
     - +6.2 / +4.7
     - 462
     - kept (75bb93e); DEF 3a64ca02, the same to the byte in three builds

Tried at the top
----------------

- With the partition at 72% and the top's flow of 014c30f, the global route read -6.9 ps, with no
  queue path among its misses, but the routed reports read -53.0 ps (TNS -1,628.4 ps) on the same
  queues, with 46 pins over the 320 ps slew limit, up to 625 ps. On the worst path two wires of 166 and
  161 um in the strip (M6 102 um and M4 63 um on the first) took 87.6 and 50.0 ps, where the placement's
  estimate that set the repeaters' spacing had far less.
- 40 ps more setup uncertainty for the global route's repairs on the 206 ends of paths out of the
  partitions moved the misses elsewhere: the global route read -31.0 ps and the routed top -104.7 ps,
  with -7.9 ps of hold at FF on partition 0's straight-wired outputs. Not kept.
- A step at the start of the ECO stage that splits each net over the slew limit with an SLVT BUFx12f
  halfway between its driver and those loads left 5 pins over the limit on that top (28 buffers) and
  1 on the next. Kept (893e187).
- The same step can split every wire that takes over 30 ps on the worst path to an end short of 10 ps.
  On one routed top (partition at 71%) it moved 89 loads, and the ECO rounds ended at -76.2 ps (TNS
  -1,856 ps), against -57.8 ps (TNS -958 ps) from the same routed database without it. Not asked for
  (8ab4f2a); the step keeps the option.

The top's global routes vary by about 40 ps between layouts that differ only in the partition's
abstract (-6.9 ps and -47.3 ps), and the routed reports stay 45 ps or more below them on these
queues. Closing them needs more than the flow's settings give: the queue head would have to move
toward the requesting partition, which the same-cycle lookup forbids, or the long wires would need
layers of their own in the strip, which left hundreds of thousands of shorts on M6 there before
(run record *First routed layouts*).

The bank row centred on the request pins
----------------------------------------

The routed top of the CI rehearsal on 8ed4810 (top DEF 52932c41, the same as 8ab4f2a's) was read
with the layout tool's timer on its extracted wires:

- The partitions' counter-request pins stand 82 um from each partition's west edge (x = 89, 404, 719
  and 1,034 um), so their centre is at x = 561 um, while the bank row was centred on the die at
  x = 631 um. Each bank's logic was drawn further toward the middle (median x of bank 0's pipeline
  registers 469 um, bank 3's 856 um), so partition 0's way to bank 3 was about 770 um and partition
  3's way to bank 0 about 565 um.
- The worst slack into each bank's four queues followed that: into bank 3 from partitions 0 and 1,
  -57.9 and -49.4 ps; into bank 2 from them, +7.5 and -4.5 ps; into banks 0 and 1 from partitions 2
  and 3, +26.6 to +36.3 ps.
- On the worst path the request passed 11 repeaters over about 760 um, about 48 ps for each 100 um
  of M6 where they stood about 105 um apart; three of them stood within 20 um of each other.
- The skew step had clocked some of bank 3's queue heads up to 48 ps early, because on the global
  routes their inputs met and their outputs into the bank's pick did not.
- Fitted over 4,081 routed nets, the extraction's resistance per um of M4 to M7 equals the platform's
  wire values, but M6 has 26% more capacitance (0.222 against 0.176 fF/um); vias add 8 to 17 ohm each.
  The estimate's error on these paths is therefore small beside their length.

So the row of banks was moved 90 um west (``flow(macro_centre_offset)``, 574e65c), centring it on the
request pins, and the AHB-Lite pins, which stand just west of the banks, moved west with it
(``flow(north_range)`` 0.0887 to 0.2187 of the die's width). Rebase control's page chain now ends at
the row's centre. The partition is unchanged (DEF 3a64ca02). Both runs below are the top's whole flow
from the same synthesis, in worktrees under ``/var/cache``:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps, TNS)
     - Hold at FF (ps)
     - Router violations
     - Note
   * - bank row 90 um west, ``THREADS=8``
     - -0.7, -0.7
     - +7.5
     - 0
     - kept; worst end a key copy into partition 3 (``key_hpow_out[3]``), the banks' queues meet
   * - the same, and signal routing up to M8, ``THREADS=7``
     - -10.8, -18.5
     - +1.3
     - 0
     - not kept

A clean checkout of e0c0da3 built the same top to the byte (DEF 0c658182) with the partition of
893e187 (DEF 3a64ca02). Sign-off's slack check alone on that top (``--only lock,parasitics,slack``)
read -6.9 ps of setup at SS, 9 of 41,374 endpoints missing by 30.0 ps in all, and +8.6 ps of hold at
FF. Every miss is a key copy into its partition's key pins:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 520 s
         fail setup/func/SS: -0.006893 ns (at least 0), u_logic.u_regs.key_cipher_out[0][21]$_DFF_P_/QN
              to u_pc0/key_cipher[21]; 9 of 41374 endpoints miss, by 0.03003 ns in all

The whole sign-off run of the top on that build (``make signoff-top THREADS=8``, 163 minutes on 4
cores, with the partition's run on 893e187) ended:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 1054 s
         fail slew/func/SS: 2 pins over; worst u_pc2/scan_en 0.2767 ns (at most 0.2634),
              u_pc1/scan_en 0.2657 ns (at most 0.2634)
   OPEN  slack        41 of 42 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 9761 s
   SIGNOFF FAIL mie_top (not signed off): 26 passed; failed: electrical; open: parasitics, slack;
   not applicable: frozen, antenna, rebuilt, faults, record

The flow times those two ``scan_en`` pins at about 20 ps of slew, each driven by a BUFx2 over about
15 um of wire; why sign-off reads 277 ps there was not traced.

Those copies stand about 300 um from their pins (``key_cipher_out[0]`` at x = 554 um for partition
0's pins near x = 275 um, ``key_hpow_out[3]`` at x = 702 um for partition 3's near x = 1,004 um),
drawn toward the chain registers that feed them. Fencing the copies over their pins was tried on an
earlier top and pushed the request wires aside (run record *Fences along the top's register chains*); it was not
tried again here.

Where it stands
---------------

Before the bank row moved, the layouts of 8ab4f2a, built in its CI rehearsal: the partition met
(+6.2 ps setup at SS, +4.7 ps hold at FF in the flow) and the top read -57.9 ps of setup at SS (TNS
-906.6 ps) and +6.1 ps of hold at FF. Sign-off's lock, parasitics, electrical and slack checks, run
alone on that top, read -70.6 ps of setup at SS, 55 of 41,374 endpoints missing by 1.256 ns in all,
every one a bank's queue for another partition's counter requests, and +6.6 ps of hold; its
electrical check found no pin over the slew limit.

Now, on the layouts of e0c0da3, the top reads -0.7 ps in the flow and -6.9 ps in sign-off, on key
copies, and its whole run fails on the ``scan_en`` slew above. The partition is unchanged.

The partition's whole sign-off, ``make signoff-pc THREADS=8`` in a clean checkout of 893e187 (its
layout the same to the byte as 8ab4f2a's), ran from 18:57 to 20:51 beside the other runs:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2249 s
   PASS  ir           2 of 2 items passed, 4246 s
   PASS  gatesim      24 of 24 items passed, 6303 s
   PASS  mutants      2 of 2 items passed, 6812 s
   SIGNOFF PASS mie_pc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.011522 ns (at least 0), key_cipher[91] to u_keys.held_cipher[91]$_DFF_P_/D
   slack output_setup/func/SS 0.043442 ns (at least 0), u_tracker.ctr_req_page[20]$_DFFE_PP_/QN to ctr_req_page[20]
   ir drop/VDD 0.42778 % (at most 0.8), 2.7 mV at input1262 (230.958, 134.73)
   ir drop/VSS 0.61238 % (at most 0.8), 3.86 mV at sram_clkbuf17652 (109.242, 135)

Its figures are in runs/signoff.csv.
