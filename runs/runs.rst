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
gates, 5% derates and the specification's uncertainty. No run has a clock
tree, so clocks are ideal, and no run is routed, so overflow and DRC counts
do not exist yet. Area is standard-cell area without the register files.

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
region-1   region        placement    -487.8      -825.7     -0.5        n/a        n/a    1,799
region-2   region        placement    +121.7      0.0        -0.6        n/a        n/a    1,795
region-3   region        placement    +110.2      0.0        -0.5        n/a        n/a    1,787
=========  ============  ===========  ==========  =========  ==========  =========  =====  ===========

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
- Region timing (region-1 to region-3): report excerpts. In region-1
  ``scan_en`` fed 2,980 flops across the top and missed by 488 ps when timed
  at 1 GHz. It is timed only in shift mode now, at 100 MHz.
