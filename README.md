# FREEBOARD-RTR

FREEBOARD-RTR is the DVFS mesh router region of a server SoC, implemented on
ASAP7 at 1.0 GHz. One region is a 2x2 group of crosspoints of the SoC's 8x8
mesh on its own region clock, stepped to 667, 500 and 250 MHz in operation.
Each crosspoint has four mesh ports and a device port, each moving one
128-bit flit per cycle, with two-clock SRAM input buffers that are also the
clock crossing from the sender. The region top owns the long buses between
the partitions and to the region's edge, the edge and spine stations, the
AHB-Lite registers on the fabric clock and the region controller, which
drains the region for a frequency change and reloads the credit windows
afterwards.

<img src="doc/images/region_route.png" alt="Routed region with its four partitions (run region-26)" width="360">

The design is built at two levels: the `crosspoint` partition (one netlist,
placed four times, 10 SRAMs each) and the `router_region` top.

**Release 1.2** is commit `86fb3c7`, which records its figures, and is
signed off: the whole sign-off runs of both levels gave SIGNOFF PASS at
commit `09183a7` (`runs/release_1_2.rst`). It lays the region out again
(run region-26) on the crosspoint of release 1.1, rebuilt from an empty
folder with the same figures (run xp-22). Against release 1.1 a WINDOW
register written with 0 stores and reads 1, ID reads revision 0x02
(0x5254_0202 at 2 VCs), and the region controller raises `freq_ack` only
at an edge that samples `freq_req` high and reloads the windows after a
request raised and withdrawn during a reload (Router Region Specification,
section 11). Both levels were built by `make signoff NUM_CORES=8 CORES=12
RECORD=1` on a clean checkout of `44644a4`, which also ran the own checks
and flat timing (`clk` setup +35.2 ps slow, hold +3.1 ps fast). The
sign-off runs were made again at `09183a7`, whose only change to what they
read is the testbench's run selection, after which the region bench
compiles in about a minute instead of 25 (the runs print the same
output). The region's run passed 30 checks, with setup +54.1 ps and hold
+7.7 ps, and the crosspoint's 28. `signoff run --release` at `86fb3c7` then
gave SIGNOFF PASS at both levels (31 and 29 checks, record 18 of 18).

The region ECO of `eco/` made the two register changes on region-25's
routed database (run eco-1, `runs/region_eco_1.rst`). The new layout takes
them from the RTL, so the ECO stage, its patches and its `region_eco`
sign-off configuration stay in the tree outside the build and CI. They run
at commit `e836150` (`make eco-layout`, then `signoff run
signoff/region_eco.toml`), where `routing` failed on four corner-spacing
violations and no whole run was made.

**Release 1.1** is commit `74d1d2d` (runs xp-22 and region-25,
`runs/release_1_1.rst`). Both levels gave SIGNOFF PASS and every own check
passed, and `signoff run --release` then passed at both levels. Release
1.0 (commit `cbab84f`, `runs/release_1_0.rst`) was not signed off. The
routed crosspoint is pictured in `doc/images/crosspoint_route.png`, and
the region's clock tree in `doc/images/region_clock_tree.png`.

## Targets and measured results

The table gives each target of the specification against the figure
measured in the release 1.2 runs (xp-22 and region-26): the whole sign-off
runs at commit `09183a7`, and the build, own checks and flat timing of
`make signoff` at `44644a4`. Xp-22's figures are the same as in release
1.1. Sign-off figures are the worst over every mode and corner of the whole
run, with extracted parasitics, 5% derates and the locked uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Port throughput | 128 Gb/s per direction | 128 Gb/s on the lowest of 12 ports | `test=workload`, xp-22 and region-26 sign-off |
| Row latency from E0 | at most 8 cycles | 8 | `test=row_latency`, xp-22 and region-26 sign-off |
| Column latency from E0 | at most 9 cycles | 9 | `test=column_latency`, xp-22 and region-26 sign-off |
| Crosspoint cells | about 23,000 (`NUM_VCS` 2 to 4) | 33,239 synthesised, 30,444 logic cells, at `NUM_VCS` = 2 | xp-22 sign-off |
| Top's own cells | about 14,000 | 7,113 synthesised | region-26 sign-off |
| Crosspoint setup and hold | >= 0 in every mode | setup +11.4 ps (SS, func_pair), hold +4.7 ps (FF, func_pair) | xp-22 sign-off |
| Region setup and hold | >= 0 in every mode | setup +54.1 ps (SS, func), hold +7.7 ps (FF) | region-26 sign-off, `slack` |
| Crosspoint clock insertion, from the pin | 252 to 280 ps slow, 154 to 163 ps fast by clock, within 10 ps | 258.6 to 280.4 ps slow, 156.8 to 164.9 ps fast | `make check-clocks` on xp-22 |
| Top against partition registers | within 10 ps at both corners | `clk` +1.8 ps slow, +5.9 ps fast; neighbor clocks within 7.1 ps | `make check-clocks` on region-26 |
| Port register skew | at most 50 ps | crosspoint 43.5 ps, region 19.5 ps | xp-22, region-26 sign-off |
| Detailed routing | no violation | crosspoint 0 (16th iteration), region 0 (23rd iteration) | xp-22 and region-26 flow |
| LVS (traced metal) | no short or open | 0 at both levels | xp-22, region-26 sign-off |
| DRC (flow deck) | no marker beyond a stock block's | 0 at both levels | xp-22, region-26 sign-off |
| Slew and capacitance | Liberty's limits; clock pins 60 ps at the typical corner | no data pin over at either level; clock pins at most 42.8 ps in the crosspoint, 21.6 ps in the region | xp-22, region-26 sign-off |
| Static IR drop | 1% partition, 2% top | crosspoint 0.75% VDD, 0.52% VSS; region 1.56% VDD, 1.50% VSS (bumps 50 um apart per rail, as pads on the straps) | xp-22, region-26 sign-off |
| Partition utilization | 48% | 46.6% placed, 50.5% finished | xp-20 placement (xp-22's own), `make check-final-floorplan` |
| Outline | frozen, within 1% | partition 16,666.7 um2, region 87,721.9 um2 | `goals`, xp-22, region-26 sign-off |
| Row channel | at most 12 um | 10.9 um | region-18 floorplan, unchanged since |
| SLVT share | at most 32% of cells | crosspoint 5.9%, top 1.7% (finished) | `make check-final-floorplan` on xp-22 and region-26 |
| Coverage | 90% lines and branches | crosspoint 99.6% / 99.4%, region 99.1% / 98.8% | xp-22, region-26 sign-off |
| Mutants | 85% of 30, 70% of 20 control | crosspoint 93.3% and 100%, region 93.3% and 95.0% | xp-22, region-26 sign-off |
| Gate-level simulation | every run on both netlists | 24 of 24 at each level | xp-22, region-26 sign-off |
| Power at the workload | none set | crosspoint 92.5 mW, top's own 14.3 mW, whole region 384.5 mW (estimates, typical-only register file view) | xp-22, region-26 sign-off |
| Flat timing with parasitics | met at both levels, budgets in all four placements | every clock group, row and column latency stage and port budget met at the slow, fast and typical corners; `clk` +35.2 ps setup at slow, +3.1 ps hold at fast | `make flat-timing` on xp-22 and region-26 |

The crosspoint is 1.45 times its planned size although `NUM_VCS` is at its
smallest accepted value. Its 7,959 flops are mostly flit storage: three
130-bit slots per VC at each of five inputs, the SRAM write registers, the
switch and output registers and the head and tail flop arrays. The top holds
about half of its planned cells, because its stations are single register
stages and no logic was added to reach a size.

## Open items

`signoff/pending` is empty. The following stay open:

- Survivors 11 and 13 of the crosspoint and 5, 7 and 90 of the region have
  written arguments in the specification's test plan.
- The register file has a typical view only, so the slow and fast timing
  models of both levels, every power figure and the drop figures are
  estimates. Power was measured at the typical corner at 1.0 GHz alone.
- Weaknesses found and not mended yet. `check-floorplan` on a placed
  crosspoint after scan stitching fails on the scan port buffers, whose
  supplies are joined only at the tree stage (CI runs it before stitching,
  where it passes). A clock leaf ECO on a routed database redoes nearly the
  whole detailed route and failed on xp-19 (DRT-1231, then DRT-0206 after
  83 minutes), so far leaf buffers are moved at the tree stage instead and
  the routed-database stage is a fallback that has not completed on any
  run.
- Findings of the clock plan's review (design review, section 2) stay open
  where marked: C3, C8 and C12 open.
- The `test=window_one` runs stand under `[[extra_bench]]`, since the
  design's bench holds twelve runs, so at a release and at gate level the
  register changes of release 1.2 are checked by `test=registers` alone (ID,
  a readback of 0 and an oversized write). The `tests/cases/bench_*.patch`
  inputs are wired into no fault or target.
- The bench's check that `hrdata` is 0 outside the data phase of a read
  came after release 1.2's runs. It has run at RTL at both levels (`make
  test` at `14e907c`) and on the crosspoint's synthesized netlist (its 12
  runs from three random starts and from all ones, in a clean checkout's
  build). The final netlists of both levels and the region's synthesized
  netlist have not been simulated with it, since that needs the layouts,
  which were not rebuilt for a bench change.
- Some figures of the Physical Design Plan (tap spreads, hold buffer
  counts, the chain table and the drop before the grid) name region-25 and
  were not measured again on region-26. The Pin and Bus Plan, the budget
  tables and the Integration Notes give region-26's figures.
- The region ECO's routing (run eco-1, outside the build) left four
  corner-spacing violations between rerouted and held nets, because the
  router does not hold special wires to corner spacing. Its second routing
  round has not run to its end. The router's faults that the stage works
  round are recorded in `runs/region_eco_1.rst`.

## RTL freeze

The RTL was frozen at commit `b01c27c`, on which both levels were routed.
A change to `rtl/` or `macros/` needs a reason from a report, a review or
a failing test, named in its commit message. The changes of release 1.2
(commits `a49b208`, `1dde84d` and `44644a4`) touch only the register block
and the region controller of the top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`router_pkg` sets `NUM_VCS`) |
| `macros/` | behavioural model of the `fakeregfile_64x64` register file |
| `tb/` | self-checking region testbench and reference model |
| `model/` | Murphi models of the credit, drain, window and reset protocol |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks |
| `scripts/` | the project's own checks and the scripts that generate report tables |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions of both levels for the sign-off command |
| `doc/` | specification, interface, integration notes, physical design plan, review table |
| `runs/` | table and records of the runs |
| `tests/cases/` | test inputs written by the project |
| `eco/` | the region ECO made on region-25 (run eco-1), outside the build: RTL and testbench patches, the netlist comparison, the stage script and its record, which run at commit `e836150` |

## Tools

The project needs the machine's installed tools: OpenROAD-flow-scripts
(`FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, and the `signoff` command, which is the project's
sign-off and the only source of a SIGNOFF PASS. `make model` also needs the
Debian package `rumur`.

## Use

The test command, which CI runs, is

    make test

It runs `signoff run` with lock, design, bench, coverage, mutants and
faults on both levels. The faults check plants each `[[fault]]` of a level's
configuration in a copy of the project and needs the bench to fail on it;
only the region's configuration has faults. The goals, which include the outline's area, need a layout and
are judged by the whole sign-off runs. `.ci/run` runs `make test`,
`make four-state`, the crosspoint flow through placement, `make early` (the
sign-off command's early checks on the placed crosspoint and the
synthesized top) and `make check-floorplan`. On a clean checkout of `14e907c`
with an empty `HOME` and build folder, `.ci/run` passed all five steps in
24 minutes with nothing else running; `make test` took 14 minutes of them.

The flow's stages are make targets, each redone only when the content of
its inputs changes:

| Level | Stages, in order |
|---|---|
| crosspoint | `crosspoint-synth`, `-floorplan`, `-place`, `-scan`, `-cts`, `-route`, `-eco` (reroute around the router's last violations, not in the chain), `-final` (moves of far clock leaf buffers with a reroute where any remain, setup and hold ECO by threshold-voltage swap, fill, GDS), `-views` (LEF and Liberty per corner); `crosspoint-tree-views` writes early views from the tree database |
| region | `region-synth`, `-floorplan`, `-place`, `-scan`, `-cts`, `-route`, `-final`, `-views` |

The region reads the routed crosspoint's views once they exist, its tree
views before that, and its placed abstract before either.

`make signoff` builds both levels to GDS, each in a make of its own, runs
the whole `signoff run` of the crosspoint and of the region into
`build/signoff/crosspoint/` and `build/signoff/region/`, and runs every own
check in the table below, with a limit of two hours each. The steps run side by side as soon as their
inputs exist: the crosspoint's run beside the region's build, the region's
run after both (its levels check reads the crosspoint's report), and flat
timing after both runs. A step whose build failed is not run and counts as
failed; every other step goes ahead whatever failed before it. Each step's
log is under `build/signoff/` (own checks in `build/signoff/own/`). The
target ends with one line for each step, with the verdict line under each
sign-off run, and the last line says whether the design is signed off,
which needs SIGNOFF PASS at both levels and every own check passing; the
target fails otherwise.
With `RECORD=1` both sign-off runs write their figures to
`runs/signoff.csv` instead of comparing them with it. A release is made by
`make signoff RECORD=1` on a clean checkout, the figures are committed, and
`signoff run --release` on each level then compares its own figures with
them.

The project's own checks are listed below with their result in the release
1.2 run (xp-22 and region-26). Each was seen to fail on the bad input named
in the table, and `make signoff` runs each bad input of `check-clocks`,
`check-scan`, `check-region-scan`, `check-final-floorplan`, `flat-timing`
and `four-state` again and fails unless it fails.

| Target | What it checks | Result | Bad input that fails |
|---|---|---|---|
| `check-floorplan`, `check-final-floorplan` | utilization, macros, channels, pins, routing layers of signal and supply wires, scan, supplies, SLVT share, on the placed or the finished databases (fill cells left out) | placed crosspoint passes in CI before scan stitching (46.6%, SLVT 5.0%); finished xp-22 (50.5%, SLVT 5.9%) and region-26 (SLVT 1.7%) pass | `tests/cases/floorplan_broken.tcl` (placed), `route_layers_broken.tcl` (finished, a signal and a VDD wire on M7) |
| `check-scan`, `check-region-scan` | a pattern shifted through every chain of one or both levels (Icarus) | both pass on the final netlists (38 chains through both levels) | `tests/cases/scan_broken.tcl`, `scan_broken_region.tcl` |
| `check-clocks` | each tree's mean insertion from its pin against its target, top registers against partition registers, at both corners, and the register files' lead on their registers | passes: the crosspoint's means were 285.0 to 291.2 ps slow and 166.8 to 169.1 ps fast with the driving cell, and are 258.6 to 280.4 ps slow and 156.8 to 164.9 ps fast from the pin (the check as now written, run on xp-22); the top's `clk` registers are 1.8 ps after the partitions' at the slow corner and 5.9 ps after them at the fast one, the neighbor clocks within 7.1 ps | `tests/cases/clock_late.tcl` |
| `flat-timing` | both levels flat with extracted parasitics, link stages, partition budgets in all four placements | passes at the slow, fast and typical corners: every clock group, link stage and budget in all four placements (`clk` setup +35.2 ps slow, hold +3.1 ps fast); its late-input case fails its budget and its `clk` group, and lists that group's ten worst endpoints | `tests/cases/flat_timing_late_input.tcl` |
| `four-state` | no control output unknown after reset (Icarus) | passes | the bench's no-reset case |

`make model` runs the Murphi models outside CI.

## Hand-off views

`make handoff` builds the views that chip integration receives from the
final databases of both levels into `build/handoff/`, which is made afresh
each time and never committed. It fails when a view is missing or empty, or
when the region GDS does not hold four placements of a crosspoint cell with
its own layout. The table lists each view with its source and use. Its Run
column names the runs whose databases the views last came from. The region's
views come from the region's final database. On xp-22 and region-26 `make
handoff` built all 25 files in 12 minutes, and its GDS check found four
copies of the crosspoint cell, with 442,053 shapes of its own in each.

| View | Files | Made from | Used for | Run |
|---|---|---|---|---|
| Region layout | `router_region.gds` | the region's final database streamed by the flow, with the routed crosspoint's GDS merged into its four partition cells | chip assembly, DRC and LVS | xp-22, region-26 |
| Partition abstract | `crosspoint.lef` | `write_abstract_lef` on the routed crosspoint, with obstructions clipped to the outline, as the region was routed against it | reading the region's layout and netlist at the partition boundary | xp-22, region-26 |
| Region abstract | `router_region.lef` | `write_abstract_lef` on the routed region | placing and routing the region at chip level | xp-22, region-26 |
| Timing models | `crosspoint_CORNER.lib`, `router_region_CORNER.lib` for slow, fast and typical | `write_timing_model` on each routed database with its extracted parasitics, one corner a session | timing the partition, or the region, as one cell | xp-22, region-26 |
| Partition insertion delays | `crosspoint_CORNER.insertion` for slow, fast and typical | the mean clock arrival at the routed crosspoint's registers by clock pin, written beside each timing view | balancing a top's registers to the partition's (Physical Design Plan, section 8.1) | xp-22, region-26 |
| Netlists | `crosspoint.v`, `router_region.v` | the flow's final netlists, the region's with the four crosspoint instances | gate-level simulation, equivalence and LVS | xp-22, region-26 |
| Parasitics | `crosspoint_CORNER.spef`, `router_region_CORNER.spef` for slow, fast and typical | OpenRCX with the platform's extraction rules on each final database | flat timing of both levels, the crosspoint's file read once for each instance | xp-22, region-26 |
| Constraints | `crosspoint_MODE.sdc` for func, func_pair and shift, `router_region_MODE.sdc` for func and shift | the level's SDC read in each sign-off mode on its final database and written out by `write_sdc` | timing each level in each mode | xp-22, region-26 |

The platform has one set of extraction rules, so the three SPEF files of a
level hold the same parasitics. Port delays that the SDC counts from the
mean clock arrival refer to a register's clock pin (`-reference_pin`), and
that register is chosen at the slow corner with the hand-off parasitics.
The register file has a typical view only, so the slow and fast timing
models of both levels are estimates.
