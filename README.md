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
signed off**. The crosspoint was built again as run xp-20 with its port
budgets split a second time (the device input 500 ps outside with a 40 ps
lead, every output held 50 ps after the mean clock arrival), far clock leaf
buffers moved at the tree stage, and a final stage that swaps threshold
voltages for setup and hold. Its whole run (SIGNOFF FAIL, 24 checks pass) cleared the
clock slew and the former hold path, and failed on one output port's hold
(-0.23 ps) and on the final stage, whose extraction had dropped the
router's patch shapes (routing, drc and lvs). With the final stage mended
and run again on a copy of the routed build (xp-20f), slack, clocks, lvs,
routing, electrical and drc passed under `signoff run --only`, but no whole run of
it has been made. The region has not been built on
xp-20 yet, so its last whole run is region-20, on xp-19, and its levels
check stays open. Every miss is listed with its figure in `signoff/pending`
and under "Open items" below. The routed crosspoint of run xp-20 is
pictured in `doc/images/crosspoint_route.png`, and the region's clock tree
in `doc/images/region_clock_tree.png`.

## Targets and measured results

The table gives each target of the specification against the figure
measured, with the run that gave it. Sign-off figures are the worst over
every mode and corner of the whole run, with extracted parasitics, 5%
derates and the locked uncertainty. The crosspoint's figures come from the
whole run of xp-20, built from an empty build folder, at commit `07cdac7`,
and from the checks run again on xp-20f, whose final stage differs
(commit `4b2a17d`). The region's figures come from region-20, built on
xp-19 at commit `1d06916`. Records are in `runs/signoff_closure.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Port throughput | 128 Gb/s per direction | 128 Gb/s on the lowest of 12 ports | `test=workload`, xp-20 sign-off |
| Row latency from E0 | at most 8 cycles | 8 | `test=row_latency`, xp-20 sign-off |
| Column latency from E0 | at most 9 cycles | 9 | `test=column_latency`, xp-20 sign-off |
| Crosspoint cells | about 23,000 (`NUM_VCS` 2 to 4) | 33,239 synthesised, 30,444 logic cells, at `NUM_VCS` = 2 | xp-20 sign-off |
| Top's own cells | about 14,000 | 7,141 synthesised, 6,948 logic cells | region-20 sign-off |
| Crosspoint setup and hold | >= 0 in every mode | setup +10.0 ps (SS); hold -0.2 ps (FF, func_pair) at the output port `device_tx_data[41]`; xp-20f: all 63 slack items pass, hold +4.6 ps in the final stage's own report | xp-20 sign-off; `signoff run --only` on xp-20f |
| Region setup and hold | >= 0 in every mode | setup +76.1 ps (SS), hold +1.2 ps (FF) | region-20 sign-off |
| Crosspoint clock insertion | 285 ps slow, 165 ps fast, within 10 ps | 286.3 to 291.3 ps slow, 166.4 to 169.6 ps fast | xp-20, the crosspoint half of `make check-clocks` |
| Port register skew | at most 50 ps | crosspoint 43.7 ps, region 16.9 ps | xp-20, region-20 sign-off |
| Detailed routing | no violation | crosspoint 0 (11th iteration), region 0 (22nd iteration); sign-off's checker 22,940 markers on xp-20, whose final stage lost the router's patches, none on xp-20f | xp-20, region-20, xp-20f |
| LVS (traced metal) | no short or open | crosspoint: 9 M2 shapes of the database missing from the GDS (xp-20), none on xp-20f; region 0 | xp-20, xp-20f, region-20 sign-off |
| DRC (flow deck) | no marker beyond a stock block's | crosspoint 9,691 markers on xp-20 from the lost patches, none on xp-20f; region 0 | xp-20, xp-20f, region-20 sign-off |
| Slew and capacitance | Liberty's limits; clock pins 60 ps at the typical corner | no data pin over at either level; clock pins at most 41.3 ps in the crosspoint, 21.7 ps in the region | xp-20, region-20 sign-off |
| Static IR drop | 1% partition, 2% top | crosspoint 0.75% VDD, 0.52% VSS; region 1.41% VDD, 1.61% VSS (bumps 50 um apart per rail, as pads on the straps) | xp-20, region-20 sign-off |
| Partition utilization | 48% | 46.6% placed | xp-20 |
| Outline | frozen, within 1% | partition 16,666.7 um2, region 87,721.9 um2 | `goals`, xp-20, region-20 sign-off |
| Row channel | at most 12 um | 10.9 um | region-18 floorplan |
| SLVT share | at most 32% of cells | crosspoint 5.0%, top 1.2% (placed) | xp-15, region-3, `make check-floorplan` |
| Coverage | 90% lines and branches | crosspoint 99.6% / 99.4%, region 99.0% / 98.8% | xp-20, region-20 sign-off |
| Mutants | 85% of 30, 70% of 20 control | crosspoint 93.3% and 100%, region 93.3% and 95.0%, the same with the design's own runs alone | xp-20 sign-off; region from `signoff run --only lock,design,bench,coverage,mutants` with `test=sequence` (commit `5ce0b02`) |
| Gate-level simulation | every run on both netlists | crosspoint 24 of 24 with `test=sequence`, region 22 of 22 without it | xp-20, region-20 sign-off |
| Power at the workload | none set | crosspoint 93.6 mW (estimate, typical-only register file view); top's own 14.2 mW; whole region 386.4 mW with four crosspoints of xp-19 | xp-20, region-20 sign-off |
| Flat timing with parasitics | met at both levels, budgets in all four placements | slow: every clock group and latency stage met (`clk` +33.9 ps setup, +7.7 ps hold); typical: every clock group met (`clk` hold +5.4 ps); fast: `clk` hold -3.8 ps on 29 endpoints; port budgets miss in some placements at every corner; not run since the second budget split | `make flat-timing` on xp-19 and region-20 |

The crosspoint is 1.45 times its planned size although `NUM_VCS` is at its
smallest accepted value. Its 7,939 flops are mostly flit storage: three
130-bit slots per VC at each of five inputs, the SRAM write registers, the
switch and output registers and the head and tail flop arrays. The top holds
about half of its planned cells, because its stations are single register
stages and no logic was added to reach a size.

## Open items

Each row of `signoff/pending` is one of these.

- Crosspoint, xp-20. Its whole run failed on one output port's hold
  (-0.23 ps) and on the final database, whose patch rectangles the final
  stage's extraction had dropped (9 M2 shapes missing from the GDS, and
  enclosure and corner spacing markers in the deck and the router's
  checker). The final stage now extracts in a session of its own and mends
  output ports too. On a copy of xp-20's routed build (xp-20f) the checks
  that had failed were run again with `--only`: slack (63 of 63), clocks (36 of 36), lvs, routing, electrical and drc passed. A whole run
  of xp-20f has not been made, so the crosspoint is not signed off.
- Region levels: the region has not been built on xp-20. Region-20, on
  xp-19, passed every other check.
- `flat-timing` has not been run since the budgets were split again. On
  xp-19 and region-20 it met every clock group and latency stage at the
  slow corner, missed `clk` hold by 3.8 ps on 29 endpoints at the fast
  corner, and the device input's split and the outputs' hold split missed
  in every placement. Tracing them showed that the device input's split was
  out of any top's reach once the reference register's derate was counted,
  and that the outputs' hold rule charged the capture side's spread to the
  top (`runs/flat_timing.rst`), which led to the second split. The region's
  hold repair margin was raised from 5 to 10 ps for the device inputs that
  flat timing found 3.8 ps short.
- The release 1.0 from one `make signoff` on a clean checkout has not been
  made.
- The design bench's `test=sequence` ran in xp-20's whole run, at RTL and
  gate level. Survivors 11 and 13 of the crosspoint and 5, 7 and 90 of the
  region have written arguments in the specification's test plan.
- Weaknesses found and not mended yet. `check-floorplan` on a placed
  crosspoint after scan stitching fails on the scan port buffers, whose
  supplies are joined only at the tree stage (CI runs it before stitching,
  where it passes). A clock leaf ECO on a routed database redoes nearly the
  whole detailed route and failed on xp-19 (DRT-1231, then DRT-0206 after
  83 minutes), so far leaf buffers are moved at the tree stage instead and
  the routed-database stage is a fallback that has not completed on any
  run. The thirteen findings of the clock plan's review (design review,
  section 2) are open where marked.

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
| crosspoint | `crosspoint-synth`, `-floorplan`, `-place`, `-scan`, `-cts`, `-route`, `-eco` (reroute around the router's last violations, not in the chain), `-final` (moves of far clock leaf buffers with a reroute where any remain, setup and hold ECO by threshold-voltage swap, fill, GDS), `-views` (LEF and Liberty per corner); `crosspoint-tree-views` writes early views from the tree database |
| region | `region-synth`, `-floorplan`, `-place`, `-scan`, `-cts`, `-route`, `-final`, `-views` |

The region reads the routed crosspoint's views once they exist, its tree
views before that, and its placed abstract before either.

`make signoff` builds both levels to GDS, each in a make of its own, runs
the whole `signoff run` of each level into `build/signoff/crosspoint/` and
`build/signoff/region/`, and runs every own check in the table below, with
a limit of two hours each. The steps run side by side as soon as their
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
