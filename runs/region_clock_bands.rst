.. ===========================================================================
.. region_clock_bands.rst  Region clock trunks, hold budget and scan ports
.. ===========================================================================

Region clock trunks through the bands, hold budget and scan ports
==================================================================

Runs region-14 to region-17 rebuilt the region on the routed crosspoint of
run xp-16 (views of its final database, 285.2 ps of ``clk`` insertion at the
slow corner and 174.0 ps at the fast one). All four read the same
synthesis and floorplan: the core 0.54 um inside the top and bottom edges,
the scan pins near their chains' ends, and the scan ports constrained by
mode. From region-15 on they also share the denser top grid and the planned
repeaters.

Late band stations (region-13)
------------------------------

The stock tree put one H-tree over the whole region. Its branches to the
north and south stations crossed a partition on M7, where no buffer can
stand, so the leaf buffers in the bands hung 125 um from their driver::

    45.96  13.57   30.75  328.04 ^ clkbuf_4_2__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
     8.92  24.95  203.00  531.03 ^ clkbuf_leaf_146_clk_regs/Y (BUFx12_ASAP7_75t_L)

The wire does not speed up with the cells, so those stations were clocked
185 ps late at the fast corner while the tree was balanced at the slow one.
Sign-off then found hold at -99.9 ps on 803 endpoints and port skew of 63 to
75 ps, after 7,156 hold buffers at the tree. In region-12, 5,905 more at
global route did not route.

Each clock now has a trunk of BUFx12 cells built before the tree builder
runs: from its port to a center, a pin side to the partitions' clock pins,
and a register side that runs up the row channels or along the spine and
bands to a tap at the centroid of each station group. The tree builder only
adds the leaves below each tap (``clock_tree_synthesis -clk_nets``). The
balance pads taps, leaves and the two roots at the center with BUFx4 cells,
at the slow corner, against the partitions' registers: the pins' arrival
plus the insertion delay that the routed views give for each pin.

Balance that overshot (region-14)
---------------------------------

Region-14 had the trunk on ``clk`` alone, every 40 um. The taps came within
10 ps of the partitions' registers at both corners, but the root balance
overshot with its assumed step, padded both roots in turn (13 buffers), and
left the insertion delay at 727 ps slow and 437 ps fast. A buffer at the
root adds 24 ps there, not the 15 ps assumed.
Hold repair stopped at its budget::

    [INFO RSZ-0046] Found 2098 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4001 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The root balance now adds one buffer first to measure its step, pads only
the early side, and logs each round (FLW-0049).

Hold misses at every input port (region-15)
-------------------------------------------

Region-15 added the planned repeaters and the denser grid. Hold repair with
BUFx2 stopped again, at 6,000 buffers, 8.0 ps short. Before repair most of
its 2,348 endpoints missed by 40 to 45 ps, and they were input ports and
partition outputs, not registers of one clock. An input port's minimum delay
counts from a reference register near the mean arrival, and OpenSTA gives
no reconvergence credit between that register and the capturing one, so the
5% derates act on both whole insertion delays::

     26.0  246.7 ^ clkbuf_leaf_14_clk_east_regs/Y (BUFx12_ASAP7_75t_L)
     30.8  277.4 ^ u_edge_in_se_east.flit_out_data[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  285.4   clock reconvergence pessimism
    -58.4   slack (VIOLATED)

Part of that miss came from the tree builder's own tree of ``clk_east``,
which ran 145 um along the band and clocked that station 51 ps after the
reference register. The neighbor clocks now get trunks as well, and the hold
repair uses the kit's HB4 cells, which the platform's ``*xp*`` pattern bars
elsewhere. On region-15's database, HB4 cells repaired every endpoint with
2,352 buffers, one an endpoint.

Result (region-16)
------------------

Region-16 built trunks on all five clocks, every 60 um, with the measured
balance step. The tree step's own session ended as follows::

    [INFO FLW-0042] clk slow: partition pins 286.6 ps, registers 580.2 ps, target 576.2 ps, +4.0 ps, 6 balance buffers
    [INFO FLW-0042] clk fast: partition pins 173.7 ps, registers 353.5 ps, target 346.2 ps, +7.3 ps, 6 balance buffers
    [INFO RSZ-0046] Found 1836 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1844 hold buffers.
    worst slack max 1.21
    worst slack min 3.94

Global routing had no overflow (6.21% of the tracks, 131.1 mm). Timed again
on the global route in a session of its own, the ``clk`` registers spread
from -10.3 to +7.6 ps around their mean at the fast corner, against up to
185 ps before, and the neighbor clocks' within 5.6 ps. Setup missed by
17.2 ps on one path (a west station's valid bit into the controller's empty
detection), hold by 3.4 ps on a few partition outputs into the west
stations, and 18 pins of long nets in the spine and the west band broke the
320 ps slew limit, up to 570 ps.

The runs are compared below. Setup is at the slow corner and hold at the
fast one. The tree rows are the tree step's own session (placement
parasitics, clock wires on M5), the global-route rows a session of their own
on global-route parasitics.

=========  ============  ==========  ==========  ============  ==========  ========
Run        Stage         Setup WNS   Hold WNS    Hold          Clk skew    Overflow
                         (ps)        (ps)        buffers       fast (ps)
=========  ============  ==========  ==========  ============  ==========  ========
region-13  detail rt.    -141.6      -80.0       7,156         185         0
region-14  tree          n/a         stopped     4,001 (cap)   n/a         n/a
region-15  tree          n/a         -8.0        6,000 (cap)   n/a         n/a
region-16  tree          +1.2        +3.9        1,844         n/a         n/a
region-16  global rt.    -17.2       -3.4        1,844         18          0
region-17  global rt.    -0.8        +1.5        2,164         18          0
region-17  extracted     +37.2       +1.2        2,164         26          0
=========  ============  ==========  ==========  ============  ==========  ========

The skew column is the spread of the top's ``clk`` registers at the fast
corner (region-13: the latest station after the mean), region-13's row is
its own report after detailed routing, and region-17's last row is its
routed database extracted with OpenRCX.

Repair after global routing (region-17)
---------------------------------------

Region-17 is region-16 with the flow's repair after global routing turned
on again. It fixed 12 slew misses with 6 buffers, repaired 3 setup
endpoints, and put 320 BUFx2 on hold endpoints, after which the
incremental reroute took 17 seconds::

    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 12 nets.
    [INFO RSZ-0046] Found 320 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 320 hold buffers.
    Took 17 seconds: global_route -end_incremental ...

Timed again on a fresh global route (6.25% of the tracks, no overflow,
132.2 mm), setup missed by 0.8 ps on one path at the slow corner, hold met
with 1.5 ps at the fast one, and no pin broke the slew or capacitance limit.
The top's ``clk`` registers then sat 13.0 ps after the partitions' at the
slow corner and 12.7 ps at the fast one, and no tap of ``clk`` more than
21.7 ps.

A first try of region-16 left half of the partitions' clock pins off the
trunk, through a fault in the trunk script that grouped the pins, and its
figures were discarded. The script now stops when a sink of a clock is on no
net.

Both databases were then routed in detail on four threads, each beside the
other and the crosspoint's own run. The violations fell as follows, to none
in both::

    region-16  3399  331  145  15  1  1  0    52.7 minutes, 106.7 mm
    region-17  3389  300  189   3  0          48.5 minutes, 107.9 mm

Region-17's routed database, extracted with OpenRCX and timed at both
corners in one session (each corner reading the SPEF on its own), met setup
by 37.2 ps at the slow corner and hold by 1.2 ps at the fast one, with no
slew or capacitance miss. Its ``clk`` registers sat 2.2 ps before the
partitions' at the slow corner and 1.9 ps at the fast one, the neighbor
clocks within 7.2 ps, and the ``clk`` registers spread from -13.4 to
+12.3 ps around their mean at the fast corner.

Not checked: sign-off of these databases, the drop from sign-off's own
``ir`` check (its gate-level workload failed on the placed netlist of
region-15, which it needs for the activity), and flat timing across both
levels.
