.. ===========================================================================
.. crosspoint_scan.rst  Crosspoint scan stitching and shift simulation
.. ===========================================================================

Crosspoint scan chains: stitching and shift
===========================================

The scan stage stitches the 7,939 scan flops of the placed crosspoint into
eight chains, five on ``clk`` and one on each write clock. It runs as an
OpenROAD script on the detail-placed database, because execute_dft_plan adds
no lockup latch and may end a chain on a synchronizer. Chains by clock need
no lockup latch.

Order
-----

The first stitch (run xp-6) ordered each chain's flops by location alone,
in five vertical strips for ``clk``. Placed wire length rose by 1.2% (HPWL
214,755 to 217,323 um), but after the tree 7,023 serial inputs missed hold,
because neighbors often hung on different clock gates (run xp-8 in the
clock tree record). From run xp-9 on, flops are grouped by the cell that
drives their clock pin, the groups are walked in columns of 28 um, and the
``clk`` sequence is cut into five chains. xp-9 also lowered the hold margin
from 15 to 10 ps, so the two runs differ in both. The results are listed
below.

======  ====================  ===========  ==================  =============
Run     Order                 HPWL (um)    Hold endpoints      Hold buffers
                                           after the tree
======  ====================  ===========  ==================  =============
xp-8    location              217,323      7,023               7,502 (limit)
xp-9    clock gate, location  235,029      1,982               1,793
======  ====================  ===========  ==================  =============

Shift simulation
----------------

``scripts/scan_shift.sh`` writes the netlist of a database without its
physical cells, maps the LVT and SLVT cells onto the kit's RVT models, and
runs ``scripts/scan_shift_tb.sv`` in Icarus. All clocks run together at
100 MHz with ``scan_en`` and ``scan_mode`` high, and each chain gets a random
pattern for its length plus 64 cycles. The output must equal the input
delayed by the chain's length and inverted when the length is odd. The
lengths come from the stitch stage's list (``scan_chains.txt``), not from
the netlist. The runs are listed below.

===========================  =======================  =====================================
Database                     Case                     Result
===========================  =======================  =====================================
xp-9, after the tree         as built                 PASS scan shift (86 s)
xp-14, after global routing  as built                 PASS scan shift
xp-14, after global routing  one flop left out        FAIL scan shift: 29 mismatches, all
                             (``scan_broken.tcl``)    on chain 3
===========================  =======================  =====================================

The broken case reconnects the serial input of the first flop (by name)
whose serial input comes from another scan flop to that flop's own serial
input, so one chain is a flop short. On xp-14 it left out
``g_buffer[1].u_buffer.u_write.held[2]``. ``make check-scan`` runs both
cases on the routed netlist, which had not been written when this record
was made.
