.. ===========================================================================
.. region_clock_tree.rst  Region clock tree against the partitions
.. ===========================================================================

Region clock tree: balance against the partitions' registers
=============================================================

The region's clock tree was built on the placed crosspoint abstract of run
xp-5, written one corner per session. Region-4 and region-5 read the
abstract written before the crosspoint's scan chains were stitched, and
region-6 on read the one rebuilt from the stitched placement. The abstract has
ideal clocks inside, so the flow gives the top a copy of its Liberty with an
assumed insertion delay of 300 ps at the slow corner and 180 ps at the fast
corner (``flow/region/partition_views.tcl``). The 300 ps is the mean
insertion that the crosspoint's first clock tree reported before its repair
(294 to 306 ps over its four clocks). The 180 ps scales it by 0.6, the
fast-to-slow ratio of the top's own register trees in run region-7 (254.8
over 422.1 ps on ``clk_north``). Every figure below rests on that estimate.

Runs region-4 to region-7 were clock tree runs. Each of the first three
failed in a different way, and the fixes below are all in
``flow/region/cts_post.tcl`` and ``partition_views.tcl``.

Partition clock pins at 1.3 pF (region-4)
-----------------------------------------

The abstract's clock pins carry the partition's unbuffered clock nets::

    pin("clk") { direction : input; clock : true; capacitance : 1283.2733;

The tree builder's macro tree then reached the partitions' ``clk`` pins at
2.4 to 5.0 ns, and it delayed the top's registers to 1.95 ns to match::

    5051.09 source latency u_xp_sw/clk ^
    [INFO CTS-0036]  inserted 139 delay buffers

A built tree shows its root buffer and the wire to it at the pin, so the
region's copy gives every partition clock pin 10 fF. The tree builder then
delayed the register trees by the 300 ps of the copy's clock tree path, with
5 delay buffers on ``clk`` and 11 or 12 on each neighbor clock.

Far leaves 130 ps late (region-5)
---------------------------------

Hold repair stopped at its buffer cap::

    [INFO RSZ-0046] Found 3460 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3553 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst path ran from ``u_xp_se`` into the south edge station, whose leaf
buffer sat at the end of a long H-tree branch around the partition::

    302.5  100.1  369.1 ^ clkbuf_leaf_139_clk_regs/A (BUFx12_ASAP7_75t_L)

The ``clk`` register tree spread from 438 to 566 ps at the slow corner, and
the eight partition clock pins from 183 to 273 ps. The neighbor clocks' trees
were within 6 ps. The post-tree step now pads every leaf more than 10 ps ahead
of the latest tenth, and every partition clock pin ahead of the latest pin,
with BUFx4 buffers at their inputs. A first round measures what one buffer
adds (22.0 ps) and a second corrects with it. A register hung on an inner node
of the tree is padded at its own pin, so that the subtree beside it keeps its
delay. The tree builder's dummy loads do not count as inner nodes.

Row ports checked against clk on the region edge (region-6)
-----------------------------------------------------------

After the leaves were padded, 3,262 endpoints still missed hold, with the
buffer cap reached again. Half of them were the boundary row ports::

    Startpoint: u_edge_in_ne_east.flit_out_data[52]$_DFF_P_ (clocked by clk_east)
    Endpoint: u_xp_ne (rising edge-triggered flip-flop clocked by clk)
          -63.4   slack (VIOLATED)

The abstract is written in the merged mode, so each row input also has setup
and hold checks against ``clk`` for the pair placement, where the flit is
bypassed into the ``clk`` registers. On the region edge the pair strap is
tied low and the bypass is off. The post-tree step finds the edge ports by
their tie cell and disables those checks with ``set_disable_timing -from
clk``. The same statement is needed in ``constraints/region.sdc``, or sign-off
will report these hold misses.

The rest were input ports and the partitions' outputs into the edge
stations. A port's minimum delay of 0 counts from the registers' mean
arrival, and the 5% derates act on 600 ps of insertion at the slow corner and
375 ps at the fast one, so an ordinary input path misses by about 36 ps::

    -35.7   slack (VIOLATED)   (sw_south_rx_data[12] into u_edge_in_sw_south)

These misses are real under the constraints, so they are repaired. The hold
margin of the flow was cut from 15 to 5 ps, and the buffer cap was raised to
60% of the instances.

Result (region-7)
-----------------

The balance reached the partitions' registers within 2 ps at the slow corner.
At the fast corner it is off by up to 13 ps (9 ps late on ``clk``, 12 to
13 ps early on the neighbor clocks), because the tree is balanced at the
slow corner against an assumed fast insertion delay::

    [INFO FLW-0042] clk slow: partition pins 306.8 ps, registers 605.7 ps, target 606.8 ps
    [INFO FLW-0042] clk fast: partition pins 186.4 ps, registers 375.3 ps, target 366.4 ps
    [INFO FLW-0042] clk_north slow: partition pins 122.1 ps, registers 422.0 ps, target 422.1 ps
    [INFO FLW-0044] clk: 359 buffers, leaves from 521.7 to 552.3 ps
    [INFO RSZ-0046] Found 2273 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6810 hold buffers.
    worst slack max -314.94
    worst slack min 3.96

The runs are compared below. Slack is from the tree step's own session
(clock wires estimated on M5, placement parasitics). Area is standard-cell
area without the partitions.

========  ==============================  ==========  ===========  ==========  =========
Run       Change                          Setup WNS   Hold WNS     Hold        Area
                                          (ps)        (ps)         buffers     (um2)
========  ==============================  ==========  ===========  ==========  =========
region-4  stock tree, abstract as read    n/a         n/a          n/a         n/a
region-5  clock pins 10 fF, balance       n/a         -115.6       3,553 (cap) n/a
region-6  leaf and pin padding            -316.4      -74.2        3,644 (cap) n/a
region-7  edge checks off, margin 5 ps    -314.9      +4.0         6,810       2,437
========  ==============================  ==========  ===========  ==========  =========

Region-4 was stopped after the tree, and region-5 and region-6 stopped in
hold repair, so they have no area. Their hold figures are those at which
repair started, and region-5 had no setup miss before repair.

The setup misses are the partitions' scan ports, which the merged mode times
at 1 GHz with 700 ps outside. Since the crosspoint's chains were stitched,
its scan output arc is 726 ps at the slow corner, 300 ps of it the assumed
insertion delay::

    726.2 1057.0 ^ u_xp_nw/scan_out[4] (crosspoint)
    -361.2   slack (VIOLATED)

No top path can meet that budget, and the budget needs a decision in the
constraints. On the tree of run region-8 (the same scripts on the clipped
LEF, see the routing record) all 47 setup misses were scan ports.

Not checked: the fast insertion delay of the crosspoint (assumed), the
port-register skew against sign-off's window, and timing with the routed
crosspoint's views.
