Coverage of both levels
=======================

``signoff run signoff/mie_top.toml --only coverage`` and the same for ``signoff/mie_pc.toml`` ran
on commit a8f78e8, whose RTL and testbench equal those of 0b3f18a, with six threads each. Both
passed, with no exclusion. The partition is covered through the top's testbench, its four copies
counting as one.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Time
   * - ``mie_top``
     - 99.49%
     - 98.33%
     - 167 s
   * - ``mie_pc``
     - 99.62%
     - 99.13%
     - 150 s

The check left out 40 points in constant functions or in code that constants switch off. What
stays uncovered is listed in each run's ``coverage/uncovered.txt``: unused default state codes, the
saturation of the status counters, a few back-pressure arms in the egress, the delta cache, rebase
control and the banks, and AHB-Lite accesses that start or are answered while the core is in
reset. Coverage is not yet part of ``make ci``; it joins at RTL freeze.
