.. ===========================================================================
.. crosspoint_route.rst  Crosspoint global routing congestion at the edges
.. ===========================================================================

Crosspoint global routing: congestion at the link pins
======================================================

Global routing of the clock tree database of run xp-9 failed four times
before it finished without overflow. Every run started from the same database, and
only the routing capacity changed.

Cause
-----

The stock setting derates every layer by 25%. Run xp-10 ended with 106
gcells over capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              382016        129548           33.91%             2 /  0 / 19
    M5              390256         72336           18.54%             0 /  3 / 78
    M6              269255         50176           18.64%             3 /  0 /  9
    Total          1888646        577490           30.58%             5 /  3 / 106
    [ERROR GRT-0116] Global routing finished with congestion.

All of them lay within 2.3 um of the inner edge between x = 56 and 84 um,
and a few along the outer edge, where the link pins stand over register
file pairs::

    violation type: Horizontal congestion
        srcs: net:inner_rx_tail net:inner_rx_data[11] net:inner_rx_data[0]
        comment: capacity:1 usage:3 overflow:2
        bbox = (57.0000, 0.5700) - (57.5700, 1.1400) on Layer -

The register files block M1 to M4, and the first two gcell rows along the
edge hold the M6 supply straps of VSS (0.369 to 0.657 um) and VDD (0.753
to 1.041 um). A gcell there keeps one horizontal track, and a gcell beside
an M5 strap pair keeps five vertical tracks for up to six pins at a pitch of
0.096 um. The layers as a whole were used at 31%.

Fix
---

The capacity settings were moved from the floorplan to a hook before global
routing (``flow/crosspoint/route_layers.tcl``), because the platform's
``FASTROUTE_TCL`` is read only at the floorplan and xp-11 ran with the old
derating. Less derating on M5 and M6 (xp-12) left 32 gcells, all on the same
edges. Region adjustments of 0 over the edge rows (xp-13) made it worse (170
gcells at the 20th iteration), so that run was stopped and they were
dropped. Run xp-14 derates M2 to M4 by 15% and M5 and M6 not at all, with
60 congestion iterations. It was down to one gcell at the 20th iteration
and finished clean::

    M5              530686         56159           10.58%             0 /  0 /  0
    M6              398125         43842           11.01%             0 /  0 /  0
    Total          2295421        528150           23.01%             0 /  0 /  0

The results are listed below. Timing is the flow's, in the merged mode with
global-route parasitics, before and after the repair that follows routing.

======  ===========================  ==========  ===================  ==================
Run     Derating (M2-M4 / M5-M6)     Overflow    Setup WNS, before    Hold, after repair
                                                 and after repair
======  ===========================  ==========  ===================  ==================
xp-10   25% / 25% (stock)            106         not reached          not reached
xp-11   25% / 25% (hook not read)    106         not reached          not reached
xp-12   20% / 5%                     32          not reached          not reached
xp-13   20% / 5%, edge rows 0        stopped     not reached          not reached
xp-14   15% / 0%                     0           -71.3 ps, +1.0 ps    met at 10 ps margin
======  ===========================  ==========  ===================  ==================

In xp-14 the repair resized 51 cells and added 277 hold buffers, and cell
area rose from 6,011 to 6,033 um2 (utilization 50.2%, taps and register
files included).

Detailed routing (xp-14)
------------------------

Detailed routing started from the clean global route at 17:24 on 8
threads. The router's violation count after each iteration is listed
below.

=========  ==========
Iteration  Violations
=========  ==========
0          16,912
1          2,839
2          2,273
3          157
4          69
5, 6       62
7, 8       43
9, 10      26
11, 12     19
13         17
14, 15     16
16 to 18   15
19, 20     11
=========  ==========

The first three iterations took 13 to 15 minutes each, and the later ones
under two. The violations left after the fifth iteration lie at the inner
edge over the two ends of the inner register file pair (x = 56.7 to 57.8
and 82.7 to 83.5 um, y below 2.4 um) and at the device pins on the outer
edge::

    srcs: net:inner_rx_data[10] net:inner_tx_valid
    bbox = (56.7250, 0.2560) - (57.1070, 0.2880) on Layer M6
    srcs: net:inner_rx_data[78] net:VSS
    bbox = (83.4210, 0.1430) - (83.4220, 0.1450) on Layer M4

Most are M6 shorts between link nets that leave their pins sideways under
the M6 supply straps, because the register files below block M1 to M4. The
run ended in its 22nd iteration with 11 violations and wrote no database, so
timing after routing, fill and the GDS do not exist yet. The next attempt
changes the pin plan or the grid at the inner edge, not the router's
settings.


Pin plan and grid at the edges (xp-15)
--------------------------------------

Two changes went into xp-15, which ran from the floorplan on:

- The inner link pins stand every third M5 track (0.144 um) instead of
  every second, so that the 274 pins span 39.5 um and reach 6.4 um past
  each end of the inner register file pair.
- The M6 straps sit mid-period, with offset 2.364 um, so that both the outer
  and inner edges have a band of 36 free M6 tracks. Before, the first strap
  pair lay 0.37 um from the inner edge.

The spread inner pins cost placement timing (-10.9 ps against -1.2 ps in
xp-5). After the tree, setup was -8.7 ps and hold -0.1 ps, and the repair
after global routing ended at +0.3 ps setup with hold met at the 10 ps margin
(349 hold buffers). Global routing had no overflow at the stock settings of
xp-14.

Detailed routing converged faster than in xp-14 but not to zero. The
violation count after each iteration was::

    iteration   0      1     2    3   4   5   7   9  11  13  18  21..48  49  51  52
    violations  16922  2979  2192 136 79  39  20  18  12  7   6   5       17  13  12

From iteration 21 on, the five left were shorts and spacing faults on M4 and
M6 at the corner of the inner pair's east register file (x = 83.4 um, y
below 2.4 um), where the inner link nets that cross the register file turn
down to the cells beside it::

    Short  net:inner_rx_data[72]  inst:g_buffer[1].u_buffer.u_sram_high.u_sram  M4
    Short  net:inner_rx_data[91]  net:inner_tx_data[101]  (83.17, 0.90) M6
    Metal Spacing  net:inner_tx_data[102]  inst:...u_sram_high.u_sram  M4

The outer edge's faults of the early iterations (x = 33 to 35.5 um, under
the top edge) were cleared. From iteration 49 the router's stubborn-tile
passes took about six minutes each. The last violations are rerouted by the
scripted stage ``crosspoint-eco``, which removes the wires of the nets at
each violation and of every net with a pin within 3 um of it, and runs the
router again on the routed database.


Detailed routing to 22 iterations (xp-16)
-----------------------------------------

Xp-15's router was stopped in its 54th iteration, which wrote no database,
and xp-16 ran detailed routing again from xp-15's global route with the
iterations capped at 22. It repeated xp-15's counts exactly (the thread
count was the same, 8) and ended in 71 minutes with the same five
violations at the inner pair's corner::

    Short          net:inner_rx_data[72]   inst:g_buffer[1].u_buffer.u_sram_high.u_sram  M4
    Short          net:inner_rx_data[91]   net:inner_tx_data[101]                         M6
    Short          net:inner_tx_data[98]   net:inner_rx_data[102]                         M6
    Metal Spacing  net:inner_rx_data[74]   inst:...u_sram_high.u_sram                     M4
    Metal Spacing  net:inner_tx_data[102]  inst:...u_sram_high.u_sram                     M4

The reroute stage removed the wires of 233 nets within 3 um of them and ran
the router on the routed database. Its first iteration worked through the
whole die again and had 608 violations open after eight minutes, so it was
stopped, and the final stage reads xp-16's route with its five violations.
A smaller reroute (the violating nets alone, with the router's iterations
limited to the tiles around them) or a pin plan that keeps the link nets
away from the register file's corner is the next step.


Supplies, routing strip, margins and tree balance (xp-17)
---------------------------------------------------------

Xp-16's sign-off left seven checks failing. Their causes were read from its
reports, and every fix that a cause justified went into one run, xp-17, from
synthesis on.

The bottom VSS rail had no via to the grid, and the top VDD rail was fed only
from 18 um away. Both rails lay on the die's edge, where the M5 link pins
stand, and the grid generator placed no via stack where it would have met a
pin. The drop map of xp-16 showed the top rail falling linearly from
0.6984 V at x = 130.5 um to 0.6768 V at 112.3 um::

    Worstcase IR drop: 2.32e-02 V
    Percentage drop  : 3.31 %
    [ERROR PSM-0069] Check connectivity failed on VSS.

The core now stands 0.54 um inside the top and bottom edges, and every rail
has its vias. With the edges mended, the drop estimate at placement (the
workload's power of xp-16 on xp-17's placed cells, the sign-off solver's
settings) was 1.51%, at a register file. A file draws 6.74 mW (9.6 mA) in
that power run, and reached M6 through the core grid's single 0.12 um M5
strap with two-cut vias, about 1.1 ohm. A strap pair of 0.408 um over the
middle of each file gives every bar and every M6 crossing seven cuts, and
the estimate fell to 0.43%, now at cells beside the inner pair's strip.

The five routing violations of xp-16 lay at the corner of the inner pair,
on the core's edge. The pair now stands on a routing strip of 2.7 um, which
is a placement blockage, so that the inner link nets under the files can
turn on M2 to M4.

Setup missed by 3.9 ps (func) and 16.5 ps (func_pair) through the bypass VC
decode, into slot registers whose clock arrives 42 to 55 ps before the mean
that the input budget counts from. Sign-off's extraction read those paths
worse than the flow's estimate at global route, so repair now keeps a setup
margin of 20 ps. The func_pair hold misses lay on pointer synchronizers,
which the flow's merged mode excepted as crossings, so repair never saw them
as the same-clock paths that func_pair makes of them. The merged mode now
times hold across every crossing. A 128-load decode net broke the fast
library's slew limit after routing, so the merged mode limits nets to 32
loads.

The first tree of xp-17 padded the write-clock trees one buffer too far
(324 ps against 309 ps for clk). The balance loop now stops within half a
buffer's step of its aim, which lies 9 ps below the tree of clk, because
routing shortened the write-clock trees by about 10 ps and the tree of clk
by 19 ps in xp-16. That run was stopped at the start of detailed routing
and the tree stage was run again.

===========================  ==============  ==============
Figure                       xp-16           xp-17
===========================  ==============  ==============
core (um)                    0 to 118.8      0.54 to 118.26
VSS connected                no (176 pins)   yes
drop estimate at placement   n/a             0.44%
placed utilization           46.1%           46.6%
setup at placement (ps)      -10.9           -8.2
nets over 32 loads           1 (128)         0
global route overflow        0               0
===========================  ==============  ==============

Detailed routing reached zero violations at its 18th iteration (xp-17)::

    iteration   0      1     2     3   4  5  6..12  13  14..16  17
    violations  16555  2760  2128  63  8  8  2      9   2       0

The router ran 74 minutes on 8 threads, part of it beside a second router
left over from the stopped first tree and two region routes, so its time is
no guide. No violation was left at the inner pair's corners, and the
reroute stage was not needed.
