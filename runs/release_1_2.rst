.. ===========================================================================
.. release_1_2.rst  Release 1.2 run: region laid out again
.. ===========================================================================

=============================
FREEBOARD-RTR Release 1.2 Run
=============================

1 Cause
=======

Release 1.2 takes three changes of the top into the RTL: a WINDOW write of
0 stores 1, ID reads revision 0x02, and two faults of the frequency
handshake in ``region_controller`` are mended. The region was laid out
again with all of them (run region-26) rather than changed by ECO, so the
ECO of ``eco/`` (run eco-1 on region-25) is no longer part of the build.

The controller faults were found by new cases of ``test=freq_change``,
which fail on the RTL of release 1.1 (Verilator, 2 VCs)::

    ERROR 7960.500 ns freq_ack rose at an edge that sampled freq_req low
    withdrawal sweep: 22 offsets withdrawn, 2 acknowledged
    ERROR 11429.000 ns R2 of 1 cycles at offset 0 : nw_device holds 10 credits on VC 0, window 11
    BENCH FAIL with 41 errors

The first fault is a fall of ``freq_req`` at the edge that completes the
drain, which still raised ``freq_ack``, because the state machine reads a
registered copy of ``freq_req`` one edge late. The second is a request
raised and withdrawn during FETCH or LOAD, which left no trace, so no
reload followed it and a WINDOW write made during the reload never reached
the buffers. With both mended the run passes, with 22 of 30 and 21 of 30
short requests meeting the reload of a withdrawn request and the reload
after ``rst_n``.

2 Timing of the freq_req port
=============================

The first form of the mend entered ACK only at an edge that samples the
``freq_req`` port. ``freq_req`` arrives 550 ps into the cycle at the east
edge, and global routing of that build left the controller short::

    final |  6 | 21 | 5 | 0 | 3 | -0.0% | -35.052 | ... | 4 | u_controller.command_withhold$_SDFF_PN0_/D

The path ran through 110 ps of wire from the pin and five gates of the
next-state logic. The build was stopped there. The state machine now
reads the registered copy again, and the port reaches only the rise of
``freq_ack`` through one gate (``freq_ack`` or ``freq_req``), so a fall at
the edge that completes the drain passes through ACK for one cycle with
``freq_ack`` low. On the second build global routing met setup with
+9.9 ps and no violating endpoint.

3 Run
=====

The run was one ``make signoff NUM_CORES=8 CORES=12 RECORD=1`` on a clean
checkout of commit ``44644a4``, started on 24 December 2026 at 18:08 UTC,
with ``build/`` linked to a folder that held the crosspoint, rebuilt from
an empty folder at commit ``e06636e`` with the same flow inputs. Its
sign-off figures equal xp-22's, so the crosspoint is xp-22. The region was
built from synthesis (region-26). The steps are listed below.

=============================  =======  ==========================================
Step                           Minutes  Result
=============================  =======  ==========================================
build-crosspoint               0        PASS (xp-22, nothing to build)
build-region                   103      PASS (region-26)
run-crosspoint                 131      SIGNOFF PASS, 27 checks pass
run-region                     —        not finished, see below
own-four-state                 0        PASS
own-check-scan                 4        PASS
own-check-final-floorplan      1        PASS
own-check-region-scan          31       PASS
own-check-clocks               4        PASS
own-flat-timing                65       PASS at the slow, fast and typical corners
=============================  =======  ==========================================

The crosspoint's run took 131 minutes on six jobs beside the region's
build, so at 20:05 UTC the make was stopped before its region step, and
the region's whole run was started by hand from the same checkout with its
own output folder (``signoff run signoff/region.toml -j 8 --out
build/signoff/region_direct --record``), after a correction of its
constant-output list at commit ``043a4a8``: ID's revision makes
``hrdata[8]`` constant instead of ``hrdata[9]``, and the first start of the
run failed its structure check on that. Flat timing was run by hand on the
two runs' netlists and parasitics. The make therefore printed no final
line, and the steps above are each step's own summary line or run log.
The lock check reads the locked limits beside the checkout, which a
checkout outside the work area does not have, so it was not applicable in
both runs.

4 Crosspoint
============

The crosspoint's run passed and wrote its figures to ``runs/signoff.csv``,
each equal to xp-22's::

    SIGNOFF PASS crosspoint: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=33239 ... cell_area_um2=5929.3 wire_length_um=2.9682e+05 power_mw=92.546 ... setup_slack_ns=0.011435 hold_slack_ns=0.004654

5 Region
========

The region's run had passed size, structure, design, equivalence,
parasitics, electrical, slack (36 of 36), corners, placement, grid,
clocks, exceptions, constrained, sdc, LVS, crossings, power, macros, IR
drop and routing when this record was written, 88 minutes after its
start. Its bench, coverage, mutants, gate-level, DRC, RTL, faults, levels,
goals and record checks had not ended, and its figures were not yet
written to ``runs/signoff.csv``. A separate run of lock, design, bench,
coverage and mutants on the same RTL before the build passed (20 of 20
bench items, lines 99.1%, branches 98.8%, mutants 93.3% and 95% with
survivors 5, 7 and 90 as before). Its slack reports give setup +54.1 ps
(slow, func) and hold +7.7 ps (fast).

6 Own checks
============

``four-state``, ``check-scan``, ``check-region-scan``, ``check-clocks`` and
``check-final-floorplan`` passed, each with its bad input failing again in
the same step. ``check-clocks`` found the top's ``clk`` registers at a mean
of 542.2 ps at the slow corner against 540.4 ps at the partitions'
registers, and the inbound stations within 6.5 ps of the partitions'
registers of their clock. Flat timing's late-input case failed as it
must (``FAIL budget u_xp_ne west_rx setup: 1 of 132 pins miss``), and then
both levels passed flat at each corner::

    FLAT TIMING PASS slow
    FLAT TIMING PASS fast
    FLAT TIMING PASS typical

``clk`` met setup by 35.2 ps at the slow corner and hold by 3.1 ps at the
fast one, with every link stage and partition budget met.

7 Not run
=========

``make handoff`` was not run on region-26, so the views were last built
on xp-22 and eco-1. The tables of the Pin and Bus Plan, the partition
budgets and the Integration Notes still give region-25's figures.
``signoff run --release`` was not run.
