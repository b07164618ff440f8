.. ===========================================================================
.. region_route.rst  Region routing, pin access and results
.. ===========================================================================

Region routing: partition clock pins and route results
======================================================

No access point for the east partitions' clk pins (region-7)
-------------------------------------------------------------

The first global route of the region stopped in pin access::

    [ERROR DRT-0073] No access point for u_xp_ne/clk (crosspoint).
    [ERROR DRT-0073] No access point for u_xp_se/clk (crosspoint).
    Error: global_route.tcl, 121 DRT-0073

The same error came from the placed database and from the placement of run
region-2, so the tree was not the cause. Moving a partition by one or two
tracks, swapping ``u_xp_nw`` and ``u_xp_ne``, clearing the cells near the
pin and changing the net's type changed nothing. A partition placed alone in
an empty block failed the same way, and passed once the abstract's
obstructions were cut back to its outline. They stand 22 nm beyond it::

    OBS
      LAYER M5 ;
       RECT  0 -0.022 140.292 118.823 ;

Why only ``clk`` is caught was not found. It is the one pin of the inner
edge with 1.08 um free on its left. The west partitions passed only while
an east twin of the same orientation was present, because the router shares
access points between such instances.

The region now reads its own copy of the crosspoint LEF, written by
``flow/region/partition_views.tcl`` with every obstruction clipped to the
outline, from synthesis on. Pin access then passed on the placed database
(run region-8). A shape of the partition that reaches past its outline is no
longer seen by the top's router, so the GDS check must cover the partition
edges.

Global route (region-8)
-----------------------

Region-8 reran the region from synthesis with the clipped LEF and the clock
tree of region-7. The tree step ended as follows::

    [INFO FLW-0042] clk slow: partition pins 306.8 ps, registers 602.3 ps, target 606.8 ps
    [INFO RSZ-0046] Found 2242 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6668 hold buffers.
    worst slack max -330.93
    worst slack min 4.44

The first global route had no overflow on any layer (total usage 7.0%, M7
0.43%). With global-route parasitics the top's register trees came out later
than at the tree step, so hold repair started again from 764 endpoints::

    [INFO RSZ-0094] Found 44 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -368.081 |   -40939.9 |    -5000.8 |     44 | scan_out[4]
    [INFO RSZ-0046] Found 764 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -128.809 | -52829.785 | u_edge_out_ne_north.flit_out_data[70]$_DFF_P_/D
        final |       0 |      11 |            0 |    +0.6% | -36.510 | -93.953 | u_edge_out_se_south.flit_out_data[83]$_DFF_P_/D
    Took 914 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose

The repair's table counts about 5,200 more hold buffers, and legalizing them
raised the wire length by 28%. The incremental global route that follows then ran for
more than 20 minutes without a line of output, and the run was stopped
there, before detailed routing. The setup misses are the partitions' scan
ports, as at the tree.

The late registers are the cause to fix. The leaves and partition pins are
balanced on placement estimates with clock wires on M5. A ``clk`` branch
that crosses a partition can only use M7 over it, or else goes round it,
which is the likely reason, though it was not checked. The balance should
be measured again on global-route parasitics before timing repair, so that
hold repair is left with the input ports.

The runs are compared below. Area is standard-cell area without the
partitions.

========  =============  ==========  ==========  ==========  ========  =====  =========
Run       Stage          Setup WNS   Setup TNS   Hold WNS    Overflow  DRC    Area
                         (ps)        (ns)        (ps)                         (um2)
========  =============  ==========  ==========  ==========  ========  =====  =========
region-7  clock tree     -314.9      -4.7        +4.0        n/a       n/a    2,437
region-8  clock tree     -330.9      -4.8        +4.4        n/a       n/a    2,426
region-8  global route   -368.1      -5.0        -36.5       0         n/a    n/a
========  =============  ==========  ==========  ==========  ========  =====  =========

Region-7 stopped in pin access before any route. The clock tree rows are
from the tree step's own session, and their areas from the report that
follows it. The global-route row of region-8 is the repair's own last line
(hold against a margin of 5 ps), and its area was never written because
the run was stopped.

Not done: detailed routing, fill, GDS and the picture of the routed region,
and sign-off timing. No DRC count exists.


Incremental reroute after repair (region-9)
-------------------------------------------

Region-9 ran the same scripts from synthesis on the placed crosspoint
abstract of the earlier pin plan, to bring up routing and the later stages
while the crosspoint was routed. Global routing finished in 24 seconds
without overflow. The repair on global-route parasitics then inserted 1,134
hold buffers and still missed::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1134 hold buffers.
    Took 906 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
    total displacement      41321.9 u
    delta HPWL                   26 %

The incremental global route that followed ran for 30 minutes, as in
region-8, and the run was stopped. A full global route of the same database
takes under a minute, and a second ``global_route`` in one session was seen
to work (5 and 6 seconds on the tree database without pin access). The
region now skips the stock repair step and repairs in its own hook after
global routing, which then routes the whole design again
(``flow/region/route_repair.tcl``).

The misses of region-9 lie on the partitions' outputs into the edge
stations, at setup and hold alike (-79.8 ps on
``u_edge_out_se_south.flit_out_data[83]``), and come from the placed
abstract, whose arcs have no repair inside the partition. They were not
analysed further, since the next runs read the crosspoint's built tree.


Clock skew at the fast corner (region-10)
-----------------------------------------

Region-10 read the crosspoint's early views, written from its tree database
(xp-15) with placement parasitics, whose clock tree paths are 319.6 ps at the
slow corner and 214.6 ps at the fast one. The tree balanced the top's
``clk`` registers to 555.5 ps against the partitions' 559.6 ps at the slow
corner. Hold repair after the tree inserted 6,555 buffers. After global
routing, hold repair inserted 4,960 more and stopped the flow at its limit::

    final |  0 | 4960 | 0 | +0.5% | -91.135 | -10661.075 | u_edge_out_se_south.flit_out_data[77]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint, timed at the fast corner on the tree database, is
clocked 165 ps after the mean arrival of 346 ps. Its leaf buffer's line
carries 184 ps, nearly all of it the wire from a fourth-level buffer of the
tree::

    37.73  11.00   30.15  326.59 ^ clkbuf_4_8_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     9.66  23.58  184.24  510.83 ^ clkbuf_leaf_134_clk_regs/Y (BUFx12_ASAP7_75t_L)
          25.58    1.07  192.39 ^ u_xp_se/clk (crosspoint)
     1.19   6.36  248.71  441.10 v u_xp_se/outer_tx_data[77] (crosspoint)
                         -78.78   slack (VIOLATED)

At the slow corner the same register is 54 ps late, so the balance, done at
the slow corner, does not see it. The next run buffers the tree's wires
every 60 um (``CTS_BUF_DISTANCE``), and the repair hook routes the design
with what it has when hold repair reaches its limit.


Second global route in one session (region-11)
----------------------------------------------

Region-11 buffered the tree every 60 um. The tree stage's own session, with
placement parasitics, ended at +4.3 ps hold after 7,156 buffers and
-161.3 ps setup on the scan ports. The separate report of the same database
read -112.3 ps of hold at the fast corner on the south stations, whose
leaf buffer still sits 125 um from its fourth-level driver in the spine::

    45.96  13.57   30.75  328.04 ^ clkbuf_4_2__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
     8.92  24.95  203.00  531.03 ^ clkbuf_leaf_146_clk_regs/Y (BUFx12_ASAP7_75t_L)

The branch crosses a partition, which leaves only M7 and no place for a
buffer, so the buffer distance had no effect there. Hold repair on
global-route parasitics then reached its margin with 5,905 more buffers and
raised the wire length by 29%. The hook's second ``global_route`` in the same
session counted the first route's usage as well and failed::

    Total          3040180        651447           21.43%             9 /  9 / 1239
    [ERROR GRT-0116] Global routing finished with congestion.

against 7.8% usage and no overflow for the first route. The repaired design
is now routed again in a session of its own (``route_again.tcl``). Feeding
the north and south stations from buffers in their own bands, through the
row channel, remains to be done.


Hold buffers that do not route (region-12)
------------------------------------------

Region-12 routed the repaired design again in a session of its own. The
repair had reached +5.0 ps of hold with 5,905 buffers, on top of the 7,156
of the tree stage, and the fresh route still overflowed::

    Total          3040180        637667           20.97%             9 / 11 / 995
    [INFO GRT-0018] Total wirelength: 414795 um

The route before the repair was 161,531 um long, at 7.8% usage and without
overflow. The buffers sit in the edge bands, in front of the stations whose
registers the long branch clocks late, and the bands cannot take them. The
region is therefore routed without repair after global routing
(region-13), and its hold misses at the fast corner are left for sign-off to
report. The fix belongs in the tree: the bands' leaves need a driver of
their own in the band, fed through the row channel.
