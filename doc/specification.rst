.. ===========================================================================
.. specification.rst  Router region specification
.. ===========================================================================

=========================================
FREEBOARD-RTR Router Region Specification
=========================================

1 Design
========

FREEBOARD-RTR is one region of the SoC's 8x8 mesh. It is a 2x2 group of
crosspoints on its own region clock, with the stations, registers and
controller that join them to the four neighboring regions, the four devices
and the fabric. The region clock runs at 1.0 GHz and is stepped to 667, 500
and 250 MHz in operation. On a frequency change the region drains, lets the
clock change outside the block, and reloads the credit windows of its input
buffers for the new round trip, so that no flit is lost or duplicated.

The design is built as two physical levels. The crosspoint partition is
hardened once and placed four times, and the region top places the
partitions, owns every bus between them and the region's edge, and holds the
region controller and the AHB-Lite registers. Floorplan, power grid, clock
trees and partition budgets are given in the Physical Design Plan.

1.1 Levels and sizes
--------------------

The levels, their instances and their sizes are listed below. The planned
cell counts come from the specification's targets. The synthesized counts come
from the flow's synthesis of runs xp-5 and region-3, listed in the run table.

============  ===================================  ==============  =================  ==========================
Level         Instances                            Planned cells   Synthesized cells  Macros
============  ===================================  ==============  =================  ==========================
crosspoint    ``u_xp_nw``, ``u_xp_ne`` (R0),       23,000 each     33,249 each        10 ``fakeregfile_64x64``
              ``u_xp_sw``, ``u_xp_se`` (MX)
region top    ``router_region``                    14,000 own      7,141 own          none of its own
region        top and four crosspoints             106,000         140,137            40
============  ===================================  ==============  =================  ==========================

The number of VCs per port (``NUM_VCS`` in ``router_pkg``) sets the size of
the crosspoint. It was chosen after the first synthesis, within 2 to 4, to
bring the crosspoint nearest 23,000 cells, and every unit works at 2, 3 and
4. The counts of that synthesis are given below. The flow's count is from
run xp-5, and the others are from a quick mapping of the same RTL with
Yosys and ABC at the slow corner, which leaves out the buffers and tie cells
of the flow's synthesis (26,332 of the flow's cells are neither).

==========  ===========================  =====================
NUM_VCS     Crosspoint cells             Source
==========  ===========================  =====================
2           33,249 (26,355 quick)        flow, run xp-5
3           32,145 quick                 quick mapping
4           40,201 quick                 quick mapping
==========  ===========================  =====================

``NUM_VCS`` is 2, the nearest to the plan and also the only value whose
queue depth (32) holds the boundary window of 18 that one VC needs to stream
at full rate. The crosspoint still comes out 1.45 times its planned size.
Most of it is flit storage that the pipeline needs: three 130-bit slots per
VC at five inputs, the SRAM write registers, the switch and output registers
and the head and tail arrays, 7,939 flops in all. No function was cut to
reach the planned size. The parameters that follow from ``NUM_VCS`` are given
below.

================  ===================  ===================================================
Parameter         Value (NUM_VCS = 2)  Rule
================  ===================  ===================================================
``NUM_VCS``       2                    2 to 4, chosen after the first synthesis
``FLIT_BITS``     128                  payload bits per flit
``QUEUE_DEPTH``   32                   largest power of two within 64/NUM_VCS (16 at 3, 4)
``POINTER_BITS``  6                    log2(QUEUE_DEPTH) + 1, the extra bit is the wrap
``SLOTS``         3                    flit registers per VC
``WINDOW_BITS``   6                    window values 0 to 63
================  ===================  ===================================================

Each port moves one flit per cycle, which is 128 Gb/s in each direction at
1.0 GHz.

2 Links and Flits
=================

2.1 Link fields
---------------

Every port is a link in each direction. The flits of a link and the credits
returned for them both run on the sender's clock, so the receiving buffer's
write side also returns the credits. The fields of one direction are listed
below.

==========  =====  ==============================================================
Field       Width  Meaning
==========  =====  ==============================================================
``valid``   1      a flit is on the link in this cycle
``vc``      2      VC of the flit at the receiver
``head``    1      first flit of a packet
``tail``    1      last flit of a packet (a one-flit packet has both set)
``data``    128    payload (a head flit holds destination x in [2:0], y in [5:3])
``credit``  4      opposite direction, one cycle high returns one credit of that VC
==========  =====  ==============================================================

A packet is a head flit, any number of body flits and a tail. The flits of a
packet use one VC and are not interleaved with another packet on that VC.
Credit lines of VCs at or above ``NUM_VCS`` are driven low, and a flit with such
a VC is dropped as a flit without a credit.

2.2 Coordinates and routing
---------------------------

Mesh coordinates grow east (x) and south (y), 0 to 7 in each. A crosspoint
sits at x = 2 * ``strap_region_x`` + ``strap_column`` and y = 2 *
``strap_region_y`` + ``strap_row``. Routing is dimension order, x first, as
given below.

=================================  ===============
Destination of the head flit       Output
=================================  ===============
dest_x < x                         west
dest_x > x                         east
dest_x = x, dest_y < y             north
dest_x = x, dest_y > y             south
dest_x = x, dest_y = y             device
=================================  ===============

North is the outer port in the top row (``strap_row`` = 0) and the inner port
in the bottom row. South is the inner port in the top row and the outer port
in the bottom row. The route of a head flit is decoded when it enters its VC's
slots and is kept with the flit.

3 Pipeline and Latency
======================

3.1 Crosspoint pipeline
-----------------------

The pipeline is counted in ``clk`` edges from E0, the edge at which a flit's
write becomes visible on the region clock. For a two-clock input (outer, and
west or east on the region's edge) the inbound edge station captures the flit
at W0 on the sender's clock, the buffer's write registers take it at W1, and
the SRAM write and the write pointer update happen at W2. E0 is then the
second ``clk`` edge strictly after W2, which is the output of the two-flop
synchronizer. A testbench computes E0 from the port timing in this way, with
W0 as the sender-clock edge that samples the flit at the region's rx port.

For a same-clock input (inner, device, and west or east within a pair) E0 is
the edge that captures the flit from the port straight into its VC's slots.
This bypass is taken when the VC has no flit in the SRAM, in the write
registers or in flight from the SRAM, and its used slots plus reads in flight
are below 3. Otherwise the flit goes through the write registers and the SRAM
and is read back like a two-clock flit, one cycle later.

The stages of both kinds of input are listed below.

====  ==========================================================  =====================================
Edge  Two-clock input                                             Same-clock input
====  ==========================================================  =====================================
W0    inbound edge station captures the flit (sender clock)
W1    write registers loaded (sender clock)
W2    SRAM written, write pointer advanced (sender clock)
E0    write pointer visible through the synchronizer              flit captured into its VC's slots
E1    SRAM captures the read address issued in the cycle before   switch register loaded
E2    flit, head and tail bits and route loaded into the slots    output register loaded
E3    switch register loaded
E4    output register loaded, drives ``P_tx_*``
====  ==========================================================  =====================================

A flit in its VC's head slot takes part in allocation in the cycle after it
is loaded. The switch register is loaded at the allocation edge, so the head
slot is free again at once.

3.2 Latency bounds
------------------

Straight-through latency without contention is counted from E0 at the
boundary crosspoint to the ``clk`` edge that launches the flit at the far
edge's tx port. The specification's limits are 8 cycles along a row and 9
along a column, and they hold for back-to-back packets too. The stages of
both paths are derived below.

====  ===================================================  ===================================================
Edge  Row (``nw_west`` to ``ne_east``)                     Column (``nw_north`` to ``sw_south``)
====  ===================================================  ===================================================
E0    ``u_xp_nw`` west buffer, pointer visible             ``u_xp_nw`` outer buffer, pointer visible
E1    SRAM read address captured                           SRAM read address captured
E2    west slots                                           outer slots
E3    switch register                                      switch register
E4    east output register                                 inner output register
E5    ``u_xp_ne`` west slots, across the plain channel     spine station
E6    switch register                                      ``u_xp_sw`` inner slots
E7    east output register                                 switch register
E8    outbound edge station, ``ne_east_tx_*``              outer output register
E9                                                         outbound edge station, ``sw_south_tx_*``
====  ===================================================  ===================================================

The second crosspoint takes the flit through the bypass because its VC holds
nothing else, even in the cycle in which that VC empties. No stage may be
added to either path, and both must hold at 1.0 GHz in flat timing.

4 Input Buffer
==============

4.1 SRAM layout
---------------

Each crosspoint has five input buffers (``input_buffer``). A buffer holds 64
flits in two ``fakeregfile_64x64`` macros behind the ``buffer_sram`` wrapper,
with the head and tail bits in a 64 x 2 flop array under the same addresses.
The layout is given below.

===================  =====================================================
Storage              Contents
===================  =====================================================
SRAM 0               ``data[63:0]`` of entries 0 to 63
SRAM 1               ``data[127:64]`` of entries 0 to 63
flop array           ``head`` and ``tail`` of entries 0 to 63
VC v queue           entries v * QUEUE_DEPTH to (v + 1) * QUEUE_DEPTH - 1
===================  =====================================================

Each VC owns a circular queue of ``QUEUE_DEPTH`` entries. At 3 VCs the
entries 48 to 63 are unused, because the depth must be a power of two for the
Gray-coded pointers to change one bit at a wrap.

4.2 Write side
--------------

The write side runs on the write clock, which is the sender's clock. The SRAM
write address, data and enable are registered on the write clock first, so
that no SRAM pin ends a port path. For each VC the write side keeps
``credits_held``, the credits given to the sender and not yet used, and
``stored``, the flits written and not yet read as seen through the read count.

4.3 Slots and read issue
------------------------

Each VC has 3 slot registers, the head slot and two behind it, which shift
forward when the head leaves. Each slot holds a flit with its head and tail
bits, and a head flit also holds its decoded output port. A read is issued
for VC v only when the VC has flits in the SRAM and its used slots plus reads
in flight are below 3. The rule is evaluated from registered state. One VC
per input is read in a cycle, in round-robin order among the eligible VCs.
The read pointer starts at VC 0 after ``rst_n`` and moves on every read. A
reset of the write side alone does not move it. When several VCs become
eligible in the first read cycle after ``rst_n``, the lowest is read first.

Three slots cover the read loop. A read passes E1 and E2 before its flit is
in the slots, so a single VC can stream one flit per cycle, and a head that
stalls on a credit still leaves room for every read in flight.

4.4 Clock crossings
-------------------

A two-clock buffer crosses the signals below. Every bit goes through a
``sync_bit`` two-flop synchronizer or through ``handshake_sync``.

==========================  ==============  =========================================
Signal                      Direction       Crossing
==========================  ==============  =========================================
write pointer, per VC       write to read   Gray code, two flops
read count, per VC          read to write   Gray code, two flops
window                      read to write   held data, four-phase handshake
withhold command            read to write   two flops
all VCs closed              write to read   two flops
reset of the other side     both            ``reset_sync`` level, two flops
==========================  ==============  =========================================

A same-clock buffer uses the raw pointers. The west and east buffers are
two-clock on the region's edge and same-clock within a pair, selected by
``strap_west_pair`` and ``strap_east_pair``, so one netlist serves both
placements.

4.5 Errors
----------

The write side reports two errors to ``clk`` as one-cycle pulses, and the
region collects them in the ERROR register. A flit on a VC whose
``credits_held`` is 0, or with a VC at or above ``NUM_VCS``, is dropped and
reported as a flit without a credit. A body flit on a closed VC is reported
and is stored as usual when a credit allows.

5 Allocation and Crossbar
=========================

Switch allocation is separable and takes one cycle. Each input picks one of
its VCs whose head slot is ready, and each output then picks one of the
inputs that request it. A head flit is ready when its output has a free
output VC with a credit, and a body flit is ready when its allocated output
VC has a credit. The winning head takes the next free output VC with a credit
in round-robin order, which folds VC allocation into the same cycle. The
arbiters are listed below. Each round-robin pointer starts at index 0 after
``rst_n`` and moves only on a grant.

===================  ======================  ==============================================
Arbiter              Chooses among           Pointer after a grant
===================  ======================  ==============================================
input, per input     ready VCs               the VC after the granted one
output, per output   requesting inputs       the input after the granted one (port index)
output VC            free VCs with a credit  the VC after the one allocated
===================  ======================  ==============================================

A grant moves the flit into the input's switch register, frees the head slot
and takes one credit from the output VC. A winning tail frees its output VC.
The credit-available and VC-free bits of each output VC are registered from
their next state, so the loop runs from flops through the allocator to
flops. The output register of each output loads from the one switch register
that holds a flit for it.

Output VC credit counters start at 0 after ``rst_n`` and count one up per
``P_tx_credit`` pulse. An output whose receiver is in reset makes no request
and keeps its credits and its VC state. For the outer, west and east outputs
this is the neighbor's reset synchronized to ``clk``. The inner and device
outputs have no separate receiver reset.

6 Credits and Windows
=====================

6.1 Credit rule
---------------

A sender keeps one credit counter per VC, adds one per credit pulse and takes
one per flit, and sends a flit only while it holds a credit of its VC. The
write side returns one credit a cycle on VC v while ``credits_held`` +
``stored`` is below the VC's window, and only after a window has been loaded
since its own last reset. The window therefore bounds the flits that a VC can
have in its queue, and it sets the rate of a single VC through the round
trip. Once a write side has returned the first credit after a window has
reached it, it returns one in every cycle until ``credits_held`` + ``stored``
reaches the window. A window reaches an empty sender as one unbroken run
of pulses from the cycle in which it reaches the write side.

The slots lie beyond the window, because a flit leaves the count of
``stored`` when it is read from the SRAM or takes the bypass. Behind a
stalled receiver each VC of every buffer on the path therefore fills to its
window plus 3 flits in its slots, and the path as a whole holds that amount
plus the receiver's window on every VC. A window loaded larger than its class
shows as more flits held.

6.2 Round trip
--------------

A window must cover the credit loop for a single VC to stream one flit per
cycle. The loop of a boundary link is counted below from the edge that
launches a credit at the write side to the edge that launches the next credit
for the same window entry. Each two-flop synchronizer is counted at its worst
phase, which is three cycles of its destination clock when the source edge
just misses a sampling edge.

========================================================  ===============  ======
Stage                                                     Clock            Cycles
========================================================  ===============  ======
write-side credit register to inbound station credit      sender           1
inbound station to the sender's outbound station          sender           1
outbound station to the sender's credit counter           sender           1
allocation to the sender's switch register                sender           1
switch register to output register                        sender           1
output register to the sender's outbound station          sender           1
outbound station to the inbound station (W0)              sender           1
W0 to write registers (W1)                                sender           1
W1 to SRAM write and write pointer (W2)                   sender           1
W2 to E0, write pointer synchronizer                      region           3
E0 to read issue captured at E1, read count advances      region           1
read count back through its synchronizer                  sender           3
read count plus window registered as the credit limit     sender           1
limit compared, credit register loaded                    sender           1
========================================================  ===============  ======

This gives a = 14 cycles of the sender's clock and b = 4 cycles of the region
clock. A VC can move no more than one flit per region cycle through the read
side, so the window at region frequency f with a sender at f_s (f_s >= f) is
W = ceil(a * f / f_s + b). The windows are derived for a sender at 1.0 GHz.

The internal links run on ``clk`` at both ends, so their loop does not depend
on the step. Within a pair there is no station, and the loop through the SRAM
is 8 cycles. A column link adds a spine station in each direction and gives
10. A device's loop is 5 region cycles plus the device's turnaround d, the
cycles from a credit pulse at its rx port to the flit that it pays for.

6.3 Windows by step and class
-----------------------------

The window table holds one value for each step and class. The derived
values below are also the reset defaults in ``router_pkg``.

========  ========  ========  ========  ======
Step      Clock     Boundary  Internal  Device
========  ========  ========  ========  ======
0         1000 MHz  18        10        10
1         667 MHz   14        10        10
2         500 MHz   11        10        10
3         250 MHz   8         10        10
========  ========  ========  ========  ======

The internal window equals the column loop. The device window of 10 covers a
device turnaround of up to 5 cycles. With the synchronizers at their best
phase the boundary loop is two cycles shorter on each side, and the windows
then hold one or two flits more than the rate needs.

The stepped boundary windows assume a neighbor at 1.0 GHz. A neighbor that
runs at the region's own step needs a + b = 18 credits for a single VC to
stream at full rate, and gets a proportionally lower rate with the stepped
value unless the table is rewritten.

6.4 Loading and saturation
--------------------------

A buffer's read side holds its window and takes the value of its class when
the controller pulses ``ctrl_load``. The value is saturated to 1 to
``QUEUE_DEPTH`` as it is loaded. The register table holds only values in
that range, because it stores a written 0 as 1 and a larger value or default
as ``QUEUE_DEPTH`` (Interface, section 5.2). At 2 VCs no default is clipped,
and at 3 or 4 VCs the boundary window of step 0 becomes 16. A two-clock
buffer passes the window to its write side by four-phase request
and acknowledge, and a same-clock buffer loads it directly.

When a window shrinks, the write side returns no credit until
``credits_held`` + ``stored`` falls below the new value, which recovers the
extra credits as the sender spends them. When it grows, the write side
returns the difference at one credit a cycle.

After a change a two-clock write side sees the end of withholding before the
new window, so it first returns credits up to its old window. A sender can
therefore get a larger new window in two runs, or keep the credits of a
larger old one until it spends them.

The classes are assigned as follows. Outer inputs, and west or east inputs
on the region's edge, are boundary. Inner inputs and pair inputs are
internal. Device inputs are device.

7 Frequency Change
==================

7.1 Controller states
---------------------

The region controller runs on ``clk``. Its commands reach the 20 buffers
through a register in the spine and one at each partition's inputs, and each
partition returns one registered drained bit. The states are listed below.

=======  =====  =================  ============  ==================================================
State    STATE  ``ctrl_withhold``  ``freq_ack``  Next state
=======  =====  =================  ============  ==================================================
RUN      0      0                  0             DRAIN when ``freq_req`` is high
DRAIN    1      1                  0             ACK when the region has been empty for 8 cycles,
                                                 FETCH when ``freq_req`` is low
ACK      2      1                  1             FETCH when ``freq_req`` is low
FETCH    3      held               held          LOAD when the windows of the step have arrived
LOAD     3      0                  0             DRAIN if ``freq_req`` was high during FETCH or
                                                 LOAD, else RUN, after one cycle
=======  =====  =================  ============  ==================================================

FETCH asks the AHB-Lite register block for the three class windows of the
step on ``freq_target`` through a handshake. LOAD pulses ``ctrl_load`` with
those windows, stops withholding and drops ``freq_ack`` in the same cycle.

7.2 Drain
---------

On ``freq_req`` the controller starts withholding on every boundary and
device input. Internal inputs are not withheld and drain on their own. A VC
with no open packet is closed and gets no credit. A VC in mid-packet gets
one credit at a time while its sender holds none, until its tail arrives, and
is then closed. A head that arrives on a closed VC, on credits granted before
withholding, opens it again, and the VC then gets one credit at a time until
its tail. Withholding by packet keeps open packets moving, so that a
packet that holds an output VC can always finish.

A partition reports drained when every withheld VC is closed and its
buffers, slots, switch registers and output registers hold no flit. The
controller raises ``freq_ack`` when every partition reports drained and every
outbound edge station and spine station is empty for 8 consecutive cycles.
The inbound edge stations run on the neighbor clocks and are left out,
because they can carry flits on credits granted before withholding began.
Those flits are stored after the acknowledge like any later arrival. The
status bits reach the controller through different numbers of registers, and
the 8-cycle rule keeps a flit that moves between a station and a partition
from being missed. A buffer whose write side is in reset stores nothing and
returns no credit, and it counts as closed and empty, so a neighbor held in
reset does not stop the drain through its own buffers. Flits bound for it
hold the drain until it leaves reset.

Flits that arrive after ``freq_ack`` on credits granted earlier are stored and
forwarded as usual, because the clock is switched without a glitch and the
region keeps running through the switch.

7.3 Reload and abort
--------------------

``freq_target`` is taken at the ``clk`` edge that samples ``freq_req`` low,
and must be stable from the rise of ``freq_req`` until then. The controller
then fetches the windows of that step, which is now the step in force, and
loads them. If
``freq_req`` falls before ``freq_ack`` has risen, the controller also goes to
FETCH and LOAD and never raises ``freq_ack``, and the step in force is
reloaded. This holds for a fall at the edge that completes the drain,
because ``freq_ack`` rises only at an edge that samples ``freq_req`` high.
Such a fall takes the controller through ACK for one cycle with
``freq_ack`` low. A
request that rises during FETCH or LOAD, the reload after ``rst_n``
included, is drained once LOAD has passed. If it has fallen by then, the
drain ends at once and the step in force is reloaded again with the table
as it stands. After ``rst_n`` the controller starts in FETCH and loads the
windows of the step on ``freq_target`` during the reset.

7.4 One region at a time
------------------------

Only one region in the whole mesh may be changing at a time, from its
``freq_req`` rising to its ``freq_ack`` falling. Two regions that change
together can deadlock even when they are not adjacent. Packets between them
stop in a third region with their tails still in the withholding regions, so
neither region can empty and neither acknowledges. The SoC enforces the rule,
as set out in the Integration Notes.

8 Clocks and Resets
===================

8.1 Clocks
----------

The clocks of the region are listed below with their SDC names, which are
also their ports.

==============================================================  ========================  ===================================================
Clock                                                           Frequency                 Reaches
==============================================================  ========================  ===================================================
``clk``                                                         1000, 667, 500, 250 MHz   all region logic, every read side, internal and
                                                                                          device write sides
``clk_north``, ``clk_south``, ``clk_east``, ``clk_west``        up to 1.0 GHz, async      that edge's inbound stations and the write sides
                                                                                          of the two buffers they feed
``hclk``                                                        500 MHz, async            AHB-Lite registers
==============================================================  ========================  ===================================================

Inside the crosspoint, ``clk_outer`` clocks the outer write side and
``clk_west`` and ``clk_east`` clock the row write sides. The inner and
device write sides use ``clk``. The region has the modes ``func`` and
``shift``. The crosspoint has ``func`` (both row ports on neighbor clocks),
``func_pair`` (both row ports on ``clk``) and ``shift``, which together time
every row port in both of its placements. In ``shift`` every clock runs at
100 MHz.

8.2 Resets
----------

Each domain has its own reset, active low. Each is asserted asynchronously
and released through a two-flop ``reset_sync`` in every domain that uses it.
Every other flop has a synchronous reset, because the ASAP7 scan flop has
none. The resets are listed below.

===================  ====================================================================
Reset                Domain
===================  ====================================================================
``rst_n``            region clock logic, and the link logic of the four devices
``north_rst_n``      north neighbor region, wired beside ``clk_north`` (likewise south,
                     east, west)
``hresetn``          AHB-Lite registers
===================  ====================================================================

While the receiving side of a link is in reset, the sender sends nothing and
keeps its credits. While either side of a two-clock buffer is in reset, its
credit lines are low and the other side holds its pointers at zero. A flit
that arrives within the synchronizer's window is not stored and counts as a
spent credit. No port therefore accepts a transfer while the logic behind it
is in reset.

Every reset must be asserted for at least four cycles of the slowest clock of
the domains that it reaches, with those clocks running. The pointer and
handshake synchronizers have no reset of their own and are flushed to the
held values while the reset lasts, so a side that leaves reset never reads a
pointer or an acknowledge from before it. The held data of a window
handshake has no reset, so a request that the write side sees just before a
read-side reset is answered with the window it was raised for.

8.3 Reset of one domain alone
-----------------------------

The effect of each reset asserted alone, in mid-traffic, is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - The region empties. Read sides, slots, stations on ``clk``, output
       credit counters and the controller are cleared, and the devices' link
       logic resets with them. The write sides on neighbor clocks keep their
       credits and hold their pointers at zero, and the neighbors send
       nothing and keep their credits.
     - The controller loads the windows of ``freq_target``. Each two-clock
       buffer sends its window to the write side again. A write side drops
       the rest of any packet that was open on a VC, returning its credits,
       until that VC's next head. A boundary write side sees the release
       through its synchronizer before a flit sent at the sender's first
       edge after it reaches the write side through the inbound station, so
       that flit is stored. It returns credits with the window it holds
       until the reloaded one arrives. A device or internal write side
       returns no credit until the first load, and its whole window in the
       cycles that follow.
   * - Neighbor reset (for example ``west_rst_n``)
     - That edge's inbound stations hold ``valid`` and ``credit`` at 0. The
       read sides of the two buffers discard their flits, and close each
       packet that they had started forwarding with one flit that has
       ``tail`` set, ``head`` clear and a zero payload, so every downstream
       VC is released. The two outputs toward the neighbor make no request
       and keep their credits and VC state.
     - The read sides send their current windows to the reset write sides,
       which return no credit until a window has been loaded. The outputs
       resume, and the neighbor's write side drops the rest of any packet
       that was cut. A credit that the neighbor returns from the first
       ``clk`` edge after the release is counted, although the outputs see
       the release two edges later.
   * - ``hresetn``
     - The registers return to their defaults. The region keeps running
       with the windows it holds, and a window fetch takes the default
       table.
     - STEP and STATE keep their values, because they are reset by
       ``rst_n``. ERROR reads 0.

Resending the window after either side leaves reset is needed because a
reset of one side alone can otherwise leave the write side with its reset
window, for example after an even number of earlier loads.

9 Verification Plan
===================

9.1 Testbench runs
------------------

The self-checking testbench drives all twelve links, the frequency handshake
and the AHB-Lite port of the region, with device models whose link logic
resets with ``rst_n``. It is written from this specification by someone other
than the RTL's author. Every delivered flit is checked against a reference
model for route, order within a packet, loss and duplication. In every run,
the AHB-Lite master checks that ``hrdata`` is 0 in each ``hclk`` cycle
outside the data phase of a read (Interface, section 5.1), from the first
edge at which ``hready`` is high. The runs are listed below.

=========================  ==================================================================
Run                        Contents
=========================  ==================================================================
``test=workload``          all twelve outputs busy with a conflict-free pattern at 1.0 GHz,
                           long packets on a single VC among them, activity for power
``test=row_latency``       uncontended row paths, single and back-to-back packets
``test=column_latency``    uncontended column paths, single and back-to-back packets
``test=contention``        several inputs for one output and one output VC, multi-flit
                           packets queued through the SRAM, a credit stall in mid-stream
``test=freq_change``       changes to every step, taken in mid-packet on every VC, and a
                           request withdrawn before ``freq_ack``. On an idle region, a
                           request withdrawn at each edge of the drain up to the one past
                           its end, and at 250 MHz a request of 1 to 3 cycles raised and
                           withdrawn at 10 offsets into the reload of a withdrawn request
                           and into the reload after ``rst_n``, after a WINDOW write that
                           the next load must take. ``freq_ack`` must rise only at an
                           edge that samples ``freq_req`` high
``test=reset_region``      ``rst_n`` alone in mid-traffic, a flit offered in the first cycle
                           after it ends
``test=reset_neighbor``    each neighbor reset alone in mid-packet, one of them after two
                           frequency changes, a flit in the first cycle after it ends
``test=reset_registers``   ``hresetn`` alone during traffic, an access in the first cycle
                           after it ends
``test=registers``         every register, an oversized window, a window written with 0,
                           W1C against a new error
``test=random``            random traffic, packet lengths and credit returns
``test=sequence``          after one bring-up, the read order after ``rst_n``, then at step 0
                           the device bypass and the row paths from ``nw_west`` and from
                           ``ne_east``, each stalled at the far edge, which must take
                           exactly the flits of section 6.1 (104 each), then each reset
                           alone, ``rst_n`` across the window handshake and the concurrent
                           requests, as in the extra runs below
=========================  ==================================================================

The design's bench holds twelve runs at most, so the runs below are listed
as an extra bench of the same testbench in both sign-off configurations.
Their names are those that the ``signoff`` command gives them. The coverage
and mutant checks of ``make test`` run them, but the bench check, the
gate-level runs and a release take only the design's own runs above.
``test=sequence`` therefore repeats their scenarios with the same checks,
and changes the neighbor clocks only while the region is quiet.

==================================  =========================================================
Run                                 Contents
==================================  =========================================================
``test=reset_alone,reset=rst_n``    ``rst_n`` alone in mid-traffic. Every neighbor that kept
                                    its credits offers a head at the first edge of its clock
                                    after the release, and LINK_RESET is read in the first
                                    ``hclk`` cycle. Device windows must return as unbroken runs
``test=reset_alone,reset=north``    the north reset alone in mid-traffic. Its receivers return
                                    credits from the first ``clk`` edge after the release, and
                                    LINK_RESET is read in the first ``hclk`` cycle (likewise
                                    ``south``, ``east`` and ``west``)
``test=window_reset``               ``rst_n`` asserted 0 to 28 cycles after a window load, so
                                    that it meets each phase of the window handshake of a
                                    boundary buffer, with the north neighbor at 2.9 ns
``test=read_order``                 two flits on VC 1 then VC 0 at each boundary input in the
                                    first cycles after ``rst_n`` at 250 MHz. Where both become
                                    readable at one edge, VC 0 must leave first
``test=concurrent``                 the concurrent requests of the Interface, section 6, that
                                    name this run
``test=device_latency``             one-flit packets from each device on every VC, one at a
                                    time on an idle region. Each takes the bypass, so its own
                                    device takes it 4 cycles after the edge that sent it, and
                                    a receiver behind the outbound edge station 5 cycles after
``test=window_one,written=0``       every WINDOW register written with 0 must read 1 with
                                    ERROR clear. ``rst_n`` loads the table at step 0 and a
                                    change loads each other step. After each load the
                                    senders must hold one credit a VC, and traffic must move.
                                    At steps 0 and 3 a stalled row path must take the flits
                                    of section 6.1 for windows of 1 (52 at 2 VCs)
``test=window_one,written=1``       the same with every register written with 1
==================================  =========================================================

Each of these runs fails on a patch in the tests folder that breaks what it
checks, applied to a copy of the RTL. The patches are a read arbiter that
leaves VC 0 at the first edge after ``rst_n``, a device window taken one
cycle late, a write side that drops flits just after its peer's reset, an
output that drops credits while it sees its receiver in reset, LINK_RESET
read from the raw resets, a window sent only when it changes, a load lost
while a handshake is busy, and VC 1 kept off the bypass. ``test=sequence``
fails on a pair west buffer that takes the boundary window, which no other
run sees.

Each reset is run alone in mid-traffic with an access in the first cycle after
it ends, in the runs below, and ``test=sequence`` repeats the five resets of
the extra bench with the same accesses. Every access is made at the first
edge of its clock after the release, which is earlier than a neighbor that
sees the reset through its own synchronizer could make it.

===============  =====================================  ========================================================
Reset            Run                                    Access in the first cycle after the reset
===============  =====================================  ========================================================
``rst_n``        ``test=reset_alone,reset=rst_n``       a head from each neighbor, a LINK_RESET read
``north_rst_n``  ``test=reset_alone,reset=north``       credits from the north receivers, a LINK_RESET read
``south_rst_n``  ``test=reset_alone,reset=south``       credits from the south receivers, a LINK_RESET read
``east_rst_n``   ``test=reset_alone,reset=east``        credits from the east receivers, a LINK_RESET read
``west_rst_n``   ``test=reset_alone,reset=west``        credits from the west receivers, a LINK_RESET read
``hresetn``      ``test=reset_registers``               a WINDOW write and its read back
===============  =====================================  ========================================================

Two accesses are not made. A neighbor's sender holds no credit after its own
reset, so it cannot offer a flit in its first cycle, and its first flit
follows the region's first credit. A device's link logic resets with
``rst_n``, so a device offers nothing in the first cycle either, and its side
of the check is the unbroken run of its first window.

9.2 Figures
-----------

The runs print the figures below, and the sign-off limits are the
specification's. The measured values come from ``make test`` on the RTL as
committed.

==================================  ==========
Figure                              Measured
==================================  ==========
``port_gbps``                       128
``row_latency_cycles``              8
``column_latency_cycles``           9
==================================  ==========

==================================  ==========================  ==========================
Line printed                        Run                         Limit
==================================  ==========================  ==========================
``FIGURE port_gbps N``              ``test=workload``           at least 128 (lowest port)
``FIGURE row_latency_cycles N``     ``test=row_latency``        at most 8
``FIGURE column_latency_cycles N``  ``test=column_latency``     at most 9
==================================  ==========================  ==========================

9.3 Models
----------

The credit, drain, window and reset protocol is checked by three Murphi
models at the smallest size at which requests collide. ``make model`` runs
them with rumur outside CI and passes only when each run gives its expected
verdict. The figures below are from one run of ``make model`` (four
threads, 1 minute 39 seconds in all).

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 10 10

   * - Model
     - Checks
     - Size
     - States
     - Time
   * - link messages
     - Credits held match the sender, and credits held plus stored never
       exceed the queue depth. No flit is lost or duplicated, and packets
       stay whole apart from the closing tail and the dropped rest of a cut
       packet. A message that a state does not expect is an error. Every
       drain reaches ``freq_ack``, including one with packets open on every
       VC, and traffic moves after every reload.
     - 2 VCs, queue depth 2, two-flit packets, windows 1 and 2, each reset
       alone in mid-packet and during a handshake
     - 1.32 M and 1.45 M
     - 12 s and 11 s
   * - read pipeline
     - No flit is lost or reordered and no slot is overwritten. A VC
       streams one flit per cycle while credits allow. Every VC drains.
     - 2 VCs, queue depth 2, 3 slots per VC, 2 output credits per VC
     - 2.34 M and 0.71 M
     - 31 s and 33 s
   * - three regions
     - With one change at a time every drain reaches ``freq_ack``. Two
       changes at once in non-adjacent regions deadlock, as expected.
     - buffers of one packet
     - 152 and 141
     - under 1 s

The models leave out the credit and flit stations, one-flit packets and
packet numbers, VC allocation, the early fall of ``freq_req``, the 8-cycle
empty count before ``freq_ack``, and resets shorter than the minimum in
section 8.2. The message model represents that minimum by clearing the
synchronized copies while either side is in reset, and the first model run
without it found stale pointers and a stale acknowledge after a reset of one
side alone. Those counterexamples and the others found while the models were
written are listed in the model folder and became testbench cases.

9.4 Other checks
----------------

The ``signoff`` command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in every mode and
corner, and the physical checks. The project's own scripts cover a scan
shift simulation through every chain of both levels, a short four-state
simulation in Icarus in which no control output is unknown after reset,
flat timing across both levels with the partition budgets in all four
placements, the clock trees' insertion delay against their targets, and the
floorplan targets that the command does not measure. Each of them fails on
a bad input kept in the tests folder. Their figures are in the runs folder.

9.5 Surviving mutants
---------------------

The ``mutants`` check draws the same mutants in every run of ``make test``.
The runs of section 9.1 catch all of them but those listed below, each of
which stays for the reason given. The design's own runs, which alone count
at a release, catch every mutant that the extra runs catch.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Level
     - Mutant
     - Reason
   * - crosspoint
     - ``reset_sync``: the second flop of the west reset's ``clk``
       synchronizer has no asynchronous reset
     - Not equivalent. The read side and the west outputs see the west
       reset one ``clk`` edge later, which the 8-edge window of the
       Interface, section 3.4, allows.
   * - crosspoint
     - ``buffer_sram``: write clock of the device buffer's low SRAM inverted
     - Equivalent. The SRAM writes half a cycle early, at the falling edge
       after its write registers load. A read of that entry is issued only
       after the write pointer shows it, one rising edge later, and an entry
       is written again only after its credit has come back, so every read
       returns the same word.
   * - region
     - ``handshake_sync``: the write side's acknowledge not reset by the
       neighbor's reset (``u_xp_se`` east buffer)
     - Not equivalent. During the reset the write side answers a pending
       window request without loading it, and the read side's resend after
       the release loads the window a few cycles later than the pending
       request would have. Both outcomes are those that the Interface,
       section 6, allows for a handshake cut by a neighbor reset, and no
       bound fixes the time of the first credit after that reset.
   * - region
     - ``round_robin_arbiter``: bit 1 of ``masked_below`` of the ``u_xp_sw``
       outer output arbiter stuck at 0
     - Equivalent for all traffic that follows the routing rules. It
       changes a grant only when inputs 0 and 1 request output 0 in the
       first allocation after ``rst_n``. For ``u_xp_sw`` that needs a flit
       from the south neighbor routed back south, which dimension-order
       routing never sends.
   * - region
     - ``handshake_sync``: ``dest_data`` of the fetch request crossing loaded
       in every cycle but that of the arrival
     - Equivalent. The requested step is read only at the edge at which the
       answer crossing captures the table entry. That edge follows the
       arrival while the controller still holds the step, because a new
       fetch starts only after the answer has returned or after ``rst_n``,
       which clears both sides.

10 Status
=========

The sign-off status of each release, with the runs that its figures come
from, is kept in the README and the sign-off pending list.

11 Changes in Release 1.2
=========================

Release 1.2 is a new layout of the region top. The AHB-Lite register block
and the region controller change, and the crosspoint is the same netlist as
before. The changes are listed below.

====================================  ==============================  ==============================
Item                                  Release 1.1                     Release 1.2
====================================  ==============================  ==============================
WINDOW written with ``hwdata`` = 0    stores and reads 0, loads 1     stores, reads and loads 1
ID[15:8], revision                    0x01                            0x02
ID at 2 VCs                           0x5254_0102                     0x5254_0202
``freq_req`` falling at the edge      ``freq_ack`` rises for about    ``freq_ack`` stays low, the
that completes the drain              10 cycles, then the step in     step in force is reloaded
                                      force is reloaded
``freq_req`` raised and withdrawn     not seen, no reload follows     a reload follows with the
during a reload                                                       table as it stands
====================================  ==============================  ==============================

A WINDOW write of 0 sets no ERROR bit in either release. Oversized writes,
reset values, every other register and every port behave as in release
1.1.

The register changes are checked by ``test=registers``, which reads ID and a
window written with 0, and by the two ``test=window_one`` runs of section
9.1, and the controller changes by ``test=freq_change``. The region's
sign-off configuration plants each change undone as a fault, and
``test=registers`` or ``test=freq_change`` must fail on it. It also
plants ``hrdata`` of all ones outside the data phase of a read, on which
``test=registers``, like every run, must fail through the master's check of
section 9.1.
