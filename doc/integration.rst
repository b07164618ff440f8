.. ===========================================================================
.. integration.rst  Wiring the router region into the SoC
.. ===========================================================================

===============================
FREEBOARD-RTR Integration Notes
===============================

1 Placement in the Mesh
=======================

The SoC's 8x8 mesh is built from 16 regions in a 4x4 grid. Each region
carries the crosspoints at mesh x = 2 * ``region_x`` and 2 * ``region_x`` + 1
and mesh y = 2 * ``region_y`` and 2 * ``region_y`` + 1. Coordinates grow east
and south. The straps are listed below.

==============  =====  =========================================================
Strap           Width  Value
==============  =====  =========================================================
``region_x``    2      the region's column in the grid, 0 at the west edge
``region_y``    2      the region's row in the grid, 0 at the north edge
==============  =====  =========================================================

The straps must be tied, static from power-up, and must not change while
``rst_n`` is released. Their pins stand at the east end of the spine, beside
``clk`` and ``rst_n``. The crosspoints' own position and pair straps are tied
inside the region.

2 Links Between Regions
=======================

Each boundary link joins a tx side of one region to the rx side of the
neighbor, and the credits of each direction return beside it. For region
(x, y) the links connect as given below. ``PREFIX_tx_*`` drives the
neighbor's ``PREFIX_rx_*`` and the neighbor's ``PREFIX_rx_credit`` drives
``PREFIX_tx_credit``, and the same holds in the other direction.

===============  ======================================
Region port      Neighbor port
===============  ======================================
``nw_north``     ``sw_south`` of region (x, y - 1)
``ne_north``     ``se_south`` of region (x, y - 1)
``sw_south``     ``nw_north`` of region (x, y + 1)
``se_south``     ``ne_north`` of region (x, y + 1)
``nw_west``      ``ne_east`` of region (x - 1, y)
``sw_west``      ``se_east`` of region (x - 1, y)
``ne_east``      ``nw_west`` of region (x + 1, y)
``se_east``      ``sw_west`` of region (x + 1, y)
===============  ======================================

The wires of a boundary link carry no logic between the two regions. Both
regions' port budgets (450 ps in and out) assume this, and the link is timed
on the sender's clock at both ends. The west and east links of abutting
regions meet pin to pin. On the north and south edges a region's transmit
pins stand 20.6 to 21.0 um along the edge from the receive pins of the
neighbor that they drive, because the south pair mirrors the north pair, so
the SoC must route each north and south link with a jog of about 21 um, the
two directions crossing (Pin and Bus Plan, section 3.3). In region-26 the
stage from the pin to the inbound station keeps 174.8 to 272.5 ps of setup
margin and the stage from the outbound station to the pin at least
104.0 ps (Pin and Bus Plan, section 6), so that wire takes only a small
part of them.

An edge of the mesh has no neighbor. On such an edge ``clk_X`` is tied to
``clk``, so that the edge's synchronous resets take effect, ``X_rst_n`` is
held asserted, and the edge's ``rx_valid`` and ``tx_credit`` inputs are tied
low. The region then treats the missing neighbor as a receiver in reset. It
sends nothing on that edge, counts its buffers as closed during a drain, and
shows the edge's bit in LINK_RESET set. Dimension-order routing sends no
flit with a destination inside the mesh off its edge.

3 Clocks
========

3.1 Clock sources
-----------------

The clock ports are wired as given below.

=================  ===============================================================
Port               Source
=================  ===============================================================
``clk``            the region's own DVFS clock, switched between the four steps
``clk_north``      the ``clk`` of region (x, y - 1)
``clk_south``      the ``clk`` of region (x, y + 1)
``clk_west``       the ``clk`` of region (x - 1, y)
``clk_east``       the ``clk`` of region (x + 1, y)
``hclk``           the fabric clock, 500 MHz
=================  ===============================================================

A neighbor clock must be the same clock that launches the neighbor's tx
flits, because the inbound stations capture the link on it. It is taken
after the neighbor's divider and switch, so that at every step each port
gets the clock of its sender, or that clock's phase, at its boundary. The
same holds for every other port on ``clk``. The devices' link logic and the
power controller's handshake registers run on this region's ``clk`` after
its switch, never on the clock's source. Each neighbor clock reaches only its
own edge's inbound stations and buffer write sides. The region's tx side and
the credits that it receives run on ``clk``.

3.2 Phase at the ports
----------------------

Every port is timed against the mean clock arrival at the region's own
registers of its clock, and the far side of a port is taken to launch and
capture at that same instant. The SoC's clock network must therefore
deliver each clock so that the registers on both sides of a port see the
same edge together, within the specification's uncertainty (30 ps for
setup, 60 ps on ``hclk``, 8 ps for hold). The region's insertion delays, from
each clock pin to the mean arrival at the top's own registers on that clock,
are listed below in ps (``make check-clocks`` on run region-26 of the
release 1.2 run, with the flow's extracted parasitics).

==============  ======================================  ======  ======
Clock           Registers                               Slow    Fast
==============  ======================================  ======  ======
``clk``         outbound and spine stations,            542.2   333.0
                controller, command register
``clk_north``   north inbound stations                  416.8   246.4
``clk_south``   south inbound stations                  416.0   245.8
``clk_east``    east inbound stations                   429.9   254.6
``clk_west``    west inbound stations                   420.3   248.9
``hclk``        AHB-Lite registers                      87.6    51.1
==============  ======================================  ======  ======

For a boundary link, a region's ``clk`` must reach its outbound stations at
the same time as the copy at the neighbor's ``clk_X`` reaches the neighbor's
inbound stations. Between two regions built alike, the clock must therefore
reach the neighbor's ``clk_X`` pin later than this region's ``clk`` pin by the
difference of the two insertion delays. For region-26 that is 112.3 to
126.2 ps at the slow corner and 78.4 to 87.2 ps at the fast corner,
depending on the edge. The difference changes by 34 to 39 ps over the
corners, so it must be made of buffers that track the region's own trees
and not of wire alone.

The devices' link logic and the power controller's handshake registers must
be clocked at the ``clk`` arrival of the table, and the fabric's AHB-Lite
registers at the ``hclk`` arrival.

Region-26 is balanced against the partition's routed views of run xp-22.
Its own ``clk`` registers are clocked 1.8 ps after the partitions' registers
at the slow corner and 5.9 ps after them at the fast corner, and its inbound
stations within 7.1 ps of the partitions' registers of the same clock at
both corners, which meets the project's clock check (10 ps).

4 Resets
========

The reset ports are wired as given below.

=================  =============================================================
Port               Source
=================  =============================================================
``rst_n``          the region's reset, which also resets the link logic of the
                   region's four devices
``north_rst_n``    the ``rst_n`` of region (x, y - 1), routed beside ``clk_north``
``south_rst_n``    the ``rst_n`` of region (x, y + 1), routed beside ``clk_south``
``west_rst_n``     the ``rst_n`` of region (x - 1, y), routed beside ``clk_west``
``east_rst_n``     the ``rst_n`` of region (x + 1, y), routed beside ``clk_east``
``hresetn``        the fabric reset
=================  =============================================================

The devices' link logic must reset with ``rst_n`` because the credits of a
device link are held at both ends. A device that kept its credits through a
region reset would hold twice its window after the release.

The resets can be asserted and released in any order and at any time. Each
must be held for at least four cycles of the slowest clock of the domains
that it reaches, with those clocks running, so that the synchronizers
between the two sides of a buffer are flushed while it lasts. With ``clk`` at
its 250 MHz step that is 16 ns. Each reset is released inside the region
through a two-flop synchronizer in every domain that it reaches. How soon a
port stops and starts again around a reset is given in the Interface,
section 3.4. Each domain's logic uses its own clock and reset as listed
below.

===================================  ==========================  ==================
Logic                                Clock                       Reset
===================================  ==========================  ==================
inbound stations of an edge          that edge's neighbor clock  neighbor's reset
write sides of boundary buffers      that edge's neighbor clock  neighbor's reset
outbound stations, spine stations    ``clk``                     ``rst_n``
crosspoints apart from write sides   ``clk``                     ``rst_n``
controller                           ``clk``                     ``rst_n``
AHB-Lite registers                   ``hclk``                    ``hresetn``
===================================  ==========================  ==================

5 Frequency Changes
===================

The SoC's power controller drives ``freq_req`` and ``freq_target`` on
``clk`` and reads ``freq_ack``. Only one region in the whole mesh may be
changing at a time, from its ``freq_req`` rising to its ``freq_ack`` falling,
so the power controller must serialize the requests of all 16 regions. Two
regions that change together can deadlock through a third, even when they
are not adjacent.

A change is carried out as follows.

1. Wait until no other region is changing.
2. Raise ``freq_req`` with the new step on ``freq_target``, and hold both.
3. Wait for ``freq_ack``. The time depends on traffic, because every packet
   that has started must finish.
4. Switch ``clk`` to the new step without a glitch, leaving ``hclk`` and the
   neighbor clocks running. No pulse may be shorter than half a period at
   1.0 GHz.
5. Drop ``freq_req``, keeping ``freq_target`` at the new step.
6. Wait for ``freq_ack`` to fall. The change is then complete.

A request can be withdrawn before ``freq_ack`` rises by dropping
``freq_req`` and returning ``freq_target`` to the step in force in the same
cycle. The clock must then not change. ``freq_target`` is taken at the
``clk`` edge that samples ``freq_req`` low, so a new request may follow as
soon as ``freq_ack`` is low again.

The drain relies on the region's neighbors and devices. A device must finish
any packet that it has started as credits arrive, and the neighbors keep
accepting packets because they are not changing at the same time. While
``rst_n`` is released, ``freq_target`` must name the step in force whenever
``freq_req`` is low, because the region loads the windows of that step after
every ``rst_n``.

The reset windows are derived for neighbors at 1.0 GHz, as set out in the
Router Region Specification, section 6.3. Software can rewrite the window
table for other operating points, and the new values take effect at the next
change.

6 AHB-Lite Attachment and Registers
===================================

The region is an AHB-Lite slave on the fabric bus, on ``hclk`` and
``hresetn``. The SoC's decoder selects it with ``hsel`` in a 4 KB window, and
the region decodes ``haddr[11:2]``. ``hreadyout`` and ``hresp`` return to
the bus's response multiplexer, and ``hready`` comes back from it. The slave
answers with zero wait states and accepts word accesses only, so a master
must not issue byte or halfword accesses to it. The port's pins stand at the
west end of the spine, with ``hclk`` and ``hresetn``.

The registers are listed below by offset in the region's window. Their
fields and reset values are given in the Interface, section 5.2.

=================  ==============  ======  =================================================
Offset             Name            Access  Use
=================  ==============  ======  =================================================
0x000              ID              RO      identifies the region and its ``NUM_VCS``
0x004              STEP            RO      step of the windows last loaded
0x008              STATE           RO      controller state, for polling a change
0x00C              LINK_RESET      RO      which neighbor, or the region, is in reset
0x010              ERROR           W1C     sticky credit, closed-VC and window errors
0x040 to 0x078     WINDOW          RW      window table, 4 steps by 3 classes
=================  ==============  ======  =================================================

7 Scan
======

The region has 38 scan chains, each on one clock, so no chain needs a
lockup latch. Chains 0 to 31 run through the four crosspoints, eight each in
the order ``u_xp_nw``, ``u_xp_ne``, ``u_xp_sw``, ``u_xp_se``, and chains 32
to 37 hold the top's own flops. The chains of runs region-26 and xp-22 are
listed below with their lengths, generated by ``scripts/bus_report.sh`` from
those databases (Pin and Bus Plan, section 7).

=============  ================================  ====================  ======
Region chains  Flops                             Region clock          Length
=============  ================================  ====================  ======
0, 8, 16, 24   crosspoint chain 0, on clk        clk                   1357
1, 9, 17, 25   crosspoint chain 1, on clk        clk                   1357
2, 10, 18, 26  crosspoint chain 2, on clk        clk                   1357
3, 11, 19, 27  crosspoint chain 3, on clk        clk                   1357
4, 12, 20, 28  crosspoint chain 4, on clk        clk                   1356
5, 13, 21, 29  crosspoint chain 5, on clk_outer  clk_north, clk_south  385
6, 14, 22, 30  crosspoint chain 6, on clk_west   clk, clk_west         385
7, 15, 23, 31  crosspoint chain 7, on clk_east   clk, clk_east         385
32             the top's own                     clk                   1748
33             the top's own                     clk_north             274
34             the top's own                     clk_south             274
35             the top's own                     clk_east              274
36             the top's own                     clk_west              274
37             the top's own                     hclk                  137
=============  ================================  ====================  ======

The scan pins are listed by edge in the Pin and Bus Plan, section 3.1. In
region-26, 37 pins stand on each of the east and west edges (M4) and two on
each of the north and south edges (M5), near the ends of their chains. In
test, ``scan_mode`` is held high, which also enables every clock gate, and
``scan_en`` selects shift. In shift every clock port, the neighbor clocks
and ``hclk`` included, is driven at 100 MHz, and every reset is held
released. Each flop takes the previous flop's inverted output, so a chain
of odd length returns its pattern inverted. The longest chain (32) takes
17.5 us to load at 100 MHz. ``make check-region-scan`` shifts a pattern
through all 38 chains of the final netlists of both levels.

8 Supply
========

The region's supply pins are its VDD and VSS straps on M9, 1.6 um wide at a
pitch of 25 um, and M8 and M9 over the region carry only its grid
(Physical Design Plan, section 7). The SoC must route no signal on M8 or M9
over the region. The SoC package's bumps are taken 50 um apart on each rail,
with the VSS bumps half a pitch from the VDD bumps in both directions, and
each bump lands a pad of 16 um on the M9 straps of its rail beneath it. The
specification gives neither the pitch nor the pad size, so both are
assumptions of this design, which ``scripts/bump_sources.tcl`` turns into
the sign-off feed points, and they must be confirmed against the package.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A partition may drop 1.0% (7 mV at 0.7 V) below its M6
supply pins, and the top 2.0% (14 mV) from the bumps to the partition pins
and its own cells. The SoC's package and bumps must hold the supply at the
bumps. The sign-off runs of the release 1.2 run measured 0.75% (5.2 mV) of
VDD drop and 0.52% (3.6 mV) of VSS drop in the crosspoint (xp-22), and
1.56% (10.9 mV) and 1.50% (10.5 mV) at the top (region-26), each within its
share. All four figures rest on the register files' power and are
estimates (section 9).

9 Power
=======

The power of both levels at the sustained workload is listed below in mW.
It was measured by the power check of the sign-off runs of xp-22 and
region-26 in the release 1.2 run, on ``test=workload`` (2,780 ns with all
twelve outputs busy at 1.0 GHz and ``hclk`` at 500 MHz), at the typical corner in func mode. The
activity comes from a simulation without cell delays, so glitch power is
left out. The crosspoint's activity is that of one crosspoint in the region
workload, and the top's check counts no power inside the partitions. The
region's row adds four crosspoints to the top and assumes that they draw
alike.

=============================  =======  ===============  ===========  ======  =======
Level                          Total    Register files   Other cells  Clock   Leakage
=============================  =======  ===============  ===========  ======  =======
crosspoint, one copy (xp-22)   92.5     67.1             25.4         7.1     1.35
top's own cells (region-26)    14.3     none             14.3         5.1     0.02
region, top and four copies    384.5    268.6            115.9        33.7    5.4
=============================  =======  ===============  ===========  ======  =======

Every figure that contains the register files is an estimate. The file has
only a typical view, whose Liberty states about 5.5 mW per file at any
activity (55.2 mW for the ten), and sign-off adds the specification's
1.2 mW per file to that, which gives the 67.1 mW above. The specification's
drop limit counts 1.2 mW per file, while these figures come to about 6.7 mW
per file, so the drop budget of section 8 must be checked again once the
file has a real view. The power was not measured at the slow or fast
corner, nor at the lower steps.

10 Hand-off Views
=================

``make handoff`` builds the views below from the final databases of both
levels into ``build/handoff/``, and fails on a view that is missing or
empty. The pin and bus plan is the Pin and Bus Plan, and the partition
budgets are in the Physical Design Plan, section 14. The runs that the views
of each release are built from, and its sign-off status, are kept in the
README.

=============  ================================================================
View           Contents
=============  ================================================================
GDS            the region layout, with the routed crosspoint in its four
               partition cells
LEF            the region abstract, and the crosspoint abstract as the region
               was routed against it
Liberty        timing models of both levels at the slow, fast and typical
               corners
netlist        Verilog of both levels after routing
SPEF           extracted parasitics of both levels at each corner
SDC            the constraints of each level in each of its modes
=============  ================================================================

The register file's view is abstract and typical only, so figures that
depend on it (its timing in the slow and fast models, and its power in the
drop and power figures) are estimates.
