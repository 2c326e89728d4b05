Fences along the top's register chains
=======================================

The routed top of the CI rehearsal on 5d86b14 missed setup at the slow corner by -493.3 ps, with a
TNS of -193,915 ps. Its worst paths ran from one register to the next through nothing but a string of
buffers. This record covers the fences that hold the middle registers of those chains along their way.
Every run started from that rehearsal's build, copied into a clone of its own, and ran
``make route-top THREADS=8`` from the floorplan, on the rehearsal's synthesis and partition views.
Figures are at SS for setup and FF for hold, with extracted wires and propagated clocks.

Cause
-----

The failing endpoints were listed from the routed database with ``find_timing_paths`` (every endpoint
with negative slack, one path each, 3,649 in all, whose sum is the report's TNS) and grouped by start
and end register:

.. list-table::
   :header-rows: 1

   * - Start and end
     - Endpoints
     - Worst (ps)
     - Sum (ns)
   * - key copies into the partitions' key pins
     - 390
     - -331.3
     - -41.1
   * - DRAM and front-end ports straight into the partitions
     - 1,661
     - -44.7
     - -32.3
   * - partitions' request pins into the banks' lookup queues
     - 325
     - -315.1
     - -32.2
   * - bank replies and relays into the ports' queues
     - 379
     - -366.5
     - -24.0
   * - META_BASE, enable and start copies
     - 45
     - -476.4
     - -15.5
   * - key chain inside the top (landing, middle, west and far registers)
     - 167
     - -207.3
     - -9.9
   * - port queues into the counter pins' registers
     - 235
     - -98.1
     - -7.8
   * - rebase control's page copies into the pick
     - 27
     - -460.1
     - -6.5
   * - bank queues, tag SRAM and lookup, within a bank
     - 132
     - -150.8
     - -6.3
   * - rebase control's command copies
     - 74
     - -217.2
     - -3.8
   * - partitions' pins into port logic, and banks into the partitions' pins
     - 42
     - -322.3
     - -4.5
   * - status copies (``poison_stored_pin`` and the others into their middle registers)
     - 12
     - -493.3
     - -1.9
   * - core reset register into those chains' registers
     - 9
     - -411.8
     - -1.9
   * - other
     - 151
     - -455.4
     - -6.3

The chains of META_BASE, the enables, the status flags and rebase control's page copies pass three
registers, but only the register at the partition's pins had a fence. The placer put the middle ones
at one end. ``meta_base_mid[3]`` stood at about x 939 um, 600 um from ``meta_base`` at x 337, so its first
wire took 950 ps. ``page_near[0]`` spread from x 256 to 571 um, and its wire into the pick missed by
-460.1 ps.

Fix
---

Each middle register of these chains now has an inclusive fence at a third or two thirds of the way
from the partition's pins to the chain's other end. For the configuration and status chains that end
is the centre of the AHB-Lite pins, where ``meta_base`` and the status counts stand. For the page copies
it is the die's centre, where rebase control stands. The fences are 20 um wide, and each stage has its
own band 4.5 um high in the strip above the bank queues, between 24 and 42 um over the partitions,
because the two stages of partition 0's chain overlap in x.

The first route with these fences (c1) moved the core reset's synchronizer 556 um east of the
``rst_core_n`` pin, to x 763 um, and the pin's 709 ps bound missed by -123.3 ps in both modes. The
synchronizer follows its fan-out when it is free. The two synchronizers now have a fence 10 um high
under the reset pins, just below the AHB-Lite slave's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - WNS, TNS (ps)
     - Failing ends
     - Hold FF (ps)
     - Shift setup (ps)
     - Cells, area (um2)
   * - rehearsal
     - 17, of 5d86b14
     - -493.3, -193,915
     - 3,649
     - -16.3
     - +146.7
     - 99,526, 13,827.4
   * - c1
     - chains
     - -317.8, -85,270
     - 2,772
     - -10.8
     - -123.3
     - 97,923, 14,016.9
   * - c2
     - c1b's, with the key copies over their pins and the rebase command copies
     - stopped in detailed routing
     -
     -
     -
     -
   * - c1b (committed)
     - chains and reset synchronizers
     - -237.0, -78,742
     - 2,946
     - -14.8
     - +107.2
     - 100,845, 14,089.7
   * - c3
     - c1b's, with the key copies and the key chain's west, middle and far registers
     - -564.1, -134,118
     - 2,733
     - -14.2
     - +152.0
     - 97,812, 14,112.8

Every finished route ended with no router violation, no unrouted net, no antenna and no gcell edge
over capacity. The final reports of c1b read::

   setup func slow -237.0 -78741.7
   hold func fast -14.8 -20.8
   setup shift slow 107.2 0.0

c2 also fenced each key copy over its partition's key pins, 24 to 32 um above the partitions, and the
command copies with the page copies, with the chains' stages moved up to 32 to 42 um. Its global route estimate was -688.5 ps, on the wire from
``land_cipher`` to ``middle_cipher``, against -422.6 ps for c1, and its detailed route still had 420
violations after 10 minutes and nine iterations, where c1's had none after 3.5 minutes. It was
stopped there.

c3 held the key copies over their pins in a band 3 um high, 24 to 27 um above the partitions, and the
key chain's west, middle and far registers in bands as wide as the key pins, shifted half the way from
partition 0's key pins to partition 1's, and a third and two thirds of the way from partition 1's to
partition 3's. The other stages moved up to 33 to 42 um. It routed clean, and no key copy missed its
pin, but the partitions' request pins into the banks' lookup queues fell from -14.7 to -57.8 ns
(-486.1 ps at worst, from partition 0), the landing register into the middle one missed by up to
-202.0 ps, and port 0's credit count missed setup at the fast corner too (-90.7 ps, 10 endpoints).
The 2,730 key registers that c3 holds in the strip probably push the request wires' logic aside, which
was not traced further. c3 was not kept.

Result
------

Against the rehearsal c1b has 41% of the TNS, its WNS is 256 ps better and 703 fewer endpoints fail.
The fast-corner hold is still on the ``dram_req_ready`` ports, now two of them instead of three, at
-14.8 ps against -16.3 ps. The same grouping on c1b:

.. list-table::
   :header-rows: 1

   * - Group
     - Rehearsal (ps, ends, ns)
     - c1b (ps, ends, ns)
   * - META_BASE, enable and start copies
     - -476.4, 45, -15.5
     - -21.5, 2, -0.03
   * - status copies
     - -493.3, 12, -1.9
     - none
   * - core reset register into those chains' registers
     - -411.8, 9, -1.9
     - -147.4, 16, -0.9
   * - page copies into the pick
     - -460.1, 27, -6.5
     - none
   * - rebase command copies
     - -217.2, 74, -3.8
     - -72.5, 6, -0.3
   * - key copies into the key pins
     - -331.3, 390, -41.1
     - -169.8, 134, -5.7
   * - key chain inside the top
     - -207.3, 167, -9.9
     - -176.7, 66, -2.7
   * - partitions' request pins into the lookup queues
     - -315.1, 325, -32.2
     - -168.5, 281, -14.7
   * - bank replies and relays into the ports' queues
     - -366.5, 379, -24.0
     - -237.0, 74, -3.1
   * - DRAM and front-end ports into the partitions
     - -44.7, 1,661, -32.3
     - -40.5, 1,754, -33.4

What is left of these chains is mostly the core reset register into their registers, which stands
at x 336 um and is not fenced, so its wire to the chain registers of partitions 2 and 3 misses by up to
-147.4 ps. The key copies and the replies fail
by less, but no fence holds them, so that gain is the spread of one route, which earlier routes of
one RTL put at about 100 ps and 20 ns of TNS. The largest share of the TNS left is now the DRAM and
front-end ports that run straight to the partitions, with about 40 ps each, which no fence touches. The
WNS is a bank's ``sc_code`` into a port's relay register (-237.0 ps).

Checks
------

``make floorplan-check THREADS=8`` passed on c1b's placement, with 34 fences holding 6,644 registers.
The check works out every fence afresh from the settings, so the new ones are checked as the old ones
are.

Not checked
-----------

Each fence set was routed once, so the figures carry the spread of one route. The partition was not
rebuilt, and the sign-off command, flat timing, equivalence, scan shift and four-state simulation were
not run on these layouts. The key copies have no fence in the committed settings.
