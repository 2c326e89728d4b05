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
