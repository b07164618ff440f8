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
run-region                     —        stopped unfinished, see below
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
own output folder, after a correction of its constant-output list at
commit ``043a4a8``: ID's revision makes ``hrdata[8]`` constant instead of
``hrdata[9]``, and the first start of the run failed its structure check
on that. That run had passed 20 checks after 88 minutes and was stopped
with its bench, coverage, mutants, gate-level, DRC, RTL, faults, levels,
goals and record checks unfinished (section 4). Flat timing was run by
hand on the two runs' netlists and parasitics. The make therefore printed
no final line, and the steps above are each step's own summary line or run
log. The lock check reads the locked limits beside the checkout, which a
checkout outside the work area does not have, so it was not applicable in
these runs. The whole runs that sign the release off are those of
section 5.

4 Bench build time
==================

The region's whole run had not ended after 88 minutes, and most of that
time went into Verilator builds of the region bench. Each build spent
about 25 minutes compiling one C++ file of 23.5 MB, a single coroutine of
320,000 lines into which Verilator had inlined every task of the main
initial block. The bench is built for bench, coverage, mutants, gate-level
simulation and every fault, so these builds set the length of the run and
of ``.ci/run``, which took 175 minutes before this change.

At commit ``09183a7`` the main initial block only selects the run, and
each run starts from an initial block of its own, so that each becomes a
coroutine of its own that the build splits across files. The same build
then compiled in 68 s on four jobs. All 23 runs (the design's twelve and
the eleven extra ones) and an unknown run name printed the same output on
both builds, apart from the wall-clock lines and the line number of
``$finish``. On a clean checkout of ``0142a33``, with an empty ``HOME`` and
build folder, ``.ci/run`` then passed its five steps in 37 minutes, beside
the two release runs of section 7.

5 Sign-off runs
===============

Both whole runs were made again at ``09183a7`` with ``--record``, from a
checkout beside the locked limits (so that the lock check applies), with
``build/`` linked to the release build and an output folder of their own.
They started together on 25 December 2026 at 00:56 UTC, the region on
eight jobs and the crosspoint on six.

==========  =======  =============================================================================
Level       Minutes  Verdict
==========  =======  =============================================================================
crosspoint  45       SIGNOFF PASS crosspoint: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
region      53       SIGNOFF PASS region: 30 passed; not applicable: frozen, antenna, rebuilt, record
==========  =======  =============================================================================

The crosspoint's figures were each equal to xp-22's, so its rows of
``runs/signoff.csv`` did not change. The region's figures were written
there::

    figures: ... synth_cells=7113 die_area_um2=87722 core_area_um2=87386 cell_area_um2=1946.9
    wire_length_um=1.0778e+05 power_mw=384.48 ... setup_slack_ns=0.054061 hold_slack_ns=0.007698
    timed_endpoints=20894 exceptions=14 excepted_endpoints=390

The region's slack was +54.1 ps for setup (slow, func) and +7.7 ps for
hold (fast), its IR drop 1.56% on VDD and 1.50% on VSS, its port register
skew 19.5 ps and its clock pin slew 21.6 ps. Coverage came to 99.1% of
lines and 98.8% of branches, and mutants to 93.3% and 95%, with survivors
5, 7 and 90 as in release 1.1. Each of the four faults was caught by the
run that names it::

    faults ack_at_drain_end     caught by bench:run/test=freq_change: BENCH FAIL with 1 errors
    faults window_zero_stored   caught by bench:run/test=registers: BENCH FAIL with 1 errors
    faults id_revision          caught by bench:run/test=registers: BENCH FAIL with 2 errors
    faults reload_request_lost  caught by bench:run/test=freq_change: BENCH FAIL with 40 errors

The region's levels check read the crosspoint's report of the ``make
signoff`` run at ``44644a4`` (``build/signoff/crosspoint``), which has the
same GDS and RTL and says PASS.

6 Own checks
============

``four-state``, ``check-scan``, ``check-region-scan``, ``check-clocks`` and
``check-final-floorplan`` passed, each with its bad input failing again in
the same step. ``check-clocks`` found the top's ``clk`` registers at a mean
of 542.2 ps at the slow corner against 540.4 ps at the partitions'
registers (333.0 against 327.1 ps at the fast corner), and the inbound
stations within 7.1 ps of the partitions' registers of their clock. Flat
timing's late-input case failed as it must (``FAIL budget u_xp_ne west_rx
setup: 1 of 132 pins miss``), and then both levels passed flat at each
corner::

    FLAT TIMING PASS slow
    FLAT TIMING PASS fast
    FLAT TIMING PASS typical

``clk`` met setup by 35.2 ps at the slow corner and hold by 3.1 ps at the
fast one, with every link stage and partition budget met.

7 Release runs and views
========================

``signoff run --release`` was run on each level from a clean checkout of
``86fb3c7``, the commit that records the figures, with the release build
linked and an output folder of its own, on six jobs (crosspoint) and
eight (region) side by side. Both took 53 minutes::

    SIGNOFF PASS crosspoint: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS region: 31 passed; not applicable: frozen, antenna, rebuilt

Each passed record with 18 of 18 figures. The region's levels check read
the crosspoint's whole run of section 5 (``build/signoff/crosspoint_full``).

From the same databases ``make handoff`` built all 25 views in 12
minutes, and its GDS check found four copies of the crosspoint cell in the
region's GDS, with 442,053 shapes of its own in each. The bus tables of
the Pin and Bus Plan and the scan chain table of the Integration Notes
were generated again by ``scripts/bus_report.sh`` on region-26 with the
region's sign-off parasitics of section 5, and the budget tables of the
Physical Design Plan, section 14.2 by ``scripts/budget_margins.tcl`` from
the slow and fast flat timing reports of section 6. The Integration Notes'
insertion delays come from ``make check-clocks`` on region-26, and their
drop and power figures from the region's run of section 5.

8 Not measured again
====================

Some figures of the Physical Design Plan name region-25 (the drop before
the grid, tap spreads, hold buffer counts and the scan chain table), and
were not measured again on region-26.
