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

![Placed top: four partitions along the south edge, counter banks in the band above](doc/figures/mie_top_placed.png)

The picture is the placed top of the clean-checkout CI run on commit 0b3f18a, drawn by
`flow/scripts/picture.tcl` and reduced as `make figures` does: cell density over the die, with the
four partitions (red) along the south edge and the sixteen bank SRAMs (orange) in the band above.
The picture of the partition from the same run is doc/figures/mie_pc_placed.png.

## Status

This is the trial netlist stage. Both levels are built at full size from the RTL, synthesized,
floorplanned, scan-stitched and placed on their designed floorplans, and CI runs all of it. Neither
level is routed, and neither meets the placed timing goal yet, so nothing is signed off.

The figures below come from one clean-checkout run of `make ci` on commit 0b3f18a (8 threads,
34 minutes on a shared machine), whose design, flow and testbench equal this commit's, and the coverage figures from
the run recorded in runs/coverage_first.rst. Placed timing is before the clock tree, at SS
with 5% OCV and the specification's uncertainty. Figures that rest on the SRAMs' typical-only views
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed setup WNS (stage goal -35 ps) | 1.41 GHz (709 ps) | `mie_pc` -11.2 ps (-96.3 ps with global-route wires); `mie_top` -435.7 ps (-577.4 ps) | `make place-pc`, `make place-top` |
| Hold before the clock tree, FF | 8 ps uncertainty | `mie_pc` -6.8 ps, `mie_top` +1.6 ps | same |
| Fabric clock, shift mode, uncertainty, derates, port budgets | 700 MHz; 200 MHz; 21/8 ps; 5%, 10% on SRAMs; 285, 320, 715 ps | early sign-off passes lock, placement, sdc, constrained and exceptions on both placed DEFs | `make early-pc`, `make early-top` |
| SLVT share | at most 28% of cells | 8.9% (`mie_pc`), 0.5% (`mie_top`) of placed cells | `make floorplan-check` |
| Partition starting utilization | 63% | 63.0% (71% after placement) | same |
| Channels between partitions | at most 12 um | 11.664 um; die 1,255.8 x 251.1 um, partition 299.8 x 135.0 um | same |
| Signal and power layers | M1-M6 partition, M1-M7 top, M8-M9 power | as specified | same |
| Static IR drop | 3% (2.5% top, 0.5% partition) | not run: no routed layout yet | none |
| Partition size | about 70,000 cells (estimate) | 104,473 cells at synthesis with `HASH_LANES` = 1, 117,312 placed | `make synth-pc`, `make place-pc` |
| Top size, own cells | about 30,000 (estimate) | 51,629 at synthesis, 86,725 placed | `make synth-top`, `make place-top` |
| SRAMs, no 2048x39 | 52 | 52; a netlist naming the 2048x39 fails to link | `make check-setup` |
| Sector rate (cycles per sector x hash lanes) | at most 4 | 3.9952 x 1 | bench, `+test=workload` |
| Uncontended counter hit | at most 7 cycles | 7 (an RTL assertion; 600 of 603 hits at 7, three at 6) | all 12 bench runs, scripts/counter_latency.py |
| Testbench | every run passes | 12 of 12 at both levels | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | `mie_pc` passes; `mie_top` 24 of 30 caught, 26 needed (open) | `make mutants-pc`, `make mutants-top` |
| Coverage | 90% of lines and branches | top 99.5% and 98.3%, partition 99.6% and 99.1% (not yet in CI) | `signoff run --only coverage`, runs/coverage_first.rst |
| Equivalence of the synthesized netlists | proved | both levels proved equal to the RTL | `make equiv-pc`, `make equiv-top` |


Closed so far:

- specification, interface, integration notes and the review table in `doc/`
- both protocol models (`make model`, outside CI; model/murphi/README.rst)
- the reference model and the PRINCE vectors (`python3 model/mie_ref.py selftest`)
- the full RTL of both levels and the self-checking testbench (12 runs, all passing at both levels)
- the technology set-up without the 2048x39 views, with its failing link test
- constraints by mode, synthesis, floorplan, power grid, scan, placement and the partition's views
- equivalence of both synthesized netlists with the RTL
- the floorplan and scan check, and the scan shift simulation, each with its bad-input test

Open (each is listed in signoff/pending or tb/pending where the sign-off command judges it):

- placed timing: the top misses by about 436 ps, mostly on the crossbar's long wires and rebase
  control; the partition meets the stage goal at placement but reads -96 ps with global-route wires
  (runs/README.rst has the paths)
- the top's mutant check, 24 of 30 caught against 26 needed (signoff/pending); survivors at both levels still need
  sharper testbench checks
- size: the partition is about one and a half times its estimate and near the 110,000 cells that one
  whole sign-off run fits on this machine; the top is about 52,000 cells of its own
- clock trees, routing, GDS, power, IR drop, DRC and LVS, gate-level simulation and the whole
  sign-off run are the next stage; nothing here has been routed
- CI took 34 minutes on 8 threads in the last run against an aim of 30; the two mutant checks take 14 of them
- with four hash lanes the partition would miss the sector rate (about 1.02 cycles a sector)
- the mutant check's Verilog, written back by Yosys, uses negative-base part selects that the
  simulator reads wrongly; the RTL avoids variable-index part-select writes for that reason, and any
  new one breaks the check again

## Running it

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It installs what it uses and runs `make ci`: the sign-off command's lock, design and bench checks
at both levels, the unit benches, the reference model's self-test, the link test of the technology
set-up, synthesis, floorplan, grid, scan and placement of the partition and then the top, the
equivalence proofs, early sign-off on each placed DEF, the floorplan and scan checks with their own
tests, and the mutant check at both levels. `make ci` runs every step, then fails with the list of
failed steps. `make model` runs the protocol models. Build output goes to `build/`.

Needed tools: the machine's `signoff` command, which is the project's sign-off; the team's
synthesis, place-and-route, simulation and equivalence tools, named with their versions and steps in
tools/README.rst; and OpenROAD, Yosys, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make model` installs rumur where it is missing.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, `lib/` wrappers (SRAMs, clock gate, synchronizers), `crypto/`, `pc/`, `top/` |
| `tb/` | the top-level testbench `mie_tb` |
| `model/` | reference model, Murphi protocol models |
| `models/` | simulation models of the SRAM shapes and the clock-gate cell |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `flow/` | technology set-up, constraints by mode, layout scripts by stage |
| `tools/` | everything that names the team's tools: make include, synthesis script, hooks, log excerpts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | project checks: floorplan, scan shift, counter-hit latency |
| `tests/` | unit benches and test cases |
| `runs/` | table of runs and a record of each run that decided something |
