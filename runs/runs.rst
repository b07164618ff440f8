.. ===========================================================================
.. runs.rst  Table of the flow runs of both levels
.. ===========================================================================

==================
FREEBOARD-RTR Runs
==================

1 Table of Runs
===============

Every flow run that reached a stage is listed below. Timing is at the slow
corner for setup and at the fast corner for hold, in the mode that the flow
uses (func clocks, straps and scan controls free), with scan flops, clock
gates, 5% derates and the specification's uncertainty. Clocks are ideal up
to placement and propagated from the tree stage on, and overflow and DRC
counts exist only for the runs that reached routing. Area is standard-cell
area without the register files. The region's tree runs rest on the placed
crosspoint's abstract with an assumed partition insertion delay of 300 ps
(slow) and 180 ps (fast), and region-5 and region-6 stopped in hold repair
at the buffer limit. The detailed routing of xp-14 ended with its run after
21 iterations, with 11 violations left and no database written, and the
global route of region-8 was stopped in its incremental reroute after
timing repair. Hold at xp-14's global route met the 10 ps repair margin and
was not measured again after legalization.

=========  ============  ===========  ==========  =========  ==========  =========  =====  ===========
Run        Level         Stage        WNS (ps)    TNS (ns)   Hold (ps)   Overflow   DRC    Area (um2)
=========  ============  ===========  ==========  =========  ==========  =========  =====  ===========
stub       crosspoint    placement    -62.2       -24.3      -10.0       n/a        n/a    2,610
xp-1       crosspoint    placement    -232.1      -913.8     -11.4       n/a        n/a    5,473
xp-2       crosspoint    placement    +3.4        0.0        -11.2       n/a        n/a    5,356
xp-3       crosspoint    placement    +10.3       0.0        -11.1       n/a        n/a    5,355
xp-4       crosspoint    placement    +9.8        0.0        -11.3       n/a        n/a    5,348
xp-5       crosspoint    placement    -1.2        -0.004     -11.2       n/a        n/a    5,347
xp-5s      crosspoint    placement    -1.2        -0.004     -11.2       n/a        n/a    5,347
xp-6       crosspoint    tree         +0.6        n/a        stopped     n/a        n/a    n/a
xp-8       crosspoint    tree         +1.0        n/a        +1.0        n/a        n/a    n/a
xp-9       crosspoint    tree         +0.7        0.0        +0.6        n/a        n/a    6,011
xp-10      crosspoint    global rt.   n/a         n/a        n/a         106        n/a    n/a
xp-14      crosspoint    global rt.   +1.0        0.0        met         0          n/a    6,033
xp-14      crosspoint    detail rt.   n/a         n/a        n/a         0          11     n/a
region-1   region        placement    -487.8      -825.7     -0.5        n/a        n/a    1,799
region-2   region        placement    +121.7      0.0        -0.6        n/a        n/a    1,795
region-3   region        placement    +110.2      0.0        -0.5        n/a        n/a    1,787
region-5   region        tree         stopped     n/a        -115.6      n/a        n/a    n/a
region-6   region        tree         -316.4      n/a        -74.2       n/a        n/a    n/a
region-7   region        tree         -314.9      -4.7       +4.0        n/a        n/a    2,437
region-8   region        tree         -330.9      -4.8       +4.4        n/a        n/a    2,426
region-8   region        global rt.   -368.1      -5.0       -36.5       0          n/a    n/a
xp-15      crosspoint    placement    -10.9       -0.762     -11.3       n/a        n/a    5,345
xp-15      crosspoint    tree         -8.7        -0.012     -0.1        n/a        n/a    n/a
xp-15      crosspoint    global rt.   +0.3        n/a        met         0          n/a    n/a
xp-15      crosspoint    detail rt.   n/a         n/a        n/a         0          n/a    n/a
xp-16      crosspoint    detail rt.   n/a         n/a        n/a         0          5      6,066
xp-16      crosspoint    sign-off     -16.5       n/a        -10.8       0          5      5,997
xp-17      crosspoint    placement    -8.2        -0.128     -11.2       n/a        n/a    5,361
xp-17      crosspoint    tree         +19.3       0.0        -0.3        n/a        n/a    n/a
xp-17      crosspoint    global rt.   +20.3       0.0        +10.0       0          n/a    n/a
xp-17      crosspoint    detail rt.   n/a         n/a        n/a         0          0      n/a
xp-17      crosspoint    sign-off     +4.3        0.0        +3.0        0          0      5,944
region-9   region        global rt.   stopped     n/a        n/a         0          n/a    n/a
region-10  region        tree         -218.2      -4.98      -92.3       n/a        n/a    2,426
region-10  region        global rt.   stopped     n/a        -91.1       0          n/a    n/a
region-11  region        global rt.   -182.9      -36.1      +5.0        1,239      n/a    n/a
region-12  region        global rt.   -182.9      -36.1      +5.0        995        n/a    n/a
region-13  region        tree         -227.9      -5.51      -112.3      n/a        n/a    2,474
region-13  region        detail rt.   -141.6      -2.97      -80.0       0          0      n/a
region-14  region        tree         n/a         n/a        stopped     n/a        n/a    n/a
region-15  region        tree         n/a         n/a        -8.0        n/a        n/a    n/a
region-16  region        tree         +1.2        0.0        +3.9        n/a        n/a    2,163
region-16  region        global rt.   -17.2       -0.022     -3.4        0          n/a    n/a
region-17  region        global rt.   -0.8        -0.001     +1.5        0          n/a    n/a
region-16  region        detail rt.   n/a         n/a        n/a         0          0      n/a
region-17  region        detail rt.   +37.2       0.0        +1.2        0          0      n/a
region-18  region        sign-off     +66.9       0.0        +0.9        0          0      n/a
xp-18      crosspoint    placement    -17.7       n/a        -11.2       n/a        n/a    n/a
xp-18      crosspoint    tree         +18.4       n/a        +1.0        n/a        n/a    n/a
xp-18      crosspoint    detail rt.   n/a         n/a        n/a         0          0      n/a
region-19  region        tree         +3.1        n/a        n/a         n/a        n/a    n/a
xp-19      crosspoint    placement    -26.1       -1.087     -11.3       n/a        n/a    5,362
xp-19      crosspoint    tree         +12.7       n/a        +1.3        n/a        n/a    n/a
xp-19      crosspoint    global rt.   +20.3       0.0        +10.0       0          n/a    n/a
xp-19      crosspoint    detail rt.   n/a         n/a        n/a         0          0      n/a
xp-19      crosspoint    sign-off     +8.6        0.0        -0.9        0          0      5,945
region-20  region        placement    +135.5      0.0        -35.0       n/a        n/a    n/a
region-20  region        tree         +0.5        n/a        +4.6        n/a        n/a    n/a
region-20  region        global rt.   +1.1        n/a        +5.0        0          n/a    n/a
region-20  region        detail rt.   n/a         n/a        n/a         0          0      n/a
xp-19c     crosspoint    clock ECO    n/a         n/a        n/a         n/a        4      n/a
region-21  region        tree         +0.5        n/a        +8.4        n/a        n/a    n/a
xp-20      crosspoint    placement    -10.8       -0.159     -9.8        n/a        n/a    5,360
xp-20      crosspoint    tree         -19.1       -0.083     -0.5        n/a        n/a    n/a
xp-20      crosspoint    global rt.   +9.3        0.0        +4.5        0          n/a    n/a
xp-20      crosspoint    detail rt.   n/a         n/a        n/a         0          0      n/a
xp-20      crosspoint    final ECO    +10.2       n/a        +0.1        n/a        n/a    n/a
xp-20      crosspoint    sign-off     +10.0       0.0        -0.2        0          9,691  6,063
xp-20f     crosspoint    final ECO    +10.2       n/a        +4.6        n/a        n/a    n/a
region-22  region        tree         +1.0        n/a        +8.3        n/a        n/a    n/a
region-22  region        global rt.   +0.6        n/a        +10.0       0          n/a    n/a
xp-20f     crosspoint    sign-off     +10.0       0.0        +2.9        0          0      6,063
region-23  region        tree         +1.0        n/a        +8.3        n/a        n/a    n/a
region-23  region        global rt.   +0.6        n/a        +10.0       0          n/a    n/a
region-23  region        detail rt.   n/a         n/a        n/a         0          0      n/a
region-23  region        final        +14.7       0.0        +7.9        n/a        n/a    n/a
region-23  region        sign-off     +18.9       0.0        +4.0        0          0      1,955
region-24  region        tree         +1.0        n/a        +8.3        n/a        n/a    n/a
region-24  region        global rt.   +0.6        n/a        +10.0       0          n/a    n/a
region-24  region        detail rt.   n/a         n/a        n/a         0          0      n/a
region-24  region        final        +9.8        0.0        +6.6        n/a        n/a    n/a
region-24  region        sign-off     +13.2       0.0        +7.9        0          0      1,958
xp-21      crosspoint    tree         -2.4        n/a        +4.9        n/a        n/a    n/a
xp-21      crosspoint    global rt.   +7.4        n/a        +4.7        0          n/a    n/a
xp-22      crosspoint    tree         -2.4        n/a        +4.9        n/a        n/a    n/a
xp-22      crosspoint    global rt.   +7.3        n/a        +4.6        0          n/a    n/a
xp-22      crosspoint    detail rt.   n/a         n/a        n/a         0          0      n/a
xp-22      crosspoint    final ECO    +11.5       n/a        +4.7        n/a        n/a    n/a
xp-22      crosspoint    sign-off     +11.4       0.0        +4.7        0          0      5,929
region-25  region        tree         +5.9        n/a        +8.9        n/a        n/a    n/a
region-25  region        global rt.   +3.1        n/a        +10.0       0          n/a    n/a
region-25  region        detail rt.   n/a         n/a        n/a         0          0      n/a
region-25  region        final        +16.6       0.0        +5.0        n/a        n/a    n/a
region-25  region        timing only  +13.7       0.0        +8.5        n/a        n/a    n/a
region-25  region        sign-off     +13.7       0.0        +8.5        0          0      1,958
eco-1      region ECO    detail rt.   n/a         n/a        n/a         n/a        0      n/a
eco-1      region ECO    final        +16.6       0.0        +5.0        n/a        n/a    n/a
eco-1      region ECO    timing only  +13.7       0.0        +8.5        n/a        n/a    n/a
eco-1      region ECO    sign-off     +13.7       0.0        +8.5        n/a        n/a    n/a
region-26  region        placement    +122.9      0.0        -33.4       n/a        n/a    n/a
region-26  region        tree         -12.7       n/a        -18.8       n/a        n/a    n/a
region-26  region        global rt.   +9.9        n/a        +10.0       0          n/a    n/a
region-26  region        detail rt.   n/a         n/a        n/a         0          0      n/a
region-26  region        final        +65.8       0.0        +6.9        n/a        n/a    n/a
region-26  region        sign-off     +54.1       0.0        +7.7        0          0      1,947
=========  ============  ===========  ==========  =========  ==========  =========  =====  ===========

The eco-1 rows are the region after its ECO: its detailed route of the
changed nets alone, the stock final report, the stage's own sessions at
every corner and mode (``eco_record.txt``), and the ``region_eco``
timing checks run with ``--only logic,timing``.

From xp-15 on, the crosspoint's inner link pins stand every third track
and its M6 straps sit mid-period. Xp-15's detailed routing was stopped in
its 54th iteration without a database, and xp-16 repeated it from the same
global route, stopping after 22 iterations. Area is from the router's own
report for xp-16 and from sign-off for its sign-off row, which is the worst
of all modes and corners of the whole ``signoff run``. From region-10 on,
the region reads the crosspoint's early views (tree database, placement
parasitics). The region-10 tree row and the region-13 rows come from the
separate report sessions (placement parasitics for the tree, extracted
parasitics after routing), and the region-11 and region-12 rows from the
repair's own last line. Their overflow is that of the route after the
repair. Region-13 skips repair after global routing. From region-14 on, the region
reads the routed views of xp-16. The global-route rows of region-16 and
region-17 are timed in a session of their own on global-route parasitics,
after repair there for region-17, and region-17's detailed-route row on its
OpenRCX extraction.

Xp-18 is the first crosspoint with the row-end strap pairs and the
trimmed register file via enclosure; it was built from the floorplan on
eight threads and its detailed routing ended with no violation in 58.5
minutes. Region-19 is the first region balanced at both corners to xp-18's
mean register arrival, with 1,870 hold buffers at the tree stage and 128
more at global route. Its build machine was replaced during its detailed
routing, so neither run has a database or a whole sign-off run, and both
were built again as xp-19 and region-20 from an empty build folder, on
eight threads, at commit ``1d06916``. Xp-19 gives the returned credit inputs
600 ps outside. Its detailed routing reached zero violations at its 12th
iteration in 114 minutes beside other work, and region-20's at its 22nd
in 76 minutes. Region-20 put in 1,699 hold buffers at the tree
stage and 180 at global route. The tree and global-route rows are the
repair's own last lines.

Xp-19c is the clock leaf ECO on xp-19's routed database (two far leaf
buffers moved, their nets and the scan enable nets unrouted). Its detailed
routing redid nearly the whole block and stopped after 83 minutes, at the
end of its fourth iteration with 4 violations, on DRT-0206 (a broken old
wire of ``clk_west``), so it wrote no database. Region-21 was built on
xp-19's views with hold repaired to 10 ps, and was stopped during detailed
routing once xp-19c had failed, with 2,132 hold buffers at the tree stage
(1,699 with 5 ps in region-20). Xp-20 is the crosspoint with the device
input split 500/500 with a 40 ps lead, every output held 50 ps after the
mean, and far leaf buffers moved at the tree stage. It was built from an
empty build folder, on four threads up to global routing and on eight from
there, from commits whose stage inputs equal those of ``07cdac7``. Its
detailed routing reached zero violations at its 11th iteration in 129
minutes. The final ECO row is the threshold-voltage stage's own report on
extracted parasitics after 13 swaps for setup and none for hold. Xp-20's
final stage lost the router's patch rectangles, so its sign-off DRC count
is the deck's markers from that loss. Xp-20f is xp-20's final stage run
again on a copy of its routed build, with extraction in a session of its
own and output ports in the hold swaps. Region-22 is the region built on
xp-20's views, beside xp-20's sign-off run, at a lower priority on six
threads. It put in 1,351 hold buffers at the tree stage and 370 at global
route (1,699 and 180 in region-20, with 5 ps of margin), since the
partition's outputs now hold 50 ps past the mean. Its detailed routing was
stopped at the end of its session.

Xp-20f and region-23 are the release 1.0 run, one ``make signoff
NUM_CORES=8 RECORD=1`` on a clean checkout of ``cbab84f``
(``runs/release_1_0.rst``). The crosspoint's stages up to detailed routing
were taken from xp-20's build, whose inputs have the same content, and its
final stage ran again with the same result as xp-20f. Region-23 was built
from synthesis on xp-20f's views on eight threads, beside the crosspoint's
sign-off run. Its tree and global-route rows equal region-22's, its
detailed routing reached zero violations at its 22nd iteration in 118
minutes, and its final row is the flow's own report on extracted
parasitics.

Xp-20f was built again, with region-24, by one ``make signoff NUM_CORES=8``
on a clean checkout of ``364e670`` into an empty build folder
(``runs/signoff_region_24.rst``). The crosspoint came out as xp-20f: the
same placement, zero routing violations, the same 13 setup swaps and one
hold swap, and a whole sign-off run within 2% of every recorded figure.
Its detailed routing took 50 minutes. Region-24 differs from region-23
only in the extra 10 ps of hold margin on the inputs into the top's own
``clk`` registers. Its detailed routing reached zero violations at its
22nd iteration in 37 minutes, and its sign-off row is the region's whole
run. Xp-21 and xp-22 are the crosspoint with hold delay cells in its tree
stage's repair, xp-22 also with the pair synchronizers' extra hold margin,
both built from xp-20f's placement (``runs/signoff_region_24.rst``).
Region-25 is the region built on xp-22's views at commit ``3ee9227``. Its
timing-only row is sign-off's ``--only parasitics,slack`` run. Xp-22 and
region-25 are the release 1.1 run, one ``make signoff NUM_CORES=8
RECORD=1`` on a clean checkout of ``74d1d2d`` that reused their stages by
content hash (``runs/release_1_1.rst``). Region-25's sign-off row is its
whole run there, and xp-22's whole run there gave the figures of its
sign-off row again.

Region-26 is the region of release 1.2, laid out again for the changes of
the register block and the region controller (``runs/release_1_2.rst``).
It was built from synthesis on the views of xp-22, which was rebuilt from
an empty build folder with the same sign-off figures. Its placement and
tree rows are the flow's reports before repair. Its first build, on the
controller's first form, was stopped after global routing, which left
``u_controller.command_withhold`` 35 ps short of setup. Its sign-off row is
its whole run at commit ``09183a7``.

The stub run placed a partition of the same ports and register files with
placeholder logic, to bring the flow up before the RTL was complete. xp-1 and
region-1 are the runs that decided the port budgets and the scan-enable
timing, and their records follow. xp-5 and region-3 were made by one
end-to-end ``make region-place``. xp-5s is xp-5 with the supplies of
placement repair buffers connected before detailed placement, built from
scratch on four threads, and its figures equal xp-5's.

2 Records
=========

The runs that decided something have a record of their own:

- Crosspoint port budget split (xp-1 to xp-3): the partition's inputs are
  not registered at the pins, so the split moved from 700/300 ps to
  450/550 ps on inputs and 750/250 ps on outputs.
- Crosspoint timing and size (xp-5): report excerpts and the worst paths.
- First whole sign-off runs of both levels (xp-16, region-13): verdicts,
  excerpts of the misses, and the gate-level simulation.
- Crosspoint routing (xp-10 to xp-16) and region routing (region-8 to
  region-13): congestion, the pin plan at the inner edge, and the region's
  clock branches over the partitions.
- Region clock trunks (region-14 to region-17): the stations' branches
  through the row channels and bands, the balance against the routed
  partition, the hold budget with HB4 cells, and the scan ports by mode.
- Region timing (region-1 to region-3): report excerpts. In region-1
  ``scan_en`` fed 2,980 flops across the top and missed by 488 ps when timed
  at 1 GHz. It is timed only in shift mode now, at 100 MHz.
- Release 1.0 run (xp-20f, region-23): steps, figures, own checks, flat
  timing and the ``--release`` runs (``runs/release_1_0.rst``).
- Whole run at ``364e670`` from an empty build folder (xp-20f, region-24)
  and the crosspoint hold repair with hold cells (xp-21a, xp-21, xp-22,
  region-25) (``runs/signoff_region_24.rst``).
- Region ECO eco-1 on region-25 (``runs/region_eco_1.rst``): the frozen
  design rebuilt from an empty build folder, the ECO stage's routing of the
  changed nets alone, its changes and slack, the ``frozen`` check.
- Release 1.1 run (xp-22, region-25): steps, figures, own checks, flat
  timing at three corners and the ``--release`` runs
  (``runs/release_1_1.rst``).
- Release 1.2 run (xp-22, region-26): the controller faults and the
  timing of the ``freq_req`` port, steps, figures and own checks
  (``runs/release_1_2.rst``).

3 RTL After the Runs
====================

The three station modules of the top, which were the same register stage
three times, were merged into one ``link_station`` after the runs above. The
crosspoint's RTL did not change, and the top's logic is the same, so the
figures stand. The bench, mutants (region 27 of 30 and 18 of 20, crosspoint
28 of 30 and 20 of 20) and the four-state check were run again on the merged
RTL with ``make test`` and ``make four-state``.

