.. ===========================================================================
.. release_1_1.rst  Release run of both levels
.. ===========================================================================

=============================
FREEBOARD-RTR Release 1.1 Run
=============================

1 Run
=====

Release 1.1 was made by one ``make signoff NUM_CORES=8 RECORD=1`` on a
clean checkout of commit ``74d1d2d``, started on 23 December 2026 at
02:40 UTC, with ``build/`` linked to a build folder whose stages are
reused by content hash. That
folder held the stages of runs xp-22 and region-25, which ``make`` had
built at commit ``3ee9227``. The flow's inputs have the same content at
``74d1d2d``, since the commits between the two change only the README,
the records in ``runs/`` and ``signoff/pending``, so ``make`` rebuilt nothing and both build steps ended at once.
The crosspoint of this run is therefore xp-22 and its region region-25
(``runs/signoff_region_24.rst``, section 6). A whole run from an empty
build folder was last made at commit ``364e670``, where it built the
crosspoint of run xp-20f again with the same placement and result.

The steps of the run are listed below with their minutes, as each step's
own summary line gives them. The sign-off runs used six jobs (crosspoint)
and eight jobs (region).

=============================  =======  ==============================
Step                           Minutes  Result
=============================  =======  ==============================
build-crosspoint               0        PASS (xp-22, nothing to build)
build-region                   0        PASS (region-25, nothing to build)
run-crosspoint                 70       SIGNOFF PASS, 28 checks pass
run-region                     71       SIGNOFF PASS, 29 checks pass
own-four-state                 0        PASS
own-check-scan                 3        PASS
own-check-final-floorplan      0        PASS
own-check-region-scan          28       PASS
own-check-clocks               3        PASS
own-flat-timing                40       PASS
=============================  =======  ==============================

The region's run started at 03:50 UTC, after the crosspoint's, and flat
timing at 05:01 UTC, after both. The last line of the run was
``make signoff: signed off``.

2 Crosspoint
============

The crosspoint's whole run passed, and wrote its figures to
``runs/signoff.csv``::

    SIGNOFF PASS crosspoint: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are listed below beside those of xp-20f, the crosspoint
of release 1.0.

===========================  ==================  ==================
Figure                       xp-20f (1.0)        xp-22 (1.1)
===========================  ==================  ==================
setup slack                  +10.0 ps            +11.4 ps (SS, func_pair)
hold slack                   +2.9 ps             +4.7 ps (FF, func_pair)
clock slew (TT)              41.3 ps             42.8 ps
port register skew           43.7 ps             43.5 ps
static drop VDD / VSS        0.75% / 0.52%       0.75% / 0.52%
cell area                    6,063.1 um2         5,929.3 um2
utilization                  51.3%               50.5%
wire length                  302,872 um          296,820 um
routing, LVS, DRC            0, pass, 0          0, pass, 0
power at the workload        93.6 mW             92.5 mW (estimate)
lines / branches             99.6% / 99.4%       99.6% / 99.4%
mutants / control mutants    93.3% / 100%        93.3% / 100%
gate-level runs passing      24 of 24            24 of 24
===========================  ==================  ==================

The clock arrival at the registers, as the sign-off run measured it, is
285.0 to 291.2 ps at the slow corner and 166.8 to 169.1 ps at the fast
one (``clk_outer`` earliest), within 10 ps of the 285 and 165 ps targets.
The deck ran on 36 of the die's 180 windows, as in every whole run, and
17,350 markers in 13 rules that stock blocks also break were not judged.
The two surviving mutants are survivors 11 and 13, whose written arguments
stand in the specification's test plan.

3 Region
========

The region's whole run passed, its levels check reading the crosspoint's
passing report of the same run, and wrote its figures to
``runs/signoff.csv``::

    SIGNOFF PASS region: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its main figures are listed below beside those of region-24, the region of
the whole run at ``364e670``, built on xp-20f.

===========================  ==========================  ==========================
Figure                       region-24 (``364e670``)     region-25 (1.1)
===========================  ==========================  ==========================
setup slack                  +13.2 ps                    +13.7 ps (SS)
hold slack                   +7.9 ps                     +8.5 ps (FF)
port register skew           29.2 ps                     14.6 ps
clock slew (TT)              24.5 ps                     32.4 ps
static drop VDD / VSS        1.61% (worst rail)          1.39% (9.7 mV) / 1.66% (11.6 mV)
top's cell area              1,957.9 um2                 1,958.2 um2
wire length                  109,003 um                  109,073 um
power at the workload        388.7 mW whole region       384.6 mW whole region, 14.5 mW
                                                         top's own (estimate)
lines / branches             99.0% / 98.8%               99.0% / 98.8%
mutants / control mutants    93.3% / 95%                 93.3% (28 of 30) / 95% (19 of 20)
gate-level runs passing      24 of 24                    24 of 24
routing, LVS, DRC            0, pass, 0                  0, pass, 0
cells over all levels        128,724                     128,724
===========================  ==========================  ==========================

The deck ran on 186 of the die's 928 windows, and 285,180 markers in 18
rules that stock blocks also break were not judged. LVS traced the metal to
the cells' pins and the crosspoints to their pins, since the kit has no LVS
deck. The surviving mutants are survivors 5, 7 and 90, whose written
arguments stand in the specification's test plan.

4 Own checks
============

``four-state``, ``check-scan``, ``check-region-scan``, ``check-clocks`` and
``check-final-floorplan`` passed, and each saw its bad input fail again
within the same step.

- ``check-final-floorplan``: the finished crosspoint at 50.5% utilization
  (48% within 3 points) with an SLVT share of 5.9% of 41,145 cells, and the
  finished region with 1.8% of 20,272 cells; every supply pin connected and
  no signal or supply wire above the level's top layer.
- ``check-clocks``: the crosspoint's mean insertion 285.0 to 291.2 ps slow
  and 166.8 to 169.1 ps fast; the top's ``clk`` registers at 541.0 ps slow
  against 540.7 ps at the partitions' registers, and 331.8 ps fast against
  326.4 ps; the inbound stations within 6.2 ps of the partitions'
  registers of their clock at both corners.
- ``check-scan`` shifted a pattern through the crosspoint's eight chains
  (1,357 flops longest) with no mismatch, and ``check-region-scan`` through
  all 38 chains of both levels.

5 Flat timing
=============

Flat timing of both levels with the sign-off parasitics passed at the
slow, fast and typical corners (``FLAT TIMING PASS`` at each), with every
clock group, every row and column latency stage and all 56 port budgets
met: ``clk`` met setup by 12.2 ps at the slow corner and hold by 2.6 ps at
the fast one, where region-24 on xp-20f had missed by 0.5 ps. Its
late-input case failed as it must. The figures are in
``runs/flat_timing.rst`` and the budget margins in the Physical Design
Plan, section 14.2, regenerated from this run's reports.

6 Release runs
==============

``signoff run --release`` was run on each level from a clean checkout of
the commit that records its figures, with the release build linked and an
output folder of its own. On the crosspoint, at ``7782999``, it gave::

    SIGNOFF PASS crosspoint: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with record 18 of 18, in 61 minutes on six jobs. On the region, at
``006b05d``, it gave::

    SIGNOFF PASS region: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with record 18 of 18 and the levels check on the crosspoint's report of
the release run, in 65 minutes on eight jobs.

7 Views, tables and pictures
============================

From the same databases ``make handoff`` built all 25 views, and its GDS
check found four copies of the crosspoint cell in the region's GDS, with
442,053 shapes of its own in each. The bus tables of the Pin and Bus Plan
and the scan chain table of the Integration Notes were generated again by
``scripts/bus_report.sh`` on region-25 with the region's sign-off
parasitics, and the budget tables of the Physical Design Plan, section 14.2
by ``scripts/budget_margins.tcl`` from the slow and fast flat timing
reports. The pictures ``doc/images/crosspoint_route.png`` and
``doc/images/region_route.png`` were drawn from xp-22's and region-25's
final databases by ``make crosspoint-route-image region-route-image``.
