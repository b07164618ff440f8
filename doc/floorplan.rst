.. ===========================================================================
.. floorplan.rst  Floorplan, grids, clocks and budgets of both levels
.. ===========================================================================

==================================
FREEBOARD-RTR Physical Design Plan
==================================

1 Design
========

The router region is built as two levels. The crosspoint partition is
hardened once and placed four times, unflipped in the north pair and mirrored
across the spine in the south pair. The region top places the four
partitions, and holds the edge and spine stations, the region controller and
the AHB-Lite registers in the bands, the spine and the row channels between
them. Partitions route signals on M1 to M6 and the top on M1 to M7, with M7
the only layer over the partitions. M8 and M9 carry only power.

The outlines of both levels are given below.

==============  ===================  ==============  ==========================
Level           Outline (um)         Core (um2)      Macros
==============  ===================  ==============  ==========================
crosspoint      140.292 x 118.800    16,667          10 ``fakeregfile_64x64``
region          310.608 x 282.420    87,722          4 ``crosspoint``
==============  ===================  ==============  ==========================

The die and the core share one outline at both levels. Both outlines are
whole numbers of placement sites (0.054 um) and rows (0.270 um).

2 Crosspoint Outline
====================

The crosspoint's core holds its cells and register files at 48% utilization,
counted as cells, taps and macros over the core, as the placement check of
sign-off counts it. The outline was derived from the first synthesis of the
RTL at ``NUM_VCS`` = 2, with the growth that later steps add before
placement ends, as listed below.

===============================================  ===========
Item                                             Area (um2)
===============================================  ===========
Synthesized cells (33,230 cells, 7,919 flops)    4,667
Scan flops (SDFH over DFFHQN, 0.073 um2 each)    579
Repair buffers and taps (8%)                     420
Register files (10 x 8.36 x 28.0 um)             2,341
Total at placement                               8,007
Core at 48%                                      16,681
===============================================  ===========

The 8% allowance for repair and taps was measured on the flow's first
placement. The core keeps the plan's ratio of 1.18 (width over height) and is
rounded to 2,598 sites by 440 rows, which gives 140.292 x 118.800 um. The
check of section 12 holds placed utilization to 48% within 3 points.

3 Register Files
================

Each input buffer holds its two register files at the edge of its input, flush
with the core, in R0 or MY only. The files of a pair face their pin sides
(every pin is on the 28 um left side, on M4) toward a pin channel that is
kept free of cells, and the buffer's write and read registers gather at the
channel's inner end. The placement script finds each file's buffer by
tracing its ``wdata_in[0]`` back to the link port that feeds it, and the
lower data half takes the left or lower position.

The placements are listed below, in core coordinates of the lower left
corner.

=========  ===========  ============  ====================  ===========
Buffer     Edge         Orientation   Lower left (um)       Channel
=========  ===========  ============  ====================  ===========
outer      outer (top)  MY, R0        28.728 / 47.132,      vertical,
                                      90.768                10.044 um
device     outer (top)  MY, R0        84.834 / 103.238,     vertical,
                                      90.768                10.044 um
inner      inner        MY, R0        56.754 / 75.158, 0    vertical,
           (bottom)                                         10.044 um
west       west         MY, MY        0, 23.280 / 67.488    horizontal,
                                                            16.208 um
east       east         R0, R0        131.932, 23.280 /     horizontal,
                                      67.488                16.208 um
=========  ===========  ============  ====================  ===========

On the outer and inner edges an upright file would face its pins along the
edge, so the two files stand side by side with the left one mirrored, and
their pins face each other across a vertical channel that runs toward the
middle. The channel carries the write and read buses of both files, about
280 nets, on M3 and M5.

On the row edges a file in MY (west) or R0 (east) already faces its pins
toward the middle. The two files are stacked along the edge, and the channel
between them runs toward the middle and takes the link pins. A strip of
4.05 um in front of the pin sides is kept free as well.

Register files sit on the 0.048 um grid of their M4 pins. No whole number of
rows ends on that grid, so the top pairs stand 0.032 um below the core's top
edge. The check counts a file within one M4 track (0.048 um) of its edge as
flush.

4 Keep-outs
===========

Each pin channel is a hard placement blockage, and its rows are cut, so no
cell, tap or end cap is placed in it. The channels are listed below.

===========  ==============================  ===============================
Buffer       Channel                         Box (um)
===========  ==============================  ===============================
outer        between the pair                37.088, 90.768 to 47.132, 118.8
device       between the pair                93.194, 90.768 to 103.238, 118.8
inner        between the pair                65.114, 0 to 75.158, 28.0
west         between the stack, pin strip    0, 51.280 to 8.36, 67.488;
                                             8.36, 23.280 to 12.41, 95.488
east         between the stack, pin strip    131.932, 51.280 to 140.292,
                                             67.488; 127.882, 23.280 to
                                             131.932, 95.488
===========  ==============================  ===============================

5 Crosspoint Pins
=================

Pins lie on M5 along the outer and inner edges and on M4 along the row edges,
on the routing tracks of those layers. The M5 supply straps (every 5.4 um)
cross the outer and inner edges, so M5 pins skip the tracks under them. The
pins are placed by interface as listed below.

===============================  ======  =====  ===============================
Interface                        Edge    Pins   Order
===============================  ======  =====  ===============================
outer link, flits in, credits    outer   137    centered on the outer pair's
out                                             channel, pitch 0.096 um
outer link, flits out, credits   outer   137    right of the outer pair
in
``clk_outer``, ``outer_rst_n``   outer   2      right of the outer link
device port, in                  outer   137    centered on the device pair's
                                                channel
device port, out                 outer   137    right of the device pair
inner link                       inner   274    centered on the inner pair,
                                                rx and tx bits alternating,
                                                pitch 0.144 um
``clk``, ``rst_n``, ``ctrl_*``   inner   25     right of the inner link
straps, scan                     inner   26     left of the inner link
west link, ``clk_west``,         west    276    in the row stack's channel,
``west_rst_n``                                  pitch 0.048 um
east link, ``clk_east``,         east    276    at the heights of the west
``east_rst_n``                                  pins
===============================  ======  =====  ===============================

Fields run in the order ``valid``, ``vc``, ``head``, ``tail``, ``data[0]``
to ``data[127]``, ``credit[0]`` to ``credit[3]``.

On the inner edge, ``inner_rx`` and ``inner_tx`` bits alternate. The mirrored
twin across the spine then presents its matching bit one pitch over, and the
spine stations take both buses straight. The inner link stands every third
M5 track, so its 39.5 um span reaches 6.4 um past each end of the inner pair.
At 0.096 um the pins at the ends of the span stood over the register files,
which block M1 to M4, and their nets met at the partition edge in shorts on
M4 and M6 that detailed routing could not clear (run xp-14).

On the row edges, every ``west_rx`` pin lies at the height of the matching
``east_tx`` pin, and every ``west_tx`` pin at the height of the matching
``east_rx`` pin. The row buses of a pair therefore cross the plain channel
straight, in both placements.

6 Region Floorplan
==================

The region places the north pair unflipped and the south pair in MX, so that
every partition's inner edge faces the spine. Its outline is derived below.

=============================  ===============  ===============
Item                           Width (um)       Height (um)
=============================  ===============  ===============
Partitions, two abreast        280.584          237.600
Row channel between a pair     10.908
Station bands                  9.552, 9.564     9.984, 10.020
Spine                                           24.816
Outline                        310.608          282.420
=============================  ===============  ===============

The width sets the outline, and the height follows from the ratio of 1.1.
The two partitions of a pair stand 151.2 um apart, 14 pairs of M5 straps,
so the top's straps over the station bands keep the partitions' phase and
miss the pins that line up with partition pins. That leaves a row channel of
10.908 um, within the 12 um that the specification allows. The partitions'
corners lie on the 0.048 um track grid, so their pins stay on the top's M4
and M5 tracks (the partition is 2,475 tracks tall).

The partitions are placed as listed below.

=============  ============  ====================
Instance       Orientation   Lower left (um)
=============  ============  ====================
``u_xp_nw``    R0            9.552, 153.600
``u_xp_ne``    R0            160.752, 153.600
``u_xp_sw``    MX            9.552, 9.984
``u_xp_se``    MX            160.752, 9.984
=============  ============  ====================

The stations of each boundary link sit in the band between the region edge
and the partition edge that they serve. Each region link pin lies at the
coordinate of the partition pin that its station feeds, on the same layer,
so every bus runs straight through its station. The device ports reach their
partitions straight across the north and south bands. The spine holds the
spine stations, the controller with its command and status registers, the
AHB-Lite registers and the clock root. The AHB-Lite pins, with ``hclk`` and
``hresetn``, lie on the west end of the spine, and ``clk``, ``rst_n``, the
frequency handshake, the straps and the scan pins on its east end. Each
neighbor clock and reset lies on its own edge.

7 Power Grid
============

The crosspoint carries its supplies up to M6, and its M6 straps are its
supply pins. The top reaches them through M7, and feeds M7 from M8 and M9.
The static drop limit of 3% is shared as 1.0% inside a partition and 2.0% at
the top, counting 1.2 mW per register file. The straps are listed below.

=======  ========  =====  ==========  ==========  ==================================
Level    Layer     Width  Pitch (um)  Direction   Use
=======  ========  =====  ==========  ==========  ==================================
both     M1, M2    0.018  0.54        rows        rails
both     M5        0.12   5.4         vertical    core straps (partitions' phase at
                                                  the top)
both     M6        0.288  5.4         horizontal  core straps, partition supply pins
                                                  (crosspoint: offset 2.364 um)
region   M7        0.544  10.8        vertical    over everything
region   M8        1.6    25.0        horizontal  bump grid
region   M9        1.6    25.0        vertical    bump grid, region supply pins
=======  ========  =====  ==========  ==========  ==================================

The register files' M4 supply bars are reached from the M5 straps. At the
top, the vias between M6 and M7 and between M8 and M9 have their cuts spread
to 0.078 and 0.114 um, because the stock via arrays break the deck's V6 and
V8 spacing rules.

The grid generator places no via on the VSS rail that runs along the die's
bottom edge, at either level, so that rail and the cells on it are cut off
from the grid (runs xp-16 and region-13). The grid must be given a
connection there, which is still open. The region's bumps are taken 50 um
apart on each rail, on the M8 and M9 straps.

8 Clock Trees
=============

Inside a partition the trees of ``clk``, ``clk_outer``, ``clk_west`` and
``clk_east`` are built to one insertion-delay target of 300 ps at the slow
corner, counted as the mean clock arrival at the registers. The target is
what the tree of ``clk`` needs for its 6,800 flops with BUFx12 buffers and
clock wires estimated on M5. The write-clock trees, of 389 flops each, come
out 90 to 120 ps shorter, so BUFx4 buffers are added at their roots, one at
a time, until each mean is no more than 8 ps below the target. The
partition's budgets count from these means, and the top delays its own
registers to match them.

The means and skews of the built trees (run xp-9, placement parasitics) are
listed below. The skew of ``clk`` comes from its 40 clock gates, which the
tree builder balances against the free branches only coarsely.

===========  ===================  ===================  ==================
Clock        Slow mean (ps)       Fast mean (ps)       Slow skew (ps)
===========  ===================  ===================  ==================
clk          299.8                169.9                85.9
clk_outer    300.9                174.6                33.9
clk_west     297.3                172.0                10.3
clk_east     300.3                173.8                6.0
===========  ===================  ===================  ==================

The register files' clock pins are taken off the net before the tree is
built, so that the builder puts them on no macro tree. Afterwards each
pair's write clock and read clock get a BUFx4 of their own, fed from the
root of the register tree. The files are then clocked about 100 ps ahead
of their registers at the fast corner, which covers their 50 ps hold. The
early clock costs no budget, because no file pin ends a port path, and the
read side keeps its hold because the files' clock-to-output is 218 ps.

At the top, the ``clk`` root sits at the center of the spine. Its trunk feeds
the partitions' ``clk`` pins on their inner edges, the row clock pins of each
pair, the spine, and the north and south stations over M7. The top's own
registers are delayed to match the partitions' registers.

Until the routed views exist the top is built against the partition's
early views, written from its clock tree database with placement
parasitics, whose insertion delay is 319.6 ps at the slow corner and
214.6 ps at the fast one (run xp-15). Before the tree exists it uses the
placed abstract with an assumed insertion delay of 300 and 180 ps.

The branches of the top's tree that reach the north and south stations run
over a partition on M7, where no buffer can stand, about 125 um from their
fourth-level driver in the spine. At the fast corner their wire delay does
not shrink with the cells, so those stations are clocked up to 185 ps after
the mean arrival, against 54 ps at the slow corner at which the tree is
balanced (run region-11). Buffering the tree every 60 um did not reach
them. Those stations need leaves driven from within their band, fed through
the row channel, which is still open.

9 Timing Modes
==============

Both levels keep their modes in one SDC file each, selected by
``CROSSPOINT_MODE`` or ``REGION_MODE`` (or ``SIGNOFF_MODE``). The modes are
listed below.

===========  ==========  =================================================================
Level        Mode        Setting
===========  ==========  =================================================================
crosspoint   func        row write clocks are neighbor clocks, pair straps 0, scan off
crosspoint   func_pair   ``clk_west`` and ``clk_east`` are ``clk``, pair straps 1, scan off
crosspoint   shift       every clock at 100 MHz, ``scan_en`` and ``scan_mode`` 1
region       func        scan off
region       shift       every clock at 100 MHz, ``scan_en`` and ``scan_mode`` 1
both         merged      func clocks with straps and scan controls free, used by the flow
===========  ==========  =================================================================

The flow times the merged mode, so placement repairs both placements of a
row port at once. Scan enable and test mode carry no delay there, because
they change only while shifting at 100 MHz, and their trees are built for
slew and fanout. Derates of 5% early and late apply to cells and nets, and
10% to the register file, which has only a typical view.

10 Partition Budgets
=====================

Every budget counts from the mean clock arrival at the partition's registers
(``at_mean_arrival``), with a setup uncertainty of 30 ps. The region's
outside budgets are the specification's, and the crosspoint's are derived
from them as follows.

An output of the crosspoint leaves from a register, so 250 ps inside the
partition cover its clock-to-output and the wire to the pin. An input reaches
its register through logic. On a two-clock buffer the write side decodes the
flit into its pointers, and on a same-clock buffer the flit is bypassed into
its VC's slots with its route decoded in the same cycle. The placed
crosspoint needs up to 480 ps for that, so inputs keep 550 ps inside. The
crosspoint's port delays are therefore 450 ps on every input and 750 ps on
every output, at every port and in every placement. The paths that the top
must close within the remainder are listed below.

===============================  ========================================  ===========
Top-side path                    Sum at 1.0 GHz (ps)                       Top share
===============================  ========================================  ===========
pair link, output register to    250 + channel + 550 + 30                  up to 170
slot register across the
channel
column link into a spine         250 + top + station setup + 30            about 700
station
spine station into a partition   station clock-to-output + top + 550 + 30  up to 420
edge station into a partition    station clock-to-output + top + 550 + 30  up to 420
device port into a partition     350 + top + 550 + 30                      up to 70
device port out of a partition   250 + top + 350 + 30                      up to 370
===============================  ========================================  ===========

The device input is the tightest path. Its 70 ps cover the port buffer and
the wire across the 10 um station band, and they leave no room for a
repeater. The budgets hold in all four placements because every port has the
same budget whatever its placement. The row ports' two cases, a neighbor
clock at the region edge and ``clk`` within a pair, are timed by the
crosspoint's ``func`` and ``func_pair`` modes.

11 Asynchronous Crossings
=========================

Every crossing is bounded by ``set_max_delay 1000 -ignore_clock_latency``
(the specification's 1.0 ns) with ``set_false_path -hold``, and no clock
group removes a bound. The exceptions find the synchronizer registers by
name, group them by the clock that reaches them, and cover only paths from
the other clocks, so that a same-clock path (a pair's raw pointers in
``func_pair``, or the inner and device buffers) stays an ordinary path. The
crossings and their reasons are listed below.

==============================  =======================  ==============================================
Crossing                        Exception on             Reason
==============================  =======================  ==============================================
resets (``*rst_n``,             paths from the ports     asserted asynchronously, released through a
``hresetn``)                                             two-flop ``reset_sync`` in each domain
straps (``strap_*``,            paths from the ports     static while the clocks run
``region_x``, ``region_y``)
Gray write pointers, read       other clocks to the D    a two-flop synchronizer, and a bound under one
counts, withhold, all-closed    pin of each first stage  destination cycle keeps a sampled Gray pointer
and error levels                (``*.stage``)            at most one step off
window values, register         other clocks to the D    held data, loaded only after the request has
values (``handshake_sync``)     pins of ``dest_data``    passed two flops
head and tail bits              array registers not on   read under the synchronized write pointer, so
                                ``clk`` to ``clk``       the bits have been stable for two cycles
register file data              none needed              written on the write clock and read on
                                                         ``clk``, the view has no arc between its
                                                         clocks, and the synchronized pointer orders
                                                         write before read
==============================  =======================  ==============================================

At the top, the partition outputs that ``NUM_VCS`` leaves unused (credit
lines and VC bits of higher VCs) are tied low inside the partition, so its
view has no arc to them. The device ports pass them out without a station,
and the region SDC declares every such partition output constant, found as
an output pin without an arc.

12 Floorplan Check
==================

``scripts/check_floorplan.tcl`` holds a placed database to the targets of
its level (``flow/crosspoint/targets.tcl``) and fails with a message on each
miss. It checks utilization against 48% within 3 points, the register files'
orientation and their distance from an edge, cells in the keep-out channels,
the edge of every pin, pin and wire layers against the level's top layer in
its limits file, and that every flop without an asynchronous reset is a scan
flop. ``tests/cases/floorplan_broken.tcl`` breaks one of each on a copy of the
placed database, and ``make check-floorplan`` runs both and fails unless the
broken case fails.

13 Scan Chains
==============

The crosspoint has eight scan chains, each on one clock, so no chain needs a
lockup latch. They are listed below with their lengths (run xp-9).

=========  ==============  =======
Chains     Clock           Flops
=========  ==============  =======
0 to 3     ``clk``         1,357
4          ``clk``         1,356
5          ``clk_outer``   385
6          ``clk_west``    385
7          ``clk_east``    385
=========  ==============  =======

The chains are stitched after placement (``flow/crosspoint/scan_stitch.tcl``).
Flops are grouped by the cell that drives their clock pin, a clock gate or
the port, because a link between two gates' branches needs hold buffers.
The groups follow each other in columns of 28 um, and each group is walked
up one half and down the other. The ``clk`` sequence is then cut into five
equal chains. Every link runs from ``QN`` to ``SI``, so each flop inverts and
a chain of odd length returns its pattern inverted. No chain ends on the
first stage of a synchronizer, and each scan port has a buffer of its own.
The 20 flops of the reset synchronizers have an asynchronous reset and no
scan twin, so they stay out of the chains.

``make check-scan`` shifts a random pattern through every chain of the
routed netlist (``scripts/scan_shift.sh``, Icarus with the kit's cell
models) and fails on any mismatch. It runs again with one flop left out of
its chain (``tests/cases/scan_broken.tcl``), which must fail.

