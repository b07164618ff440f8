.. ===========================================================================
.. interface.rst  Ports, link rules and registers of both levels
.. ===========================================================================

=========================
FREEBOARD-RTR Interface
=========================

1 Region Ports
==============

The region (``router_region``) has twelve links, a frequency-change
handshake, an AHB-Lite slave port, two straps and scan ports. Every port is
sampled or launched on the rising edge of the clock given for it.

1.1 Clocks and resets
---------------------

The clock and reset ports are listed below. Each reset is asserted
asynchronously and released inside the region through a two-flop
synchronizer.

=================  =========  =====  ==============================================
Name               Direction  Width  Meaning
=================  =========  =====  ==============================================
``clk``            in         1      region clock, 1000, 667, 500 or 250 MHz
``clk_north``      in         1      clock of the north neighbor region
``clk_south``      in         1      clock of the south neighbor region
``clk_east``       in         1      clock of the east neighbor region
``clk_west``       in         1      clock of the west neighbor region
``hclk``           in         1      fabric clock, 500 MHz
``rst_n``          in         1      region reset, active low
``north_rst_n``    in         1      reset of the north neighbor region, active low
``south_rst_n``    in         1      reset of the south neighbor region, active low
``east_rst_n``     in         1      reset of the east neighbor region, active low
``west_rst_n``     in         1      reset of the west neighbor region, active low
``hresetn``        in         1      AHB-Lite reset, active low
=================  =========  =====  ==============================================

1.2 Links
---------

The twelve links are named by prefix, and their placement and clocks are
listed below. The rx fields and ``PREFIX_rx_credit`` run on the rx clock, and
the tx fields and ``PREFIX_tx_credit`` run on ``clk``.

=============  ====  ========================  =============  ==================
Prefix         Edge  Crosspoint port           rx clock       Receiver's reset
=============  ====  ========================  =============  ==================
``nw_north``   N     ``u_xp_nw`` outer         ``clk_north``  ``north_rst_n``
``ne_north``   N     ``u_xp_ne`` outer         ``clk_north``  ``north_rst_n``
``sw_south``   S     ``u_xp_sw`` outer         ``clk_south``  ``south_rst_n``
``se_south``   S     ``u_xp_se`` outer         ``clk_south``  ``south_rst_n``
``nw_west``    W     ``u_xp_nw`` west          ``clk_west``   ``west_rst_n``
``sw_west``    W     ``u_xp_sw`` west          ``clk_west``   ``west_rst_n``
``ne_east``    E     ``u_xp_ne`` east          ``clk_east``   ``east_rst_n``
``se_east``    E     ``u_xp_se`` east          ``clk_east``   ``east_rst_n``
``nw_device``  N     ``u_xp_nw`` device        ``clk``        ``rst_n``
``ne_device``  N     ``u_xp_ne`` device        ``clk``        ``rst_n``
``sw_device``  S     ``u_xp_sw`` device        ``clk``        ``rst_n``
``se_device``  S     ``u_xp_se`` device        ``clk``        ``rst_n``
=============  ====  ========================  =============  ==================

The receiver's reset is the reset of the logic that takes the region's tx
flits. For a device it is ``rst_n``, because the devices' link logic resets
with the region. The fields of each link are given below.

========================  =========  =====  ========  ==================================================
Name                      Direction  Width  Clock     Meaning
========================  =========  =====  ========  ==================================================
``PREFIX_rx_valid``       in         1      rx clock  a flit is on the link
``PREFIX_rx_vc``          in         2      rx clock  VC of the flit
``PREFIX_rx_head``        in         1      rx clock  first flit of a packet
``PREFIX_rx_tail``        in         1      rx clock  last flit of a packet
``PREFIX_rx_data``        in         128    rx clock  payload, destination x in [2:0] and y in [5:3]
                                                      of a head flit
``PREFIX_rx_credit``      out        4      rx clock  one pulse returns one credit of that VC
``PREFIX_tx_valid``       out        1      ``clk``   a flit is on the link
``PREFIX_tx_vc``          out        2      ``clk``   VC of the flit at the receiver
``PREFIX_tx_head``        out        1      ``clk``   first flit of a packet
``PREFIX_tx_tail``        out        1      ``clk``   last flit of a packet
``PREFIX_tx_data``        out        128    ``clk``   payload
``PREFIX_tx_credit``      in         4      ``clk``   one pulse returns one credit of that VC
========================  =========  =====  ========  ==================================================

1.3 Frequency change, straps and scan
-------------------------------------

The remaining non-bus ports are listed below.

===================  =========  =====  ========  ===================================================
Name                 Direction  Width  Clock     Meaning
===================  =========  =====  ========  ===================================================
``freq_req``         in         1      ``clk``   a frequency change is requested
``freq_target``      in         2      ``clk``   step code (0 = 1000, 1 = 667, 2 = 500, 3 = 250 MHz)
``freq_ack``         out        1      ``clk``   the region is drained for the change
``region_x``         in         2      static    region column in the mesh, 0 to 3
``region_y``         in         2      static    region row in the mesh, 0 to 3
``scan_en``          in         1      test      scan shift enable
``scan_mode``        in         1      static    test mode, also the test enable of clock gates
``scan_in``          in         38     chain's   scan chain inputs, each on its chain's clock
``scan_out``         out        38     chain's   scan chain outputs, each on its chain's clock
===================  =========  =====  ========  ===================================================

The scan chains are assigned to clocks as follows. Chains 0 to 31 are the
crosspoints' chains, 8 each, in the order ``u_xp_nw``, ``u_xp_ne``,
``u_xp_sw``, ``u_xp_se``. Chains 32 to 37 hold the top's own flops on
``clk``, ``clk_north``, ``clk_south``, ``clk_east``, ``clk_west`` and
``hclk``. The RTL drives ``scan_out`` low, and the chains are stitched after
synthesis.

1.4 AHB-Lite port
-----------------

The AHB-Lite slave port is listed below. Its registers are given in
section 5.

===============  =========  =====  ========  ==============================================
Name             Direction  Width  Clock     Meaning
===============  =========  =====  ========  ==============================================
``hsel``         in         1      ``hclk``  slave selected
``haddr``        in         32     ``hclk``  address, bits [11:2] decoded
``htrans``       in         2      ``hclk``  NONSEQ and SEQ start a transfer
``hwrite``       in         1      ``hclk``  write
``hsize``        in         3      ``hclk``  must be word (3'b010)
``hburst``       in         3      ``hclk``  ignored
``hprot``        in         4      ``hclk``  ignored
``hwdata``       in         32     ``hclk``  write data
``hready``       in         1      ``hclk``  previous transfer complete
``hreadyout``    out        1      ``hclk``  transfer complete
``hrdata``       out        32     ``hclk``  read data
``hresp``        out        1      ``hclk``  ERROR response
===============  =========  =====  ========  ==============================================

1.5 Port budgets
----------------

The input and output delays that the region is built to are given below,
relative to the port's clock. They are the specification's limits.

=====================================================================  ===========  ============
Ports                                                                  Input delay  Output delay
=====================================================================  ===========  ============
mesh links (``*_north_*``, ``*_south_*``, ``*_west_*``, ``*_east_*``)  450 ps       450 ps
device ports (``*_device_*``)                                          350 ps       350 ps
``freq_req``, ``freq_target``, ``freq_ack``                            550 ps       550 ps
AHB-Lite                                                               1.0 ns       1.0 ns
=====================================================================  ===========  ============

2 Crosspoint Ports
==================

The crosspoint (``crosspoint``) has five links, indexed outer 0, inner 1,
west 2, east 3 and device 4. Outer faces the region's edge and inner faces
the spine. Its clocks and resets are listed below. The resets are raw, and
the crosspoint synchronizes each into every domain that uses it.

================  =========  =====  ====================================================
Name              Direction  Width  Meaning
================  =========  =====  ====================================================
``clk``           in         1      region clock
``clk_outer``     in         1      write clock of the outer buffer
``clk_west``      in         1      write clock of the west buffer (``clk`` in a pair)
``clk_east``      in         1      write clock of the east buffer (``clk`` in a pair)
``rst_n``         in         1      region reset
``outer_rst_n``   in         1      reset of the region beyond the outer link
``west_rst_n``    in         1      reset beyond the west link (``rst_n`` in a pair)
``east_rst_n``    in         1      reset beyond the east link (``rst_n`` in a pair)
================  =========  =====  ====================================================

Each link P (``outer``, ``inner``, ``west``, ``east``, ``device``) has the
fields of section 1.2 with the prefix P. The tx fields and ``P_tx_credit``
run on ``clk``. The rx fields and ``P_rx_credit`` run on the write clock of
that buffer, which is ``clk_outer`` for outer, ``clk_west`` or ``clk_east``
for the row ports, and ``clk`` for inner and device. The straps, controller
and scan ports are listed below.

==========================  =========  =====  ========  ==================================================
Name                        Direction  Width  Clock     Meaning
==========================  =========  =====  ========  ==================================================
``strap_column``            in         1      static    column in the region, 0 west
``strap_row``               in         1      static    row in the region, 0 north
``strap_region_x``          in         2      static    region column in the mesh
``strap_region_y``          in         2      static    region row in the mesh
``strap_west_pair``         in         1      static    west port faces the other crosspoint of the pair
``strap_east_pair``         in         1      static    east port faces the other crosspoint of the pair
``ctrl_withhold``           in         1      ``clk``   withhold credits on boundary and device inputs
``ctrl_load``               in         1      ``clk``   one-cycle pulse, load the windows
``ctrl_window_boundary``    in         6      ``clk``   boundary window, held from one load to the next
``ctrl_window_internal``    in         6      ``clk``   internal window, held likewise
``ctrl_window_device``      in         6      ``clk``   device window, held likewise
``ctrl_drained``            out        1      ``clk``   every withheld VC closed and the partition empty
``ctrl_error_credit``       out        1      ``clk``   one-cycle pulse, flit without a credit
``ctrl_error_closed``       out        1      ``clk``   one-cycle pulse, body flit on a closed VC
``scan_en``                 in         1      test      scan shift enable
``scan_mode``               in         1      static    test mode, test enable of clock gates
``scan_in``                 in         8      chain's   chains 0 to 4 on ``clk``, 5 ``clk_outer``,
                                                        6 ``clk_west``, 7 ``clk_east``
``scan_out``                out        8      chain's   chain outputs
==========================  =========  =====  ========  ==================================================

The crosspoint registers every ``ctrl_`` input once before use and drives
every ``ctrl_`` output from a register. In a pair the top ties the facing
row port's clock to ``clk``, its reset to ``rst_n`` and its pair strap to 1.

3 Link Rules
============

3.1 Timing
----------

All fields of one link direction, flits and the credits returned for them,
are launched and sampled on the sender's clock. The ``vc``, ``head``,
``tail`` and ``data`` fields are read only while ``valid`` is high. A credit
line high for one cycle returns one credit, pulses in consecutive cycles
return one credit each, and several VCs may return a credit in one cycle.

3.2 Credits
-----------

A sender may drive a flit of VC v only while it holds a credit of v, that is
while the credit pulses of v sampled at earlier edges outnumber the flits of
v that it has sent. A pulse sampled at one edge may pay for a flit sampled at
any later edge. After its reset a sender holds no credit. The receiving port
then returns credits at up to one per cycle per VC, until the credits held by
the sender plus the flits it stores reach the VC's window.

The region's own tx side follows the same rule. Its output credit counters
start at 0 after ``rst_n``, and it sends nothing until the receiver returns
credits. A receiver may give the region's tx side at most 63 credits per VC.

3.3 Packets and errors
----------------------

A packet is a head flit, any number of body flits and a tail, all on one VC
and not interleaved with another packet on that VC. The region keeps the
order of flits within a packet. A crosspoint also keeps the order of the
packets of one input VC that leave by one output, but successive packets can
be given different output VCs there and pass each other at the next
crosspoint, so the region as a whole keeps no order between packets. A flit on a VC with no credit, or with a VC at or above
``NUM_VCS``, is dropped and sets ERROR[0]. A body flit on a VC closed by
withholding sets ERROR[1] and is stored as usual if a credit allows.

3.4 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. While a
link's receiver is in reset, its credit lines are low and the sender sends
nothing and keeps its credits. A flit that arrives within the synchronizer's
window around a reset is not stored and counts as a spent credit. The
windows at the region's ports are given below.

==========================================================  ==========================================
Event                                                       Window
==========================================================  ==========================================
region sends after a neighbor reset asserts                 at most 8 ``clk`` edges
credits leave an rx port after ``rst_n`` asserts            at most 4 edges of the sender clock
a device's credit pulses count after ``rst_n`` is released  from the third ``clk`` edge (a device must
                                                            return none sampled earlier)
==========================================================  ==========================================

While the driving logic of a port is in reset, its ``valid`` and ``credit`` outputs are
low. The effect of each reset alone on traffic is given in the Router Region
Specification, section 8.3.

4 Frequency-Change Handshake
============================

The handshake is four-phase on ``clk``. The SoC raises ``freq_req`` with the
new step on ``freq_target`` and holds both. The region drains and raises
``freq_ack``. The SoC then switches ``clk`` to the new frequency without a
glitch and drops ``freq_req``, keeping ``freq_target`` at the new step. The
region loads the windows of that step and drops ``freq_ack``, which ends the
change.

The rules of the handshake are listed below.

- ``freq_target`` is held while ``freq_req`` is high and equals the step in
  force while ``freq_req`` is low.
- ``freq_ack`` rises only at a ``clk`` edge that samples ``freq_req`` high,
  and falls only after ``freq_req`` has fallen, in the cycle in which the
  windows are loaded.
- If ``freq_req`` falls before ``freq_ack`` rises, the request is withdrawn.
  ``freq_target`` returns to the step in force in the same cycle, ``clk``
  must not change, ``freq_ack`` stays low and the step in force is reloaded.
- ``freq_target`` is taken at the ``clk`` edge that samples ``freq_req``
  low, so a new request may follow as soon as ``freq_ack`` has fallen.
- Flits on credits granted before withholding can still be in the inbound
  edge stations when ``freq_ack`` rises. Every flit that a neighbor sent
  more than 6 of its own cycles plus 6 ``clk`` cycles before ``freq_ack``
  rose has been delivered by then.
- ``freq_ack`` is low while ``rst_n`` is asserted.
- Only one region in the whole mesh may be changing at a time, from
  ``freq_req`` rising to ``freq_ack`` falling.

5 Registers
===========

5.1 Bus behaviour
-----------------

The registers run on ``hclk`` and are reset by ``hresetn``, except STEP and
STATE, which follow the controller and are reset by ``rst_n``. A transfer
starts when ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ are seen in an
address phase. Transfers take zero wait states. A transfer with ``hsize``
other than word gets the two-cycle ERROR response (``hreadyout`` low and
``hresp`` high, then both high) and writes nothing. The offset is
``haddr[11:2]``, and the other address bits are ignored. Reads of unmapped
offsets return 0, and writes to read-only or unmapped offsets are ignored
with an OKAY response. ``hrdata`` is 0 outside the data phase of a read.

5.2 Register map
----------------

The registers are listed below. Unused bits read 0.

=========  ==============  ======  ===========  =================================================
Offset     Name            Access  Reset        Fields
=========  ==============  ======  ===========  =================================================
0x000      ID              RO      0x5254_02NN  [31:16] 0x5254, [15:8] revision 0x02,
                                                [7:0] NUM_VCS (0x5254_0202 at 2 VCs)
0x004      STEP            RO      0            [1:0] step of the windows last loaded
0x008      STATE           RO      0            [1:0] 0 RUN, 1 DRAIN, 2 ACK, 3 FETCH or LOAD
0x00C      LINK_RESET      RO      inputs       [0] ``north_rst_n``, [1] ``south_rst_n``,
                                                [2] ``east_rst_n``, [3] ``west_rst_n``,
                                                [4] ``rst_n`` asserted
0x010      ERROR           W1C     0            [0] flit without a credit, [1] body flit on a
                                                closed VC, [2] window written above QUEUE_DEPTH
0x040 to   WINDOW          RW      table below  [5:0] window of one step and class, at
0x078                                           0x040 + 0x10 * step + 0x4 * class
=========  ==============  ======  ===========  =================================================

STEP and STATE cross from ``clk`` continuously and follow the controller
with a lag of a few cycles of each clock, so a testbench polls them. They
read 0 while ``rst_n`` is asserted. A LINK_RESET read whose address phase is
sampled at the first ``hclk`` edge after a reset is asserted reads the bit
set. One sampled at the first or second edge after the release reads it set,
and one sampled from the third edge on reads 0. ERROR bits are sticky and
are set by an event in any of the 20 buffers or by a WINDOW write.

The WINDOW registers and their reset values at 2 VCs are given below. At 3
or 4 VCs a reset value above ``QUEUE_DEPTH`` is stored as ``QUEUE_DEPTH``.
Offsets 0x04C, 0x05C, 0x06C and 0x07C are unmapped.

=====  ========  =======================  =======================  =======================
Step   Clock     Boundary (class 0)       Internal (class 1)       Device (class 2)
=====  ========  =======================  =======================  =======================
0      1000 MHz  0x040, reset 18          0x044, reset 10          0x048, reset 10
1      667 MHz   0x050, reset 14          0x054, reset 10          0x058, reset 10
2      500 MHz   0x060, reset 11          0x064, reset 10          0x068, reset 10
3      250 MHz   0x070, reset 8           0x074, reset 10          0x078, reset 10
=====  ========  =======================  =======================  =======================

A WINDOW write whose whole ``hwdata`` value is above ``QUEUE_DEPTH`` stores
``QUEUE_DEPTH`` and sets ERROR[2]. A write whose whole ``hwdata`` value is 0
stores 1 and sets no ERROR bit, because the buffers load a window of at
least 1. Every WINDOW register therefore reads the window that the buffers
will load. A write changes only the table. The buffers take the new value at
the next load, which follows a frequency change or ``rst_n``.

6 Concurrent Requests
=====================

The outcome of every case in which requests can meet on one address or
resource is given below, with the testbench run that checks it. Runs are
named as in the Router Region Specification, section 9.1. A case whose run
reads "not tested" has no run that forces it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Run
   * - Two inputs request one output in one cycle
     - The output grants one input by round robin over port index, starting
       after the input granted last. The loser requests again in the next
       cycle.
     - ``test=contention``
   * - Two VCs of one input are ready in one cycle
     - The input offers one VC by round robin, starting after the VC granted
       last. The pointer moves only on a grant.
     - ``test=contention``
   * - Two VCs of one input become readable from the SRAM in one cycle
     - One is read in each cycle, by round robin starting after the VC read
       last. After ``rst_n`` the lowest VC is read first.
     - ``test=read_order``
   * - Two heads want one free output VC
     - Only one input wins an output in a cycle, so only one head allocates.
       It takes the next free output VC with a credit after the one
       allocated last. A head that finds no free VC with a credit does not
       request.
     - ``test=contention``
   * - A credit pulse and a flit of one VC in one cycle, at a sender
     - Both count and the counter is unchanged. The arriving credit cannot
       pay for a flit in the cycle in which it arrives.
     - ``test=contention``
   * - A flit arrives on a VC in the cycle in which the write side returns a
       credit of that VC
     - Both take effect. The sum rule sees the flit from the next cycle.
     - ``test=contention``
   * - A credit return and the withhold command in one cycle at a write side
     - Withholding wins. From the edge at which the synchronizer shows the
       command, no credit is registered for a closed VC. A credit registered
       before that edge is sent and counts as given.
     - ``test=freq_change``
   * - An AHB write to a WINDOW register while the controller fetches that
       step
     - The fetch takes either the old or the new value, never a mix of bits,
       and the order is free. A write whose data phase ends at the edge that
       launches the fetch is left for the next fetch.
     - ``test=concurrent``
   * - An AHB read while the controller updates STEP or STATE
     - The read returns the old or the new value, and the order is free.
     - ``test=freq_change``
   * - An AHB read directly after a write to the same register
     - The read returns the value stored by the write. For WINDOW that is
       ``QUEUE_DEPTH`` for a value above it and 1 for a written 0.
     - ``test=registers``, ``test=window_one,written=0``
   * - A W1C write to ERROR in the cycle in which a new event of the same
       bit arrives
     - The set wins and the bit stays 1. Other written bits are cleared.
     - ``test=registers``
   * - An AHB access in the first ``hclk`` cycle after a reset ends
     - After ``hresetn`` the transfer gets one wait state and completes. A
       LINK_RESET read follows the edge rule of section 5.2.
     - ``test=reset_registers``, each ``test=reset_alone`` run
   * - ``freq_req`` high while ``rst_n`` is asserted
     - Nothing happens until the region leaves reset and has loaded the
       windows of ``freq_target``. The controller then sees the request and
       drains the empty region.
     - ``test=reset_region``
   * - ``rst_n`` asserted during a change
     - ``freq_ack`` falls and the controller restarts with the reload. If
       ``freq_req`` is still high it drains and acknowledges again.
     - ``test=reset_region``
   * - ``hresetn`` asserted during a change, before its fetch
     - The change proceeds. The fetch takes the default table, which the
       registers hold in reset and keep until they are written.
     - ``test=concurrent`` (during the drain and while acknowledged)
   * - ``hresetn`` asserted while the fetch reads the table
     - The fetch takes the whole entry either as written or as its
       defaults, and the order is free.
     - not tested
   * - ``freq_req`` while a neighbor reset is asserted
     - The buffers whose write side is in reset count as closed and empty,
       and the drain proceeds. Flits bound for that neighbor hold the drain
       until it leaves reset.
     - ``test=reset_neighbor`` (with no flit bound for that neighbor)
   * - ``freq_req`` falls before ``freq_ack`` rises
     - The request is withdrawn as in section 4, and the windows of the step
       in force are reloaded. This includes a fall sampled at the edge that
       completes the drain.
     - ``test=freq_change``, ``test=random``
   * - ``freq_req`` rises again while the reload of a withdrawn request runs,
       or the reload after ``rst_n``
     - The controller finishes the fetch and the load and then drains for
       the new request. A request that has fallen again by then is
       withdrawn, and the step in force is reloaded with the table as it
       stands.
     - ``test=concurrent``, ``test=freq_change``
   * - A window load during traffic
     - Stored flits and credits already given stay valid. In the cycle in
       which the load reaches a write side, either window may be used, and
       from the next cycle the new one applies. A smaller window stops
       credits until the sum falls below it.
     - ``test=freq_change``
   * - A neighbor reset during a window handshake
     - A handshake cut by the reset either completes or is lost. After the
       reset ends, the read side sends its current window again, and the
       write side returns no credit until a window has loaded.
     - ``test=reset_neighbor``
   * - ``rst_n`` during a window handshake, in any of its phases
     - The read side's request falls with the reset, and a request that the
       write side has already seen is answered with the window it was raised
       for. After the reset the reload sends the window of ``freq_target``,
       which the write side ends with.
     - ``test=window_reset``
   * - A new load while a window handshake is still in progress
     - The newer window is sent when the current handshake completes, and the
       write side ends with the newer window.
     - ``test=concurrent``
   * - A neighbor returns a credit in the first ``clk`` cycle after its reset
       ends, while the outputs still see it in reset
     - The credit is counted, and the outputs use it once they see the
       release.
     - ``test=reset_alone,reset=north`` and its south, east and west runs
   * - A neighbor offers a flit in the first cycle of its clock after
       ``rst_n`` ends
     - The flit is stored and forwarded, because the write side sees the
       release before the flit passes the inbound station.
     - ``test=reset_alone,reset=rst_n``
   * - A device returns a credit in the first or second ``clk`` cycle after
       ``rst_n`` ends
     - The pulse is not counted, because device credits count only from the
       third ``clk`` edge after the release (section 3.4).
     - not tested
