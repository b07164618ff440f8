.. ===========================================================================
.. signoff_closure.rst  Whole sign-off runs of xp-17 and region-18
.. ===========================================================================

Whole Sign-off Runs of xp-17 and region-18
==========================================

The whole ``signoff run`` was made again at each level with ``--record``:
the crosspoint on the routed database of run xp-17, and the region on the
routed database of run region-18, which was built on xp-17's routed views.
Both runs were made from a clean copy of the repository at the commit named
below, with the build folder of the runs.

Crosspoint
----------

The run was made at commit ``f4c77bd`` on six cores and took 46 minutes,
beside the region's flow. Its verdict line was::

    SIGNOFF OPEN crosspoint (not signed off): 27 passed; open: ir;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss of xp-16 but the static drop is closed. The drop check reported::

    fail drop/VDD: 1.917 % (at most 1), 13.4 mV at sram_rclk_tap_2 (12.717, 71.01)
    fail drop/VSS: 1.5489 % (at most 1), 10.8 mV at sram_rclk_tap_0 (56.295, 116.1)

Both points lie on rails that end at a keep-out: the pin strip in front of
the west row stack (x from 8.36 to 12.41 um) and the edge of the outer pair.
The nearest M5 strap of each rail stands inside the keep-out, where the rows
are cut and no rail reaches it, so those rail pieces are fed from one side
over up to 4 um, and the hold buffers of the write-data registers cluster
on them. The placement estimate did not see it, because it carried xp-16's
power per instance and the hold buffers of xp-17 drew none there. The fix is
a strap pair at each keep-out edge, or keep-out edges moved onto the strap
pitch, and it needs the crosspoint's flow again from the floorplan.

The figures before and after are listed below, each the worst over every
mode and corner of its whole run.

===========================  ==================  ==================
Figure                       xp-16               xp-17
===========================  ==================  ==================
setup slack (ns)             -0.0165             +0.0043
hold slack (ns)              -0.0108             +0.0030
slew pins over the limit     39                  0
routing violations           5 (2 shorts)        0
LVS shorts                   2                   0
VSS in one piece             no (176 pins)       yes
static drop VDD / VSS        3.31% / not judged  1.92% / 1.55%
clock means, slow (ps)       281 to 290          286.1 to 289.8
port register skew (ps)      39.9                44.6
utilization, routed          50.4%               50.6%
power at the workload (mW)   93.3                93.0
gate-level runs passing      20 of 22            22 of 22
===========================  ==================  ==================

The mutant check passes at 90.0% with the extra bench runs, and at 83.3%
with the design's own runs alone, which the release bar judges. Coverage is
99.6% of lines and 99.4% of branches.

Region
------

Region-18 was built on xp-17's routed views with the clock trunks in the
bands and channels, hold repair with HB cells, the scan ports timed as they
are used, planned repeaters and the denser top grid (records in
``runs/region_clock_bands.rst``). Its first whole run stopped at the netlist
reader::

    ERROR: Cannot add cell `\clk_east_trunk_center_0' because a signal with the
      same name was already created

The trunk nets carried their buffers' names, and the repeater stage left
an output port's old net with the port's name, which joined 17 nets into
loops with fighting drivers. Both were fixed in the flow and the region was
built again from the scan stage (commit ``cc167ff``). The second whole run
was made at commit ``7dd69ad`` on nine cores, and took 44 minutes
beside flat timing and CI. Its verdict line was::

    SIGNOFF FAIL region (not signed off): 26 passed; failed: drc; open: ir, levels;
      not applicable: frozen, antenna, rebuilt, faults, record

Timing, clocks (port skew), slew and capacitance, structure, LVS, grid,
routing, power and all 22 gate-level runs pass. The misses are listed below.

::

    fail drop/VDD: 2.6677 % (at most 2), 18.7 mV at hold5581 (72.387, 272.97)
    fail drop/VSS: 2.0184 % (at most 2), 14.1 mV at u_edge_out_sw_west.flit_out_data[63]$_DFF_P_ (8.235, 69.66)
    fail rule/M4.W.3: 359 of 'M4 vertical width may not be an even integer multiple
      of its minimum width' at (164.68, 204.62) in router_region and 356 more;
      stock blocks have none

The M4 width markers lie in the spine and bands, where the top's clock
trunks run with the tree's double-width rule; they were not analysed
further in this run. The drop fell from 5.16% to 2.67% with the denser M7
to M9 grid and the bumps modelled as pads on the straps.

===========================  ==================  ==================
Figure                       region-13           region-18
===========================  ==================  ==================
setup slack, func            -139 ps             +66.9 ps
hold slack, FF               -99.9 ps            +0.9 ps
port register skew           74.7 ps             16.1 ps
slew pins over the limit     66                  0
VSS in one piece             no (377 pins)       yes
static drop VDD / VSS        5.16% / not judged  2.67% / 2.02%
DRC markers judged           0                   359 (M4.W.3)
gate-level runs passing      20 of 22            22 of 22
===========================  ==================  ==================

Flat timing
-----------

``make flat-timing`` ran on both whole runs' parasitics. At the slow corner
every clock group and every stage of the latency paths meets setup and hold
(worst setup +4.3 ps on ``clk``), so the row and column latencies of 8 and 9
cycles hold at 1.0 GHz there. At the fast corner ``clk`` misses hold by
20.8 ps on 257 endpoints, on the stages from a partition's outputs into the
stations and the spine (-14.6 ps worst stage). The top's ``clk`` registers
are 11 ps after the partitions' registers at that corner (``check-clocks``).
Port budgets miss in some placements at every corner, the worst being the
``tx`` hold split (65.7 ps) and the device input setup split (22.5 ps).


Whole Sign-off Runs of xp-19 and region-20
==========================================

Both levels were built again from an empty build folder at commit
``1d06916`` (runs xp-19 and region-20, eight flow threads), with the
row-end strap pairs and the trimmed register file via enclosure in the
crosspoint, the region balanced at both corners to the crosspoint's mean
register arrival, and the credit inputs of the crosspoint given 600 ps
outside. The whole ``signoff run`` of each level was made with
``--record`` in that checkout, the crosspoint's on five cores beside the
region's flow.

Crosspoint
----------

The crosspoint's run took 97 minutes. Its verdict line was::

    SIGNOFF FAIL crosspoint (not signed off): 25 passed; failed: ir, slack, clocks;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop now meets its 1.0% share, and the check failed only
because its two pending rows no longer had a miss under them::

    pass drop/VDD: 0.58871 % (at most 1), 4.12 mV at clkbuf_4_4__f_g_buffer[1]...gated_clk (68.094, 31.59)
    pass drop/VSS: 0.52471 % (at most 1), 3.67 mV at g_buffer[1].u_buffer.u_write.write_data[59]$_DFF_P_ (68.229, 31.32)

Two new misses appeared, each on a single net::

    fail hold/func/FF: -0.000896 ns (at least 0), g_buffer[0].u_buffer.u_write.write_data[66]$_DFF_P_/QN
      to g_buffer[0].u_buffer.u_sram_high.u_sram/wdata_in[2]; 1 of 17258 endpoints miss
    fail slew/func/TT: 77.739 ps (at most 60), g_buffer[1].u_buffer.u_read.g_vc[0].u_slots.g_slot[0].stored[8]$_DFF_P_/CLK;
      14 of 7959 pins over

The hold path runs from an SLVT write-data register through a hold buffer
and an inverter, both RVT already, into the register file, whose hold time
is 50 ps. Global route had left it above the 10 ps repair margin, and the
routed wires took the rest. The same register ends scan chain 5, so its
output also drives ``scan_out[5]``. A new stage before the final one,
``flow/crosspoint/final_hold.tcl``, extracts the routed database as
sign-off does and swaps each cell of a hold path that misses by less than
2 ps to the next slower threshold voltage of the same footprint, keeping a
swap only where the slow corner keeps 10 ps of setup. Run by itself on
xp-19's routed database it made two swaps (the register above and
``g_buffer[2]...write_data[10]``, both SLVT to LVT) and left the worst hold
slack at +5.0 ps and the worst setup slack at +8.8 ps, read in a new session
on the written database. ``make crosspoint-final`` then ran the stage on a
copy of xp-19's build folder with the same two swaps, and sign-off's slack
check on its final database passed all 63 items
(``signoff run --only slack,clocks``). The full build has not yet run it,
so the region has not been built on a crosspoint with the swaps.

The clock slew miss lies on one leaf net behind the clock gate of a VC
slot in ``g_buffer[1]``. Its BUFx12 driver switches in 17.7 ps, while its 14
register clock pins see 70.6 to 77.7 ps at the typical corner, so the slew
is built up along the routed leaf wire. The tree stage estimated it on
placement wires, and xp-17 had no pin over.
The wire itself has not been analysed yet.

The figures of xp-17 and xp-19 are listed below, each the worst over
every mode and corner of its whole run.

===========================  ==================  ==================
Figure                       xp-17               xp-19
===========================  ==================  ==================
setup slack (ns)             +0.0043             +0.0086
hold slack (ns)              +0.0030             -0.0009
static drop VDD / VSS        1.92% / 1.55%       0.59% / 0.52%
clock slew over 60 ps (TT)   0 pins              14 pins, 77.7 ps
port register skew (ps)      44.6                32.6
routing violations           0                   0
power at the workload (mW)   93.0                93.1
mutants (with extra bench)   90.0%               90.0%
gate-level runs passing      22 of 22            22 of 22
===========================  ==================  ==================

Region
------

Region-20 was built on xp-19's routed views and balanced at both corners
to the crosspoint's mean register arrival. Its whole run took 88 minutes
beside flat timing and the own checks. Its verdict line was::

    SIGNOFF FAIL region (not signed off): 27 passed; failed: ir; open: levels;
      not applicable: frozen, antenna, rebuilt, faults, record

The static drop meets the 2.0% top share, and the drop check failed only
because its two pending rows no longer had a miss under them, so they were
removed::

    pass drop/VDD: 1.4126 % (at most 2), 9.89 mV at clkbuf_4_12__f_clk_tap_east_north (303.966, 215.73)
    pass drop/VSS: 1.61 % (at most 2), 11.3 mV at output3448 (0.243, 66.42)

The deck check has no marker left: the 359 M4.W.3 markers of region-18 lay
on the VIA45 enclosures over the register files' bars, and the trimmed via
enclosure removed them. The levels check stays open until the crosspoint's
own run passes.

===========================  ==================  ==================
Figure                       region-18           region-20
===========================  ==================  ==================
setup slack, func            +66.9 ps            +76.1 ps
hold slack, FF               +0.9 ps             +1.2 ps
port register skew           16.1 ps             16.9 ps
static drop VDD / VSS        2.67% / 2.02%       1.41% / 1.61%
DRC markers judged           359 (M4.W.3)        0
gate-level runs passing      22 of 22            22 of 22
===========================  ==================  ==================

``make check-clocks`` passed on both levels. The crosspoint's registers
are clocked at 286.6 to 291.2 ps at the slow corner and 167.1 to 169.5 ps
at the fast one, against 285 and 165 ps within 10 ps. The top's own ``clk``
registers are 5.9 ps before the partitions' at the slow corner and 2.5 ps
after them at the fast one, and each neighbor clock's stations are within
4.5 ps of the partition registers on that clock at both corners.


Clock Leaf Slew and the Second Budget Split (xp-19c, xp-20)
===========================================================

Far Leaf Buffers
----------------

The clock slew miss of xp-19 lay on the leaf nets of two VC slot clock
gates in ``g_buffer[1]``. The tree builder had placed both leaf buffers
next to the gate, 61.4 and 61.9 um (Manhattan) from the middle of their 14
registers, and the routed leaf wire built the slew up from 17.7 ps at the
BUFx12 to 77.7 ps at the far registers. The buffers already stood there in
the tree database, so the cause lay in the tree stage and not in routing.

A routed-database ECO (run xp-19c, ``flow/crosspoint/final_clock.tcl``)
moved the two buffers halfway toward their registers, legalised them with
every other cell locked, and routed their nets again. The detailed router
then redid nearly the whole block. It stopped twice at the end of its first
iteration with DRT-1231 on scan enable pins far from the moved buffers::

    [ERROR DRT-1231] Pin g_buffer\[4\].u_buffer.u_read.g_vc\[1\].u_slots.g_slot\[0\].stored\[9\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_buffer\[0\].u_buffer.u_read.switch_head$_SDFF_PN0_/SE does not have access point

With every scan enable net unrouted as well, it ran four iterations
(4,304, 1,140, 939 and 4 violations) and stopped after 83 minutes on eight
threads with a broken old wire of the clock input net::

    Error: clk_west 1 pin not visited #guides = 12
    [ERROR DRT-0206] checkConnectivity error.

The stage now unroutes every clock net as well, which has not been run on a
database with far buffers since. The tree stage (``cts_post.tcl``) instead
moves every leaf buffer that stands more than 40 um from the middle of at
least four registers halfway toward them before legalisation, so that the
routed-database stage normally finds none. In xp-20 it moved six such
buffers (40.9 to 47.1 um away), and after global routing the farthest leaf
buffer of four or more registers stood 27.1 um from them.

Budget Split
------------

The second split of the crosspoint's ports follows the trace of flat
timing on xp-19 and region-20 (flat timing record, section "Trace of the
Budget Misses on xp-19 and region-20"). The device input gets 500 ps
outside and may arrive 40 ps before the mean clock arrival, as may the
device credit input, and every output holds for 50 ps after the mean. The
crosspoint's placement and tree stages then read as follows, against xp-19.

===========================  ==================  ==================
Figure                       xp-19               xp-20
===========================  ==================  ==================
placement setup WNS          -26.1 ps            -10.8 ps
placement hold WNS (slow)    +17.6 ps            -9.8 ps
tree setup / hold            +12.7 / +1.3 ps     -19.1 / -0.5 ps
hold buffers at the tree     1,320               1,297
global route setup / hold    +20.3 / +10.0 ps    +9.3 / +4.5 ps
hold buffers at global rt.   86                  252
===========================  ==================  ==================

The partition pays for the split with about 11 ps of setup at global route
and with the hold buffers on its outputs and device inputs. To keep
sign-off's setup, which lost 11.7 ps from global route in xp-19, the final
stage's threshold-voltage ECO now also swaps the cells of every path under
10 ps of setup to a faster threshold voltage, in rounds, undoing a swap
that takes its cell under the hold margin at the fast corner. Run on
xp-19's routed database with a target of 15 ps, it made 17 swaps in one
round and took the worst setup slack from +8.8 to +17.6 ps, and the hold
pass then made its two swaps and left +5.0 ps, as read in the same session
after the parasitics were read again.

Whole Sign-off Run of xp-20
---------------------------

Xp-20 reached zero routing violations at its 11th iteration in 129 minutes
on eight threads. Its final stage found no far leaf buffer, made 13 setup
swaps (worst setup +10.2 ps) and no hold swap, and its own report left hold
at +0.1 ps. The whole ``signoff run --record`` took 63 minutes on
twelve jobs. Its verdict line was::

    SIGNOFF FAIL crosspoint (not signed off): 24 passed; failed: routing, drc, lvs, slack;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock slew now passes at every mode (41.3 ps at worst), and so does
every other clock item, although the port register skew of ``clk`` rose
from 32.6 to 43.7 ps against 50 ps. Two causes lie under the misses. The first is one output port::

    fail output_hold/func_pair/FF: -0.000234 ns (at least 0), g_output[4].u_output.tx_data[41]$_DFF_P_/QN
      to device_tx_data[41]; 1 of 681 endpoints miss

Every output must now hold for 50 ps after the mean clock arrival, and the
final stage's hold swaps still left port endpoints to the flow's repair.
The second is the final database itself::

    fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 13.116 21.483 um, ...
    fail rule/V1.M2.EN.2: 8589 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail rules/Corner_Spacing/M3: 3293 in .../routing/violations.txt ...

The routed DEF of xp-19 carries 66,322 patch rectangles in its nets, and
xp-20's final DEF none. The DEF of a copy of xp-19's build that had been
through the hold swap stage has none either, so the stage lost them. It
extracted the parasitics in the session whose database it wrote, and the
extraction rewrites the wires' encoding without the router's patches. The
patches carry the M2 end caps and the corner fills, so the enclosure,
corner spacing and GDS shape items fail without them.

The final stage now extracts in a session of its own that writes no
database (``final_extract.tcl``), and the hold swaps take output ports as
well. Run again on a copy of xp-20's routed build (xp-20f), it made the
same 13 setup swaps and one hold swap (``output831`` from LVT to RVT, on
``device_tx_data[41]``), and left setup at +10.2 ps and hold at +4.6 ps. Its
final DEF has 67,727 patch rectangles. ``signoff run --only
lvs,slack,electrical,clocks,routing`` on xp-20f gave::

    PASS  lvs          7 of 7 items passed, 110 s
    PASS  electrical   19 of 19 items passed, 419 s
    PASS  slack        63 of 63 items passed, 420 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  clocks       36 of 36 items passed, 2316 s

and ``signoff run --only drc`` gave::

    PASS  drc          3 of 3 items passed, 747 s

A whole run of xp-20f has not been made.

===========================  ==================  ==================
Figure                       xp-19               xp-20
===========================  ==================  ==================
setup slack (ns)             +0.0086             +0.0100
hold slack (ns)              -0.0009             -0.0002 (port)
clock slew over 60 ps (TT)   14 pins, 77.7 ps    0 pins
port register skew (ps)      32.6                43.7
static drop VDD / VSS        0.59% / 0.52%       0.75% / 0.52%
router's checker markers     0                   22,940 (patches lost)
power at the workload (mW)   93.1                93.6
mutants                      90.0%               93.3%
gate-level runs passing      22 of 22            24 of 24
===========================  ==================  ==================

``make check-scan`` passed on xp-20 (and failed on its broken case), and
the crosspoint's clock report put the mean register arrival at 286.3 to
291.3 ps at the slow corner and 166.4 to 169.6 ps at the fast one, within
10 ps of 285 and 165 ps. The region's own checks and flat timing need the
region built on xp-20 and were not run.
