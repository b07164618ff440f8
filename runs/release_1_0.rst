.. ===========================================================================
.. release_1_0.rst  Release run of both levels
.. ===========================================================================

=============================
FREEBOARD-RTR Release 1.0 Run
=============================

1 Run
=====

Release 1.0 was made by one ``make signoff NUM_CORES=8 RECORD=1`` on a
clean checkout of commit ``cbab84f``, with ``build/`` linked to a build
folder whose stages are reused by content hash. The crosspoint's stages up
to detailed routing came from the build of run xp-20, whose inputs have the
same content at this commit. The crosspoint's final stage ran again, since
a comment in its extraction script had changed, and gave the same 13 setup
swaps, the same hold swap on ``device_tx_data[41]`` and byte-identical
timing views to run xp-20f. The region was built from synthesis on those
views (run region-23). The crosspoint of this run is therefore xp-20f.

The steps of the run, with their start and their minutes, are listed below.
The sign-off runs used six jobs (crosspoint, beside the region's build on
eight threads) and eight jobs (region).

=============================  =======  ==============================
Step                           Minutes  Result
=============================  =======  ==============================
build-crosspoint               11       PASS (final stage only)
build-region                   151      PASS (region-23)
run-crosspoint                 105      SIGNOFF PASS, 28 checks pass
run-region                     123      SIGNOFF FAIL, levels (see 3)
own-four-state                 0        PASS
own-check-scan                 5        PASS
own-check-final-floorplan      n/a      FAIL, crosspoint 51.3%
own-check-region-scan          40       PASS
own-check-clocks               4        PASS
own-flat-timing                71       FAIL, exit 2 (see 5)
=============================  =======  ==============================

Minutes are those of each step's own summary line; the minutes of
``own-check-final-floorplan`` were not kept. The crosspoint's
final stage started at 03:46 UTC, and the last line of the run was
``make signoff: not signed off``.

2 Crosspoint
============

The crosspoint's whole run passed::

    SIGNOFF PASS crosspoint: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are listed below beside those of xp-20's whole run, which
differed only in its final stage.

===========================  ==================  ==================
Figure                       xp-20               xp-20f (release)
===========================  ==================  ==================
setup slack (ns)             +0.0100             +0.0100
hold slack (ns)              -0.0002 (port)      +0.0029 (func_pair, FF)
clock slew (TT, ps)          41.3                41.3
port register skew (ps)      43.7                43.7
static drop VDD / VSS        0.75% / 0.52%       0.75% / 0.52%
router's checker markers     22,940              0
deck markers judged          9,691               0
LVS and GDS shapes           9 M2 shapes lost    pass
power at the workload (mW)   93.6                93.6
lines / branches             99.6% / 99.4%       99.6% / 99.4%
mutants / control mutants    93.3% / 100%        93.3% / 100%
gate-level runs passing      24 of 24            24 of 24
===========================  ==================  ==================

The clock arrival at the registers, as the sign-off run measured it, is
286.3 to 291.3 ps at the slow corner and 166.4 to 169.6 ps at the fast one
(``clk_outer`` earliest, ``clk_east`` latest), within 10 ps of the 285 and
165 ps targets. The deck ran on 36 of the die's 180 windows, as in every
whole run, and 17,420 markers in 13 rules that stock blocks also break were
not judged.

3 Region
========

The region's whole run ended in::

    SIGNOFF FAIL region: 28 passed; failed: levels

The one failed item of the levels check was its own test of the pending
list: the row ``region:levels`` was still listed while nothing failed under
it, and the check asks for such a row to be removed. The levels check's
item on the crosspoint passed. Every other check passed. The row was removed
at commit ``9a6a567``. A ``signoff run --release`` of the region at that
commit was started on a clean checkout and had passed its checks up to LVS
when its build machine was shut down, so it has no verdict; it has not been
run again, since the machine that replaced it had no build.

===========================  ==========================================
Figure                       region-23 (release)
===========================  ==========================================
setup slack                  +18.9 ps (SS)
hold slack                   +4.0 ps (FF)
port register skew           28.3 ps
clock slew (TT)              24.6 ps
static drop VDD / VSS        1.47% (10.3 mV) / 1.61% (11.3 mV)
power at the workload        388.7 mW whole region, 14.4 mW top's own
                             logic, 5.16 mW its clock (estimate)
lines / branches             99.0% / 98.8%
mutants / control mutants    93.3% (28 of 30) / 95% (19 of 20)
gate-level runs passing      24 of 24
routing, LVS, DRC            0 markers, pass, 0 markers
top's cell area              1,955 um2, wire 108,991 um
cells over all levels        128,724
===========================  ==========================================

4 Own checks
============

``check-scan``, ``check-region-scan``, ``check-clocks`` and ``four-state``
passed. ``check-clocks`` gave the crosspoint's mean insertion as 286.3 to
291.3 ps slow and 166.4 to 169.6 ps fast, and the top's ``clk`` registers
at 539.5 ps slow (partitions' registers 539.0 ps) and 330.9 ps fast
(325.4 ps). ``check-final-floorplan`` failed on the finished crosspoint,
at 51.3% utilization against 48% within 3 points; the finished region
passed.

5 Flat timing
=============

Flat timing of both levels with extracted parasitics failed at the fast
corner only. At the slow corner ``clk`` met setup by 15.8 ps and hold by
23.7 ps, and every clock group, link stage and partition budget held at the
slow and typical corners. At the fast corner every budget held, and ``clk``
missed hold by 0.5 ps on ``nw_north_tx_credit[0]``, ``[1]`` and ``[3]``
into the ``nw_north`` outbound station (``[2]`` met it by 0.3 ps). The
input's minimum delay counts from the mean clock arrival, which flat timing
takes over every ``clk`` register, the partitions' included. With its early
derate that reference is 306.3 ps, about 8 ps before the reference of the
region's own run, which counts the top's registers alone; the station
register at the far end of the north band is clocked at 360.7 ps with its
late derate. These paths and figures come from a flat run on the same
inputs made before the release run. The release run's own step failed
(exit 2); its report was not read path by path before its machine was shut
down, so that it is not known here whether its failing endpoints were the
same.

6 Release runs
==============

``signoff run --release`` on the crosspoint, from a clean checkout of
``e9e9614`` with the release build linked, gave::

    SIGNOFF PASS crosspoint: 29 passed

with the record check comparing 18 of 18 figures with those that the
release run wrote. The region's ``--release`` run is described in section 3.
``make handoff`` was started on the release databases and did not end
before its machine was shut down, so no hand-off view of xp-20f and
region-23 has been built and checked.
