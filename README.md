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

The design is built at two levels: the `crosspoint` partition (one netlist,
placed four times, 10 SRAMs each) and the `router_region` top. It is **not
signed off**. Both levels are routed and streamed to GDS at 1.0 GHz, and
the whole `signoff run` has been made at both levels in every mode
(crosspoint: func, func_pair, shift; region: func, shift). The crosspoint
passes 20 checks and fails 7, the region passes 21 and fails 8. Every miss
is listed with its figure in `signoff/pending` and summarised under
"Open items" below.

![Routed crosspoint (run xp-16)](doc/images/crosspoint_route.png)

![Routed region with its four partitions (run region-13)](doc/images/region_route.png)

## Targets and measured results

The table gives each target of the specification against the figure
measured, with the run that gave it. Sign-off figures are the worst over
every mode and corner of the whole run, with extracted parasitics, 5%
derates and the locked uncertainty. The region was built against the
crosspoint's early views (tree database, placement parasitics) and signed
off against its routed views. The runs were made from the RTL of commit
`b01c27c` and the flow scripts of commit `c9f52ba`, with the final stages'
drop setting of `40d4b0d`; the bench change of `0330531` came after the
whole sign-off runs and was checked by `make test` and the gate-level check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Port throughput | 128 Gb/s per direction | 128 Gb/s on the lowest of 12 ports | `test=workload`, `make test` |
| Row latency from E0 | at most 8 cycles | 8 | `test=row_latency`, `make test` |
| Column latency from E0 | at most 9 cycles | 9 | `test=column_latency`, `make test` |
| Crosspoint cells | about 23,000 (`NUM_VCS` 2 to 4) | 33,239 synthesised, 30,444 logic cells, at `NUM_VCS` = 2 | xp-16 sign-off |
| Top's own cells | about 14,000 | 7,141 synthesised, 6,948 logic cells | region-13 sign-off |
| Crosspoint setup, SS | WNS >= 0 | -3.9 ps func, -16.5 ps func_pair | xp-16 sign-off |
| Crosspoint hold | >= 0 | +4.4 ps func (FF), -10.8 ps func_pair (FF) | xp-16 sign-off |
| Region setup, SS | WNS >= 0 | -139.0 ps, on the scan ports in func mode | region-13 sign-off |
| Region hold | >= 0 | -99.9 ps (FF), partition outputs into the north and south stations | region-13 sign-off |
| Crosspoint clock insertion | one target for all four trees (300 ps SS) | 281 to 290 ps mean at SS, skew 71 ps | xp-16 sign-off |
| Port register skew | 5% of the period or 30 ps | crosspoint 39.9 ps (passes), region 74.7 ps (fails) | xp-16, region-13 sign-off |
| Detailed routing | no violation | crosspoint 5, region 0 | xp-16, region-13 |
| DRC (flow deck) | no marker beyond a stock block's | 0 at both levels | xp-16, region-13 sign-off |
| Partition utilization | 48% | 46.1% placed, 50.4% routed | xp-15 placement, xp-16 sign-off |
| Row channel | at most 12 um | 10.9 um | region-13 floorplan |
| Region outline | about 1.1 wide as tall | 310.6 x 282.4 um (1.10) | region-13 |
| SLVT share | at most 32% of cells | crosspoint 5.0%, top 1.2% (placed) | xp-15, region-3, `make check-floorplan` |
| Coverage | 90% lines and branches | crosspoint 99.6% / 99.4%, region 99.0% / 98.8% | `make test` with the single-reset and concurrent runs |
| Mutants | 85% of 30, 70% of 20 control | crosspoint 90.0% and 100%, region 93.3% and 95.0% | `make test` with the single-reset and concurrent runs |
| Static IR drop | 1% partition, 2% top | crosspoint 3.31% VDD, region 5.16% VDD; VSS not judged (bottom rail open) | xp-16, region-13 sign-off |
| Power at the workload | none set | crosspoint 93.3 mW (67.2 mW of it register files), top's own 16.3 mW | xp-16, region-13 sign-off |
| Flat timing with parasitics | met at both levels | see `runs/flat_timing.txt` | `make flat-timing` |

The crosspoint is 1.45 times its planned size although `NUM_VCS` is at its
smallest accepted value. Its 7,939 flops are mostly flit storage: three
130-bit slots per VC at each of five inputs, the SRAM write registers, the
switch and output registers and the head and tail flop arrays. The top holds
about half of its planned cells, because its stations are single register
stages and no logic was added to reach a size.

## Open items

Each row of `signoff/pending` is one of these.

- Gate-level simulation (both levels). The first runs failed within 7 ns on
  outputs that still held their power-up state. The bench now leaves the
  first four edges of each link and of a reset unjudged. Twenty of the 22
  runs of each level then pass. `test=reset_neighbor` still fails at every
  start at both levels: a credit reaches `nw_north` two edges into that
  neighbor's reset, which the RTL run does not show. The cause has not been
  found yet.
- Clock balance between the levels. The top was balanced to the early
  views' insertion delay (319.6 ps) and the routed crosspoint has 281 ps,
  so flat timing puts the top's registers 67 ps after the partitions'. The
  region must be built again on the routed views, which `make` does once
  they exist.
- Power grid (both levels). The bottom row's VSS rail has no via to the
  grid, so VSS is not in one piece, and VDD drops 3.31% in the crosspoint
  (1% allowed) and 5.16% at the top (2% allowed).
- Crosspoint routing. Five violations, two of them M6 shorts that LVS
  also reports, remain at the corner of the inner register file pair.
- Crosspoint timing. Setup misses by 3.9 ps (func) and 16.5 ps (func_pair) in
  the bypass VC decode, hold by 10.8 ps in func_pair into a Gray pointer's
  synchroniser, and 39 pins of one 128-load net exceed the fast library's
  320 ps slew.
- Region clock tree. The branches to the north and south stations cross a
  partition on M7 with no buffer, so those registers are late, more so at
  the fast corner. Hold misses by up to 99.9 ps and port skew reaches
  74.7 ps. Repairing hold after routing needed 5,905 buffers that did not
  route (region-12).
- Region scan ports. In func mode they are timed at 700 ps outside, which
  the east-end scan pins cannot meet (-139.0 ps), and the stations' scan
  inputs reach 893 ps of slew.
- Levels. The region's `levels` check needs a passing crosspoint run.
- The reroute stage for the crosspoint's last violations is not in the
  flow's chain yet (`crosspoint-eco`, see `runs/crosspoint_route.rst`).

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

It runs `signoff run` with lock, design, bench, mutants and goals on both
levels. `.ci/run` runs `make test`, the crosspoint flow through placement,
`make early` (the sign-off command's early checks on the placed crosspoint
and the synthesized top) and `make check-floorplan`.

The flow's stages are make targets, each redone only when the content of
its inputs changes:

| Level | Stages, in order |
|---|---|
| crosspoint | `crosspoint-synth`, `-floorplan`, `-place`, `-scan`, `-cts`, `-route`, `-eco` (reroute around the router's last violations), `-final` (fill, GDS), `-views` (LEF and Liberty per corner); `crosspoint-tree-views` writes early views from the tree database |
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
databases of runs xp-16 and region-13. Each was seen to fail on the bad
input named in the table.

| Target | What it checks | Result | Bad input that fails |
|---|---|---|---|
| `check-floorplan`, `check-final-floorplan` | utilization, macros, channels, pins, routing layers of signal and supply wires, scan, supplies, SLVT share, on the placed or the finished databases (fill cells left out) | placed crosspoint passes in CI (46.1%, SLVT 5.0%); finished xp-16 and region-13 pass against the targets to which they were built, in under 20 s each | `tests/cases/floorplan_broken.tcl` (placed), `route_layers_broken.tcl` (finished, a signal and a VDD wire on M7) |
| `check-scan`, `check-region-scan` | a pattern shifted through every chain of one or both levels (Icarus) | both pass on the final netlists (38 chains through both levels) | `tests/cases/scan_broken.tcl`, `scan_broken_region.tcl` |
| `check-clocks` | each tree's mean insertion against its target, top registers against partition registers | fails: crosspoint means 281 to 290 ps against 300 ps; the top's registers 8 to 21 ps after the partitions' | `tests/cases/clock_late.tcl` |
| `flat-timing` | both levels flat with extracted parasitics, link stages, partition budgets in all four placements | fails at all three corners (`runs/flat_timing.rst`), hold down to -114.1 ps at the fast one: the top's registers are 67 ps later than the partitions' | `tests/cases/flat_timing_late_input.tcl` |
| `four-state` | no control output unknown after reset (Icarus) | passes in CI | the bench's no-reset case |

`make model` runs the Murphi models outside CI.

## Hand-off views

`make handoff` builds the views that chip integration receives from the
final databases of both levels into `build/handoff/`, which is made afresh
each time and never committed. It fails when a view is missing or empty, or
when the region GDS does not hold four placements of a crosspoint cell with
its own layout. The table lists each view with its source and use. Its Run
column holds a placeholder until the final runs are made and named.

| View | Files | Made from | Used for | Run |
|---|---|---|---|---|
| Region layout | `router_region.gds` | the region's final database streamed by the flow, with the routed crosspoint's GDS merged into its four partition cells | chip assembly, DRC and LVS | the final runs (names to be filled in) |
| Partition abstract | `crosspoint.lef` | `write_abstract_lef` on the routed crosspoint, with obstructions clipped to the outline, as the region was routed against it | reading the region's layout and netlist at the partition boundary | the final runs (names to be filled in) |
| Region abstract | `router_region.lef` | `write_abstract_lef` on the routed region | placing and routing the region at chip level | the final runs (names to be filled in) |
| Timing models | `crosspoint_CORNER.lib`, `router_region_CORNER.lib` for slow, fast and typical | `write_timing_model` on each routed database with its extracted parasitics, one corner a session | timing the partition, or the region, as one cell | the final runs (names to be filled in) |
| Netlists | `crosspoint.v`, `router_region.v` | the flow's final netlists, the region's with the four crosspoint instances | gate-level simulation, equivalence and LVS | the final runs (names to be filled in) |
| Parasitics | `crosspoint_CORNER.spef`, `router_region_CORNER.spef` for slow, fast and typical | OpenRCX with the platform's extraction rules on each final database | flat timing of both levels, the crosspoint's file read once for each instance | the final runs (names to be filled in) |
| Constraints | `crosspoint_MODE.sdc` for func, func_pair and shift, `router_region_MODE.sdc` for func and shift | the level's SDC read in each sign-off mode on its final database and written out by `write_sdc` | timing each level in each mode | the final runs (names to be filled in) |

The platform has one set of extraction rules, so the three SPEF files of a
level hold the same parasitics. Port delays that the SDC counts from the
mean clock arrival refer to a register's clock pin (`-reference_pin`), and
that register is chosen at the slow corner with the hand-off parasitics.
The register file has a typical view only, so the slow and fast timing
models of both levels are estimates.
