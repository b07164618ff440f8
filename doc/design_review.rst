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
requirements and the plan. The findings are listed below with their state.
A finding marked open has no fix in the plan or the flow yet.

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
     - The region is rebuilt on the routed views of run xp-17, and the
       crosspoint's trees are padded toward the tree of ``clk``. The
       crosspoint meets its target at both corners; the top's inbound
       stations are still 16 to 18 ps early at the slow corner (open).
     - ``check-clocks`` on runs xp-17 and region-18
   * - C2
     - No tolerance is stated for the top's arrival against the
       partitions', and the extracted taps of region-17 spread from -20.9 to
       +16.3 ps at the slow corner.
     - high
     - open
     - ``check-clocks`` (10 ps), sign-off port skew (50 ps)
   * - C3
     - No skew limit is set for port registers, and the partition's tree of
       ``clk`` has 71 to 86 ps of skew.
     - high
     - open; sign-off's port skew check applies at both levels
     - sign-off ``clocks``
   * - C4
     - The flat-timing margins come from region-13, built on the early
       views, and none exist for the new tree.
     - high
     - ``make flat-timing`` on runs xp-17 and region-18: every path meets
       at the slow corner, hold misses by 20.8 ps at the fast one (open)
     - ``flat-timing``
   * - C5
     - Hold repair on the device inputs comes out of their 70 ps top share,
       which already misses setup.
     - high
     - open
     - ``flat-timing`` budgets
   * - C6
     - The region's insertion delays and the offset between a sender's
       ``clk`` registers and a receiver's neighbor-clock stations are not
       published for the integrator.
     - high
     - open
     - integration notes
   * - C7
     - Hold after extraction, the hold buffer budget and the derate without
       reconvergence credit are not stated.
     - medium
     - open
     - sign-off ``slack``
   * - C8
     - Nothing keeps the top's clock wires off M7 over the partitions, and
       horizontal band runs are estimated on M5, a vertical layer.
     - medium
     - open
     - ``check-final-floorplan`` (layers only)
   * - C9
     - ``hclk`` has no tree, while the plan speaks of five clocks.
     - medium
     - open
     - sign-off ``clocks``
   * - C10
     - The register files' early clock is shown only at the fast corner, and
       no run showed the write-clock aim of 9 ps below ``clk``.
     - medium
     - The aim is met at the tree stage of run xp-17 (300.3 to 302.2 ps
       against 308.9 ps).
     - ``check-clocks`` on run xp-17
   * - C11
     - The trunk table counts seven pin-run cells for eight ``clk`` pins,
       and the neighbor clocks' stage counts are missing.
     - low
     - open
     - none
   * - C12
     - Clock and repeater buffers stand in the row channels, which the
       architecture calls plain.
     - low
     - open
     - none
   * - C13
     - Several figures name no run (synthesis counts, grid table, chain
       lengths and others).
     - medium
     - open
     - none
