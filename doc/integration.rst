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

The straps must be static from power-up and must not change while
``rst_n`` is released. The crosspoints' own position straps are tied inside
the region.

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
on the sender's clock at both ends.

An edge of the mesh has no neighbor. On such an edge ``clk_X`` is tied to
``clk``, so that the edge's synchronous resets take effect, ``X_rst_n`` is
held asserted, and the edge's ``rx_valid`` and ``tx_credit`` inputs are tied
low. The region then treats the missing neighbor as a receiver in reset. It sends nothing on that edge, counts its buffers as closed during a
drain, and shows the edge's bit in LINK_RESET set. Dimension-order routing
sends no flit with a destination inside the mesh off its edge.

3 Clocks and Resets
===================

3.1 Clocks
----------

The clock ports are wired as given below.

=================  ===============================================================
Port               Source
=================  ===============================================================
``clk``            the region's own DVFS clock, switched between the four steps
``clk_north``      the ``clk`` of region (x, y - 1), taken at that region's boundary
``clk_south``      the ``clk`` of region (x, y + 1), taken at that region's boundary
``clk_west``       the ``clk`` of region (x - 1, y), taken at that region's boundary
``clk_east``       the ``clk`` of region (x + 1, y), taken at that region's boundary
``hclk``           the fabric clock, 500 MHz
=================  ===============================================================

A neighbor clock must be the same clock that launches the neighbor's tx
flits, including its divided steps and its phase at the boundary, because
the inbound stations capture the link on it. Each neighbor clock reaches only
its own edge's inbound stations and buffer write sides. The region's tx side
and the credits that it receives run on ``clk``.

3.2 Resets
----------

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

The resets can be asserted in any order and at any time. Each must be held
for at least four cycles of the slowest clock of the domains that it
reaches, with those clocks running, so that the synchronizers between the
two sides of a buffer are flushed while it lasts. Each domain's
logic uses its own clock and reset as listed below.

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

4 Frequency Changes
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

5 AHB-Lite Attachment
=====================

The region is an AHB-Lite slave on the fabric bus, on ``hclk`` and
``hresetn``. The SoC's decoder selects it with ``hsel`` in a 4 KB window, and
the region decodes ``haddr[11:2]``. ``hreadyout`` and ``hresp`` return to
the bus's response multiplexer, and ``hready`` comes back from it. The slave
answers with zero wait states and accepts word accesses only, so a master
must not issue byte or halfword accesses to it. The registers are given in
the Interface, section 5.

6 Scan
======

The region has 38 scan chains, each on one clock, as listed in the
Interface, section 1.3. ``scan_in`` and ``scan_out`` connect to the SoC's
scan controller. In test, ``scan_mode`` is held high, which also enables
every clock gate, and ``scan_en`` selects shift. In shift every clock port,
the neighbor clocks and ``hclk`` included, is driven at 100 MHz, and every
reset is held released. Chain lengths are known only after scan insertion
and are not yet available.

7 Hand-off Views
================

The hand-off views are built by the Makefile from the routed databases of
both levels, and they are listed below. The pin and bus plan and the
partition budgets are given in the Physical Design Plan. The Makefile target
for the views is not in place yet, and no view has been built.

=============  ================================================================
View           Contents
=============  ================================================================
GDS            the region layout, with the crosspoint partition as an abstract
LEF            the region abstract with its pins on the four edges
Liberty        the region's timing model in ``func`` mode
netlist        Verilog of both levels after routing
SPEF           extracted parasitics of both levels
SDC            the region's constraints for ``func`` and ``shift``
=============  ================================================================

The SRAM models of ``fakeregfile_64x64`` are abstract and typical only, so
figures that depend on them (SRAM timing and the 1.2 mW per SRAM in the IR
drop) are estimates.
