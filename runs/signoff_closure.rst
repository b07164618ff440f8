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
