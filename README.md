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

<img src="doc/images/region_route.png" alt="Routed region with its four partitions (run region-20)" width="360">

The design is built at two levels: the `crosspoint` partition (one netlist,
placed four times, 10 SRAMs each) and the `router_region` top. It is **not
signed off**. Both levels were built from an empty build folder, routed and
streamed to GDS at 1.0 GHz, and the whole `signoff run` was made on runs
xp-19 and region-20 at commit `1d06916`. The crosspoint fails two checks
(SIGNOFF FAIL, 25 checks pass): one hold path misses by 0.9 ps and the
clock slew of one leaf is 77.7 ps against 60 ps at the typical corner. The
region passes every check but its levels check, which waits for a passing
crosspoint run (27 checks pass; its two static drop rows in
`signoff/pending` were removed after the run, since the drop now meets 2%).
Every miss is listed with its figure in `signoff/pending` and under "Open
items" below. The routed crosspoint of run xp-19 is pictured in
`doc/images/crosspoint_route.png`, and the region's clock tree in
`doc/images/region_clock_tree.png`.

## Targets and measured results

The table gives each target of the specification against the figure
measured, with the run that gave it. Sign-off figures are the worst over
every mode and corner of the whole run, with extracted parasitics, 5%
derates and the locked uncertainty. Both levels were built from an empty
build folder and signed off at commit `1d06916` (runs xp-19 and region-20);
records are in `runs/signoff_closure.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Port throughput | 128 Gb/s per direction | 128 Gb/s on the lowest of 12 ports | `test=workload`, xp-19 sign-off |
| Row latency from E0 | at most 8 cycles | 8 | `test=row_latency`, xp-19 sign-off |
| Column latency from E0 | at most 9 cycles | 9 | `test=column_latency`, xp-19 sign-off |
| Crosspoint cells | about 23,000 (`NUM_VCS` 2 to 4) | 33,239 synthesised, 30,444 logic cells, at `NUM_VCS` = 2 | xp-19 sign-off |
| Top's own cells | about 14,000 | 7,141 synthesised, 6,948 logic cells | region-20 sign-off |
| Crosspoint setup and hold | >= 0 in every mode | setup +8.6 ps (SS); hold -0.9 ps (FF) on one register file input, +5.0 ps after the hold ECO stage on the same database (not yet in a whole run) | xp-19 sign-off; `signoff run --only slack,clocks` after `make crosspoint-final` on a copy of xp-19 |
| Region setup and hold | >= 0 in every mode | setup +76.1 ps (SS), hold +1.2 ps (FF) | region-20 sign-off |
| Crosspoint clock insertion | 285 ps slow, 165 ps fast, within 10 ps | 286.6 to 291.2 ps slow, 167.1 to 169.5 ps fast | xp-19, `make check-clocks` |
| Port register skew | at most 50 ps | crosspoint 32.6 ps, region 16.9 ps | xp-19, region-20 sign-off |
| Detailed routing | no violation | crosspoint 0 (12th iteration), region 0 (22nd iteration) | xp-19, region-20 |
| LVS (traced metal) | no short or open | 0 at both levels | xp-19, region-20 sign-off |
| DRC (flow deck) | no marker beyond a stock block's | 0 at both levels | xp-19, region-20 sign-off |
| Slew and capacitance | Liberty's limits; clock pins 60 ps at the typical corner | no data pin over at either level; crosspoint clock pins 77.7 ps at 14 pins of one leaf (open), region 21.7 ps | xp-19, region-20 sign-off |
| Static IR drop | 1% partition, 2% top | crosspoint 0.59% VDD, 0.52% VSS; region 1.41% VDD, 1.61% VSS (bumps 50 um apart per rail, as pads on the straps) | xp-19, region-20 sign-off |
| Partition utilization | 48% | 46.6% placed | xp-19 |
| Outline | frozen, within 1% | partition 16,666.7 um2, region 87,721.9 um2 | `goals`, xp-19, region-20 sign-off |
| Row channel | at most 12 um | 10.9 um | region-18 floorplan |
| SLVT share | at most 32% of cells | crosspoint 5.0%, top 1.2% (placed) | xp-15, region-3, `make check-floorplan` |
| Coverage | 90% lines and branches | crosspoint 99.6% / 99.4%, region 99.0% / 98.8% | xp-19, region-20 sign-off |
| Mutants | 85% of 30, 70% of 20 control | crosspoint 93.3% and 100%, region 93.3% and 95.0%, the same with the design's own runs alone | `signoff run --only lock,design,bench,coverage,mutants` at both levels with `test=sequence` (commit `5ce0b02`); xp-19 and region-20 sign-off had crosspoint 90.0% |
| Gate-level simulation | every run on both netlists | crosspoint 22 of 22, region 22 of 22 | xp-19, region-20 sign-off |
| Power at the workload | none set | crosspoint 93.1 mW (estimate, typical-only register file view); top's own 14.2 mW; whole region 386.4 mW with four crosspoints | xp-19, region-20 sign-off |
| Flat timing with parasitics | met at both levels, budgets in all four placements | slow: every clock group and latency stage met (`clk` +33.9 ps setup, +7.7 ps hold); typical: every clock group met (`clk` hold +5.4 ps); fast: `clk` hold -3.8 ps on 29 endpoints; port budgets miss in some placements at every corner | `make flat-timing` on xp-19 and region-20 |

The crosspoint is 1.45 times its planned size although `NUM_VCS` is at its
smallest accepted value. Its 7,939 flops are mostly flit storage: three
130-bit slots per VC at each of five inputs, the SRAM write registers, the
switch and output registers and the head and tail flop arrays. The top holds
about half of its planned cells, because its stations are single register
stages and no logic was added to reach a size.

## Open items

Each row of `signoff/pending` is one of these.

- Crosspoint hold, -0.9 ps at the fast corner on one register file
  write-data input (xp-19), after routing. The hold ECO stage of
  `crosspoint-final` swaps that path's register from SLVT to LVT, and on a
  copy of xp-19's build it took the worst hold slack to +5.0 ps with
  sign-off's slack check passing. The stage was added after the whole run,
  so both levels must be built again to carry it.
- Crosspoint clock slew, 77.7 ps against 60 ps at the typical corner on 14
  register clock pins of one VC slot's gated leaf in `g_buffer[1]`
  (xp-19). The leaf's BUFx12 switches in 17.7 ps, so the slew builds up on
  the routed leaf wire. It has not been analysed yet; xp-17 had no pin over.
- Region levels: the crosspoint's own run is not a pass.
- `flat-timing` on xp-19 and region-20: at the slow corner every clock
  group and latency stage meets (`clk` +33.9 ps setup, +7.7 ps hold). At
  the fast corner `clk` misses hold by 3.8 ps on 29 endpoints (region
  inputs into the east partitions) and `clk_north` and `clk_south` by
  0.9 ps, against 20.8 ps on 257 endpoints with region-18. Port budgets miss
  in some placements: the outputs' hold split by up to 36.7 ps, the device
  input's setup split by 33.5 ps and its hold split by 27.1 ps, and the
  returned credits' hold split by up to 16.1 ps. The credit inputs' setup
  split, which missed by 44.7 ps, now holds. At the typical corner every
  clock group meets and only port budgets miss.
- The release 1.0 from one `make signoff` on a clean checkout has not been
  made. The steps of `make signoff` were run on xp-19 and region-20 in one
  checkout, with the region's build and the crosspoint's sign-off run side
  by side rather than one after the other.
- The design bench gained `test=sequence` after the whole runs. With it the
  design's own runs alone catch 28 of 30 mutants at each level, as a release
  counts them (the crosspoint caught 25 before), from the mutant lists of
  `signoff run --only lock,design,bench,coverage,mutants`; no run with
  `--release` was made. Its gate-level runs on both netlists have not been
  made yet, since those come only with a whole sign-off run. Survivors 11
  and 13 of the crosspoint and 5, 7 and 90 of the region have written
  arguments in the specification's test plan.
- The port budgets of flat timing that miss in some placements (the
  partition outputs' hold split, the device input's setup split) need a
  change of budget at one level and the other level built again.
- Weaknesses found and not mended yet. `check-floorplan` on a placed
  crosspoint after scan stitching fails on the scan port buffers, whose
  supplies are joined only at the tree stage (CI runs it before stitching,
  where it passes). The region's stages hash the crosspoint's stage scripts
  rather than the content of its views, so any change to the crosspoint's
  flow builds the region again even where the views come out the same. The
  thirteen findings of the clock plan's review (design review, section 2)
  are open where marked.

## RTL freeze

The RTL is frozen at commit `b01c27c`, the last change to `rtl/`, on which
both levels were routed. From then on a change to `rtl/` or `macros/` needs
a reason from a report, a review or a failing test, named in its commit
message.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`router_pkg` sets `NUM_VCS`) |
| `macros/` | behavioural model of the `fakeregfile_64x64` register file |
| `tb/` | self-checking region testbench and reference model |
| `model/` | Murphi models of the credit, drain, window and reset protocol |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks |
| `scripts/` | the project's own checks (floorplan targets) |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions of both levels for the sign-off command |
| `doc/` | specification, interface, integration notes, physical design plan, review table |
| `runs/` | table and records of the runs |
| `tests/cases/` | test inputs written by the project |

## Tools

The project needs the machine's installed tools: OpenROAD-flow-scripts
(`FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, and the `signoff` command, which is the project's
sign-off and the only source of a SIGNOFF PASS. `make model` also needs the
Debian package `rumur`.

## Use

The test command, which CI runs, is

    make test

It runs `signoff run` with lock, design, bench, coverage and mutants on
both levels. The goals, which include the outline's area, need a layout and
are judged by the whole sign-off runs. `.ci/run` runs `make test`,
`make four-state`, the crosspoint flow through placement, `make early` (the
sign-off command's early checks on the placed crosspoint and the
synthesized top) and `make check-floorplan`.

The flow's stages are make targets, each redone only when the content of
its inputs changes:

| Level | Stages, in order |
|---|---|
| crosspoint | `crosspoint-synth`, `-floorplan`, `-place`, `-scan`, `-cts`, `-route`, `-eco` (reroute around the router's last violations, not in the chain), `-final` (hold ECO by threshold-voltage swap, fill, GDS), `-views` (LEF and Liberty per corner); `crosspoint-tree-views` writes early views from the tree database |
| region | `region-synth`, `-floorplan`, `-place`, `-scan`, `-cts`, `-route`, `-final`, `-views` |

The region reads the routed crosspoint's views once they exist, its tree
views before that, and its placed abstract before either.

`make signoff` builds both levels to GDS, each in a make of its own, and
runs the whole `signoff run` of the crosspoint and then of the region, into
`build/signoff/crosspoint/` and `build/signoff/region/`. Every own check in
the table below then runs, whatever failed before it, with a limit of two
hours and its log in `build/signoff/own/`. The target ends with one line for
each run and check, and fails when any of them fails. Because a run that
ends in SIGNOFF OPEN exits without error, the last line also says whether
the design is signed off, which needs SIGNOFF PASS at both levels and every
own check passing.

The project's own checks are listed below with their result on the routed
databases of runs xp-19 and region-20. Each was seen to fail on the bad
input named in the table.

| Target | What it checks | Result | Bad input that fails |
|---|---|---|---|
| `check-floorplan`, `check-final-floorplan` | utilization, macros, channels, pins, routing layers of signal and supply wires, scan, supplies, SLVT share, on the placed or the finished databases (fill cells left out) | placed crosspoint passes in CI before scan stitching (46.6%, SLVT 5.0%); finished xp-19 and region-20 pass in about a minute | `tests/cases/floorplan_broken.tcl` (placed), `route_layers_broken.tcl` (finished, a signal and a VDD wire on M7) |
| `check-scan`, `check-region-scan` | a pattern shifted through every chain of one or both levels (Icarus) | both pass on the final netlists (38 chains through both levels) | `tests/cases/scan_broken.tcl`, `scan_broken_region.tcl` |
| `check-clocks` | each tree's mean insertion against its target, top registers against partition registers, at both corners | passes: the crosspoint's means are 286.6 to 291.2 ps slow and 167.1 to 169.5 ps fast; the top's `clk` registers are 5.9 ps before the partitions' at the slow corner and 2.5 ps after them at the fast one, the neighbor clocks within 4.5 ps | `tests/cases/clock_late.tcl` |
| `flat-timing` | both levels flat with extracted parasitics, link stages, partition budgets in all four placements | fails: at the slow corner every clock group and latency stage meets; at the fast one `clk` misses hold by 3.8 ps on 29 endpoints, and port budgets miss in some placements at every corner (`runs/flat_timing.rst`) | `tests/cases/flat_timing_late_input.tcl` |
| `four-state` | no control output unknown after reset (Icarus) | passes | the bench's no-reset case |

`make model` runs the Murphi models outside CI.

## Hand-off views

`make handoff` builds the views that chip integration receives from the
final databases of both levels into `build/handoff/`, which is made afresh
each time and never committed. It fails when a view is missing or empty, or
when the region GDS does not hold four placements of a crosspoint cell with
its own layout. The table lists each view with its source and use. Its Run
column names the runs whose databases the views come from; `make handoff` was run on xp-16 and region-13 and not yet on xp-19 and region-20.

| View | Files | Made from | Used for | Run |
|---|---|---|---|---|
| Region layout | `router_region.gds` | the region's final database streamed by the flow, with the routed crosspoint's GDS merged into its four partition cells | chip assembly, DRC and LVS | xp-19, region-20 (not yet built from them) |
| Partition abstract | `crosspoint.lef` | `write_abstract_lef` on the routed crosspoint, with obstructions clipped to the outline, as the region was routed against it | reading the region's layout and netlist at the partition boundary | xp-19, region-20 (not yet built from them) |
| Region abstract | `router_region.lef` | `write_abstract_lef` on the routed region | placing and routing the region at chip level | xp-19, region-20 (not yet built from them) |
| Timing models | `crosspoint_CORNER.lib`, `router_region_CORNER.lib` for slow, fast and typical | `write_timing_model` on each routed database with its extracted parasitics, one corner a session | timing the partition, or the region, as one cell | xp-19, region-20 (not yet built from them) |
| Netlists | `crosspoint.v`, `router_region.v` | the flow's final netlists, the region's with the four crosspoint instances | gate-level simulation, equivalence and LVS | xp-19, region-20 (not yet built from them) |
| Parasitics | `crosspoint_CORNER.spef`, `router_region_CORNER.spef` for slow, fast and typical | OpenRCX with the platform's extraction rules on each final database | flat timing of both levels, the crosspoint's file read once for each instance | xp-19, region-20 (not yet built from them) |
| Constraints | `crosspoint_MODE.sdc` for func, func_pair and shift, `router_region_MODE.sdc` for func and shift | the level's SDC read in each sign-off mode on its final database and written out by `write_sdc` | timing each level in each mode | xp-19, region-20 (not yet built from them) |

The platform has one set of extraction rules, so the three SPEF files of a
level hold the same parasitics. Port delays that the SDC counts from the
mean clock arrival refer to a register's clock pin (`-reference_pin`), and
that register is chosen at the slow corner with the hand-off parasitics.
The register file has a typical view only, so the slow and fast timing
models of both levels are estimates.
