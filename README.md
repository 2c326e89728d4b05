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

The picture is the routed top of the CI rehearsal on commit 380cebd (runs/ci_routed.rst), drawn by
`flow/scripts/route_picture.tcl` as `make route-figures` does: the four partitions along the south edge,
the sixteen bank SRAMs in the band above and the top's wiring in the crossbar strip between them.
The routed partition is doc/figures/mie_pc_routed.png.

## Status

This is the first full pass. Both levels are synthesized, floorplanned, scan-stitched, placed,
given clock trees, routed, filled and extracted at full size, and CI runs all of it on every landing.
The partition routes with no router violation and meets setup and hold. The top routes with no router
violation but misses setup by about 240 ps and hold by about 15 ps on two ports, so nothing is signed
off. The sign-off command has run whole at both levels, on the layouts of commit 6e76175
(runs/signoff_whole.rst). The partition's run ended SIGNOFF FAIL on the gate-level simulation alone,
whose cause (the RTL assertions armed by random start values) is fixed; its slews, port buffers and drop
were fixed in the layout flow after that run and pass sign-off's checks on the current partition. The
top's run ended SIGNOFF FAIL on the same simulation fault, its drop, its slack and the partition's
verdict; its design rule and LVS checks passed. Every
miss that sign-off or CI has shown stands in `signoff/pending` with its figure.

RTL freeze is declared at commit 31fb9cd. The outline that the partitions' 63% starting
utilization gives at that commit is 303.264 x 136.350 um (41,350 um2) for `mie_pc` and
1,262.304 x 268.380 um (338,777 um2, 4.70 : 1) for `mie_top`. Since then each RTL change has given
the report that calls for it in its commit message: the top's setup paths (runs/top_rtl_timing.rst)
and the simulation checks' arming after a random start (runs/signoff_whole.rst).

The figures below come from the clean-checkout rehearsal of `bash .ci/run` on commit 380cebd
(runs/ci_routed.rst), unless a row names another run. Later commits change only documents, the open
items' texts and pictures. Timing is at SS for setup and FF for hold, with
5% OCV, the specification's uncertainty, propagated clocks and extracted wires. Figures that rest on
the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed setup WNS | 1.41 GHz (709 ps) | `mie_pc` +0.3 ps (sign-off +9.4 ps); `mie_top` -237.0 ps, TNS -78,742 ps (sign-off -248.5 ps) (open) | `make route-pc`, `make route-top`; sign-off `--only slack` |
| Hold, routed, FF | 8 ps uncertainty | `mie_pc` +10.0 ps; `mie_top` -14.8 ps on two straight-wired `dram_req_ready` ports (open) | same |
| Shift mode, routed setup | 200 MHz | `mie_pc` met; `mie_top` +107.2 ps on the 709 ps crossing bound | same |
| Router violations, unrouted nets, antennas | none | 0, 0, 0 at both levels | same, `make route-check` |
| Design rules, LVS (sign-off) | none | 0 judged markers and LVS clean at both levels, on the layouts of 6e76175 | runs/signoff_whole.rst |
| Equivalence with the RTL | proved | synthesized and routed netlists of both levels proved equal | `make equiv-pc equiv-top equiv-pc-layout equiv-top-layout` |
| Gate-level simulation (sign-off) | every bench run | 24 of 24 items at both levels | runs/signoff_whole.rst, `--only gatesim` |
| SLVT share | at most 28% of cells | 9.31% (`mie_pc`), 0.19% (`mie_top`) of routed cells | `make slvt-share` |
| Partition starting utilization | 63% | 62.9% | `make floorplan-check` |
| Channels between partitions | at most 12 um | 11.664 um | same |
| Outline | about 5 : 1 | 4.70 : 1; the crossbar strip needed 42 um (runs/route_top_band.rst) | same |
| Signal and power layers | M1-M6 partition, M1-M7 top, M8-M9 power | as specified | same |
| Static IR drop | 3% (2.5% top, 0.5% partition) | partition 0.454% VDD, 0.478% VSS; top 10.7% VDD and 8.1% VSS read at the partitions, 2.4% at its own cells (open) | runs/route_pc_electrical.rst, runs/signoff_whole.rst |
| Slew | 320 ps at SS | `mie_pc` none over (worst 264.2 ps); `mie_top` 2 pins over, worst 382.0 ps (open) | sign-off `--only electrical` |
| Partition size | about 70,000 cells (estimate) | 108,237 at synthesis with `HASH_LANES` = 1, 146,114 routed | `make route-pc` |
| Top size, own cells | about 30,000 (estimate) | 58,409 at synthesis, 100,845 routed | `make route-top` |
| SRAMs, no 2048x39 | 52 | 52; a netlist naming the 2048x39 fails to link | `make check-setup` |
| Sector rate (cycles per sector x hash lanes) | at most 4 | 3.9966 x 1 | bench, `+test=workload` |
| Uncontended counter hit | at most 7 cycles | 7, the longest of 867 uncontended hits | all 12 bench runs, `make counter-latency` |
| Testbench | every run passes | 12 of 12 at both levels | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | both levels pass, 26 of 30 each, and 16 (`mie_pc`) or 17 (`mie_top`) of 20 | `make mutants-pc`, `make mutants-top` |
| Coverage | 90% of lines and branches | `mie_pc` 99.7% and 99.2%, `mie_top` 99.4% and 98.4% | `make coverage-pc`, `make coverage-top` |
| No control output unknown after reset | four-state simulation | every watched control output known for 400 cycles after an 8-cycle reset: 22 at `mie_pc`, 90 at `mie_top`, on the routed netlists | `make four-state` |
| Flat timing across the hierarchy | met | setup -237.0 ps (functional) and +107.2 ps (shift), hold -7.1 ps at a straight-wired port; worst path across a partition boundary -207.8 ps (open) | `make flat-timing` |
| Scan chains | 8 a partition, one a clock domain at the top | 8 of 3,567 flops; 16,248 and 864 at the top; every chain shifted in and out on the routed netlists | `make scan-shift` |
| Whole sign-off | SIGNOFF PASS | neither level: SIGNOFF FAIL at both on the layouts of 6e76175 (the partition on gatesim alone, since fixed) | runs/signoff_whole.rst |

Closed so far:

- specification, interface, integration notes and the review table in `doc/`
- both protocol models (`make model`, outside CI; model/murphi/README.rst)
- the reference model and the PRINCE vectors (`python3 model/mie_ref.py selftest`)
- the full RTL of both levels and the self-checking testbench, with mutants and coverage passing
- the technology set-up without the 2048x39 views, with its failing link test
- constraints by mode, synthesis, floorplan, power grid, scan, placement, clock trees with buffer
  trees for `scan_en` and `test_mode`, routing, fill and the ECO stage at both levels, with the
  partition's views taken from its routed layout, one corner a session
- equivalence of both levels' synthesized and routed netlists with the RTL
- the GDS merge and the hand-off views (`make handoff`), and `make signoff`
- the project's own checks (scripts/README.rst), each with a test that feeds it a bad input
- the partition's electrical, drop and slack checks in sign-off, and its design rule and LVS
  checks in the whole run

Open (each is listed in `signoff/pending` with its figure):

- the top's setup timing, about 240 ps short on the routed layout; the largest shares are the
  straight-wired DRAM and front-end ports, the partitions' request pins into the bank queues, and a
  bank's code word into a port's relay register (runs/top_chain_fences.rst)
- the top's hold on two straight-wired `dram_req_ready` ports (-14.8 ps), which rests on the
  partition's own port margin
- the top's drop: sign-off reads 10.7% (VDD) and 8.1% (VSS) at the partition instances against the
  top's 2.5%, while the top's own cells read at most 2.4%; the cause is not yet found
- two slews over the limit at the top (worst 382.0 ps), found by sign-off on the top of commit 380cebd
- the top's sign-off rows come from its whole run on 6e76175 and from checks of single groups on
  later layouts; neither level has had a whole run on the present layouts, and `make signoff` has
  not run end to end (a whole run of the partition needs the machine nearly to itself: two runs
  were ended by the out-of-memory killer beside other work)
- flat timing across the hierarchy has the same setup miss and -7.1 ps of hold at a straight-wired port
- the top's `levels` check fails until a whole run of the partition ends SIGNOFF OPEN or PASS
- the mutants that survive at both levels (listed in each mutant report) have not yet each got a
  better test
- the partition's setup margin is +0.3 ps in the flow's reports (+9.4 ps in sign-off's), and its
  drop 0.478% against 0.5%, so small layout changes can undo either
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
own checks (`make own-checks`); it runs outside CI and has not yet run end to end. A whole sign-off
run of the partition took 97 minutes on 4 cores, with up to 14 GB in one process and about 30 GB in
all, and the top's took longer, so run them one at a time on an otherwise idle machine. `make handoff` collects GDS, LEF, Liberty,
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
