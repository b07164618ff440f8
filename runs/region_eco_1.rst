.. ===========================================================================
.. region_eco_1.rst  First runs of the region ECO stage
.. ===========================================================================

==================================
FREEBOARD-RTR Region ECO, Run eco-1
==================================

1 Base
======

The ECO starts from the frozen region's final database. It was rebuilt for
this purpose by one ``make signoff NUM_CORES=8`` on a clean checkout of
commit ``cdf98d2`` into an empty build folder, started on 23 December 2026
at 17:12 UTC. The flow is that of release 1.1, so the run rebuilt xp-22 and
region-25. The crosspoint's record check compared the new figures with
``runs/signoff.csv`` and passed (18 of 18), and the region's final report
gave the figures of region-25 (setup +16.6 ps, hold +5.0 ps). The run's
summary lines are given below.

=============================  =======  ==========================================
Step                           Minutes  Result
=============================  =======  ==========================================
build-crosspoint               82       PASS
build-region                   72       PASS
run-crosspoint                 71       SIGNOFF PASS, 29 checks pass
run-region                     63       SIGNOFF PASS, 30 checks pass
own-four-state                 0        PASS
own-check-scan                 5        PASS
own-check-final-floorplan      0        PASS
own-check-region-scan          27       PASS
own-check-clocks               2        PASS
own-flat-timing                39       PASS
=============================  =======  ==========================================

It ended in ``make signoff: signed off`` after 4 hours 20 minutes, so the
release 1.1 databases rebuild from committed files. The ECO stage and the
``region_eco`` configuration were not part of this commit.

2 Routing the Changed Nets
==========================

The first runs of ``eco/region_eco.tcl`` placed the twelve new cells and
destroyed the wires of the 47 changed nets, then called the detailed
router on the database. The router does not keep the wiring of a routed
net. Its track assignment took every net again::

    [INFO DRT-0184] Done with 58179 vertical wires in 11 frboxes and 46676 horizontal wires in 10 frboxes.
        Completing 50% with 488 violations.

Taking the fill and decap cells out for the route changed nothing. The
stage now holds every other routed net as a special net for the route,
with a copy of its wiring as special wires and without its guide, so that
the router routes the changed nets alone::

    [INFO DRT-0184] Done with 227 vertical wires in 11 frboxes and 167 horizontal wires in 10 frboxes.

Two faults of the router came out on the way. It stopped in writing access
points onto the pins of the special nets (signal 11 in
``dbITerm::setAccessPoint``), and it destroyed the wiring of all 17,891
held nets. The held nets' pins are therefore left unconnected during the
route, and their wiring is detached before it and attached again after it.
The route then ended with one short on M2 between a changed net and a held
net that passed over the pins of the first OR4 cell, which 16 iterations
did not clear. The placement now takes only sites that no held M1 or M2
shape covers, and the route ended with no violation after its second
iteration.

A second round, which gives a held net named by a violation back to the
router with its own guide, is written but has not run to its end. Its
first try rerouted 54 held nets found by distance and stopped with
DRT-0218 on their guides. It now takes only the nets that the violation
names, and has not been needed since.

3 Result
========

The stage's own record (``eco_record.txt``) and ``signoff`` on the changed
database give the changes below.

=========================  ======  =========  ===================
Item                       Stage   signoff    Bound
=========================  ======  =========  ===================
Cells added                12      12         117 (comparison)
Cells removed              0       0          none
Cells moved                n/a     0          0
Nets rerouted              47      47         351 (comparison)
Fill cells removed         15      not counted
Fill cells added           32      not counted
=========================  ======  =========  ===================

The slack of the whole region is the same before and after at every corner
and mode (worst setup +13.7 ps at the slow corner, worst hold +8.5 ps at
the fast corner, func mode). The paths through the new cells keep at least
32.9 ps of hold at the fast corner and 340.1 ps of setup at the slow one.

The ``frozen`` check first failed on the 15 fill cells listed as removed,
because it does not count fill::

    fail listed: 15 frozen.except names that match no change: FILLER_499_265, ...

With an empty list it passed, with every kept item unchanged.

The ``routing`` check of ``region_eco`` then found four corner-spacing
violations that the router's own report did not show::

    fail rules/Corner_Spacing/M2: 3 ... _0237_ and _3854_ at 16.549 136.143 um, _3350_ and net120
    at 10.578 138.681 um, net121 and net3857 at 22.674 138.609 um
    fail rules/Corner_Spacing/M3: 1 ... _0237_ and _3854_ at 16.551 136.141 um

Each pairs a rerouted net with a held one. The router read the held
wiring as special wires, which it does not hold to corner spacing. The
held nets beside the changed nets must be routed again with them, which
the stage does not do yet. The other checks of the layout, logic, timing
and deck groups that ended passed: placement, grid, macros, power, ir,
lvs, size, structure, equiv, rtl, crossings, parasitics, electrical,
slack, corners and sdc.

On the changed region the own checks ``check-final-floorplan``,
``check-clocks`` (the top's ``clk`` registers 0.3 ps after the partitions'
at the slow corner, as before) and ``check-region-scan`` passed, each with
its bad input failing, and ``four-state`` passed on the patched RTL.
``make handoff`` built all 25 views from the changed database, and its GDS
check found four copies of the crosspoint cell.

4 Not Run
=========

A whole ``make signoff`` with the ECO steps, the full ``region_eco``
sign-off run, flat timing on the changed region and ``signoff run
--release`` have not run. In a separate ``--only`` run, ``region_eco``'s bench (20 of 20 runs),
gate-level simulation on the synthesized and changed netlists (24 of 24)
and levels check passed. The logic,
timing, layout and deck groups of ``region_eco`` were started on this
database and are recorded in ``runs/runs.rst`` as far as they ended.
