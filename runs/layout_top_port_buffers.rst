Top placement with buffered south ports
=======================================

The first placement of the top (``make place-top`` on a scratch build) read the top's RTL of that
hour, synthesized outside the Makefile with the partition as a black box, and the partition's views
from an early partition netlist. Its global route estimate asked for far more than the die holds:

.. code-block:: text

   [INFO RSZ-0027] Inserted 2547 BUFx3_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 2376 BUFx3_ASAP7_75t_L output buffers.
   [WARNING GRT-9012] 46% of the die asks for more than detailed routing can fill, up to 4909% near (39.9, 0.0) um.

Cause
-----

Port buffering put a buffer on every south pin of the top. Those pins lie exactly over the
partitions' own pins, so each buffer stood in the band above the partitions and pulled two wires
across a partition for every bit, 4,768 bits in all.

Fix
---

The placement step marks the nets from the south pins to the partitions' pins as not to be touched
before it buffers the ports (``flow(direct_ports)`` in the top's settings). The partition already
buffers each of those pins inside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Port buffers
     - 4,923
     - 155
   * - Share of the die over routing capacity
     - 46%
     - 10%
   * - Worst crowding
     - 4909% at the south edge
     - 168% below bank 2's macros
   * - Setup WNS at SS (ps)
     - -600
     - -638

Not checked
-----------

The setup figure rests on an RTL that was still changing and on typical-only SRAM views, so it is an
estimate. The worst paths after the fix run from partition 3's scan outputs to the top's scan outputs
across the die, and from bank 3's request registers to its tag macros. The remaining crowding below
the bank macros was not yet addressed, and no detailed route was run.
