.. ===========================================================================
.. signoff_region_24.rst  Whole run of xp-20f and region-24
.. ===========================================================================

=====================================
Whole Run of xp-20f and region-24
=====================================

1 Run
=====

One ``make signoff NUM_CORES=8`` was run on a clean checkout of commit
``364e670`` into an empty build folder. The commit differs from release 1.0
in the region's hold repair, which gives the inputs into the top's own
``clk`` registers (returned credits, frequency change) 10 ps more margin
(flat timing record, last section). The crosspoint came out as xp-20f: the
same placement (46.6%, setup -10.8 ps), zero routing violations after
50 minutes of detailed routing, the same 13 setup swaps and the same hold
swap. The region is run region-24. The steps are listed below.

=============================  =======  ==================================
Step                           Minutes  Result
=============================  =======  ==================================
build-crosspoint               75       PASS (xp-20f)
build-region                   57       PASS (region-24)
run-crosspoint                 61       SIGNOFF PASS, 29 checks pass
run-region                     67       SIGNOFF PASS, 30 checks pass
own-four-state                 0        PASS
own-check-scan                 3        PASS
own-check-final-floorplan      0        FAIL, crosspoint 51.3%
own-check-region-scan          30       PASS
own-check-clocks               4        PASS
own-flat-timing                37       FAIL, fast corner (see 3)
=============================  =======  ==================================

The verdict lines were::

    SIGNOFF PASS crosspoint: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS region: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` and passed the
record check (18 of 18 at each level).

2 Figures
=========

The crosspoint's figures equal those of release 1.0. The region's are
listed below beside region-23's.

===========================  ==================  ==================
Figure                       region-23           region-24
===========================  ==================  ==================
setup slack                  +18.9 ps            +13.2 ps
hold slack                   +4.0 ps             +7.9 ps
port register skew           28.3 ps             29.2 ps
clock slew (TT)              24.6 ps             24.5 ps
static drop, worst rail      1.61%               1.61%
power at the workload        388.7 mW            388.7 mW
cell area                    1,955 um2           1,958 um2
hold buffers, tree / GR      1,351 / 370         1,375 / 370
===========================  ==================  ==================

The power is an estimate, because the register file has a typical view
only. ``make check-clocks`` put the partitions' ``clk`` registers at
289.4 ps mean (slow) and 166.4 ps (fast), and the top's partition pins at
541.7 ps against 540.2 ps for the top's own ``clk`` registers at the slow
corner (326.8 against 331.5 ps at the fast one).

3 Flat Timing
=============

Flat timing passed at the slow and typical corners and failed at the fast
one, where every latency stage and every port budget of the four placements
held. The slack by clock group, in ps, was:

==========  ===========  ==========  ===========  ==========  ===========  ==========
Group       slow setup   slow hold   fast setup   fast hold   typ. setup   typ. hold
==========  ===========  ==========  ===========  ==========  ===========  ==========
clk         5.6          20.5        204.5        -0.5        135.5        9.3
clk_east    180.0        29.6        359.7        6.9         297.4        16.8
clk_north   197.9        31.3        369.3        6.8         310.4        17.2
clk_south   195.2        30.6        367.6        6.8         307.5        16.7
clk_west    169.1        26.8        355.2        7.8         289.9        16.1
hclk        449.8        33.0        676.7        11.9        596.7        19.3
==========  ===========  ==========  ===========  ==========  ===========  ==========

The returned credits, which missed by 0.5 ps in release 1.0, now hold. The
step of this run names its miss only by slack, because the listing of
failing paths came later (``40b05cd``). A second flat run at the slow and
fast corners, on the region's ``signoff run --only parasitics,slack`` output
of the same databases and with that listing, gave the same slacks and named
the two endpoints::

    FAIL hold clk WNS -0.5 ps
            -0.5  u_xp_nw/g_buffer[3].u_buffer.u_read.read_gray[7]$_SDFFE_PN0P_/QN > u_xp_nw/g_buffer[3].u_buffer.g_pointer_sync[1].g_bit[1].u_read_gray_sync.stage$_DFF_P_/D
            -0.2  u_xp_nw/g_buffer[3].u_buffer.u_read.read_gray[10]$_SDFFE_PN0P_/QN > u_xp_nw/g_buffer[3].u_buffer.g_pointer_sync[1].g_bit[4].u_read_gray_sync.stage$_DFF_P_/D

Both are the east buffer's read-side Gray pointer into its write-side
synchronizer in the pair placement, where the write clock is the region
clock. The cause and the fix are given in the flat timing record (last
section): the top's ``clk`` and row clock branches to a pair partition
share no path, which costs 9.3 ps against the partition's own func_pair
figure of +8.8 ps, and the crosspoint's repair now sees those stages with
10 ps more hold.

4 Hand-off Views
================

``make handoff`` was run on the databases of this run and built every view
(25 files), and its GDS check found the four crosspoint placements with
their own layout. The three SPEF files of each level hold one extraction,
since the platform has one set of rules.

5 Crosspoint Hold Repair
========================

The finished crosspoint is at 51.3% utilization against the 48% target
within 3 points, where the placed one is at 46.6%. An account of the cells
of xp-20f by kind shows where the 4.7 points come from:

====================  ==========  ==========  ===========
Kind                  placed      tree        finished
====================  ==========  ==========  ===========
register files        14.17%      14.17%      14.17%
logic                 31.44%      31.47%      31.47%
taps and repair       1.02%       1.03%       1.04%
clock tree            0           2.01%       2.01%
hold buffers (BUFx2)  0           2.50%       2.61%
total                 46.63%      51.18%      51.30%
====================  ==========  ==========  ===========

The hold buffers are 5,664 BUFx2 at the tree stage, most of them on the
write-data registers in front of the register files, which miss hold by
up to 47 ps at the fast corner before repair. The kit's hold delay cells
cover such a miss with one HB4 where three or four BUFx2 are needed, as in
the region's repair. Three attempts followed:

- xp-21a, hold delay cells alone: the repair put in 2,143 HB4 (1.32 points)
  and stalled at -30.2 ps (TNS -3.94 ns) on ``device_rx_data`` into the
  write-data registers, whose setup slack was +295 ps, so setup did not
  bind. The cause was not found.
- xp-21, hold delay cells first and BUFx2 for what they leave: 2,136 HB4 and
  905 BUFx2 at the tree stage, hold +4.9 ps and setup -2.4 ps (xp-20: -0.5
  and -19.1 ps), and at global route 2,135 HB4 and 1,020 BUFx2, setup
  +7.4 ps, hold +4.7 ps, no overflow and 50.45% utilization.
- xp-22, xp-21 with the pair synchronizers' extra hold margin (section 3):
  at global route setup +7.3 ps, hold +4.6 ps and 115 hold buffers in the
  repair there. Its detailed routing reached zero violations in
  51 minutes, and the final stage made 27 setup swaps and no hold swap
  (setup +11.5 ps, hold +4.7 ps in its own report on extracted
  parasitics). The finished crosspoint holds 2,179 HB4 and 1,027 other
  hold buffers and is at 50.48% utilization, within the target's 3 points.

6 Run of xp-22 and region-25
============================

One ``make signoff NUM_CORES=8`` was started on a clean checkout of commit
``3ee9227``, on a build folder holding xp-22 and the placement stages of
xp-20f, whose inputs have the same content. Region-25 was built on xp-22's
views, and its flow's own final report gave setup +16.6 ps and hold +5.0 ps.
The steps that had ended when this record was written are listed below.

=============================  =======  ==================================
Step                           Minutes  Result
=============================  =======  ==================================
build-crosspoint               0        PASS (xp-22, built before)
build-region                   63       PASS (region-25)
run-crosspoint                 66       SIGNOFF FAIL on record alone
own-four-state                 0        PASS
own-check-scan                 3        PASS
own-check-final-floorplan      0        PASS
own-check-clocks               2        PASS
=============================  =======  ==================================

The crosspoint's run passed 28 checks and failed only its record check,
since xp-22 has less cell area than the recorded xp-20f::

    fail cell_area_um2: 5929.3, recorded as 6063.1 (within 121)

Its figures are setup +11.4 ps, hold +4.7 ps (FF, func_pair), port
register skew 43.5 ps, clock slew 42.8 ps, static drop 0.75%, power at the
workload 92.5 mW (an estimate) and utilization 50.48%, and routing, DRC
and LVS are clean. ``runs/signoff.csv`` still holds xp-20f's figures.
A ``signoff run --record`` of xp-22 was started beside the region's run.

Flat timing was run at the fast and slow corners on xp-22's sign-off output
and on the region's ``signoff run --only parasitics,slack`` output (setup
+13.7 ps, hold +8.5 ps). At the fast corner every clock group, latency
stage and port budget held, with ``clk`` hold at +2.6 ps, against -0.5 ps
in section 3, and ``FLAT TIMING PASS fast``. The slow corner passed too (``clk`` setup
+12.2 ps, hold +24.5 ps). The typical
corner was not run, and the region's whole run and the step of
``make signoff`` that runs flat timing had not ended.

7 Open
======

At commit ``3ee9227`` both own checks that failed in the run of section 1
pass where they have run: ``check-final-floorplan`` in its step of the run
of section 6, and flat timing at the fast and slow corners outside it. The
design is not signed off, because no whole run at that commit has ended
with both levels at SIGNOFF PASS and every own check passed. The
crosspoint's record must be written again from a whole run, and the
region's run reads the crosspoint's report for its levels check.

A region ``signoff run --release`` on region-24, at commit ``364e670``,
gave::

    SIGNOFF PASS region: 30 passed; not applicable: frozen, antenna, rebuilt, faults
