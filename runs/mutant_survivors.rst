Mutant survivors of both levels
===============================

Both mutant checks passed their bars on commit 208e02a, but each left survivors: 26 of 30 caught
in the whole design at both levels, and 16 of 20 (``mie_pc``) and 17 of 20 (``mie_top``) in control
logic. Every survivor in the two reports was read against the RTL and classed as a real fault or an
equivalent mutant. A real fault got a check or a test case in the testbench, written from the
behaviour that *Denovo-MIE interface* specifies. The RTL did not change. All runs were made in a
clone of the repository with ``THREADS=4``.

Method
------

``make mutants-pc THREADS=4`` and ``make mutants-top THREADS=4`` gave the survivors below, each with
its place and change in ``build/signoff/mie_pc.mutants/mutants/mutants.csv`` and the same file for
the top. To see a new check fail on a mutant, the changed testbench was built against that check's
mutated netlist with the check's own simulator command (the ``build.log.cmd`` beside its bench) and
run with ``+signoff_mutant=N``, the number of the mutant, and again with a number that selects none.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 46

   * - Level, number
     - Mutant
     - Class
     - Reason, or the test that now catches it
   * - ``mie_pc`` 5
     - ``mie_pc_delta.sv:354``, bit 33 of ``row_pair`` stuck at 1 on an install
     - equivalent
     - Bit 33 is the spare bit of the odd way of a tag pair (14 tag bits, valid, dirty, spare). It
       is only copied back into the tag SRAM, and no compare, hit or dirty decision reads it
   * - ``mie_pc`` 10
     - ``mie_gf64_mul.sv:57``, one term of lane 0's part product 2, column 24, inverted
     - equivalent
     - The inverted term adds the constant x^40 + x^12 + x^11 + x^9 + x^8 to every product of the
       lane. With one lane, as built, a sector sum is the XOR of exactly four products of that lane,
       so the constant cancels. With two or more lanes it would not
   * - ``mie_pc`` 26
     - ``mie_pc_tracker.sv:1034``, ``rebase_wait[8]`` stuck at 1 where an end makes an entry ready
     - real
     - Entry 8 takes its version from a count it never received when an end arrives while it waits
       for a lookup. Caught by ``rebase`` (refused ends of page 4 while the other partitions look up
       counters)
   * - ``mie_pc`` 28
     - ``mie_pc_return.sv:299``, ``offer_exists`` stuck at 1
     - equivalent
     - A return can stand beyond the selected lines only after its owner record, which is pushed a
       cycle after its request, so ``data_count > selected`` already implies the flag
   * - ``mie_pc`` 95
     - ``mie_pc_tracker.sv:889``, bit 3 of ``read_head`` stuck at 0 in the staged lookup
     - real, timing only
     - The held read of an entry with bit 3 set waits for the staged bit of the entry 8 below it, or
       leaves before its own bytes are staged. The merge checks the staged bit itself and the line
       order is kept, so only the cycle of a DRAM read moves. No specified outcome tells it apart,
       so it stays a survivor
   * - ``mie_pc`` 106
     - ``mie_pc_agent.sv:212``, the clear of ``hash_offered`` taken in every cycle
     - real
     - The agent offers its line to the hash again and again, and a later hash of sector 1 twice
       replaces the line's hash. Caught by ``rebase_race`` (other pages while a page is rebased,
       DRAM requests held back)
   * - ``mie_pc`` 109
     - ``mie_pc_tracker.sv:188``, the command's page compare inverted in ``compare_held``
     - real
     - In the command's cycle, a request to another page is held until the end. Caught by
       ``rebase_race`` (a partition that holds nothing of the page takes transfers meanwhile)
   * - ``mie_pc`` 110
     - ``mie_pc.sv:239``, ``tracker_end_refused`` stuck at 1
     - equivalent
     - A granted end of page P always follows P's command. While that rebase is active every
       version stage of P is flushed and not parked, so in the cycle of a granted end no stage can
       take the refused path, which is the flag's only use
   * - ``mie_top`` 5
     - ``mie_top_bank.sv:489``, bit 9 of a dirty victim's tag stuck at 0
     - real, not reached
     - The bit is page bit 19. A page at or above 2^19 needs a metadata base above it, whose
       initialization walk writes 655,360 sectors in each partition, far past the bench's watchdog
       and time budget. It stays a survivor
   * - ``mie_top`` 10
     - ``mie_top_ahb.sv:126``, ``settle[2]`` inverted at the register
     - equivalent
     - The count then reads 4, 1, 6, 3, 0, 5, 2, 7 after the reset. It reaches 7 on the same
       seventh edge as 0 to 7 and stops there, so ``settled`` rises in the same cycle
   * - ``mie_top`` 15
     - ``mie_pc_delta.sv:245``, bit 1 of set 164's victim pointer in ``u_pc0`` inverted
     - equivalent
     - The pointer then visits ways 2, 1, 0 and 3 in turn instead of 0 to 3. Both visit every way
       once in four fills, so each eviction takes the page installed four fills before, and the
       four ways of a set are interchangeable
   * - ``mie_top`` 16
     - ``mie_top_rebase.sv:410``, partition k reads the command's new count from copy k xor 2
     - equivalent
     - The four copies load the same count through identical registers in every cycle
   * - ``mie_top`` 102
     - ``mie_pc_return.sv:646``, the staging write enable in ``u_pc0`` held in the merge's reads
     - equivalent
     - The two extra writes go to the merging entry's own rows and, as the SRAM returns the old word
       on a write, the reads still see the staged bytes. The merge's two writes then replace both
       rows. This rests on the SRAM's read-old-word behaviour that the specification states
   * - ``mie_top`` 105
     - ``mie_top_regs.sv:314``, the landing register of the key powers loads on every cycle but
       the start
     - equivalent
     - The staged words change only by AHB writes, and KEY_LOAD holds the bus until all four
       partitions have taken the key, so the landing register holds the same words whenever a copy
       reads them. A fabric reset during a load may load a mix of words either way
   * - ``mie_top`` 109
     - ``mie_pc_hashfeed.sv:84``, ``keys_busy`` stuck at 1 in one source's select in ``u_pc3``
     - real
     - The source never sees its select, which for the agent is the fault of ``mie_pc`` 106.
       Caught by ``rebase_race``

Two faults known beside the reports were looked at too. A stuck-low ``busy`` of the rebase agent,
which survived in another draw, only lets the key store decide in the agent's DONE cycle, since
``busy_next`` is low only in IDLE, in DRAIN while the drain waits, and in DONE. The agent has then
finished every read, write and key use, so the load is taken one cycle earlier and nothing else
changes. The testbench cannot tell this apart, and it is listed here as a timing change. The shift
of a port's bank queue that holds two items is still not reached: ``make coverage-top`` on b203d5b
lists ``mie_top_port.sv:162`` as uncovered.

Tests
-----

The ``rebase_race`` run now ends with six rebases of pages 100 to 105, each asked for by a
different partition, while all four partitions stream reads, line reads and merges over 32 pages
whose counters hold scattered bits. In every other round the DRAM takes a request in 30% of the
cycles. A partition that holds nothing of the page must take a transfer within 256 cycles, the
tracker's window of 32 lines of 8 cycles, and every line of the page reads back. On the RTL the
longest wait of such a partition was 69 cycles, and the requesting partition, whose parked write
stops its versions, waited up to 1,941 cycles. The metadata base of this run is now 128 pages.

The ``rebase`` run now ends with 64 writes of page 4's line at delta 15, each refused, while
partitions 0 to 2 read 960 sectors each over 24 pages with scattered counters, with gaps of 15%
before commands.

The new checks on the mutants, with the testbench built against the partition's mutated netlist:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Mutant
     - Run
     - First message
   * - ``mie_pc`` 109
     - ``rebase_race``
     - ``pc1: a transfer for another page waited 1047 cycles while page 100 was rebased``
   * - ``mie_pc`` 106
     - ``rebase_race``
     - ``pc3: MAC 1a1595d5768800 of line 0000651 (slot 1) matches no version in
       0000000000000002..000000000000004f``
   * - ``mie_pc`` 26
     - ``rebase``
     - ``pc0: read of sector 0000733 accepted at cycle 11591: expected poison 0 ... got poison 1``

With no mutant selected both runs passed. Without gaps the refused ends came every 32 cycles in
step with the stream and never met entry 8 before its reply, which a debug build of the RTL that
printed the tracker's state at each end showed (not kept). With gaps, 24 refused writes and 480
reads the run caught ``mie_pc`` 26 with ``+seed=2``, 5 and 6, but not without a seed or with
``+seed=3`` and 4. With 64 writes and 960 reads it caught it without a seed and with ``+seed=3``,
but not with ``+seed=2``. The check is therefore not certain to catch this fault in every draw.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (208e02a)
     - After (b203d5b)
   * - ``make mutants-pc``, whole design
     - 26 of 30 (86.7%), 2 proved equivalent, 1 set aside
     - 27 of 30 (90.0%), 2 proved equivalent, 1 set aside
   * - ``make mutants-pc``, control
     - 16 of 20 (80%), 1 proved equivalent
     - 18 of 20 (90%), 1 proved equivalent
   * - ``make mutants-top``, whole design
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - ``make mutants-top``, control
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - ``make coverage-top``
     - 99.41% of lines, 98.38% of branches (sixth CI rehearsal)
     - 99.41% of lines (2,679 of 2,695), 98.56% of branches (1,094 of 1,110)
   * - ``make coverage-pc``
     - 99.65% of lines, 99.20% of branches (sixth CI rehearsal)
     - 99.65% of lines (1,706 of 1,712), 99.46% of branches (741 of 745)
   * - ``make bench``, both levels
     - 12 of 12 runs pass
     - 12 of 12 runs pass, 13.7 s of simulation together in the partition's bench (10.6 s with
       the first new case alone), on a loaded machine

After the change the partition's check caught mutant 26 in ``rebase`` and mutants 106 and 109 in
``rebase_race``, and the top's caught mutant 109 in ``rebase_race``. The partition's survivors are
5, 10, 28, 95 and 110, and the top's 5, 10, 15, 16, 102 and 105, all classed above.

Not checked
-----------

The second draw (``--seed 2``) was not run at either level, so it is not known whether the new
checks catch other mutants of the same logic. The run for ``mie_pc`` 26 depends on where the ends
fall in the stream, as shown above. ``make counter-latency`` was not run, since the change does
not touch the latency measurement. The equivalences above were shown by
reading the RTL, and no proof was run. Mutant ``mie_top`` 109 names one source's select without
saying which. It is taken here to be the agent's, because that is the only source whose lost
select does not stop the hash.
