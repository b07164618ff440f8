.. ===========================================================================
.. flat_timing.rst  Flat timing of both routed levels
.. ===========================================================================

Flat Timing of Both Levels
==========================

``make flat-timing`` linked the routed region of run region-13 with four
copies of the routed crosspoint of run xp-16, read sign-off's extracted
parasitics of both levels (each crosspoint's under its instance), and timed
func mode at the slow corner. Its case with one pair input delayed by
400 ps failed as it must::

    FAIL budget u_xp_ne west_rx setup: 1 of 132 pins miss, worst u_xp_ne/west_rx_valid by 233.3 ps

The slow corner's slack by clock group, in ps, was::

    group                   setup WNS    setup TNS   misses   hold WNS     hold TNS   misses
    clk                        -148.7      -2469.9       33      -47.1      -5797.8      466
    clk_east                     -0.9         -0.9        1       -0.1         -0.1        1
    clk_north                  -112.6       -162.8        2       22.9          0.0        0
    clk_south                  -115.0       -187.7        2       31.2          0.0        0
    clk_west                   -109.8       -308.6        6       30.6          0.0        0
    hclk                        457.0          0.0        0       32.4          0.0        0

The cause of most misses is the balance of the two levels. Flat, the
partitions' ``clk`` registers are clocked at 458 to 465 ps and the top's own
at 527 ps, because the top was balanced against the crosspoint's early
views (319.6 ps of insertion) while the routed crosspoint has 281 ps. The
top's late registers then miss hold on every partition output (``tx``,
credits, ``ctrl_out``), and the partitions' inputs from the top miss setup
by up to 55 ps. The region must be built again on the routed views, which
the flow does once they exist. The budget table of the four placements
(margin in ps, negative where missed) begins::

    mean clock arrival at the top's own registers: clk 527.4, clk_east 411.6, clk_north 402.6, clk_west 405.3, clk_south 402.1
    partition ports          clock          mean   pins      setup       hold  verdict
    u_xp_nw   outer_rx       clk_north     369.1    133      211.2       87.4  holds
    u_xp_nw   outer_credit   clk_north     369.1      2      669.6      -44.9  missed
    u_xp_nw   inner_rx       clk           460.9    133      156.7       78.9  holds
    u_xp_nw   device_rx      clk           460.9    133      -16.4       -9.4  missed
    u_xp_nw   tx             clk           460.9    660      232.2     -151.2  missed
    u_xp_se   inner_rx       clk           458.3    133      -54.6       78.1  missed

Of the 14 port groups, 5 hold their budget in every placement (outer_rx,
west_rx, east_rx, device_credit, ctrl_in) and 9 miss in at least one. The
row and column link stages between the levels met setup by at least 202 ps
at this corner, and 9 of the 28 stages, all of them from a partition's
output into a top register, missed hold by 9.7 to 45.0 ps, for the same
cause. The fast and typical corners gave, in ps::

    corner    clk setup WNS   clk hold WNS   clk hold misses
    fast             -4.8         -114.1              1482
    typical         -59.7          -89.0               889

Hold at the fast corner is worst, as in the region's own sign-off run
(-99.9 ps), since the late branches to the stations add more at that
corner.


Flat timing on xp-17 and region-18
----------------------------------

The top of region-18 is balanced against xp-17's routed views, and flat
timing read both whole runs' sign-off parasitics. The worst slack of each
clock group was, in ps::

    corner    clk setup WNS   clk hold WNS   clk hold misses   other groups
    slow             +4.3          +10.2                 0     met
    typical        +127.2           -9.9                13     met
    fast           +178.5          -20.8               257     met

At the slow corner every path meets, and every stage of the row and column
latency paths meets setup and hold, so the latencies of 8 and 9 cycles hold
at 1.0 GHz there. At the fast corner the hold misses lie on the stages from
a partition's outputs into the stations and the spine (-14.6 ps at the
worst stage, E7-E8 of ``nw_west`` to ``ne_east``), where the top's ``clk``
registers are 11 ps after the partitions' registers at that corner
(``check-clocks``). Port budgets still miss in some placements at every
corner, the worst being the ``tx`` hold split (65.7 ps), the
``tx_credit`` setup split (44.7 ps) and the device input setup split
(22.5 ps).


Flat timing on xp-19 and region-20
----------------------------------

The top of region-20 is balanced at both corners to xp-19's mean register
arrival, and flat timing read both whole runs' sign-off parasitics. At the
slow corner every clock group meets setup and hold (``clk`` +33.9 ps setup,
+7.7 ps hold), and every stage of the row and column latency paths meets,
so the latencies of 8 and 9 cycles hold at 1.0 GHz there. The late-input
case failed as it must.

The port budgets miss in 17 group placements at the slow corner, all on
the top's share::

    FAIL budget u_xp_nw device_rx setup: 133 of 133 pins miss, worst u_xp_nw/device_rx_vc[1] by 33.5 ps
    FAIL budget u_xp_ne device_rx hold: 133 of 133 pins miss, worst u_xp_ne/device_rx_data[1] by 27.1 ps
    FAIL budget u_xp_nw tx hold: 155 of 660 pins miss, worst u_xp_nw/outer_tx_data[80] by 34.8 ps
    FAIL budget u_xp_ne tx_credit hold: 1 of 10 pins miss, worst u_xp_ne/device_tx_credit[0] by 9.1 ps
    FAIL budget u_xp_sw west_credit hold: 2 of 2 pins miss, worst u_xp_sw/west_rx_credit[0] by 2.2 ps

The credit inputs' setup, which missed by up to 44.7 ps with a 450 ps share,
now holds by at least 102.9 ps at the slow corner with the 600 ps share. The
partition outputs' hold split improved from 65.7 to 34.8 ps there with the two-corner
balance, and the device input now misses both its setup and its hold
split in every placement, which points at the region's device port
constraints rather than at a placement. The paths have not been traced yet.
These splits need a change of budget at one level, or of the region's port
constraints, and both levels built again.

At the fast corner ``clk`` misses hold by 3.8 ps on 29 endpoints, down from
20.8 ps on 257 with region-18, and ``clk_north`` and ``clk_south`` by 0.9 ps
on two endpoints each. Setup meets by at least 223.0 ps::

    FAIL hold clk WNS -3.8 ps
    FAIL hold clk_north WNS -0.9 ps
    FAIL hold clk_south WNS -0.9 ps
    FAIL hold ports in u_xp_ne: slack -3.6 ps
    FAIL hold ports in u_xp_se: slack -3.8 ps

The two port misses are on region inputs into the east partitions, whose
``clk`` registers are clocked about 12 ps later than the west partitions'
(552 against 540 ps at the slow corner). The region's own run, which reads
the partitions' views, had its worst hold, +1.2 ps, on
``ne_device_rx_data[66]`` into ``u_xp_ne``. The paths have not been traced
further. At this corner 24 budget placements miss, all on hold: the
outputs' split by up to 36.7 ps, the returned credits by up to 16.1 ps, the
device input by up to 19.7 ps and one inner input by 1.5 ps. At the
typical corner every clock group meets (``clk`` +178.5 ps setup, +5.4 ps
hold), and 19 budget placements miss, the worst being the outputs' hold
split by 34.7 ps and the device input's hold split by 20.5 ps. All 28
stages of the row and column latency paths meet setup and hold at the fast
and typical corners as well (worst hold +8.5 ps, fast), so the latencies
of 8 and 9 cycles hold at 1.0 GHz at every corner. The whole
check took 63 minutes on four threads beside other runs.


Trace of the Budget Misses on xp-19 and region-20
-------------------------------------------------

The budget misses of xp-19 and region-20 were traced path by path in
OpenSTA on the same netlists and sign-off parasitics, one corner a run. Two
of the four classes come from how the budgets are defined rather than from
paths that fail, and one real hold miss remains on the device inputs.

The reference of the region's port constraints (``at_mean_arrival clk``)
is the register nearest the mean of every register that the session sees.
In the region's own run that is a spine register (502.2 ps early, 571.7 ps
late at the slow corner). Flat, the 28,764 partition registers outnumber
the top's 1,749, and a partition register is chosen (508.3 ps early,
583.6 ps late). The means by owner were, in ps:

=========  ===========  ===========
Owner      slow mean    fast mean
=========  ===========  ===========
top        536.9        329.6
u_xp_nw    540.8        323.5
u_xp_sw    540.6        323.3
u_xp_ne    552.5        331.8
u_xp_se    552.3        331.6
=========  ===========  ===========

The east pair is clocked 11.7 ps (slow) and 8.3 ps (fast) after the west
pair, from the top's branches to their clock pins.

**Device inputs.** The worst setup pin, ``u_xp_nw/device_rx_vc[1]``, reaches
the first cell inside at 990.6 ps against a budget line of 960.8 ps::

     583.6 ^ reference register clock pin (late)
     933.6 v input external delay          +350.0
     938.1 v nw_device_rx_vc[1] (in)         +4.5
     980.0 v input673/Y (BUFx2)             +42.0   10.9 fF, slew 57.4
     990.6 v u_xp_nw/input206/A             +10.6   first cell inside

Of the 70 ps that the split leaves the top, the 5% late derate on the
reference's 546 ps of latency takes 37.6 ps, and the port buffer, which
drives a BUFx12f inside, takes 42 ps. For hold, the early derate puts the
reference 44.2 ps before the east partitions' mean, and only the port
buffer (27 ps) follows. The window that the two rules leave the top is
412 ps wide, of which the device takes 350. The reference's own spread
between late and early is 75 ps at the slow corner, so no top can meet
this split. The whole paths meet at the slow corner (setup +56.1 ps, hold
+8.6 ps), and the partition keeps about 74 ps of setup inside on its worst
device path.

**Outputs' hold split.** On ``u_xp_nw/outer_tx_data[80]`` the edge station's
register stands at the pin with 0.2 ps of wire. The station's late clock
(579.4 ps), the 8 ps uncertainty, 15.8 ps of common-path credit and 4.2 ps
of hold time put the required time 34.8 ps after the partition's mean. The
rule that the top must not need an output held past the mean thus charges
the whole capture-side spread to the top, while the partition, constrained
with ``-min 0``, gives away the 95 ps (slow) and 42 ps (fast) that its
outputs hold after the mean. Meeting the rule from the top would take at
least 2,640 hold cells in the bands. The returned-credit outputs miss for
the same reason (``u_xp_sw/inner_rx_credit[1]`` by 16.1 ps at the fast
corner), and ``device_tx_credit`` misses like the device inputs (10.2 ps).

**Fast-corner hold on ``clk``.** The 29 endpoints that miss by up to 3.8 ps
are device inputs into the east partitions. The region's own run met them
by 1.2 ps against the partition views' single hold arc per pin. The region's
hold repair margin is raised from 5 to 10 ps for its next build.

The budgets are to be split again at the partition, with no change to the
specification's limits:

=======================  ===================  ===================
Group                    now                  planned
=======================  ===================  ===================
device_rx, max           450 ps outside       500 ps outside
device inputs, min       0                    -40 ps
every output, min        0                    -50 ps
=======================  ===================  ===================

With these rules applied to the check alone, on the same layouts, the slow
corner passed every check (device input +28.4 ps setup and +6.8 ps hold,
``tx`` hold +15.2 ps), and at the fast corner every device, output and
credit budget held, leaving the real ``clk`` hold misses (-3.8 ps), the
``clk_north`` and ``clk_south`` misses (-0.9 ps) and one inner input
(-1.5 ps). The typical corner was not run. These rules need the crosspoint
built again with the new constraints (the partition must then pad about
26 ps of hold on its device inputs and up to 24 ps on 260 of its 681
outputs at the fast corner) and the region built on its views, which has
not been done. The ``clk_north``, ``clk_south`` and inner input misses
have not been traced.

Returned Credits and the Pair Synchronizers (region-24)
-------------------------------------------------------

In the release 1.0 run three returned credits into the ``nw_north``
outbound station missed hold by 0.5 ps at the fast corner. Flat, their
minimum delay counts from the mean over every ``clk`` register, which lay
about 8 ps before the top-only mean of the region's own run. The region's
hold repair now gives the inputs into the top's own ``clk`` registers
10 ps more (``TOP_INPUT_HOLD_MARGIN``). Region-24 was built with it on
xp-20f, which was rebuilt from an empty build folder at commit ``364e670``
with the same placement, the same 13 setup swaps and the same hold swap,
and whose whole sign-off run gave SIGNOFF PASS again (29 checks pass,
record 18 of 18).

On a build of the region's tree stage on the crosspoint's tree views, the
margin moved the credits' fast hold slack by exactly 10 ps
(``sw_south_tx_credit[1]``, 32.96 to 22.96 ps), and hold repair put in
1,519 buffers against the budget of 3,000. Region-24 itself put in 1,375 at
the tree stage and 370 at global route (1,351 and 370 in region-23).

Flat timing on xp-20f and region-24 was run at the slow and fast corners
on the region's ``signoff run --only parasitics,slack`` output (setup
+13.2 ps, hold +7.9 ps), not on a whole run. The slow corner passed
(``clk`` setup +5.6 ps, hold +20.5 ps). At the fast corner no credit and no
budget missed, but ``clk`` missed hold on two endpoints inside the
partition::

    FAIL hold clk WNS -0.5 ps
            -0.5  u_xp_nw/g_buffer[3].u_buffer.u_read.read_gray[7]$_SDFFE_PN0P_/QN > u_xp_nw/g_buffer[3].u_buffer.g_pointer_sync[1].g_bit[1].u_read_gray_sync.stage$_DFF_P_/D
            -0.2  u_xp_nw/g_buffer[3].u_buffer.u_read.read_gray[10]$_SDFFE_PN0P_/QN > u_xp_nw/g_buffer[3].u_buffer.g_pointer_sync[1].g_bit[4].u_read_gray_sync.stage$_DFF_P_/D

In the pair placement the east buffer's write clock is the region clock
itself, so its read-side Gray pointer into the write-side synchronizer is
an ordinary hold path. The partition's own func_pair timing, with sign-off's
extracted parasitics and derates, gives it +8.8 ps, since its clock pins all
start at zero. Flat, the top feeds ``u_xp_nw/clk`` through
``clk_trunk_inner_west`` and ``u_xp_nw/clk_east`` through
``clk_trunk_row_north``. Below ``clk_trunk_pins_root`` the two branches
share nothing, so the launch is taken early (151.5 ps at the ``clk`` pin)
and the capture late (172.6 ps at the ``clk_east`` pin). The credit of
12.0 ps for the common trunk leaves 9.3 ps against the partition's own
figure. The crosspoint's repair now sees the first stages of the row
buffers' synchronizers with 10 ps more hold uncertainty at the tree, at
global route and in the final hold swaps (``pair_hold.tcl``). This
change, and the use of hold delay cells in the crosspoint's hold repair,
are built as xp-22, described below.

Release 1.1 (xp-22 and region-25)
---------------------------------

Flat timing ran as the last step of the release 1.1 run, one ``make
signoff NUM_CORES=8 RECORD=1`` at commit ``74d1d2d``
(``runs/release_1_1.rst``), on the whole sign-off runs of xp-22 and
region-25, one corner a session on four threads (40 minutes with the
late-input case). Every corner passed, with every clock group, every row
and column latency stage and all 56 port budgets (14 groups in each of
four placements) met. The clock groups' worst slacks are listed below, in
ps.

=======  ================  ===============  ================  ===============
Corner   ``clk`` setup     ``clk`` hold     other setup       other hold
=======  ================  ===============  ================  ===============
slow     +12.2             +24.5            +91.1             +29.1
fast     +202.8            +2.6             +348.2            +4.9
typical  +141.2            +12.7            +281.7            +15.1
=======  ================  ===============  ================  ===============

Other is the worst of ``clk_north``, ``clk_south``, ``clk_east``,
``clk_west`` and ``hclk``. At the fast corner ``clk`` holds by 2.6 ps,
where region-24 on xp-20f missed by 0.5 ps. The tightest budget margins
are in the Physical Design Plan, section 14.2.

The late-input case of ``make flat-timing``, with 400 ps put on one wire
of the pair link into ``u_xp_ne``, failed as it must: the budgets of
``u_xp_ne``'s ``west_rx`` by 214.1 ps and of ``u_xp_nw``'s ``tx`` by
137.7 ps, and the ``clk`` group's setup by 104.6 ps.
For the failing group the report now lists its ten worst endpoints with
their start points, which this run showed for the first time::

    FAIL setup clk WNS -104.6 ps
          -104.6  u_xp_nw/g_output[3].u_output.tx_valid$_SDFF_PN0_/QN > u_xp_ne/g_buffer[2].u_buffer.u_read.g_vc[0].u_slots.g_slot[1].u_slot_gate.u_icg/ENA
          -104.2  u_xp_nw/g_output[3].u_output.tx_valid$_SDFF_PN0_/QN > u_xp_ne/g_buffer[2].u_buffer.u_read.g_vc[0].u_slots.g_slot[0].stored[99]$_DFF_P_/D
