Status before release 1.0
=========================

This is the README's status section as it stood at commit 5e9f805, before the release run, moved
here unchanged but for its markup when the README was shortened for release 1.0. Its figures come
from the layouts of commit 3541d2f and the runs that it names; the release run's figures are in the
run record *Release 1.0*.

Both levels are synthesized, floorplanned, scan-stitched, placed, given clock trees, routed, filled,
repaired on the routed layout and extracted at full size, and CI runs all of it on every landing.

The partition ``mie_pc`` is signed off. Its whole run (``make signoff-pc`` in a clone of b8c5b77, whose
partition equals that of the present commit to the byte) ended ``SIGNOFF PASS mie_pc: 28 passed``
after 97 minutes on 4 cores. Its constraints now give the straight-wired front-end and DRAM ports
margins for the top's clock offset (run record *Straight-wired port margins in the partition's
constraints*).

The top ``mie_top`` meets timing in sign-off's slack check at every corner and in both modes (setup
+2.5 ps at SS, hold +3.7 ps at FF), and in flat timing across the hierarchy (setup +1.2 ps, hold
+0.6 ps). Its whole run (``make signoff-top`` in a build of 0910969 assembled from the layout trials, whose
layouts the clean-checkout rehearsals then rebuilt to the byte) ended ``SIGNOFF OPEN mie_top (not signed off): 27 passed; open: parasitics,
electrical`` after 126 minutes: every check passes except the two open items whose reason starts
with 'tool:', which cover the 4,768 abutted south-edge ports and nothing else, and for which flat
timing stands in. Three changes closed it: the partition's port margins; the top's wire values, M5's
in place of the platform's one value for every layer, with the global route stage's repairs timed
on the placement's estimate, whose clock tree lies nearer the routed one (run record *Wire values
at the top*, setup from -145.5 to +12.2 ps in the flow's reports); and an ECO stage on the routed
layout that clocks the last short registers later and pads the last short hold inputs, timed on
the extracted wires (run record *Routed fixes at the top*). A clock trunk to the partitions was
tried and not kept.

RTL freeze is declared at commit 31fb9cd, and the RTL has not changed since the last RTL change
named in the run records. The outlines at freeze, 303.264 x 136.350 um for ``mie_pc`` and
1,262.304 x 268.380 um for ``mie_top``, are goals on the die area. The partition's new constraints
changed its synthesis, so the outlines that its 63% starting utilization gives are now
302.832 x 136.080 um (41,209 um2) and 1,261.008 x 268.110 um (338,089 um2, 4.70 : 1).

The figures below come from the layouts of commit 3541d2f, which the later commits keep to the byte
(they change the top's timing views, the view check, documents, open items, the feed points and run
records): the partition's whole run, the top's whole run (run record *Whole sign-off of both
levels*), the project's own checks on the same layouts, and the flow's routed reports.
Clean-checkout rehearsals of ``bash .ci/run`` on 0e5271d and c892f1a passed every step of both lanes
in 2,003 s and 2,097 s and built the same layouts to the byte (run record *CI with routing at both
levels*). Timing is at SS for setup and FF for hold, with 5% OCV, the specification's uncertainty,
propagated clocks and extracted wires. Figures that rest on the SRAMs' typical-only views are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, routed setup WNS
     - 1.41 GHz (709 ps)
     - ``mie_pc`` +15.9 ps (sign-off +18.6 ps, against the margined port budgets); ``mie_top`` +21.1 ps (sign-off +2.5 ps; TT met)
     - ``make route-pc``, ``make route-top``; sign-off's ``slack``
   * - Placed setup WNS (estimated wires, ideal clocks)
     - within about 5% (-35 ps)
     - ``mie_top`` -234.1 ps after placement's repair (open; the top's stage table is in the plan's section Timing budgets); the partition is placed without timing aims, and its placement log gives no figure
     - the placement stage's log
   * - Hold, routed, FF
     - 8 ps uncertainty
     - ``mie_pc`` +5.2 ps (sign-off +4.5 ps); ``mie_top`` +1.8 ps on straight-wired inputs (sign-off +3.7 ps)
     - same
   * - Shift mode, routed setup
     - 200 MHz
     - both met; flat timing +92.2 ps on the top's 709 ps crossing bound
     - same, ``make flat-timing``
   * - Router violations, unrouted nets, antennas
     - none
     - 0, 0, 0 at both levels
     - same, ``make route-check``
   * - Design rules, LVS (sign-off)
     - none
     - pass at both levels in their whole runs (the top's deck on 686 of its 3,429 windows, as it samples them)
     - run record *Whole sign-off of both levels*
   * - Equivalence with the RTL
     - proved
     - synthesized and routed netlists of both levels proved equal in CI
     - ``make equiv-pc equiv-top equiv-pc-layout equiv-top-layout``
   * - Gate-level simulation (sign-off)
     - every bench run
     - 24 of 24 items at both levels in their whole runs
     - run record *Whole sign-off of both levels*
   * - SLVT share
     - at most 28% of cells
     - 10.81% (``mie_pc``), 21.66% (``mie_top``) of routed logic cells
     - ``make slvt-share``
   * - Partition starting utilization
     - 63%
     - 62.9%
     - ``make floorplan-check``
   * - Channels between partitions
     - at most 12 um
     - 11.664 um
     - same
   * - Outline
     - about 5 : 1; at most the outline at RTL freeze
     - 4.70 : 1; 41,209 um2 against 41,351 and 338,089 um2 against 338,778
     - same, sign-off's ``goals``
   * - Signal and power layers
     - M1-M6 partition, M1-M7 top, M8-M9 power
     - as specified
     - same
   * - Static IR drop
     - 3% (2.2% top, 0.8% partition)
     - partition 0.544% VDD, 0.460% VSS; top 1.276% VDD, 1.843% VSS, at the band's tag SRAMs (whole runs)
     - sign-off ``ir``
   * - Slew
     - 320 ps at SS
     - none over at either level (sign-off ``electrical``; at the top but for the tool row)
     - sign-off ``electrical``
   * - Partition size
     - about 70,000 cells (estimate)
     - 107,302 at synthesis with ``HASH_LANES`` = 1, 143,574 routed
     - ``make route-pc``
   * - Top size, own cells
     - about 30,000 (estimate)
     - 100,247 routed
     - ``make route-top``
   * - SRAMs, no 2048x39
     - 52
     - 52; a netlist naming the 2048x39 fails to link
     - ``make check-setup``
   * - Sector rate (cycles per sector x hash lanes)
     - at most 4
     - 3.9966 x 1
     - bench, ``+test=workload``
   * - Uncontended counter hit
     - at most 7 cycles
     - 7, the longest of 3,188 uncontended hits
     - all 12 bench runs, ``make counter-latency``
   * - Testbench
     - every run passes
     - 12 of 12 at both levels
     - ``make bench``
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - both levels pass in CI and in the whole runs; every survivor classed in the run record *Mutant survivors of both levels*
     - ``make mutants-pc``, ``make mutants-top``
   * - Coverage
     - 90% of lines and branches
     - passes at both levels
     - ``make coverage-pc``, ``make coverage-top``
   * - No control output unknown after reset
     - four-state simulation
     - every watched control output known for 400 cycles after reset: 22 at ``mie_pc``, 90 at ``mie_top``, on the routed netlists
     - ``make four-state``
   * - Flat timing across the hierarchy
     - met
     - setup +1.2 ps and hold +0.6 ps (functional), +92.2 ps and +0.6 ps (shift)
     - ``make flat-timing``
   * - Hand-off views against the layouts
     - no view arc more optimistic than flat timing
     - both abstracts match their GDS, 4,768 south-edge pins in order, 86 AHB-Lite pins north; every arc of both levels within 1.4 ps of flat timing (the most optimistic -1.36 ps at the top, -1.02 ps in the partition); the top's resets get no arc, and the integration notes give their bounds
     - ``make check-views``
   * - Whole sign-off
     - SIGNOFF PASS
     - ``mie_pc``: SIGNOFF PASS (28 passed); ``mie_top``: SIGNOFF OPEN (27 passed; open only the two 'tool:' rows, parasitics and port_buffers on the 4,768 abutted ports)
     - run record *Whole sign-off of both levels*, ``make signoff``


Closed so far:

- specification, interface, integration notes and the review table in ``doc/``
- both protocol models (``make model``, outside CI; model/murphi/README.rst)
- the reference model and the PRINCE vectors (``python3 model/mie_ref.py selftest``)
- the full RTL of both levels and the self-checking testbench, with mutants and coverage passing
- the technology set-up without the 2048x39 views, with its failing link test
- constraints by mode, synthesis, floorplan, power grid, scan, placement, clock trees with buffer
  trees for ``scan_en`` and ``test_mode``, routing, fill and the ECO stage at both levels, with the
  partition's views taken from its routed layout, one corner a session
- equivalence of both levels' synthesized and routed netlists with the RTL
- the GDS merge, the hand-off views (``make handoff``) with their check against the layouts
  (``make check-views``), and ``make signoff``
- the project's own checks (scripts/README.rst), each with a test that feeds it a bad input
- the partition's whole sign-off run, SIGNOFF PASS
- the top's timing in sign-off's slack check and in flat timing
- the straight-wired ports' margins in the partition's constraints, the top's estimates from stage
  to stage against its routed figures, and the routed fixes of the top's last misses

Open (the misses that sign-off or CI shows are listed in ``signoff/pending`` with their figures):

- a single ``make signoff`` from one clean checkout has not been run: the partition's whole run was made
  in a clone of b8c5b77 and the top's in a build assembled from the layout trials of 3541d2f, both on
  layouts that the clean-checkout rehearsals rebuilt to the byte (run record *Whole sign-off of both
  levels*)
- the two 'tool:' rows stand: sign-off reads the 4,768 abutted south-edge ports as unrouted and as
  meeting logic without a buffer, since the partition's own pins are the top's ports; flat timing
  stands in and passes
- the top's margins are thin: sign-off's setup slack is +2.5 ps and flat timing's +1.2 ps, and routes
  of nearby settings of the same top read -17.8 to -51.3 ps in the flow's reports before the routed
  fixes (run record *Wire values at the top*), so a small change to the top can undo it. The
  goal of +10 ps setup and +3 ps hold in the flow's reports is met for setup (+21.1 ps) and missed
  for hold (+1.8 ps, on straight-wired inputs that the top cannot pad)
- the placement stage's estimate of the top still reads -234.1 ps with ideal clocks
- the counter requests still cross the die in one cycle through about eleven repeaters, and their
  two ends share only the first two buffers of the tree; the trunk that was to share more of it
  was tried and not kept (run record *Wire values at the top*)
- the partition's routed repair rounds extract inside their session, where the clock wires are left
  out of the timing (seen on the top), so their figures differ from the routed reports
- the hold padding of the counter SRAMs' write data on nets that other paths share, and the banks'
  own paths, were not reworked, since the routed top now meets them
- one partition survivor of the mutant check changes only timing, and one top survivor needs a page
  beyond the bench's reach (run record *Mutant survivors of both levels*)
- the partition is about one and a half times its cell estimate and near the capacity of one whole
  sign-off run on this machine
- with four hash lanes the partition would miss the sector rate
- release 1.0 (the hand-off release with its release run) has not been made
