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

The picture is the routed top of the CI rehearsal on commit 7410435 (run record *CI with routing at
both levels*), drawn by `flow/scripts/route_picture.tcl` as `make route-figures` does: the four
partitions along the south edge, the sixteen bank SRAMs in the band above and the top's wiring in the
crossbar strip between them. The routed partition is doc/figures/mie_pc_routed.png.

## Status

This is the first full pass. Both levels are synthesized, floorplanned, scan-stitched, placed,
given clock trees, routed, filled and extracted at full size, and CI runs all of it on every landing.

The partition `mie_pc` is signed off: its whole run, from `make signoff` on a clean checkout of
2ac961d, ended `SIGNOFF PASS mie_pc: 27 passed` after 103 minutes on 4 cores, and the present
partition is that one to the byte (its DEF, netlist and GDS hash alike). The top `mie_top` is not
signed off. It routes with no router violation and misses setup by 29.6 ps at the slow corner in
sign-off's slack check (44.3 ps in the flow's own reports, on straight-wired outputs that sign-off
reads as met) and hold by 4.4 ps. Its whole run on the present layout (`make signoff-top` in the
build of the CI rehearsal on 7410435, 167 minutes on 4 cores) ended `SIGNOFF OPEN mie_top (not
signed off): 26 passed; open: parasitics, slack, electrical`, design rules and LVS passing (run
record *Whole sign-off of both levels*). Every miss that sign-off or CI has shown stands in
`signoff/pending` with its figure.

The top's setup went from -225.7 ps (2,427 endpoints, 59.2 ns) to -37.8 ps (488 endpoints, 4.1 ns)
in sign-off's check with its timed placement and a tree of SLVT buffers (run record *Timed placement
of the top*), and then to -29.6 ps (696 endpoints, 6.5 ns), within the -35 ps goal, once the global
route stage clocks the registers and SRAMs at the ends of the worst paths apart (run record *Clock
skew on purpose at the top*). The banks' tag SRAMs had been hung on the tree beside registers of
another branch, while their inputs had up to 160 ps in hand; they and the registers around them are
now clocked earlier or later by half the difference between their input and output slacks.

RTL freeze is declared at commit 31fb9cd. The outline that the partitions' 63% starting
utilization gives at that commit is 303.264 x 136.350 um (41,350 um2) for `mie_pc` and
1,262.304 x 268.380 um (338,777 um2, 4.70 : 1) for `mie_top`. Since then each RTL change has given
the report that calls for it in its commit message: the top's setup paths (run record *Top setup
paths in RTL*), the simulation checks' arming after a random start (run record *Whole sign-off of
both levels*), and the top's chains without reset, which were taken back with the fences that came
with them (run record *Combining the top's timing changes*).

The figures below come from the clean-checkout rehearsal of `bash .ci/run` on commit 7410435 (run
record *CI with routing at both levels*, sixteenth rehearsal), and from the project's own checks
and sign-off's whole run of the top in its build (run record *Whole sign-off of both levels*),
unless a row names another run. Later commits change only documents, the open items' texts and
pictures. Timing is at SS for setup and FF for hold, with 5% OCV, the specification's uncertainty,
propagated clocks and extracted wires. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed setup WNS | 1.41 GHz (709 ps) | `mie_pc` +0.4 ps (sign-off +9.4 ps); `mie_top` -44.3 ps, TNS -6,305 ps, on straight-wired outputs that sign-off reads as met (sign-off -29.6 ps, 696 endpoints, 6.5 ns; TT met) (open) | `make route-pc`, `make route-top`; sign-off's `slack` |
| Placed setup WNS (estimated wires, ideal clocks) | within about 5% (-35 ps) | `mie_top` -173.4 ps after placement's repair, on the platform's one wire value for every layer (-268.4 ps before the timed placement); `mie_pc` -3.9 ps (top open) | the placement stage's log |
| Hold, routed, FF | 8 ps uncertainty | `mie_pc` +10.0 ps; `mie_top` -3.5 ps (sign-off -4.4 ps on 3 endpoints: a bank's `fsm_way` into a counter SRAM's write data and two straight-wired `dram_req_ready` ports; flat timing -3.4 ps on the former alone) (open) | same |
| Shift mode, routed setup | 200 MHz | `mie_pc` met; `mie_top` +115.0 ps on the 709 ps crossing bound | same |
| Router violations, unrouted nets, antennas | none | 0, 0, 0 at both levels | same, `make route-check` |
| Design rules, LVS (sign-off) | none | partition: 0 judged markers and LVS clean in its whole run on 2ac961d; top: design rules (686 of 3,429 windows, as the deck samples them) and LVS pass in its whole run on 7410435 | run record *Whole sign-off of both levels* |
| Equivalence with the RTL | proved | synthesized and routed netlists of both levels proved equal | `make equiv-pc equiv-top equiv-pc-layout equiv-top-layout` |
| Gate-level simulation (sign-off) | every bench run | 24 of 24 items at both levels: the partition in its whole run on 2ac961d, the top in its whole run on 7410435 | run record *Whole sign-off of both levels* |
| SLVT share | at most 28% of cells | 9.31% (`mie_pc`), 17.53% (`mie_top`) of routed logic cells | `make slvt-share` |
| Partition starting utilization | 63% | 62.9% | `make floorplan-check` |
| Channels between partitions | at most 12 um | 11.664 um | same |
| Outline | about 5 : 1 | 4.70 : 1; the crossbar strip needed 42 um (run record *Top routed in a taller band*) | same |
| Signal and power layers | M1-M6 partition, M1-M7 top, M8-M9 power | as specified | same |
| Static IR drop | 3% (2.2% top, 0.8% partition; 2.5% and 0.5% until the limits of 2026-12-27) | partition 0.454% VDD, 0.478% VSS (whole run on 2ac961d); top 1.29% VDD and 1.91% VSS in its whole run on 7410435, with the partitions' supply pins cut into pieces in their abstract | run record *Top drop at the partitions* |
| Slew | 320 ps at SS | `mie_pc` none over (worst 264.2 ps); `mie_top` none over (whole run on 7410435) | sign-off `electrical` |
| Partition size | about 70,000 cells (estimate) | 108,237 at synthesis with `HASH_LANES` = 1, 146,114 routed | `make route-pc` |
| Top size, own cells | about 30,000 (estimate) | 58,409 at synthesis, 109,190 routed | `make route-top` |
| SRAMs, no 2048x39 | 52 | 52; a netlist naming the 2048x39 fails to link | `make check-setup` |
| Sector rate (cycles per sector x hash lanes) | at most 4 | 3.9966 x 1 | bench, `+test=workload` |
| Uncontended counter hit | at most 7 cycles | 7, the longest of 3,188 uncontended hits | all 12 bench runs, `make counter-latency` |
| Testbench | every run passes | 12 of 12 at both levels | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | both levels pass: `mie_pc` 27 of 30 and 18 of 20, `mie_top` 26 of 30 and 18 of 20; every survivor classed in the run record *Mutant survivors of both levels* | `make mutants-pc`, `make mutants-top` |
| Coverage | 90% of lines and branches | `mie_pc` 99.65% and 99.46%, `mie_top` 99.41% and 98.56% | `make coverage-pc`, `make coverage-top` |
| No control output unknown after reset | four-state simulation | every watched control output known for 400 cycles after reset: 22 at `mie_pc`, 90 at `mie_top`, on the routed netlists of 7410435 | `make four-state` |
| Flat timing across the hierarchy | met | setup -38.3 ps (functional, TNS -15,626 ps, 1,401 endpoints) and +115.0 ps (shift), hold -3.4 ps on one endpoint in both modes; the worst setup path runs from `u_pc1`'s egress into the straight-wired output `dram1_req_addr[20]` (open) | `make flat-timing` |
| Scan chains | 8 a partition, one a clock domain at the top | 8 of 3,567 flops; 16,248 and 864 at the top; every chain shifted in and out on the routed netlists | `make scan-shift` |
| Whole sign-off | SIGNOFF PASS | `mie_pc`: SIGNOFF PASS (27 passed) on 2ac961d, whose partition is the present one to the byte; `mie_top`: SIGNOFF OPEN (26 passed; parasitics, slack and electrical open, each as listed) on 7410435 | run record *Whole sign-off of both levels*, `make signoff` |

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

Open (the misses that sign-off or CI shows are listed in `signoff/pending` with their figures):

- the top's setup timing, 29.6 ps short in sign-off's check (TNS 6.5 ns on 696 endpoints) and
  44.3 ps in the flow's reports, whose worst paths are straight-wired outputs that sign-off reads as
  met. Sign-off's worst paths are the partitions' counter requests into the banks' queues (-29.6 ps),
  which cross the die from a partition's pin in one cycle and share only the tree's root with the
  partition's clock, a bank's `cap_row` into `meta_req_data` (-25.1 ps) and the straight-wired
  inputs into the partitions (-22.3 ps, most of the endpoints). Each setting was routed once, and
  paths moved by 20 to 40 ps between routes of nearby settings (run records *Timed placement of the
  top* and *Clock skew on purpose at the top*). The routed top is within the -35 ps goal in
  sign-off's check, but not on the placement's estimate (-173.4 ps) nor in flat timing (-38.3 ps)
- the top's hold (-4.4 ps in sign-off): a bank's `fsm_way`, which the skew step clocks earlier, into
  a counter SRAM's write data, and the straight-wired `dram_req_ready` ports of two partitions, whose
  hold rests on the partition's timing view
- the straight-wired ports: their inputs' and outputs' setup slacks add up to about +15 ps at each
  partition in sign-off, but their inputs' setup and hold do not, so no partition clock lag passes
  both (at `u_pc1` the inputs miss setup by 1.3 ps and hold by 3.6 ps)
- flat timing across the hierarchy misses setup by 38.3 ps, on a straight-wired output that
  sign-off's own check reads as met, and hold by 3.4 ps
- the partition is placed without timing aims, as in its signed-off layout (the same option as the
  top had); one trial of a timed placement read -0.1 ps of setup in the flow against +0.4 ps
- the partition's straight-port margins, which took the top's straight ports from -33.7 ns to -1.1 ns,
  broke the partition's drop limit (0.548% VSS) and were taken back (run record *Straight-wired
  ports at the top*)
- the drop reading at the partitions is optimistic near their south edge, since the analysis ties a
  block's pin pieces to one terminal (run record *Top drop at the partitions*)
- one partition survivor of the mutant check changes only timing, and one top survivor needs a page
  beyond the bench's reach (run record *Mutant survivors of both levels*)
- the partition's setup margin is +0.4 ps in the flow's reports (+9.4 ps in sign-off's), and its
  drop 0.478% against 0.8% (0.5% before the split moved)
- the partition is about one and a half times its cell estimate and near the capacity of one whole
  sign-off run on this machine
- with four hash lanes the partition would miss the sector rate
- CI took 2,500 s on the last rehearsal, with other runs beside it on the machine, and 1,792 s on
  32c91c0 alone, against an aim of 30 minutes; its mutant checks take about 10 minutes each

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
about 24 minutes, the partition's whole run 103 minutes and the top's 99 minutes, on 4 cores each. On
7410435 the top's whole run (`make signoff-top`, after `make signoff-build THREADS=8` in a CI
rehearsal's build, with the partition's report of its run on 2ac961d in `build/signoff/mie_pc`) took
167 minutes, and its design rule check ended last. Give `make signoff-build` the thread count of CI's
layout lane (8), since the synthesis stamps hold it and another count synthesizes again. A whole run needs up to about 30 GB and tens of GB of disk: the
top's run on 2ac961d stopped its design rule check when the disk filled beside other work. Run one
level at a time on an otherwise idle machine with room on its disk. `make handoff` collects GDS,
LEF, Liberty, netlist, SPEF and SDC of both levels. `make model` runs the protocol models. Build
output goes to `build/`.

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
