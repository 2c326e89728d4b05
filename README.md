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

The picture is the routed top of the CI rehearsal on commit c66ab15 (runs/ci_routed.rst), drawn by
`flow/scripts/route_picture.tcl` as `make route-figures` does: the four partitions along the south edge,
the sixteen bank SRAMs in the band above and the top's wiring in the crossbar strip between them.
The routed partition is doc/figures/mie_pc_routed.png.

## Status

This is the first full pass. Both levels are synthesized, floorplanned, scan-stitched, placed,
given clock trees, routed, filled and extracted at full size, and CI runs all of it on every landing.
`make signoff` has run end to end from a clean checkout on commit 2ac961d, whose partition layout is
the present one to the byte (runs/signoff_whole.rst).

The partition `mie_pc` is signed off: its whole run ended `SIGNOFF PASS mie_pc: 27 passed`, after
103 minutes on 4 cores. The top `mie_top` is not. It routes with no router violation but misses setup
by about 205 ps at the slow corner and hold by 14.5 ps on the straight-wired `dram_req_ready` ports. Its
whole run on 2ac961d ended without a verdict, because the machine's disk filled during the design rule
check and the report could not be written; its other checks passed or failed only where an open item
stands. The drop at the partitions that it read (10.5%) came from the partition's abstract, whose
supply pins are now cut into pieces, and sign-off's drop check then reads 1.28% and 1.89% at the top.
Every miss that sign-off or CI has shown stands in `signoff/pending` with its figure.

RTL freeze is declared at commit 31fb9cd. The outline that the partitions' 63% starting
utilization gives at that commit is 303.264 x 136.350 um (41,350 um2) for `mie_pc` and
1,262.304 x 268.380 um (338,777 um2, 4.70 : 1) for `mie_top`. Since then each RTL change has given
the report that calls for it in its commit message: the top's setup paths (runs/top_rtl_timing.rst),
the simulation checks' arming after a random start (runs/signoff_whole.rst), and the top's chains
without reset, which were taken back with the fences that came with them (runs/top_combined.rst).

The figures below come from the clean-checkout rehearsal of `bash .ci/run` on commit c66ab15
(runs/ci_routed.rst), and from sign-off's checks and the project's own checks on a copy of its build,
unless a row names another run. Later commits change only documents, the open items' texts and
pictures. Timing is at SS for setup and FF for hold, with
5% OCV, the specification's uncertainty, propagated clocks and extracted wires. Figures that rest on
the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed setup WNS | 1.41 GHz (709 ps) | `mie_pc` +0.3 ps (sign-off +9.4 ps); `mie_top` -205.1 ps, TNS -34,905 ps (sign-off -225.7 ps, 2,427 endpoints, and -6.2 ps at TT) (open) | `make route-pc`, `make route-top`; sign-off `--only slack` |
| Hold, routed, FF | 8 ps uncertainty | `mie_pc` +10.0 ps; `mie_top` -14.5 ps on the straight-wired `dram_req_ready` ports (sign-off -8.4 ps on 4 endpoints; flat timing +0.7 ps) (open) | same |
| Shift mode, routed setup | 200 MHz | `mie_pc` met; `mie_top` +126.3 ps on the 709 ps crossing bound | same |
| Router violations, unrouted nets, antennas | none | 0, 0, 0 at both levels; the top's router left 30, which one round of routing their 34 nets again cleared | same, `make route-check` |
| Design rules, LVS (sign-off) | none | partition: 0 judged markers and LVS clean in its whole run on 2ac961d; top: LVS clean, design rules not finished (the disk filled) in its whole run on 2ac961d, 0 judged markers on 6e76175 | runs/signoff_whole.rst |
| Equivalence with the RTL | proved | synthesized and routed netlists of both levels proved equal | `make equiv-pc equiv-top equiv-pc-layout equiv-top-layout` |
| Gate-level simulation (sign-off) | every bench run | 24 of 24 items at both levels, in the whole runs on 2ac961d | runs/signoff_whole.rst |
| SLVT share | at most 28% of cells | 9.31% (`mie_pc`), 0.17% (`mie_top`) of routed cells | `make slvt-share` |
| Partition starting utilization | 63% | 62.9% | `make floorplan-check` |
| Channels between partitions | at most 12 um | 11.664 um | same |
| Outline | about 5 : 1 | 4.70 : 1; the crossbar strip needed 42 um (runs/route_top_band.rst) | same |
| Signal and power layers | M1-M6 partition, M1-M7 top, M8-M9 power | as specified | same |
| Static IR drop | 3% (2.5% top, 0.5% partition) | partition 0.454% VDD, 0.478% VSS (whole run on 2ac961d); top 1.28% VDD and 1.89% VSS at the band's SRAMs and clock buffers, with the partitions' supply pins cut into pieces in their abstract | runs/top_drop.rst, sign-off `--only power,ir` |
| Slew | 320 ps at SS | `mie_pc` none over (worst 264.2 ps); `mie_top` none over | sign-off `--only electrical` |
| Partition size | about 70,000 cells (estimate) | 108,237 at synthesis with `HASH_LANES` = 1, 146,114 routed | `make route-pc` |
| Top size, own cells | about 30,000 (estimate) | 58,409 at synthesis, 100,370 routed | `make route-top` |
| SRAMs, no 2048x39 | 52 | 52; a netlist naming the 2048x39 fails to link | `make check-setup` |
| Sector rate (cycles per sector x hash lanes) | at most 4 | 3.9966 x 1 | bench, `+test=workload` |
| Uncontended counter hit | at most 7 cycles | 7, the longest of 3,188 uncontended hits | all 12 bench runs, `make counter-latency` |
| Testbench | every run passes | 12 of 12 at both levels | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | both levels pass: `mie_pc` 27 of 30 and 18 of 20, `mie_top` 26 of 30 and 18 of 20; every survivor classed in runs/mutant_survivors.rst | `make mutants-pc`, `make mutants-top` |
| Coverage | 90% of lines and branches | `mie_pc` 99.65% and 99.46%, `mie_top` 99.41% and 98.56% | `make coverage-pc`, `make coverage-top` |
| No control output unknown after reset | four-state simulation | every watched control output known for 400 cycles after reset: 22 at `mie_pc`, 90 at `mie_top`, on the routed netlists of c66ab15 | `make four-state` |
| Flat timing across the hierarchy | met | setup -204.8 ps (functional, TNS -48,174 ps, 2,661 endpoints) and +126.3 ps (shift), hold +0.7 ps in both modes; the worst path runs from u_pc0's `ctr_req_valid` into `u_logic.g_port[0].u_port.outstanding` (open) | `make flat-timing` |
| Scan chains | 8 a partition, one a clock domain at the top | 8 of 3,567 flops; 16,248 and 864 at the top; every chain shifted in and out on the routed netlists | `make scan-shift` |
| Whole sign-off | SIGNOFF PASS | `mie_pc`: SIGNOFF PASS (27 passed) on 2ac961d, whose partition is the present one to the byte; `mie_top`: no verdict on 2ac961d (the disk filled in its design rule check), with its other misses listed | runs/signoff_whole.rst, `make signoff` |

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
- the partition's whole sign-off run, SIGNOFF PASS from `make signoff` on a clean checkout
- the top's drop, within its share once the partition's abstract gives its supply pins in pieces

Open (each is listed in `signoff/pending` with its figure):

- the top's setup timing, about 205 ps short on the routed layout (TNS -34.9 ns). Most failing
  registers lose their time on wire: in the router's report of failing paths, 218 of 268 would meet
  the clock with its best wires, since long wires run at about 1.3 ns a millimetre on chains of small
  repeaters, and near and far sinks share one buffer tree (runs/top_combined.rst). The largest
  shares are the partitions' request pins into the ports' counts and the banks' lookup queues, and
  the key chain
- the top's hold on the straight-wired `dram_req_ready` ports (-14.5 ps at FF), which flat timing
  reads as met (+0.7 ps), so the partition's timing view is the pessimistic side
- the top's whole run on the present layout: the one on 2ac961d lost its design rule check and its
  report to a full disk, so the top has no verdict; the drop it read there came from the partition's
  old abstract
- flat timing across the hierarchy has the same setup miss
- the partition's straight-port margins, which took the top's straight ports from -33.7 ns to -1.1 ns,
  broke the partition's drop limit (0.548% VSS) and were taken back (runs/top_port_paths.rst)
- the drop reading at the partitions is optimistic near their south edge, since the analysis ties a
  block's pin pieces to one terminal (runs/top_drop.rst)
- one partition survivor of the mutant check changes only timing, and one top survivor needs a page
  beyond the bench's reach (runs/mutant_survivors.rst)
- the partition's setup margin is +0.3 ps in the flow's reports (+9.4 ps in sign-off's), and its
  drop 0.478% against 0.5%, so small layout changes can undo either
- the partition is about one and a half times its cell estimate and near the capacity of one whole
  sign-off run on this machine
- with four hash lanes the partition would miss the sector rate
- CI took 3,116 s on the last rehearsal, beside sign-off checks on the same machine, against an aim
  of 30 minutes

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
own checks (`make own-checks`); it runs outside CI. From a clean checkout on 2ac961d the rebuild took
about 24 minutes, the partition's whole run 103 minutes and the top's 99 minutes, on 4 cores each.
A whole run needs up to about 30 GB and tens of GB of disk: the top's run on 2ac961d stopped its design
rule check when the disk filled beside other work. Run one level at a time on an otherwise idle
machine with room on its disk. `make handoff` collects GDS, LEF, Liberty,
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
