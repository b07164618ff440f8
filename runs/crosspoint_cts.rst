.. ===========================================================================
.. crosspoint_cts.rst  Crosspoint clock tree, register file taps and hold
.. ===========================================================================

Crosspoint clock tree: register file taps and scan hold
=======================================================

The clock tree stage runs on the placed crosspoint of run xp-5 with its scan
chains stitched. Four runs decided how the register files are clocked and
how the chains are ordered. Timing is in the merged mode, slow corner for
setup and fast corner for hold, with placement parasitics and clock wires
estimated on M5.

Register file clocks (xp-6)
---------------------------

In xp-6 each register file clock pin was hung one level above the nearest
leaf buffer of its clock. Hold repair then stalled on the files' write pins,
which need 50 ps of hold (55 ps with the 10% derate)::

    [INFO RSZ-0046] Found 7276 endpoints with hold violations.
            0 |       0 |       0 |   +0.0% | -84.145 | -54908.609 | g_buffer[4].u_buffer.u_read.switch_data[127]$_DFFE_PP_/SI
         6010 |       0 |    2362 |   +6.7% | -67.425 | -25215.574 | g_buffer[4].u_buffer.u_sram_low.u_sram/wdata_in[0]

A leaf level is only about 12 ps at the fast corner, which leaves each write
pin some 60 ps short. The run was stopped. From xp-7 on, each pair's write
clock and read clock get a BUFx4 of their own, fed from the root of the
register tree (the builder's ``PORT_regs`` net). The files are then clocked
about 100 ps ahead of their registers at the fast corner. The read side
keeps its hold because the file's clock-to-output is 218 ps, and the write
side loses only setup on paths from a flop straight to a pin. xp-7 stopped
at once because the port net of a write clock also drives the clock gate
tree, so the tap now looks for the ``PORT_regs`` net by name.

Scan hold (xp-8)
----------------

xp-8 repaired setup, and then hold, with a margin of 15 ps::

    [INFO RSZ-0046] Found 7023 endpoints with hold violations.
            0 |       0 |       0 |   +0.0% | -76.667 | -37974.168 | g_buffer[1].u_buffer.u_read.switch_data[70]$_DFFE_PP_/SI
        final |       0 |    7502 |  +10.8% |   1.010 |   0.000 | ...
    [INFO RSZ-0032] Inserted 7502 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Almost every endpoint was a serial input. The chains had been ordered by
location alone, so a link often ran between flops of different clock gates,
whose branches differ by up to 60 ps. The stitch now groups the flops by
the cell that drives their clock pin and orders the groups in columns of
28 um, and the margin is 10 ps. Hold repair may add up to 40% of the
instances in buffers, because every link is a hold path.

Result (xp-9)
-------------

The results of the four runs are listed below.

======  =========================================  ==========  ==========  ==============  ===========
Run     Change                                     Setup WNS   Hold WNS    Hold buffers    Area added
======  =========================================  ==========  ==========  ==============  ===========
xp-6    files one level above the leaf             +0.6 ps     stopped     2,362 at stop   6.7%
xp-8    files at the register tree root            +1.0 ps     +1.0 ps     7,502 (limit)   10.8%
xp-9    chains grouped by clock gate, margin 10    +0.7 ps     +0.6 ps     1,793           4.2%
======  =========================================  ==========  ==========  ==============  ===========

Grouping raised the wire length as placed from 217,323 to 235,029 um
(HPWL, +8%), which routing has to carry. The trees of xp-9, from
``scripts/clock_report.tcl`` on its database (one corner a session,
latencies midway between early and late), are listed below.

===========  =======  ==================  ==================  ==================
Clock        Flops    Slow mean (ps)      Fast mean (ps)      Slow skew (ps)
===========  =======  ==================  ==================  ==================
clk          6,802    299.8               169.9               85.9
clk_outer    389      300.9               174.6               33.9
clk_west     389      297.3               172.0               10.3
clk_east     389      300.3               173.8               6.0
===========  =======  ==================  ==================  ==================

Before balancing, the three write-clock trees had means of 208, 180 and
183 ps at the slow corner against 300 ps for ``clk``. Four or five BUFx4 at
each root brought them within 3 ps. The skew of ``clk`` comes from its 40
clock gates, which the builder puts on a tree of their own.

Not checked here: timing in the modes one by one, and any figure with
extracted parasitics. A one-corner session at the slow corner read the
setup WNS of xp-9 as -3.0 ps, against +0.7 ps in the flow's two-corner
session.
