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
signed off**. Both levels are placed at 1.0 GHz. The crosspoint has its scan
chains and clock trees and is globally routed without overflow; the region's
tree and global route rest on an assumed partition insertion delay. Detailed
routing, GDS, the full sign-off run and flat timing are still to come.

![Crosspoint floorplan at placement: SRAM pairs at their inputs' edges around kept pin channels](doc/images/crosspoint_place.png)

## Targets and measured results

The table gives each target of the specification against the figure
measured so far, with the run that gave it. Placement figures are at the slow
corner with scan flops, clock gates, 5% derates, the locked uncertainty and
ideal clocks, before any clock tree or extracted parasitics, so they are
estimates of the final timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Port throughput | 128 Gb/s per direction | 128 Gb/s on the lowest of 12 ports | `test=workload`, `make test` |
| Row latency from E0 | at most 8 cycles | 8 | `test=row_latency`, `make test` |
| Column latency from E0 | at most 9 cycles | 9 | `test=column_latency`, `make test` |
| Crosspoint cells | about 23,000 (`NUM_VCS` 2 to 4) | 33,249 at `NUM_VCS` = 2 | xp-5 synthesis |
| Top's own cells | about 14,000 | 7,141 | region-3 synthesis |
| Crosspoint setup at 1.0 GHz, SS | WNS >= 0 | -1.2 ps (placed, ideal clocks) | xp-5 placement |
| Region setup at 1.0 GHz, SS | WNS >= 0 | +110.2 ps (placed, ideal clocks) | region-3 placement |
| Hold, FF | >= 0 | crosspoint +0.6 ps after the tree; region -36.5 ps at global route | xp-9, region-8 |
| Crosspoint setup after the tree | WNS >= 0 | +0.7 ps (two-corner flow session, no extraction) | xp-9 |
| Crosspoint clock insertion | one target for all four trees | 297 to 301 ps mean at SS, skew 6 to 86 ps | xp-9, `scripts/clock_report.tcl` |
| Crosspoint global route | no overflow | 0 overflowing gcells | xp-14 |
| Region setup at global route | WNS >= 0 | -368.1 ps (assumed partition insertion delay) | region-8 |
| Partition utilization | 48% | 46.1% placed | xp-5 placement |
| Row channel | at most 12 um | 10.9 um | region-3 floorplan |
| Region outline | about 1.1 wide as tall | 310.6 x 282.4 um (1.10) | region-3 floorplan |
| SLVT share | at most 32% of cells | crosspoint 5.0%, top 1.2% (placed) | xp-5, region-3, `make check-floorplan` |
| Coverage | 90% lines and branches | region 99.1% / 98.8%, crosspoint 99.6% / 99.4% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | region 27 and 18, crosspoint 28 and 20 | `make test` |
| Static IR drop | 3% (1% partition, 2% top) | not measured yet | |
| Flat timing with parasitics | met at both levels | not run yet | |

The crosspoint is 1.45 times its planned size although `NUM_VCS` is at its
smallest accepted value. Its 7,939 flops are mostly flit storage: three
130-bit slots per VC at each of five inputs, the SRAM write registers, the
switch and output registers and the head and tail flop arrays. The top holds
about half of its planned cells, because its stations are single register
stages and no logic was added to reach a size.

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
views before that, and its placed abstract before either. `make handoff`
gathers the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in
`build/handoff/`, and `make signoff` runs the whole sign-off of the
crosspoint and then of the region.

The project's own checks are listed below. Each was seen to fail on the bad
input named in the table.

| Target | What it checks | Bad input that fails |
|---|---|---|
| `check-floorplan`, `check-final-floorplan` | utilization, macros, channels, pins, layers, scan, supplies, SLVT share, on the placed or the finished databases | `tests/cases/floorplan_broken.tcl` |
| `check-scan`, `check-region-scan` | a pattern shifted through every chain of one or both levels (Icarus) | `tests/cases/scan_broken.tcl`, `scan_broken_region.tcl` |
| `check-clocks` | each tree's mean insertion against its target, top registers against partition registers | `tests/cases/clock_late.tcl` |
| `flat-timing` | both levels flat with extracted parasitics, link stages, partition budgets in all four placements | `tests/cases/flat_timing_late_input.tcl` |
| `four-state` | no control output unknown after reset (Icarus) | the bench's no-reset case |

`make model` runs the Murphi models outside CI.
