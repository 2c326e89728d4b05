# Denovo-MIE

Denovo-MIE is the integrity engine that sits between a GPU's memory controller front end and its
DRAM scheduler for four HBM3E pseudo-channels. Every 64-byte line carries a 56-bit Carter-Wegman
MAC and an 8-bit key slot in the 64 side-band bits that ECC would otherwise use. A line's version is
a 32-bit page counter plus a 4-bit line delta, so no line is ever signed twice under one version. The
block is built in ASAP7 for 1.41 GHz on a memory release that withdraws the 2048x39 SRAM, so the top's
counter banks are rebuilt on 256x256 SRAMs with the same entries and check bits.

The top `mie_top` holds four identical hardened partitions `mie_pc` (one per pseudo-channel), the
counter banks, the crossbar, rebase control and an AHB-Lite key and configuration port. There are 52
SRAMs: 9 in each partition and 16 at the top, none of them 2048x39.

![Routed top: four partitions along the south edge, counter banks in the band above](doc/figures/mie_top_routed.png)

The picture is the routed top of the CI rehearsal on commit 31fb9cd (runs/ci_routed.rst), drawn by
`flow/scripts/route_picture.tcl` as `make route-figures` does: the four partitions along the south edge,
the sixteen bank SRAMs in the band above and the top's wiring in the crossbar strip between them.
The routed partition is doc/figures/mie_pc_routed.png.

## Status

This is the first full pass. Both levels are synthesized, floorplanned, scan-stitched, placed,
given clock trees and routed at full size, and CI runs all of it on every landing. The partition
routes with no router violation and meets setup and hold in the layout flow's own reports. The top
routes with no router violation but misses setup by about 260 ps, so nothing is signed off. The
sign-off command has not yet given a verdict at either level (its design rule check alone runs for
hours at these sizes), and every miss that it or CI has shown stands in `signoff/pending`.

RTL freeze is declared at commit 31fb9cd. The outline that the partitions' 63% starting
utilization gives at that commit is 303.264 x 136.350 um (41,350 um2) for `mie_pc` and
1,262.304 x 268.380 um (338,777 um2, 4.70 : 1) for `mie_top`. From here on an RTL change needs a
reason from a report, a review finding or a failing test, written in its commit message.

The figures below come from clean-checkout rehearsals of `bash .ci/run` (runs/ci_routed.rst): the
one on commit 31fb9cd, the RTL freeze, and the one on commit 6e76175, which passed every step in
30 minutes and gave the same routed figures to the last digit. Commits after 6e76175 change only
documents and run records. A row that names another run comes from that run. Timing is at SS for setup and FF for hold, with 5% OCV, the specification's uncertainty,
propagated clocks and extracted wires. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed setup WNS | 1.41 GHz (709 ps) | `mie_pc` +8.8 ps; `mie_top` -261.2 ps (open) | `make route-pc`, `make route-top` |
| Hold, routed, FF | 8 ps uncertainty | `mie_pc` +10.6 ps, `mie_top` +3.3 ps | same |
| Shift mode, routed setup | 200 MHz | `mie_pc` met; `mie_top` -39.2 ps on one fabric-to-core key word against its 709 ps crossing bound (open) | same |
| Router violations, unrouted nets, antennas | none | 0, 0, 0 at both levels | same, `make route-check` |
| Equivalence with the RTL | proved | synthesized and routed netlists of both levels proved equal | `make equiv-pc equiv-top equiv-pc-layout equiv-top-layout` |
| SLVT share | at most 28% of cells | 8.4% (`mie_pc`), 0.16% (`mie_top`) of routed cells | `make route-check` |
| Partition starting utilization | 63% | 62.9% | `make floorplan-check` |
| Channels between partitions | at most 12 um | 11.664 um | same |
| Outline | about 5 : 1 | 4.70 : 1; the crossbar strip needed 42 um (runs/route_top_band.rst) | same |
| Signal and power layers | M1-M6 partition, M1-M7 top, M8-M9 power | as specified | same |
| Static IR drop | 3% (2.5% top, 0.5% partition) | partition 0.66% VDD, 0.75% VSS (open); top not yet analysed | runs/ci_routed.rst |
| Partition size | about 70,000 cells (estimate) | 108,237 at synthesis with `HASH_LANES` = 1, 145,712 routed | `make route-pc` |
| Top size, own cells | about 30,000 (estimate) | 58,392 at synthesis, 98,018 routed | `make route-top` |
| SRAMs, no 2048x39 | 52 | 52; a netlist naming the 2048x39 fails to link | `make check-setup` |
| Sector rate (cycles per sector x hash lanes) | at most 4 | 3.9966 x 1 | bench, `+test=workload` |
| Uncontended counter hit | at most 7 cycles | 7, the longest of 867 uncontended hits | all 12 bench runs, `make counter-latency` |
| Testbench | every run passes | 12 of 12 at both levels | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | both levels pass, 26 of 30 and 17 (`mie_pc`) or 18 (`mie_top`) of 20 | `make mutants-pc`, `make mutants-top` |
| Coverage | 90% of lines and branches | `mie_pc` 99.6% and 99.2%, `mie_top` 99.5% and 98.5% | `make coverage-pc`, `make coverage-top` |
| No control output unknown after reset | four-state simulation | every watched control output known for 400 cycles after an 8-cycle reset: 22 at `mie_pc`, 90 at `mie_top`, on the routed netlists | `make four-state` |
| Flat timing across the hierarchy | met | setup -261.2 ps (functional) and -39.2 ps (shift), hold +5.4 ps; worst path across a partition boundary -173.2 ps (open) | `make flat-timing` |
| Scan chains | 8 a partition, one a clock domain at the top | 8 of 3,567 flops; 16,304 and 864 at the top; every chain shifted in and out on the routed netlists | `make scan-shift` |

Closed so far:

- specification, interface, integration notes and the review table in `doc/`
- both protocol models (`make model`, outside CI; model/murphi/README.rst)
- the reference model and the PRINCE vectors (`python3 model/mie_ref.py selftest`)
- the full RTL of both levels and the self-checking testbench, with mutants and coverage passing
- the technology set-up without the 2048x39 views, with its failing link test
- constraints by mode, synthesis, floorplan, power grid, scan, placement, clock trees, routing,
  fill and the ECO stage at both levels, with the partition's views taken from its routed layout
- equivalence of both levels' synthesized and routed netlists with the RTL
- the GDS merge and the hand-off views (`make handoff`), and `make signoff`
- the project's own checks (scripts/README.rst), each with a test that feeds it a bad input

Open (each is listed in `signoff/pending` with its figure):

- the top's setup timing, about 260 ps short on the routed layout; the worst paths run from a
  bank's SRAM read stage into its rebase read register and through the ports' reply select
  (runs/ci_routed.rst)
- one fabric-to-core key word that misses its 709 ps crossing bound by 39 ps
- the sign-off command's whole run at either level: the partition's run on an earlier route was
  ended by the machine at 72 minutes, and the top's design rule check would take several hours
  (runs/signoff_first.rst); the partition of the rehearsal passed sign-off's slack, rtl, equiv,
  routing, power, clocks and constraint checks without its decks and function group, leaving
  electrical and ir open (runs/ci_routed.rst), while the top's rows in
  `signoff/pending` still come from its first route, and each row names its run
- the partition's static drop (0.66% on VDD and 0.75% on VSS against its 0.5% share), clock-gate
  enable slews of up to 390 ps from `scan_en`, two front-end inputs without a port buffer, and
  `test_mode` and `scan_en` reaching the partitions without a buffer tree at the top
- the top's feed points for the drop analysis were written for the 116 um band and are redone
  by `make power-sources`; the top's drop has not been analysed
- the partition is about one and a half times its cell estimate and near the capacity of one whole
  sign-off run on this machine
- with four hash lanes the partition would miss the sector rate

## Running it

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs what it uses and runs `make ci` in two lanes side by side. The function lane runs the
sign-off command's lock, design and bench checks at both levels, the unit benches, the reference
model's self-test, coverage and the mutant check at both levels. The layout lane runs the link test
of the technology set-up, then synthesis, floorplan, grid, scan, placement, clock tree, routing, fill,
the ECO stage and the final reports of the partition and then the top, the check of the routed
reports against the open items, the equivalence proofs of the synthesized and routed netlists, early
sign-off on each placed DEF, the floorplan and scan checks, the scan shift simulation, and the tests
of the project's own checks. `make ci` runs every step, then fails with the list of failed steps.

`make signoff` rebuilds both levels to GDS and runs the sign-off command at each, then the project's
own checks (`make own-checks`); it runs outside CI and has not yet run end to end. `make handoff` collects GDS, LEF, Liberty,
netlist, SPEF and SDC of both levels. `make model` runs the protocol models. Build output goes to
`build/`.

Needed tools: the machine's `signoff` command, which is the project's sign-off; the team's
synthesis, place-and-route, simulation and equivalence tools, named with their versions and steps in
tools/README.rst; and OpenROAD, KLayout, Yosys, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make model` installs rumur where it is missing.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, `lib/` wrappers (SRAMs, clock gate, synchronizers), `crypto/`, `pc/`, `top/` |
| `tb/` | the top-level testbench `mie_tb` |
| `model/` | reference model, Murphi protocol models |
| `models/` | simulation models of the SRAM shapes and the clock-gate cell |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `flow/` | technology set-up, constraints by mode, layout scripts by stage, GDS merge and hand-off |
| `tools/` | everything that names the team's tools: make include, synthesis script, hooks, log excerpts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | project checks: floorplan, scan shift, flat timing, four-state, SLVT share, counter-hit latency |
| `tests/` | unit benches and test cases |
| `runs/` | table of runs and a record of each run that decided something |
