# Denovo-MIE

Denovo-MIE is the integrity engine that sits between a GPU's memory controller front end and its
DRAM scheduler for four HBM3E pseudo-channels. Every 64-byte line carries a 56-bit Carter-Wegman
MAC and an 8-bit key slot in the 64 side-band bits that ECC would otherwise use. A line's version is
a 32-bit page counter plus a 4-bit line delta, so no line is ever signed twice under one version.

The block is built in ASAP7 for 1.41 GHz on a memory release that withdraws the 2048x39 SRAM. The
top `mie_top` holds four identical hardened partitions `mie_pc`, one per pseudo-channel, with the
counter banks, the crossbar, rebase control and an AHB-Lite key and configuration port. Its 52 SRAMs
(9 in each partition, 16 at the top) include no 2048x39: the counter banks are rebuilt on 256x256
and 256x64 shapes with the same entries and check bits.

![Routed top: four partitions along the south edge, counter banks in the band above](doc/figures/mie_top_routed.png)

The routed top of main, drawn by `make route-figures` from the build of 052e6e8 (top DEF cfd26e8a;
the release layouts are drawn in tag `v1.0`). The routed partition is doc/figures/mie_pc_routed.png.

## State of main

Main holds three mends to the RTL of release 1.0, each with a testbench case that fails without it
(run records *Held front-end returns and a cut KEY_LOAD* and *A transfer taken while the AHB-Lite
slave is in reset*):

- A front end that holds `fe_rsp_ready` at 0 no longer holds up the other partitions. A checked line
  read that it does not take moves from the return buffer into its entry's staging rows, so the top's
  counter fills and the rebase agent's reads behind it go on. Before, every lookup in that
  partition's bank and every rebase of a page that it read waited on its front end.
- A fabric reset that cuts a KEY_LOAD no longer loads slot 0 with all-zero keys. The staged words
  stay still until the slave's wait after the reset ends, so a cut load lands the words staged for it
  or nothing.
- A transfer whose address phase the bus completes while the AHB-Lite slave is in reset, on another
  slave's ready, now ends with ERROR and has no effect. Before, it ended OKAY without effect once the
  slave left reset, so a KEY_SLOT write was lost and the KEY_LOAD after it loaded slot 0.

The top's ECO stage now clocks earlier the registers whose paths short of setup end on a partition's
pins (the key copies of partitions 0 and 3), on one buffer for each net of the tree that they take,
and its slew split and routed report read the test ports' trees with their case analysis lifted,
which put two partitions' `scan_en` pins behind a buffer of their own (run record *Key copies and
scan_en trees at the top*). The partition's counter-request outputs have 71% of the period, and the
top's row of counter banks is centred 90 um west of the die's middle, on the partitions' request pins
(run record *Counter requests across the top*).

Figures for the layouts of main come from the build of 052e6e8 (`make route-pc abstract-pc` and
`make route-top` with `THREADS=8`, then GDS and hand-off; partition DEF 3a64ca02, top DEF cfd26e8a,
each the same to the byte as in a second build in a worktree). The partition's stages were built at
7522f99 and not run again in that build once the ECO scripts changed, since the partition sources
none of the new steps (their stamps were renewed); its whole flow, rerun in the worktree with a first
form of those scripts, wrote the same DEF.

The partition is signed off: its whole sign-off run on that build (`make signoff-pc THREADS=8`, 125
minutes on 4 cores beside the layout runs) ended SIGNOFF PASS with 28 checks passed: setup +11.5 ps
at SS and hold +4.9 ps, drop 0.428% VDD and 0.612% VSS, 108.9 mW, design rules, LVS, equivalence,
24 of 24 gate-level items, coverage and mutants, the same figures as its run on 893e187.

The top: its routed report reads +4.3 ps of setup at SS and +6.6 ps of hold at FF, shift setup
+147.2 ps, with no router violation and no pin over a limit, the test ports' trees included. Its
whole sign-off run on the build of 052e6e8 (`make signoff-top THREADS=8`, 168 minutes on 4 cores,
with the partition's run above) ended SIGNOFF OPEN with 27 checks passed and only the two 'tool:'
items open (`parasitics`, and `port_buffers` in `electrical`, on the 4,768 abutted ports, as at
release 1.0): setup +0.29 ps at SS and hold +8.1 ps at FF over 87,508 timed endpoints, no pin over
a slew limit, design rules (686 of 3,429 windows), LVS, equivalence, the bench (16 of 16), 24 of 24
gate-level items, mutants (26 of 30, 19 of 20 in control), coverage (99.45% of lines, 98.69% of
branches), drop 1.41% VDD and 1.88% VSS, 609.1 mW. Its figures are in runs/signoff.csv. The top is
therefore not signed off while the two 'tool:' items stand, and its setup margin in sign-off is
0.29 ps.

Of the project's own checks (`make own-checks THREADS=4` on the same layouts, in the worktree), flat
timing across the hierarchy (setup +4.3 ps, hold +0.3 ps), the four-state check, the SLVT share
(10.70% in the partition, 14.23% at the top), the final floorplan checks and the counter latency
pass. The hand-off views check fails on 10 arcs over its 3 ps bound: the partition's
`rebase_cmd_old[13]` setup arcs at its highest slew point (6.23 to 6.29 ps optimistic at both
corners) and the top's `scan_in[19]` and `scan_in[27]` hold arcs at SS (3.07 to 3.53 ps). Those
partition pins have 309 to 381 ps of setup at the top and the scan inputs about 300 ps of hold, so
no path turns on them; why the view writer's arc there is short of flat timing was not traced.

| Target | Specification | Main, build of 052e6e8 | From |
|---|---|---|---|
| Core clock, setup | 1.41 GHz (709 ps) at SS | `mie_pc` +11.5 ps, `mie_top` +0.29 ps | sign-off `slack` |
| Hold | met at FF, 8 ps uncertainty | `mie_pc` +4.9 ps, `mie_top` +8.1 ps | sign-off `slack` |
| Shift mode | 200 MHz | met at both levels; flat timing setup +147.2 ps, hold +0.3 ps | sign-off `slack`, `make flat-timing` |
| Flat timing across the hierarchy | met | setup +4.3 ps, hold +0.3 ps | `make flat-timing` |
| Design rules, LVS | none | pass at both levels (87 of 434 windows in the partition, 686 of 3,429 at the top) | sign-off `drc`, `lvs` |
| Static IR drop | 3% (2.2% top, 0.8% partition) | `mie_pc` 0.428% VDD, 0.612% VSS, `mie_top` 1.41% VDD, 1.88% VSS | sign-off `ir` |
| Slew | 320 ps at SS, and each partition pin's own limit | none over at either level | sign-off `electrical` |
| SLVT share | at most 28% of cells | 10.70% (`mie_pc`), 14.23% (`mie_top`) | `make slvt-share` |
| Sector rate | at most 4 cycles per sector x hash lanes | 3.9966 x 1 | sign-off `bench` |
| Uncontended counter hit | at most 7 cycles | 7, the longest of 3,468 uncontended hits over the 12 bench runs | `make counter-latency` |
| Testbench, gate level | every run passes | 15 of 15 bench items in the partition, 16 of 16 at the top, 24 of 24 gate-level items at each level | sign-off `bench`, `gatesim` |
| Mutants, coverage | 85% of 30 (70% of 20 in control); 90% of lines and branches | pass at both levels | sign-off `mutants`, `coverage` |
| Equivalence with the RTL | proved | proved at both levels | sign-off `equiv` |
| Hand-off views against the layouts | no arc more optimistic than flat timing by over 3 ps | fails on 10 arcs, up to 6.29 ps (above) | `make check-views` |
| Power at SS on the workload | | `mie_pc` 108.9 mW, `mie_top` 609.1 mW with the partitions | sign-off `power` |
| Whole sign-off | SIGNOFF PASS | `mie_pc`: SIGNOFF PASS, 28 passed; `mie_top`: SIGNOFF OPEN, 27 passed, open only the two 'tool:' items | runs above |

Figures that rest on the SRAMs' typical-only views are estimates. The targets table under Release 1.0
below is that release's and describes tag `v1.0`, not main.

## Release 1.0

Release 1.0 (tag `v1.0`) is the design as built and judged by the release run, `make signoff
THREADS=8` in a clean checkout of commit 0504fdd, which ended with both levels passing or open with
their misses listed and every own check passing (run record *Release 1.0*). doc/release.rst lists
its contents and what stays open. The partition is signed off. The top is not: its sign-off is open
on the two items whose reason starts with 'tool:', for which the project's flat timing stands in.
`signoff run --release` has not been run at either level: the release run took 279 minutes, and
the two whole runs under the release bars were left for a later run on the same build. The
figures below are the release run's.

| Target | Specification | Release run | From |
|---|---|---|---|
| Core clock, setup | 1.41 GHz (709 ps) at SS | `mie_pc` +18.6 ps, `mie_top` +2.5 ps | sign-off `slack` |
| Hold | met at FF, 8 ps uncertainty | `mie_pc` +4.5 ps, `mie_top` +3.7 ps | sign-off `slack` |
| Shift mode | 200 MHz | met at both levels; flat timing setup +92.2 ps, hold +0.6 ps | sign-off `slack`, `make flat-timing` |
| Flat timing across the hierarchy | met | setup +1.2 ps, hold +0.6 ps | `make flat-timing` |
| Design rules, LVS | none | pass at both levels (the top's deck on 686 of its 3,429 windows, as it samples them); antennas not judged, since the kit has no antenna rules | sign-off `drc`, `lvs`, `antenna` |
| Static IR drop | 3% (2.2% top, 0.8% partition) | `mie_pc` 0.544% VDD, 0.460% VSS, `mie_top` 1.276% VDD, 1.843% VSS | sign-off `ir` |
| Slew | 320 ps at SS | none over at either level | sign-off `electrical` |
| SLVT share | at most 28% of cells | 10.81% (`mie_pc`), 21.66% (`mie_top`) | `make slvt-share` |
| Outline | about 5 : 1, at most the outline at RTL freeze | 4.70 : 1; 41,209 um2 (goal 41,351) and 338,089 um2 (goal 338,778) | sign-off `goals` |
| SRAMs, no 2048x39 | 52 | 52, of the 256x64, 256x34, 64x256 and 256x256 shapes; a netlist naming the 2048x39 fails to link (in CI) | sign-off `macros`, `make check-setup` |
| Sector rate | at most 4 cycles per sector x hash lanes | 3.9966 x 1 | sign-off `bench`, workload test |
| Uncontended counter hit | at most 7 cycles | 7, the longest of 3,188 uncontended hits over the 12 bench runs | `make counter-latency` |
| Testbench, gate level | every run passes | every bench run at both levels on the RTL (15 of 15 items in the partition, 16 of 16 at the top), and 24 of 24 gate-level items at each level | sign-off `bench`, `gatesim` |
| Mutants, coverage | 85% of 30 (70% of 20 in control); 90% of lines and branches | pass at both levels | sign-off `mutants`, `coverage` |
| Equivalence with the RTL | proved | proved at both levels | sign-off `equiv` |
| Hand-off views against the layouts | no arc more optimistic than flat timing | both abstracts match their GDS (4,768 south-edge pins in order, 86 AHB-Lite pins north); every arc within 1.4 ps of flat timing (most optimistic -1.36 ps at the top, -1.02 ps in the partition); the top's resets get no arc, and the integration notes give their bounds | `make check-views` |
| Power at SS on the workload | | `mie_pc` 108.5 mW, `mie_top` 609.0 mW with the partitions | sign-off `power` |
| Whole sign-off | SIGNOFF PASS | `mie_pc`: SIGNOFF PASS, 28 passed; `mie_top`: SIGNOFF OPEN, 27 passed, open only the two 'tool:' items | run record *Release 1.0* |

Figures that rest on the SRAMs' typical-only views are estimates.

Closed at release 1.0:

- both levels from RTL to GDS at full size: synthesis, scan, floorplan, power grid, placement,
  clock trees, routing, fill and a scripted ECO stage on the routed layout
- the partition's sign-off, SIGNOFF PASS
- every check of the top's sign-off but the two 'tool:' items, among them timing at every corner and
  in both modes, design rules, LVS and drop
- the technology set-up that removes the 2048x39 views, with its failing link test
- the hand-off views of both levels (`make handoff`) with their check against the layouts, and the
  integration notes (doc/integration.rst)
- the project's own checks (scripts/README.rst), each with a test that feeds it a bad input

Open on main, beside the items of release 1.0 below:

- the hand-off views check (10 arcs of the two levels' views up to 6.29 ps more optimistic than flat
  timing, above)
- the top's setup margin in sign-off is thin (+0.29 ps), and flat timing's hold margin is +0.3 ps
- the integration notes (doc/integration.rst and its tables in doc/tables) give release 1.0's figures
  and name its build; they were not written again from main's layouts
- the top's mutant sample left 4 survivors of 30 (in the banks' victim tag, the AHB-Lite slave's
  settle count, a partition's victim choice and rebase control's command copy), for which no test was added; earlier survivors on the mended RTL were
  equivalent or out of the bench's reach (run record *Held front-end returns and a cut KEY_LOAD*)

Open at release 1.0:

- the two 'tool:' items of the top's sign-off: sign-off reads the 4,768 abutted south-edge ports as
  unrouted (`parasitics`) and as meeting logic without a buffer (`electrical`, `port_buffers`),
  since the partitions' own pins are the top's ports. Flat timing across the hierarchy stands in and
  passes. Under the release bars they would fail the top's release run
- the top's margins are thin (sign-off setup +2.5 ps, flat timing +1.2 ps), and the
  flow's hold margin at the top, +1.8 ps, misses the +3 ps aim
- the top's placement estimate reads -234.1 ps with ideal clocks, against met after routing
- the counter requests cross the die in one cycle, and their two ends share only the first buffers
  of the clock tree; a trunk was tried and not kept
- the hold padding on nets that other paths share, and the banks' own paths, were not reworked
- the partition's routed repair rounds time their own extraction, which leaves clock wires out
- with four hash lanes the partition would miss the sector rate; the block is built with one
- one partition mutant survivor changes only timing, and one top survivor needs a page beyond the
  bench's reach (run record *Mutant survivors of both levels*)
- `signoff run --release` at each level, which the release asks for, has not been run; the top's
  cannot pass while the two 'tool:' items stand
- sign-off judged nothing (N/A) in these checks: antenna (the kit has no antenna rules), frozen
  (nothing is frozen), rebuilt (no committed view is compared), faults (no fault of the project's
  own is listed), record (the run wrote the figures), and levels in the partition (it holds no
  hardened block). Its design rule deck samples 87 of the partition's 434 windows and 686 of the
  top's 3,429, and part of the top's RTL comparison rests on random cycles, not on a proof

The history of earlier runs, with the status that this README gave before the release, is in runs/.

## Running it

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs what it uses and runs `make ci` in two lanes side by side. The function lane runs
sign-off's lock, design and bench checks at both levels, the unit benches, the reference model's
self-test, coverage and mutants. The layout lane builds both levels to the routed, repaired layout,
checks the routed reports against the open items, proves the synthesized and routed netlists equal
to the RTL, runs early sign-off on each placed layout, the floorplan, scan and shift checks, and the
tests of the project's own checks. `make ci` runs every step, then fails with the list of failed
steps.

`make signoff THREADS=8` rebuilds both levels to GDS with their hand-off views, runs sign-off at
each level, the partition first, and then the project's own checks (`make own-checks`). It runs
outside CI, in 279 minutes on this machine, and a whole run of one level needs up to about
30 GB. `make signoff-pc signoff-top SIGNOFF_BARS=--release SIGNOFF_OUT=DIR` is meant to apply the release
bars on the same build, and has not been run yet. Give every make call the thread count of CI's layout lane (8), since the
synthesis stamps hold it, and never run a make target in the build of a running sign-off. `make
handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of both levels with a manifest that names
the commit. Build output goes to `build/`.

Needed tools: the machine's `signoff` command, which is the project's sign-off; the team's
synthesis, place-and-route, simulation and equivalence tools, named with their versions and steps in
tools/README.rst; and OpenROAD, KLayout, Yosys, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make model` runs the protocol models and installs rumur where
it is missing.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, `lib/` wrappers (SRAMs, clock gate, synchronizers), `crypto/`, `pc/`, `top/` |
| `tb/` | the top-level testbench `mie_tb` |
| `model/` | reference model, Murphi protocol models |
| `models/` | simulation models of the SRAM shapes and the clock-gate cell |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, release note |
| `flow/` | technology set-up, constraints by mode, layout scripts by stage, GDS merge and hand-off |
| `tools/` | everything that names the team's tools: make include, synthesis script, hooks, log excerpts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | project checks: floorplan, scan shift, flat timing, four-state, SLVT share, counter-hit latency, views |
| `tests/` | unit benches, the project's test inputs (`cases/`) and inputs taken from elsewhere (`fixtures/`) |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off figures |
