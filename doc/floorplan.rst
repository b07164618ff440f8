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
region          310.608 x 282.420    87,387          4 ``crosspoint``
==============  ===================  ==============  ==========================

Both outlines are whole numbers of placement sites (0.054 um) and rows
(0.270 um). The crosspoint's core stands two rows (0.54 um) inside its top and
bottom edges, so that the rails along those edges reach the M5 straps clear
of the M5 link pins (section 7). The region's core stands 0.54 um inside
its top and bottom edges for the same reason.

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

The first synthesis is not one of the numbered runs. The synthesis of the
RTL as frozen counts 33,249 cells, the ten register files among them, with
7,939 flops that take scan and 20 reset flops that do not (run xp-3, and the
same in run xp-22). The 8% allowance for repair and taps was measured on
the flow's first placement. The outline keeps the plan's ratio of 1.18 (width over height) and
is rounded to 2,598 sites by 440 rows, which gives 140.292 x 118.800 um. The
core holds 436 of those rows, from 0.54 to 118.26 um. The check of section 12
holds placed utilization to 48% within 3 points.

3 Register Files
================

Each input buffer holds its two register files at the edge of its input, flush
with the core, in R0 or MY only. The inner pair is the exception and stands
on a routing strip of 2.7 um above the core's bottom edge. The files of a pair face their pin sides
(every pin is on the 28 um left side, on M4) toward a pin channel that is
kept free of cells, and the buffer's write and read registers gather at the
channel's inner end. The placement script finds each file's buffer by
tracing its ``wdata_in[0]`` back to the link port that feeds it, and the
lower data half takes the left or lower position.

The placements are listed below, in die coordinates of the lower left
corner.

=========  ===========  ============  ====================  ===========
Buffer     Edge         Orientation   Lower left (um)       Channel
=========  ===========  ============  ====================  ===========
outer      outer (top)  MY, R0        28.728 / 47.132,      vertical,
                                      90.240                10.044 um
device     outer (top)  MY, R0        84.834 / 103.238,     vertical,
                                      90.240                10.044 um
inner      inner        MY, R0        56.754 / 75.158,      vertical,
           (bottom)                   3.264                 10.044 um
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
rows ends on that grid, so the top pairs stand 0.020 um below the core's top
edge. The check counts a file within one M4 track (0.048 um) of its edge as
flush.

The inner link's pins span 39.5 um, wider than the inner pair, and most of
them stand under a register file. With the pair on the core's edge, the nets
at the pair's corners had only M6 left under the first supply strap, and
detailed routing ended with five violations there, two of them M6 shorts
(run xp-16). The strip below the pair is a placement blockage, so those nets
can turn on M2 to M4 toward their pins.

4 Keep-outs
===========

Each pin channel is a hard placement blockage, and its rows are cut, so no
cell, tap or end cap is placed in it. The channels are listed below.

===========  ==============================  ===============================
Buffer       Channel                         Box (um)
===========  ==============================  ===============================
outer        between the pair                37.088, 90.240 to 47.132, 118.26
device       between the pair                93.194, 90.240 to 103.238, 118.26
inner        routing strip, between the      56.754, 0.54 to 83.518, 3.264;
             pair                            65.114, 3.264 to 75.158, 31.264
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
frequency handshake, the straps, ``scan_en`` and ``scan_mode`` on its east
end. Each neighbor clock and reset lies on its own edge. The scan pins stand
near the ends of their chains (section 13.1).

6.1 Long Nets
-------------

The buses between the partitions and their stations are short: each link
crosses a band, the spine or a row channel straight, in at most 25 um. The
top's long nets are its control, status and test nets, which run along the
spine and the bands. After placement, every net with one driver and one load
whose path along the corridors (bands, spine and row channels) is longer
than 70 um gets BUFx4_ASAP7_75t_R repeaters on that path, at most 35 um
apart, so that it never crosses a partition, where only M7 is open and no
repeater can stand. Nets with more loads stay in the spine and are buffered
by the repair of placement. The repair after the tree keeps a fifth of the
slew and capacitance limits free for the routed wires, and the repair after
global routing holds the limits on the routed estimate. The planned
repeaters of run region-16 are listed below.

=====  =========  ========  =================================================
Nets   Repeaters  Most on   Nets repeated
                  one net
=====  =========  ========  =================================================
53     138        3         crosspoint scan pins, ``scan_en`` and
                            ``scan_mode``, between port and port buffer
20     48         4         top scan links between station groups and to
                            their ``scan_out`` buffers
73     172        7         region straps, controller commands and status,
                            link valid outputs, ``freq_ack``, segments of the
                            reset and scan enable trees
=====  =========  ========  =================================================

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
                                                  (crosspoint: 2.364 um from the die
                                                  edge)
xp       M5        0.408  over each   vertical    register file pair, at the file's
                          file                    middle
region   M7        0.544  5.4         vertical    over everything, partition supply
region   M8        2.0    6.0         horizontal  bump grid
region   M9        2.0    6.0         vertical    bump grid, region supply pins
=======  ========  =====  ==========  ==========  ==================================

At the top, the vias between M6 and M7 and between M8 and M9 have their cuts
spread to 0.078 and 0.114 um, because the stock via arrays break the deck's
V6 and V8 spacing rules.

7.1 Crosspoint Drop
-------------------

The crosspoint draws 93.3 mW at the workload (run xp-16 sign-off). Its ten
register files take 67.4 mW of it, 6.74 mW each: the typical view's own
5.5 mW and the specification's 1.2 mW. These figures rest on the register
file's typical-only view and are estimates. The cells draw the other
26 mW, which is 37 mA from 0.7 V, or 2.6 uA per um2 of core outside the
files. The M6 straps are the partition's supply pins, so the 1.0% share
(7.0 mV) is spent from M6 down to the cells and files. The sign-off
resistances are 1.268, 0.832, 0.463 and 0.380 ohm per square on M1, M2, M5
and M6, 17.2 ohm per cut on V1 to V3, and 11.8 ohm on V4 and V5.

The path of a cell row is derived below at the average current density, each
step carrying the current of the area that it feeds. A rail feeds a band of
0.54 um (two half rows) over the 5.4 um between straps, and an M5 strap
feeds ten rails between two M6 crossings.

===================================  ============  ===========  ===========
Step                                 Current (uA)  R (ohm)      Drop (mV)
===================================  ============  ===========  ===========
rail, M1 and M2 in parallel, 5.4 um  7.6           28 per um    0.14
between straps, fed from both ends
via stack M2 to M5, two cuts a       7.6           23           0.17
level
M5 strap, 5.4 um between M6          76            3.9 per um   0.20
crossings, fed from both ends
V5, two cuts at each M6 crossing     76            5.9          0.45
Total                                                           1.0 (0.14%)
===================================  ============  ===========  ===========

Dense logic draws up to three times the average, which gives about 3 mV
(0.43%). That is what the drop estimate at placement showed, at the output
buffers beside the inner pair's routing strip (the workload's power of run
xp-16 on the placed cells of run xp-17).

A register file draws 9.6 mA through its eighteen M4 supply bars. With only
the core grid, one 0.12 um M5 strap crossed each file, and its two-cut vias
to the bars and to M6 gave about 1.1 ohm, so the files dropped 10.5 mV
(1.51%, estimated at placement in run xp-17). Each file therefore gets its
own pair of 0.408 um straps at its middle, which reaches every bar and every
M6 strap with seven cuts (about 0.24 ohm, 2.3 mV or 0.33%).

The rails along the core's top and bottom edges must reach the straps. With
the core on the die's edge, the grid generator placed no via on those rails
where the M5 link pins stand, so the bottom VSS rail was cut off (176 pins)
and the top VDD rail was fed from 18 um away (3.31%, run xp-16). The core
now stands 0.54 um inside both edges, and every rail has its vias. The
region's bottom VSS rail was cut off in the same way (377 pins, run
region-13), and its core stands 0.54 um inside its top and bottom edges as
well.

Rows end at the pin strips and at the register files' row halo. Where the
next regular pair stands inside the keep-out, the rails beyond the end are
fed from one side over up to 4 um, and the register files' clock taps and
hold buffers sit at those ends. Run xp-17 dropped 1.92% (VDD)
at the west pin strip and 1.55% (VSS) beside the outer pair that way. Every
row end whose nearest pair in its row is more than 1.35 um away (half of
the 2.7 um half-span, so that an end is fed no worse than the middle of a
span) therefore gets a pair of its own, 0.15 um into the row. There are
seven such pairs, beside the two pin strips and the three pairs' halos, and
the M5 pins on the outer and inner edges skip their tracks as they skip the
regular pairs'. Sign-off's drop script, run again on xp-17's routed
database with these pairs in its grid, gave 0.65% (VDD) and 0.52% (VSS),
the worst now at the short halo rows inside the inner pair's channel.

The register files' M4 supply bars are 0.096 um tall, and the grid
generator gives the via arrays under their M5 pairs an M4 enclosure of the
same height. The files have no metal in the GDS, so that enclosure stands
alone as an M4 shape of four minimum widths, which the deck's M4.W.3 rule
forbids (359 markers at the region in run region-18). After the grid is
built the enclosure is trimmed to three widths (0.072 um), which keeps
0.024 um of M4 around each cut.

7.2 Region Grid
---------------

The top's grid is sized for the current of the whole region, because the
partitions draw theirs through the top's M7, M8 and M9. Each partition draws
93.3 mW at the workload (run xp-16 sign-off, with the register files' own
model), or about 50 mW counting 1.2 mW per register file, and the top's own
cells about 16 mW (run region-13 sign-off). The region therefore draws up to
390 mW, 557 mA from 0.7 V, or 4.4 W per mm2 of its outline. The top's share
of the drop is 2.0%, 14 mV.

The supply comes from the package's bumps, 50 um apart on each rail, with
VDD and VSS offset by half a pitch in both directions, and each bump lands
on a 16 um pad. The sign-off sources model a bump as its pad: points one
strap width apart along every M9 strap of its rail that lies under the pad
(``scripts/bump_sources.tcl``). With M9 straps 25 um apart, many pads cover
no strap of their own rail at all. The M9 and M8 straps are therefore 2.0 um
wide (the widest that M8 allows), with VDD and VSS straps 1.0 um apart, so
each pad covers two or three straps of its rail wherever the package puts
it. M7 carries the current down into each partition's M6 straps and is at
most 0.544 um wide, so its strap pairs stand every 5.4 um, at the
partition's M6 pitch.

The drop of each grid that was tried is estimated below on the floorplan
of run region-25, before its grid was built, with the flow's solver
(``analyze_power_grid``) and sign-off's resistances
(``scripts/grid_drop.tcl``, which builds the region's grid script with the
M7 pitch and the M8 and M9 straps of each row). The partitions draw
93.3 mW each at their supply pins and the top's 16 mW is spread over its
tap cells. Each bump is modelled either as one strap-width square at the
nearest crossing of its rail's M8 and M9 straps, or as its pad on every M9
strap of its rail that lies wholly beneath it, as sign-off's sources model
it. The worst drop at the partitions' pins is listed below, VDD and then
VSS. These are estimates, and sign-off's own drop check counts the top's
cells alone.

=========  ========  ===================  ==============  ==============
Grid       M7 pitch  M8, M9 straps (um)   Bumps at        Bumps as pads
           (um)                           crossings (%)   (%)
=========  ========  ===================  ==============  ==============
first      10.8      1.6 wide, 25 apart   4.78 / 7.69     none / 7.48
1          5.4       1.6 wide, 25 apart   3.66 / 5.81     none / 5.68
2          10.8      2.0 wide, 10 apart   2.81 / 4.24     1.97 / 3.10
3          5.4       2.0 wide, 10 apart   2.45 / 3.05     1.69 / 2.12
chosen     5.4       2.0 wide, 6 apart    2.25 / 2.44     1.35 / 1.68
=========  ========  ===================  ==============  ==============

With straps 25 um apart no VDD pad covers a VDD strap of its own, so that
rail has no source at all. A pad that covers two or three straps feeds the
grid better than a single crossing, and only the chosen grid keeps both
rails within the top's 2.0% with the pads. M7's power straps take a third
of its tracks, and the top's signals used 0.07% of what remains (run
region-16 global route).

Sign-off of run region-18 found the worst drop in the top's own rows, not
at the partitions. The first rail outside a partition's halo had no via to
M5, because the grid generator stops a strap about 0.05 um beyond its halo
and the rows start 0.54 um from the partition. That rail was fed from the
ends of its row, and dropped 2.67% (VDD) in the north band. The partition
grid's halo is therefore 0.3 um. The rows in the edge bands and the row
channel end at the core's edge and at the partitions, up to 5 um from the
next regular pair, which left the west band's station registers at 2.02%
(VSS). Their ends get pairs of their own by the crosspoint's rule (section
7.1), six in all. Sign-off's drop script, run again on region-18's routed
database with both changes in its grid, gave 1.50% (VDD) and 1.73% (VSS).

8 Clock Trees
=============

Inside a partition the trees of ``clk``, ``clk_outer``, ``clk_west`` and
``clk_east`` are held to insertion-delay targets, counted as the mean clock
arrival at their registers after routing. The tree of ``clk`` needs about
285 ps at the slow corner and 165 ps at the fast one for its 6,800 flops
with BUFx12 buffers, as the flow builds it. The trees are built on
placement parasitics with clock wires on M5, which read about 15 ps longer
than the routed trees (300 ps built, 281 to 290 ps routed in run xp-16). The
write-clock trees, of 389 flops each, come out 90 to 130 ps shorter than the
tree of ``clk``, so BUFx4 buffers are added at their roots, one at a time,
while the shortfall exceeds half of a buffer's step (about 23 ps). Their aim
is 9 ps below the tree of ``clk``, because routing shortened them by about
10 ps and the tree of ``clk`` by 19 ps (run xp-16). The partition's
budgets count from these means, and the top balances its own registers to
the routed views.

The flow builds and pads the trees with the BUFx4 driving cell of the
partition's constraints on every clock port. The top drives each clock pin
from a BUFx12 trunk cell and counts that cell in the pin's own arrival, so
the insertion delay that it balances to is counted from a pin without a
driving cell, as the timing views and the insertion files beside them give
it. The targets are stated on that basis. The driving cell's share of the
insertion depends on what the port drives. The ``clk`` pin drives two BUFx12
inputs (the root of its tree and a delay buffer of the tree builder), and
each write-clock pin drives only the first of its balance buffers. Each
target is the flow's 285 or 165 ps less the share of its clock, which is the
difference between the routed means with and without the driving cell in
run xp-22 (``scripts/clock_report.tcl`` on xp-22 both ways). The shares and
targets are listed below, in ps.

===========  ========================  ====================
Clock        Driving cell's share      Target
             (slow / fast)             (slow / fast)
===========  ========================  ====================
clk          32.6 / 11.0               252 / 154
clk_outer    5.3 / 2.4                 280 / 163
clk_west     10.0 / 4.4                275 / 161
clk_east     9.9 / 4.2                 275 / 161
===========  ========================  ====================

``make check-clocks`` holds every routed tree within 10 ps of its target at
both corners. The shares stay valid only while the clock ports drive the
same cells, so they must be measured again when a tree's root changes.
Counted from the pin, the write-clock trees end about 21 ps later than the
tree of ``clk`` at the slow corner and 8 ps later at the fast one, because
their padding counted the larger share on ``clk``. The top pads each
partition pin with that pin's own insertion delay (section 8.1), so a
pair's row clock registers are still clocked with its ``clk`` registers.

The means and skews of the routed trees of run xp-22, counted from the pins
(``make check-clocks`` on xp-22, with the flow's extracted parasitics), are
listed below. They equal the insertion files of xp-22's views. The skew of
``clk`` comes from its 40 clock gates, which the tree builder balances
against the free branches only coarsely.

===========  ===================  ===================  ==================
Clock        Slow mean (ps)       Fast mean (ps)       Slow skew (ps)
===========  ===================  ===================  ==================
clk          258.6                156.8                65.4
clk_outer    279.7                164.4                24.0
clk_west     279.2                164.1                17.0
clk_east     280.4                164.9                11.9
===========  ===================  ===================  ==================

The register files' clock pins are taken off the net before the tree is
built, so that the builder puts them on no macro tree. Afterwards each
pair's write clock and read clock get a BUFx4 of their own, fed from the
root of the ungated register tree, which stands behind the delay buffers
with which the tree builder levels that tree with the gated branches. The
mean arrival at the files' clock pins of run xp-22 is listed below with its
lead on the mean arrival at the registers of the same clock, in ps
(``make check-clocks`` on xp-22, counted from the pins). A negative lead is
a file clocked after those registers.

=================  =====  ====================  ====================
File clock pins    Pins   Slow mean / lead      Fast mean / lead
=================  =====  ====================  ====================
rclk on clk        10     225.1 / +33.5         132.1 / +24.7
wclk on clk        4      216.9 / +41.7         126.1 / +30.7
wclk on clk_outer  2      295.7 / -15.9         166.5 / -2.1
wclk on clk_west   2      297.9 / -18.7         169.2 / -5.0
wclk on clk_east   2      299.4 / -18.9         170.3 / -5.4
=================  =====  ====================  ====================

The registers that write a file stand behind its buffer's data clock gate,
17.1 ps before the mean of ``clk`` and within 9 ps of the mean of each
write clock at the fast corner (``scripts/hold_buffers.tcl`` on xp-22).
The files on ``clk`` therefore lead the registers that write them by about
14 ps, and the files on the write clocks trail them by 2 to 11 ps. Neither
covers the files' 50 ps write hold with the 8 ps uncertainty, so the write
data is held by hold cells on the file pins (section 8.4). The read side
keeps its hold because the files' clock-to-output is 218 ps. No file pin
ends a port path, so the files' clock costs no budget.

8.1 Region Clock Trees
----------------------

Each of the top's five clocks that reach the partitions is carried by a
trunk of its own, built before the tree builder runs. A trunk is a run of
BUFx12 buffers, at most 60 um apart, that stands only in the bands, the
spine and the row channels, so no clock wire crosses a partition. From its port the trunk runs to a center,
where it splits into a pin side and a register side. The pin side ends at
the partitions' clock pins. The register side ends at taps, one for each
group of registers, each at its group's centroid, and the tree builder
builds only the leaves below each tap, from BUFx12 cells. Clock wires
route on M4 to M7, and the balance estimates them on M5. Every stage is a
cell that drives at most 60 um of wire. Even so the top's trees speed up
less from the slow corner to the fast one than the partition's do (0.60
against 0.575 of the slow insertion delay), so the top's registers cannot
meet the partitions' registers at both corners at once. A trial with a
buffer every 30 um kept the same ratio and added 90 ps of insertion delay,
so the step stays at 60 um.

The trunk of ``clk`` is listed below by level, from the port to the leaves,
with the cells of run region-25 (counted in its final netlist by instance
name).

================  =======  ===================================  ==================================
Level             Cells    Sites                                Drives
================  =======  ===================================  ==================================
port              1        at the ``clk`` pin, east end of the  center run
                           spine
center run        3        spine, about 52 um apart             pin root, balance buffers
pin root          1        spine center                         four pin runs
pin runs          7        four runs of one or two cells: the   two partition clock pins each
                           inner ``clk`` pins of the west and
                           of the east pair (spine), the row
                           clock pins of the north and of the
                           south pair (row channels)
balance buffers   5        spine center (four BUFx4, one        register root
                           BUFx6f)
register root     1        spine center                         four branch roots
branch roots      4        spine center                         north, south, west and east
                                                                branches
band runs         44       ten runs: eight of five cells up     one tap each
                           the row channels or along the spine
                           to a band, then along the band, and
                           two of two cells along the spine
taps              10       centroids: two groups in each band,  leaves of 136 to 379 registers
                           one in each half of the spine
leaves            2 deep   inside each group, by the tree       registers
                           builder
================  =======  ===================================  ==================================

A neighbor clock's center lies in its own band, in front of its port. Its
pin side runs along the band to the two partition pins of that edge
(``clk_outer``, ``clk_west`` or ``clk_east``), and its register side to two
taps, one for each station group of the band. Its cells in run region-25
are listed below.

================  ==============  ==============  ==============  ==============
Level             ``clk_north``   ``clk_south``   ``clk_east``    ``clk_west``
================  ==============  ==============  ==============  ==============
port              1               1               1               1
center run        1               1               1               1
pin root          1               1               1               1
pin runs          4 (2 runs)      4 (2 runs)      4 (2 runs)      4 (2 runs)
balance buffers   8               8               9               9
register root     1               1               1               1
band runs         3 (2 runs)      3 (2 runs)      4 (2 runs)      3 (2 runs)
taps              2               2               2               2
================  ==============  ==============  ==============  ==============

The balance buffers are BUFx4 cells, with a BUFx2 last on ``clk_north``
and ``clk_south``. They stand between the center run and the register
root, because the stations must be clocked as late as the partitions'
registers, which sit behind the partition's own tree of 259 to 280 ps
at the slow corner (section 8).

``hclk``, the sixth clock, has no trunk. Its pin stands at the west end of
the spine beside the AHB-Lite pins, and the tree builder builds its whole
tree from the port to its 149 registers, as it builds the leaves below the
other clocks' taps (``CTS_CLOCK_TAPS`` in the region's tree settings). No
partition register is on ``hclk``, so its tree is not balanced against
anything. In run region-25 it clocks its registers at 81.8 ps at the slow
corner and 47.6 ps at the fast one, with 4.0 and 3.6 ps of skew
(``make check-clocks`` in the release 1.1 run).

The balance counts every arrival as the mean over a group, and works in
three steps. The taps of one clock are padded at their inputs up to the
latest tap, and leaves more than 10 ps ahead of the latest tenth of their
clock are padded at their inputs, both at the slow corner. So are the
partition pins that are early, counted with each pin's own insertion delay.
Last, the mean of the top's registers is brought to the partitions'
registers at both corners. These are the pins' arrival plus the mean
register arrival that the routed crosspoint writes beside each view, since
the view's own clock tree path is up to 9.3 ps off that mean (xp-17: 173.9
ps against 165.5 ps on ``clk`` at the fast corner). BUFx4 buffers at the
register root pad the registers, or at the pin root the pins. One buffer is
added first to measure its step at each corner, then the count that leaves
the smaller worst error of the two corners, and the last buffer is sized
among BUFx2 to BUFx6f to the same rule.

The balance of the tree trial on run region-18's placed database, with
xp-17's routed views, is listed below in ps from the partitions' mean
register arrival.

===========  ===============  ===============
Clock        Slow             Fast
===========  ===============  ===============
clk          -5.6             +6.5
clk_north    -0.6             -0.1
clk_south    -1.4             -0.7
clk_east     -6.7             -3.6
clk_west     -4.1             -0.2
===========  ===============  ===============

The balance of run region-16 is listed below, in ps, with placement
parasitics and clock wires estimated on M5. The partitions' registers are
the mean of their clock pins' arrival plus each pin's insertion delay.

===========  ===============  ===============  ===============  ===============
Clock        Partition pins   Partitions'      Top registers    Difference
             (slow / fast)    registers        (slow / fast)    (slow / fast)
===========  ===============  ===============  ===============  ===============
clk          286.6 / 173.7    576.2 / 346.2    580.2 / 353.5    +4.0 / +7.3
clk_north    142.6 / 85.9     445.3 / 265.6    452.5 / 267.1    +7.2 / +1.4
clk_south    142.6 / 85.9     445.3 / 265.6    452.6 / 267.1    +7.3 / +1.4
clk_east     145.2 / 87.6     439.3 / 258.8    428.2 / 253.0    -11.1 / -5.8
clk_west     144.5 / 87.2     438.2 / 258.2    431.1 / 256.3    -7.2 / -1.9
===========  ===============  ===============  ===============  ===============

Each band of ``clk`` stays within 15 ps of the partitions' registers at both
corners, as listed below (run region-16, ps from the partitions' registers).

=================  ==========  ==========
Tap of ``clk``     Slow        Fast
=================  ==========  ==========
north band, west   +13.1       +14.1
north band, east   +8.0        +10.4
south band, west   +12.7       +13.8
south band, east   +8.1        +10.5
west band, north   -1.1        +6.6
west band, south   -0.8        +7.0
east band, north   -1.0        +6.6
east band, south   -1.4        +6.4
spine, west half   +6.4        +6.5
spine, east half   -2.1        +0.0
=================  ==========  ==========

The balance on global-route parasitics and after detailed routing and
extraction (OpenRCX) is listed below (run region-17, ps from the
partitions' registers).

===========  ===================  ===================
Clock        Global route         Extracted
             (slow / fast)        (slow / fast)
===========  ===================  ===================
clk          +13.0 / +12.7        -2.2 / -1.9
clk_north    +15.1 / +5.3         +7.1 / +1.7
clk_south    +15.4 / +5.7         +7.2 / +1.8
clk_east     -3.1 / -1.5          -5.9 / -2.1
clk_west     +3.6 / +4.7          +0.1 / +3.5
===========  ===================  ===================

Extracted, the registers of ``clk`` spread from -13.4 to +12.3 ps around
their mean at the fast corner, and its taps from -12.4 to +8.7 ps around the
partitions' registers (-20.9 to +16.3 ps at the slow corner). The M5
estimate makes the long band runs slower than they route, so the band taps
come out early against the spine taps, whose balance buffers carry no wire.

The balance holds the mean of the top's registers of each clock within
10 ps of the partitions' registers at both corners, which ``make
check-clocks`` checks on the final database. A single tap has no bound of
its own, and the port skew check of sign-off (50 ps) bounds the registers.
The taps of ``clk`` in run region-25 are listed below in ps from the
partitions' registers (540.7 ps slow and 326.4 ps fast, ``make
check-clocks`` in the release 1.1 run), each as the mean arrival of the
registers below it (``scripts/tap_spread.tcl`` on the final database with
the flow's extracted parasitics).

=================  ========  ==========  ==========
Tap of ``clk``     Flops     Slow        Fast
=================  ========  ==========  ==========
north band, west   136       +14.8       +17.5
north band, east   137       +4.0        +9.7
south band, west   136       -1.4        +6.2
south band, east   137       +1.1        +7.3
west band, north   137       -5.6        +2.5
west band, south   136       -7.8        +1.8
east band, north   137       +14.1       +17.4
east band, south   137       +11.2       +14.8
spine, west half   381       -6.8        -2.1
spine, east half   275       +4.1        +3.5
=================  ========  ==========  ==========

The taps spread over 22.6 ps at the slow corner and 19.6 ps at the fast
one, against 37.2 ps and 21.1 ps in region-17.

.. figure:: images/region_clock_tree.png
   :width: 100%

   The trunk of ``clk`` (run region-16): port and center run black, pin
   runs blue, band runs red, balance buffers orange, leaves green. Drawn
   from the tree database by ``flow/region/clock_tree_dump.tcl`` and
   ``flow/region/render_clock_tree.py``.

Until the routed views exist the top is built against the partition's
early views, written from its clock tree database with placement
parasitics, whose insertion delay is 319.6 ps at the slow corner and
214.6 ps at the fast one (run xp-15). Before the tree exists it uses the
placed abstract with an assumed insertion delay of 300 and 180 ps.

Before the band trunks, the branches to the north and south stations ran
over a partition on M7, where no buffer can stand, about 125 um from their
driver in the spine. Their wire delay did not shrink with the cells, so
those stations were clocked up to 185 ps after the mean arrival at the fast
corner, against 54 ps at the slow corner at which the tree was balanced
(run region-11).

8.2 Region Hold Repair
----------------------

Hold is repaired after the tree to a margin of 10 ps with a budget of
3,000 buffers, using the kit's HB4 hold cells. Every input port's first
register misses hold by 20 to 45 ps at the fast corner before repair,
because the port's minimum delay counts from the mean clock arrival and the
5% derates act on the whole insertion delay of both the reference register
and the capturing one, with no reconvergence credit. One HB4 covers such a
miss, where three or four BUFx2 were needed. Run region-16 repaired 1,836
endpoints with 1,844 buffers, and on the tree of run region-15 BUFx2 repair
stopped at a budget of 6,000 buffers with 8.0 ps still missing, where HB4
cells repaired the same database with 2,352. The partitions' outputs add
to the count, because the flow reads the fast view's output arcs about 7%
short. On the placement of run region-18, 2,615 endpoints missed, and a
budget of 2,000 stopped at -13.6 ps, so the budget is 3,000. Region-23 put
in 1,351 buffers at the tree stage and 370 at global route, and region-25
1,388 and 360 (the flow's logs).

The returned credits and the frequency-change inputs feed the top's own
``clk`` registers. Their minimum delay counts from the mean ``clk`` arrival,
which in the region's own run covers the top's registers alone. Flat, the
mean covers the partitions' registers too, and in the release 1.0 run it lay
about 8 ps earlier at the fast corner, where three returned credits missed
hold by 0.5 ps. Hold repair therefore gives these inputs a further 10 ps,
the bound that ``make check-clocks`` allows between the top's and the
partitions' registers. Sign-off and the views keep a minimum delay of 0.

8.3 Crosspoint Hold Repair
--------------------------

The crosspoint's hold is repaired after its tree to a margin of 10 ps at
the fast corner, and again at global route and by threshold-voltage swaps
on the routed database. Before repair the write-data registers into the
register files miss hold by up to 47 ps. The repair first uses the kit's
HB4 hold cells, which the platform's ``*xp*`` pattern bars everywhere else
and which are freed for this repair alone, and then BUFx2 for what they
leave: with the hold cells
alone the repair stalled at -30.2 ps (run xp-21a). The hold cells of the
last two routed crosspoints are listed below, counted in their final
netlists. Other buffers are BUFx2, a few of them resized later.

=======  =========  ==============  =====================
Run      HB4 cells  Other buffers   Finished utilization
=======  =========  ==============  =====================
xp-20f   none       5,916           51.3%
xp-22    2,179      1,027           50.5%
=======  =========  ==============  =====================

In the pair placement the top feeds a partition's ``clk`` pin and its row
clock pin through branches that share no path below the top's trunk, so
the first stages of the row buffers' synchronizers can see up to the 10 ps
that ``make check-clocks`` allows between the two as hold in func_pair.
The repair therefore gives the 60 stage pins of the row buffers'
synchronizers a hold uncertainty of 18 ps in place of 8 ps, at every one
of its three steps (``flow/crosspoint/pair_hold.tcl``). Sign-off keeps the
specification's 8 ps. Flat timing of region-24 on xp-20f had missed hold
there by 0.5 ps at the fast corner, where the partition's own func_pair run
gave +8.8 ps. In the release 1.2 run, on xp-22 and region-26, flat timing
met hold at the fast corner in every clock group, ``clk`` by 3.1 ps.

8.4 Hold Buffers
----------------

The hold buffers of the routed crosspoint are listed below by the endpoints
that they serve, each buffer counted for the end of the worst hold path
through it, with the delay that the buffers add to each endpoint at the
fast corner (``scripts/hold_buffers.tcl`` on xp-22, fast corner, in the
flow's merged mode). The fast corner binds every group. At the slow corner
each group keeps at least 48.4 ps of hold slack.

====================================  =========  =====  ======  ==================
Endpoints                             Endpoints  HB4    Other   Delay added, mean
                                                                / max (ps)
====================================  =========  =====  ======  ==================
register file data, address and       643        849    0       57.9 / 108.9
mask pins
first registers of the input ports    746        731    68      40.8 / 119.3
(VC slots 429, write-data 263)
flit outputs (tx data)                449        0      900     27.0 / 53.5
switch registers from the VC slots    217        352    4       60.4 / 118.3
scan links                            255        201    54      33.3 / 66.3
synchronizer first stages             46         46     1       39.0 / 48.5
total                                 2,356      2,179  1,027
====================================  =========  =====  ======  ==================

The 3,206 buffers are 7.8% of the 41,145 cells of the finished xp-22. Each
group, and what the clock plan would have to change for it to need fewer,
is described below. None of these changes is made in the frozen flow.

- Register file pins. A file holds its inputs 50 ps after its write clock,
  and the repair adds the 8 ps uncertainty and its 10 ps margin, against
  30 to 34 ps of clock-to-output of the write register. With the leads of
  section 8, each file pin carries 38 to 76 ps of hold delay on average,
  by clock. A tap taken ahead of the tree builder's delay buffers would
  clock the files about 35 ps earlier on ``clk`` and ``clk_outer`` and
  17 ps earlier on the row clocks (those buffers' delay at the fast corner
  in xp-22's timing reports), and a BUFx12 tap in place of the BUFx4,
  which drives 52 to 58 fF in 40 to 48 ps, would add to that. Either costs
  the same amount of setup on the file pins.
- Input ports. An input's minimum delay counts from the mean clock
  arrival, and the 5% derates act on the whole insertion delay of both the
  reference register and the capturing one without reconvergence credit,
  about 17 ps at the fast corner, on top of the uncertainty and the repair
  margin. The capturing registers stand within 10 ps of the mean. Fewer
  buffers would need these registers clocked ahead of the mean by the delay
  now added, which costs as much setup out of the inputs' 550 ps, or a
  later minimum input delay from the top, which moves the buffers to the
  top.
- Flit outputs. An output must hold until 50 ps after the mean arrival
  (section 14.1), and the output registers are clocked within 15 ps of the
  mean. The device outputs, whose registers are 14.7 ps early, take 41.5 ps
  of buffers, the other ports 14 to 25 ps. The 50 ps came from a late tap
  of the top with its derate (flat timing of xp-19 and region-20). The taps
  of region-25 lie within 17.5 ps of the partitions' registers at the fast
  corner (section 8.1), so a bound on a single tap would let the rule, and
  most of these buffers, shrink.
- Switch registers. The switch registers of the read side are clocked on
  average 22 ps after the slot registers that feed them, which stand behind
  the slot clock gates. The buffers stand on the slot multiplexers, which
  several paths share, and every endpoint of the group keeps at least
  29.8 ps of hold slack at the fast corner against the repair's 10 ps.
  Gated branches balanced against the free ones (review finding C3) would
  remove the skew that these paths need.
- Scan links and synchronizers. A scan link runs from one flop's ``QN``
  straight to the next flop's ``SI``, and both are clocked within 2 ps of
  the mean, so its buffers cover the uncertainty, the derates and the
  margin of a short path, which no change of the tree removes. The
  synchronizers' first stages are clocked about 8 ps after the registers
  that launch into them, which a tree that clocked both ends together
  would save.

The top's hold buffers are listed below in the same way
(``scripts/hold_buffers.tcl`` on region-25, fast corner). They are the
1,748 buffers that its tree stage and global route put in (section 8.2).

====================================  =========  =====  ======  ==================
Endpoints                             Endpoints  HB4    Other   Delay added, mean
                                                                / max (ps)
====================================  =========  =====  ======  ==================
station registers from the region's   1,096      1,329  86      44.2 / 83.0
input pins (flits, returned credits)
outbound station registers from the   273        11     262     13.4 / 44.4
partitions' outputs
scan links                            60         48     12      32.6 / 41.1
total                                 1,429      1,388  360
====================================  =========  =====  ======  ==================

Nearly all of the top's buffers serve the station registers behind its
input pins, which count their minimum delay from the mean clock arrival as
the partition's inputs do, and which stand within 6 ps of the mean. The
inbound station of the west edge's south half takes the most, 69.5 ps on
each of its 128 flit bits, and four of the eight inbound stations take 35
to 36 ps. The outbound stations take small BUFx2 cells, because the fast
view reads the partition's output arcs short (section 8.2). The top would need
fewer buffers only with these registers clocked ahead of the mean, which
costs the same setup out of the input budgets.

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
region       func        scan off, ``scan_in`` held at 0, no setup check to ``scan_out``
region       shift       every clock at 100 MHz, ``scan_en`` and ``scan_mode`` 1
both         merged      func clocks with straps and scan controls free, used by the flow
                         (region scan pins timed over ten periods, as in shift)
===========  ==========  =================================================================

The flow times the merged mode, so placement repairs both placements of a
row port at once. Scan enable and test mode carry no delay there, because
they change only while shifting at 100 MHz, and their trees are built for
slew and fanout. Derates of 5% early and late apply to cells and nets, and
10% to the register file, which has only a typical view.

The region's scan pins move only while shifting, so in func mode
``scan_in`` is held at 0 by case analysis, and ``scan_out``, which then shows
the last flop of its chain, has no setup check, since nothing samples it.
Its hold check stays. Shift mode times both at 100 MHz, and the flow's merged
mode times them over ten periods of the 1 GHz clocks, with hold on the
launching edge.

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
crosspoint needs up to 480 ps for that, so inputs keep 550 ps inside. A
returned credit (``tx_credit``) only counts up a credit counter and keeps
400 ps inside. A device input has no station, and the region times it
from a reference register whose 5% derates put about 75 ps between its late
and early clock at the slow corner, so the device input keeps 500 ps inside
and gives the top 50 ps more. The crosspoint's port delays are therefore
450 ps on every other flit and command input, 500 ps on the device input,
600 ps on every credit input and 750 ps on every output, at every port and
in every placement. The paths that the top must close within the remainder
are listed below.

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
device port into a partition     350 + top + 500 + 30                      up to 120
device port out of a partition   250 + top + 350 + 30                      up to 370
credit into a partition          station clock-to-output + top + 400 + 30  up to 570
===============================  ========================================  ===========

The device input is the tightest path. Its 120 ps cover the 5% derate on
the reference register's clock (about 38 ps at the slow corner), the port
buffer and the wire across the 10 um station band, and they leave no room
for a repeater. The budgets hold in all four placements because every port has the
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

13.1 Region Chains
------------------

The top's own flops form six chains, one for each clock, stitched after
placement. Each crosspoint chain has its region pins at the end of the spine
nearest to its partition's scan pins, which stand on the inner edge 57 um
from the west end or 208 um from it: chains 0 to 7 and 16 to 23 at the west
end, 8 to 15 and 24 to 31 at the east end. The top's chains of run
region-25 are listed below (its chain list, written by the flow).

=====  ==============  =====  ===========================  ===============================
Chain  Clock           Flops  Pins                         Order
=====  ==============  =====  ===========================  ===============================
32     ``clk``         1,747  in at the spine's east end,  east band south, south band,
                              out at its west end          west band, north band, east
                                                           band north, spine east half,
                                                           spine west half
33     ``clk_north``   274    north edge, 88 and 240 um    north band west to east
34     ``clk_south``   274    south edge, 88 and 240 um    south band west to east
35     ``clk_east``    274    east edge, 80 and 202 um     east band south to north
36     ``clk_west``    274    west edge, 80 and 202 um     west band south to north
37     ``hclk``        137    west end of the spine        columns of 28 um
=====  ==============  =====  ===========================  ===============================

Within a band or a half of the spine the flops are walked in slices of
2.16 um along the direction of travel, across and back in turn. Every link
whose path along the corridors (bands, spine and row channels) is longer
than 70 um gets BUFx4 repeaters on that path, at most 35 um apart, so that
no scan net crosses a partition, where only M7 is open and no repeater can
stand. Runs region-16 and region-25 placed 48 of them on the top's chains.

14 Partition Budgets in the Four Placements
===========================================

Every port of the crosspoint has one budget, split between the partition
and the top as derived in section 10, and the same budget serves all four
placements. Each budget counts from the mean clock arrival at the
partition's own registers of the port's clock, which the constraints of
both levels take with ``at_mean_arrival``. That arrival is the partition's
insertion delay after the clock pin, counted without a driving cell as the
timing views give it, and its targets are derived in section 8. The routed
trees of run xp-22 reach 258.6 ps (``clk``) and 279.2 to 280.4 ps (the
other clocks) at the slow corner, and 156.8 ps and 164.1 to 164.9 ps at
the fast one (``make check-clocks`` on xp-22), as xp-22's insertion files
give them. The top balances its registers to the pins' arrival plus these
insertion files, and flat timing of the release 1.2 run found the copies'
``clk`` registers within 10.4 ps of the top's own at the slow corner and
within 11.6 ps at the fast one. Its reports give a mean arrival of
543.4 ps and 333.8 ps at the top's own ``clk`` registers, and the copies'
arrivals are listed in section 14.2. The top must deliver each clock to
the partition pins so that these registers are clocked together with the
top's own registers of the same clock.

14.1 Port groups
----------------

The port groups are listed below with their clocks in each placement and
their split. Outside is the top's share and inside the partition's, in ps
at 1.0 GHz. The top's share carries the 30 ps setup uncertainty. For hold,
an input must arrive no earlier than 8 ps after the mean clock arrival
(device inputs and device credits 32 ps before it), and the top must not
need an output to hold past 50 ps after the mean clock arrival. The
partition's outputs change no earlier than that, because the top's station
registers stand at the pins, and a late tap with its derate beyond the
common trunk needed 35 to 37 ps there (flat timing of xp-19 and region-20).
The device inputs may arrive 40 ps early, because only the port buffer
follows the early-derated reference there.

===============  ======  =========  ==================================  ================  ==============================
Ports            Pins    Direction  Clock                               Outside / inside  Top side
===============  ======  =========  ==================================  ================  ==============================
outer_rx         133     in         ``clk_outer``: ``clk_north`` in     450 / 550         inbound edge station
                                    the north pair, ``clk_south`` in
                                    the south pair
outer_credit     2       out        as outer_rx                         750 / 250         inbound edge station
west_rx          132,    in         ``clk_west``: ``clk_west`` in       450 / 550         inbound edge station, or the
                 133                ``u_xp_nw`` and ``u_xp_sw``,                          partner's output register
                                    ``clk`` in the east partitions                        across the channel
west_credit      2       out        as west_rx                          750 / 250         as west_rx
east_rx          132,    in         ``clk_east``: ``clk`` in the west   450 / 550         as west_rx
                 133                partitions, ``clk_east`` in
                                    ``u_xp_ne`` and ``u_xp_se``
east_credit      2       out        as east_rx                          750 / 250         as west_rx
inner_rx         133     in         ``clk``                             450 / 550         spine station
inner_credit     2       out        ``clk``                             750 / 250         spine station
device_rx        133     in         ``clk``                             500 / 500         device pin, 350 ps outside the
                                                                                          region
device_credit    2       out        ``clk``                             750 / 250         device pin
tx               660     out        ``clk``                             750 / 250         outbound edge station, spine
                                                                                          station, partner or device pin
tx_credit        10      in         ``clk``                             600 / 400         as tx
ctrl_in          20      in         ``clk``                             450 / 550         spine command register
ctrl_out         3       out        ``clk``                             750 / 250         controller, AHB-Lite registers
===============  ======  =========  ==================================  ================  ==============================

Pins counts the pins that carry a signal, so the credit lines of VCs 2 and 3
and the ``vc[1]`` bits that ``NUM_VCS`` = 2 holds low are left out. The tx
group holds the flit outputs of all five ports and tx_credit the credit
inputs of all five. A returned credit only counts up its output's credit
counter, so tx_credit leaves the top 600 ps: the partition of run xp-17
met the former 550 ps inside with 292 ps to spare, while flat timing of
xp-17 and region-18 had the top's part up to 44.7 ps over a 450 ps share.

14.2 Margins
------------

Flat timing measures each group against its budget in each placement, on
the routed region of run region-26 with four copies of the routed crosspoint
of run xp-22 and the sign-off parasitics of both levels, both from the
release 1.2 run (``make flat-timing``, ``scripts/flat_timing.tcl``). A
margin is what the top leaves of its share. For an input it is the budget
line (mean arrival plus the outside share of section 14.1, less the
uncertainty) less the latest arrival at the first cells inside, and for an
output the top's required time at the driver less the mean arrival and
250 ps. A hold margin is measured against the rules of section 14.1.

The tables in this section are printed by ``scripts/budget_margins.tcl``,
which takes one flat timing report a corner. They came from the slow and
fast reports that ``make flat-timing FLAT_REGION=region_direct`` wrote for
release 1.2, with the following command.

::

    tclsh scripts/budget_margins.tcl \
      build/flow/flat_timing_region_direct/slow.txt \
      build/flow/flat_timing_region_direct/fast.txt

The mean clock arrival at each copy's registers, from which the margins
count, is listed below for the slow corner, in ps. It is the mean column of
the budget rows of each report.

.. slow corner, mean clock arrival at each copy's registers

=========  =====  =========  =========  ========  ========
Partition  clk    clk_north  clk_south  clk_west  clk_east
=========  =====  =========  =========  ========  ========
u_xp_nw    537.2  427.0      -          429.5     -
u_xp_ne    553.8  426.8      -          -         437.5
u_xp_sw    537.2  -          422.5      422.9     -
u_xp_se    553.8  -          421.2      -         425.4
=========  =====  =========  =========  ========  ========

The same arrivals at the fast corner are listed below, in ps.

.. fast corner, mean clock arrival at each copy's registers

=========  =====  =========  =========  ========  ========
Partition  clk    clk_north  clk_south  clk_west  clk_east
=========  =====  =========  =========  ========  ========
u_xp_nw    322.2  253.6      -          255.7     -
u_xp_ne    335.0  253.2      -          -         261.2
u_xp_sw    322.2  -          250.5      250.3     -
u_xp_se    334.9  -          249.4      -         251.8
=========  =====  =========  =========  ========  ========

The margins at the slow corner are listed below, setup and then hold, in ps.

.. slow corner, from build/flow/flat_timing_region_direct/slow.txt

=============  =========  ================  ====================  ====================  ====================  ====================
Ports          Direction  Outside / inside  u_xp_nw setup / hold  u_xp_ne setup / hold  u_xp_sw setup / hold  u_xp_se setup / hold
=============  =========  ================  ====================  ====================  ====================  ====================
outer_rx       in         450 / 550         261.3 / 41.3          281.0 / 31.8          254.0 / 46.1          269.0 / 40.6
outer_credit   out        750 / 250         637.0 / 51.9          626.4 / 61.8          639.6 / 48.8          636.6 / 51.5
west_rx        in         450 / 550         247.1 / 45.0          200.4 / 64.7          242.9 / 43.6          200.0 / 65.3
west_credit    out        750 / 250         630.9 / 53.8          407.9 / 215.8         657.8 / 55.4          406.3 / 218.7
east_rx        in         450 / 550         160.8 / 99.4          237.6 / 51.6          160.8 / 97.6          225.0 / 48.3
east_credit    out        750 / 250         460.3 / 186.0         631.4 / 51.7          459.3 / 186.8         658.3 / 55.7
inner_rx       in         450 / 550         198.3 / 30.1          248.2 / 17.4          217.2 / 40.2          220.1 / 14.5
inner_credit   out        750 / 250         645.3 / 42.2          654.9 / 56.2          645.3 / 45.2          644.1 / 61.5
device_rx      in         500 / 500         29.3 / 30.9           45.2 / 14.9           29.0 / 31.8           44.8 / 13.7
device_credit  out        750 / 250         376.8 / 99.8          358.6 / 117.7         375.6 / 100.8         359.3 / 117.4
tx             out        750 / 250         218.5 / 15.5          238.6 / 10.0          223.4 / 4.0           238.0 / 21.3
tx_credit      in         600 / 400         101.6 / 47.2          119.5 / 31.8          102.7 / 47.9          119.0 / 30.9
ctrl_in        in         450 / 550         185.9 / 70.1          119.4 / 86.3          188.2 / 69.9          119.7 / 85.9
ctrl_out       out        750 / 250         591.8 / 45.1          255.3 / 297.7         590.8 / 40.0          299.9 / 331.8
=============  =========  ================  ====================  ====================  ====================  ====================

The margins at the fast corner are listed below in the same form.

.. fast corner, from build/flow/flat_timing_region_direct/fast.txt

=============  =========  ================  ====================  ====================  ====================  ====================
Ports          Direction  Outside / inside  u_xp_nw setup / hold  u_xp_ne setup / hold  u_xp_sw setup / hold  u_xp_se setup / hold
=============  =========  ================  ====================  ====================  ====================  ====================
outer_rx       in         450 / 550         338.5 / 16.3          355.1 / 7.4           336.3 / 18.8          347.8 / 13.0
outer_credit   out        750 / 250         675.7 / 42.5          680.3 / 53.0          677.6 / 40.1          687.2 / 45.2
west_rx        in         450 / 550         336.6 / 16.5          307.8 / 26.5          333.1 / 16.3          307.4 / 25.1
west_credit    out        750 / 250         671.9 / 44.2          554.9 / 143.9         686.8 / 45.7          553.7 / 145.8
east_rx        in         450 / 550         276.9 / 50.6          331.0 / 21.0          276.3 / 49.6          324.4 / 18.3
east_credit    out        750 / 250         591.3 / 115.6         672.0 / 43.3          592.0 / 116.3         686.0 / 47.2
inner_rx       in         450 / 550         311.9 / 13.5          332.7 / 3.3           312.7 / 19.3          319.1 / 1.8
inner_credit   out        750 / 250         684.7 / 32.2          687.1 / 43.9          684.8 / 34.0          682.7 / 47.9
device_rx      in         500 / 500         67.1 / 31.7           79.2 / 19.5           66.7 / 32.4           78.9 / 18.9
device_credit  out        750 / 250         377.8 / 72.7          364.6 / 86.1          377.5 / 73.1          364.8 / 85.8
tx             out        750 / 250         372.1 / 14.8          360.1 / 13.7          372.4 / 8.0           360.1 / 21.6
tx_credit      in         600 / 400         150.3 / 25.0          164.5 / 14.2          151.1 / 27.7          164.3 / 20.3
ctrl_in        in         450 / 550         284.3 / 33.4          222.6 / 51.4          284.9 / 33.2          222.8 / 51.0
ctrl_out       out        750 / 250         656.8 / 38.0          485.1 / 196.0         656.2 / 34.4          505.4 / 191.9
=============  =========  ================  ====================  ====================  ====================  ====================

Every group holds its budget in every placement at both corners, and at
the typical corner too (the flat timing report of that corner). The
tightest margins are the device input's setup (29.0 to 45.2 ps at the slow
corner, least on ``u_xp_sw``), the partition outputs into the top's
stations for hold (4.0 ps on tx of ``u_xp_sw`` at the slow corner, 8.0 ps
at the fast one) and the inner and outer inputs for hold at the fast
corner (1.8 to 19.3 ps and 7.4 to 18.8 ps, least on ``u_xp_se`` and
``u_xp_ne``). The mirrored copies, ``u_xp_nw`` with ``u_xp_sw`` and
``u_xp_ne`` with ``u_xp_se``, agree within 5 ps in both setup and hold on
9 and 6 of the 14 groups at the slow corner and on 11 and 6 at the fast
one. The east copies' ``clk`` registers are clocked 16.6 ps later than the
west copies' at the slow corner and 12.7 to 12.8 ps later at the fast one,
and the east copies have 15.8 to 15.9 ps and 12.1 to 12.2 ps more setup on
the device input.
