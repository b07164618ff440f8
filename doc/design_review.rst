.. ===========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ===========================================================================

===========================
FREEBOARD-RTR Design Review
===========================

The plan was reviewed against the requirements in independent passes that
worked concrete cases through it.

1 Findings
==========

The findings, their fixes and the tests or runs that cover them are listed
below. The bench runs are named by their plusargs, and the models run under
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A long packet on one VC into a boundary input. The head flops are
       free again only after the grant, so the VC moves one flit every
       second cycle (64 Gb/s) and a row tail takes 11 cycles.
     - high
     - Flit registers behind the head slot, a switch register loaded at
       the grant, and reads issued from registered state.
     - pipeline model, ``test=workload``
   * - R2
     - Back-to-back one-flit packets on two VCs that take one output VC. At
       the second crosspoint the second packet falls into the SRAM and
       leaves at 10 cycles.
     - high
     - A flit whose VC holds nothing else goes straight into the slots, even
       in the cycle in which the VC empties.
     - ``test=row_latency``, ``test=column_latency``
   * - R3
     - A 130-bit flit in 128 bits of SRAM. A queued body flit reads back as
       a head, and a lost tail never frees its output VC.
     - medium
     - A 64 x 2 flop array for head and tail under the SRAM addresses.
     - ``test=contention``
   * - R4
     - ``NUM_VCS`` = 3 gives 21-entry queues. The Gray code of a 0 to 41
       pointer changes several bits at the wrap, and a sample taken then
       decodes to 40.
     - high if chosen
     - Queue depth is the largest power of two within 64/``NUM_VCS``.
     - design assertion on the depth, every run at the chosen ``NUM_VCS``
   * - R5
     - Two 8-flit packets hold both east output VCs when withholding starts,
       and their tails stay in the neighbor. A device packet bound east
       finds no VC and ``freq_ack`` never rises.
     - high
     - Withholding by packet. A VC in mid-packet gets one credit at a time
       while its sender holds none, until its tail.
     - message model, ``test=freq_change``
   * - R6
     - ``rst_n`` alone while the west neighbor holds credits in mid-packet.
       It sends into a region in reset, and the rest of the cut packet
       lands on an idle VC after release.
     - high
     - A sender sends nothing while its receiver is in reset. After a
       read-side reset the write side drops the rest of an open packet and
       returns its credits.
     - message model, ``test=reset_region``, ``test=reset_neighbor``,
       ``test=reset_alone,reset=rst_n``
   * - R7
     - An idle device holds a full window when ``rst_n`` asserts. After
       release it is granted another window and overwrites queued flits.
     - high
     - The devices' link logic resets with ``rst_n``.
     - ``test=reset_region``, ``test=reset_alone,reset=rst_n``
   * - R8
     - A window of 20 at 4 VCs grants 20 credits into a 16-entry queue and
       overwrites entries 0 to 3 without an error.
     - medium
     - Windows saturate at the queue depth when loaded, and a write above
       it sets a sticky error.
     - ``test=registers``
   * - R9
     - Clock trees balanced at partition pins. A spine station launches
       into the inner buffer about 90 ps before its registers' clock, and
       raw pointers across a pair see 50 to 90 ps of skew.
     - high
     - One insertion-delay target for the four partition trees, the top's
       registers delayed to match, and sign-off in ``func`` and
       ``func_pair``.
     - crosspoint ``func`` and ``func_pair`` sign-off, flat timing across
       both levels (not run yet)
   * - R10
     - Write data straight from the port pins reaches the SRAM about 32 ps
       after the clock at FF, against a 58 to 63 ps hold requirement.
     - medium
     - SRAM write address, data and enable registered on the write clock,
       and SRAM clocks tapped early.
     - hold at the fast corner in the crosspoint run (not run yet)
   * - R11
     - SRAM pins lie on one side. On the outer and inner edges the pins face
       along the edge, and R90 turns the M4 supply stripes parallel to the
       M5 straps.
     - low
     - SRAMs placed R0 or MY only, each pair around a pin channel toward the
       middle.
     - floorplan check in CI
   * - S1
     - Regions A, B and C in one row, with A and C changing together and
       long packets queued for each other. Each withholds, packets stop in B
       with their tails in A and C, and neither acknowledges. Diagonal
       regions do the same through turning packets.
     - high
     - Only one region in the mesh changes at a time, from ``freq_req``
       rising to ``freq_ack`` falling.
     - three-region model (deadlock with two changing, none with one)
   * - S2
     - Two flit registers per VC against the SRAM read loop. A one-VC stream
       moves 2 flits in 3 cycles, or loses a flit when the head stalls.
     - high
     - Three slots per VC. A read is issued only while used slots plus
       reads in flight are below 3, from registered state.
     - pipeline model, ``test=workload``, credit stall in mid-stream in
       ``test=contention``
   * - S3
     - A neighbor reset alone after an even number of window loads. The
       load toggle shows no change and the write side keeps its reset
       window.
     - high
     - After either side leaves reset the read side sends its window again
       by four-phase handshake, and the write side returns no credit until
       loaded. After ``rst_n`` the controller loads the step on
       ``freq_target``.
     - message model, ``test=reset_neighbor`` after two frequency changes

2 Review of the Region Clock Plan
=================================

The region's clock distribution was redesigned (Physical Design Plan,
section 8), and the plan was read again by a reader who had only the
requirements and the plan. The findings are listed below with their state
at release 1.1 (runs xp-22 and region-25). A finding marked open has no
fix in the plan or the flow yet, and one marked in part has a fix only for
the part that its entry names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The routed insertion delays that the top balances against name no
       run, differ from run xp-16's, and ``clk_outer`` lies outside the
       partition target.
     - high
     - The crosspoint's write-clock trees are padded toward ``clk``
       (Physical Design Plan, section 8). The top is balanced at both
       corners to the mean register arrival beside the routed views of
       xp-22 (section 8.1, and Integration Notes, section 3.2).
     - ``check-clocks`` in the release 1.1 run (partition trees 285.0 to
       291.2 ps slow, 166.8 to 169.1 ps fast, inbound stations within
       6.2 ps)
   * - C2
     - No tolerance is stated for the top's arrival against the
       partitions', and the extracted taps of region-17 spread from -20.9 to
       +16.3 ps at the slow corner.
     - high
     - The Physical Design Plan, section 8.1 and the Integration Notes,
       section 3.2 state the 10 ps that ``check-clocks`` allows between the
       mean of the top's and the partitions' registers of each clock. The
       plan lists the taps of region-25, which spread from -7.8 to +14.8 ps
       at the slow corner and from -2.1 to +17.5 ps at the fast one. A
       single tap has no bound of its own beyond sign-off's port skew.
     - ``check-clocks`` on region-25 (``clk`` +0.3 ps slow, +5.4 ps fast),
       ``scripts/tap_spread.tcl`` on region-25, region-25 sign-off (port
       skew 14.6 ps)
   * - C3
     - No skew limit is set for port registers, and the partition's tree of
       ``clk`` has 71 to 86 ps of skew.
     - high
     - Open. The plan sets no limit of its own, so sign-off's port skew
       check (50 ps) is the only bound. The skew of ``clk`` comes from its
       40 clock gates (Physical Design Plan, section 8), 66.9 ps in xp-22.
     - xp-22 and region-25 sign-off (port register skew 43.5 and 14.6 ps)
   * - C4
     - The flat-timing margins come from region-13, built on the early
       views, and none exist for the new tree.
     - high
     - The margins of region-25 on xp-22 are in the Physical Design Plan,
       section 14.2, and every budget holds in every placement. The
       returned credits get 10 ps more hold margin in the region's repair
       (section 8.2), and the row buffers' synchronizers 10 ps more in the
       crosspoint's (section 8.3).
     - ``flat-timing`` in the release 1.1 run (every clock group, link
       stage and budget met at the slow, fast and typical corners; ``clk``
       hold +2.6 ps at the fast corner)
   * - C5
     - Hold repair on the device inputs comes out of their 70 ps top share,
       which already misses setup.
     - high
     - The device input is split 500/500 and may arrive 40 ps before the
       mean clock arrival (Physical Design Plan, sections 10 and 14.1). The
       top's share is 120 ps, and region-25 has no hold buffer on the
       device inputs (Pin and Bus Plan, section 5).
     - ``flat-timing`` in the release 1.1 run (device_rx margins at least
       34.5 ps setup, 20.0 ps hold)
   * - C6
     - The region's insertion delays and the offset between a sender's
       ``clk`` registers and a receiver's neighbor-clock stations are not
       published for the integrator.
     - high
     - The Integration Notes, section 3.2 list each clock's insertion delay
       and the delay from a region's ``clk`` pin to its neighbor's ``clk_X``
       pin (110.8 to 124.7 ps slow, 76.9 to 85.8 ps fast).
     - ``check-clocks`` on region-25 (``clk`` 541.0 ps slow, 331.8 ps fast)
   * - C7
     - Hold after extraction, the hold buffer budget and the derate without
       reconvergence credit are not stated.
     - medium
     - The Physical Design Plan, section 8.2 states the 10 ps repair
       margin, the 3,000-buffer budget with its reason, and the derate
       without reconvergence credit.
     - region-25 sign-off (hold +8.5 ps, extracted)
   * - C8
     - Nothing keeps the top's clock wires off M7 over the partitions, and
       horizontal band runs are estimated on M5, a vertical layer.
     - medium
     - Open. Clock nets still route on M4 to M7, and the flow estimates
       every clock wire on M5 because the trunks run on M4 and M5.
     - ``check-final-floorplan`` (layers only), passed on region-25
   * - C9
     - ``hclk`` has no tree, while the plan speaks of five clocks.
     - medium
     - The Physical Design Plan, section 8.1 states that ``hclk`` has no
       trunk and that the tree builder builds its whole tree, which clocks
       the 149 AHB-Lite registers at 81.8 ps slow and 47.6 ps fast in
       region-25 (Integration Notes, section 3.2).
     - ``check-clocks`` on region-25, region-25 sign-off ``clocks``
   * - C10
     - The register files' early clock is shown only at the fast corner, and
       no run showed the write-clock aim of 9 ps below ``clk``.
     - medium
     - The Physical Design Plan, section 8 lists the files' clock arrival
       and its lead on the registers of the same clock at both corners from
       xp-22. The files on ``clk`` lead by 33.5 to 41.7 ps at the slow
       corner and 24.7 to 30.7 ps at the fast one, and the files on the
       write clocks trail by 15.9 to 18.9 ps and 2.1 to 5.4 ps, so the
       files' write hold is held by hold cells (section 8.4). With the
       driving cell, as the flow balances them, the write-clock trees of
       xp-22 end within 6.2 ps of ``clk`` at the slow corner and 1.3 ps at
       the fast one, so the aim served.
     - ``check-clocks`` on xp-22 (register file lines),
       ``scripts/hold_buffers.tcl`` on xp-22, xp-22 sign-off (hold
       +4.7 ps, worst of every mode and corner)
   * - C11
     - The trunk table counts seven pin-run cells for eight ``clk`` pins,
       and the neighbor clocks' stage counts are missing.
     - low
     - The Physical Design Plan, section 8.1 lists the trunk of ``clk`` by
       level with region-25's cells: seven pin-run cells in four runs of
       two pins each, and 44 band-run cells in ten runs. A second table
       gives the neighbor clocks' cells by level.
     - region-25 final netlist, cells counted by instance name
   * - C12
     - Clock and repeater buffers stand in the row channels, which the
       architecture calls plain.
     - low
     - Open. The plan keeps clock and scan buffers in the channels because
       no buffer can stand over a partition (Physical Design Plan, sections
       8.1 and 13.1). The row links themselves cross the channel without a
       cell in region-25 (Pin and Bus Plan, section 5).
     - none
   * - C13
     - Several figures name no run (synthesis counts, grid table, chain
       lengths and others).
     - medium
     - The synthesis count of the Physical Design Plan, section 2 names runs
       xp-3 and xp-22, and the region chain table of section 13.1 run
       region-25. The region grid table of section 7.2 did not match the
       floorplan of region-25 and is regenerated on it by
       ``scripts/grid_drop.tcl``, with the bumps both at strap crossings and
       as pads (chosen grid 1.35% VDD and 1.68% VSS with pads).
     - xp-22 synthesis report, region-25 chain list,
       ``scripts/grid_drop.tcl`` on region-25's floorplan
