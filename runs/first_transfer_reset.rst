A transfer taken while the AHB-Lite slave is in reset
=====================================================

A fault in the top's RTL after release 1.0, mended in commit 1d5253f. This record gives its cause, the
choice of mend and the test runs. All runs were made on one machine, in the simulator (four-state)
with ``--timescale 1ns/1ps`` and seed 1, and in sign-off's own bench check, which runs the testbench
in Verilator.

Fault
-----

``mie_top_ahb`` forced its state to ``S_IDLE`` while its reset was low, and held ``ahb_hreadyout`` at 0
there. Where another slave's ready completes an address phase to it while it is in reset (the bus's
ready is 1 outside this slave's data phases), the transfer was dropped. The data phase waited until
the slave left reset and then ended OKAY from ``S_IDLE``: a KEY_SLOT write was lost, and the
KEY_LOAD that software sent after it loaded slot 0 with the new words, so every line of slot 0 read
poisoned. An ID read answered 0.

Mend
----

The slave cannot carry such a transfer out without a record of it that its own reset does not clear.
Such a record has no defined value at power-up, where both resets are asserted together and the core
reset cannot tell that case from a real transfer, and it would start the slave with an undefined
transfer (found by reasoning; no such variant was simulated). ERROR meets the requirements as well,
so the slave refuses the transfer: three flops record that the bus took an address phase in the
last cycle and whether the slave was in reset then, and a transfer whose address phase the slave took
in reset, or whose data phase begins as the reset reaches it, gets the two-cycle ERROR, the second
cycle with ``ahb_hreadyout`` at 1 in the reset. Nothing else of it takes effect, because the state is
``S_IDLE`` in reset. From the fourth fabric edge after ``rst_fabric_n`` rises the slave is out of
reset, and transfers are carried out as before: register writes and core accesses after the 8-cycle
wait, which is unchanged, as are the staged words that stay still through the reset. A transfer that
the reset cuts later in its data phase still ends after the reset with OKAY, as the interface says.

Test
----

The testbench's bus can now have other slaves: its ready is then 1 outside this slave's data phases,
and its master can go on through the reset. The ``reset_fabric`` run ends with the first transfer of
five kinds (KEY_SLOT write of 5, ID read, META_BASE read, CTRL write of 0, KEY_LOAD) with its address
phase at each fabric edge from two before the release of a 4-cycle fabric reset to twelve after it,
75 rounds. An address phase at edge 3 or before must end ERROR with no effect, and one at edge 4 or
later OKAY with its effect: KEY_SLOT reads back 5 (or 0 after ERROR, and software then writes it
again), the KEY_LOAD that follows loads slot 5 and slot 0's lines still read clean, ID and META_BASE
read their values, CTRL reads 0 (or 1 after ERROR), and a KEY_LOAD loads slot 0 with the all-zero
words that a reset leaves (or nothing after ERROR). The master's check that the slave holds its ready
low in reset now allows the second cycle of an ERROR.

On the slave before the mend, with the new testbench:

.. code-block:: text

   BENCH ERROR [reset_fabric] core cycle 26644: KEY_SLOT write at edge -2 after a fabric reset ended with OKAY, expected ERROR
   BENCH ERROR [reset_fabric] core cycle 26653: KEY_SLOT reads 00000000 after a write of 5 that ended OKAY at edge -2
   BENCH ERROR [reset_fabric] core cycle 26909: pc0: MAC fd809476a50965 of line 00000c0 (slot 0) matches no version in 0000000000000000..000000000000003f

With the mend, all 12 runs pass at one hash lane, and the reset_fabric, reset_both, findings and keys
runs at four; sign-off's bench check passes 16 of 16 items (runs 44 s in all, against 41 to 42 s
before).

Two first tries failed on the way and were changed before the commit: a version that decided ERROR
from the reset in the data phase alone answered OKAY to an address phase taken at the third edge, in
the last cycle of the reset, and the first ERROR cycle could show ``ahb_hreadyout`` at 1 when the
slave left reset in it, which the master's check caught as an ERROR without its first cycle.
