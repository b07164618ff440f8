.. ===========================================================================
.. signoff_first.rst  First whole sign-off runs of both levels
.. ===========================================================================

First Whole Sign-off Runs
=========================

The whole ``signoff run`` was made once at each level, on the routed
crosspoint of run xp-16 and on the routed region of run region-13, with
``--record``. The region was built against the crosspoint's early views and
timed here against its routed views. The verdict lines were::

    SIGNOFF FAIL crosspoint (not signed off): 20 passed; failed: gatesim, grid,
      routing, ir, lvs, slack, electrical; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record
    SIGNOFF FAIL region (not signed off): 21 passed; failed: gatesim, grid, ir,
      lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna,
      rebuilt, faults, record

The crosspoint's run took 18 minutes on seven cores, and the region's 29,
most of it the region's DRC windows (186 of 928) and mutants.

Misses
------

The main misses of each run are excerpted below. Every one of them has a
row in the sign-off pending list.

Crosspoint::

    setup/func/SS : -0.003936 ns, device_rx_vc[0] to g_buffer[4]...g_slot[1].stored[81]; 10 of 17373 endpoints
    setup/func_pair/SS : -0.016462 ns, east_rx_valid to g_buffer[3]...g_slot[2].stored[64]; 80 endpoints
    hold/func_pair/FF : -0.010758 ns, write_gray[6] to u_write_gray_sync.stage; 17 endpoints
    slew/func/FF : 39 pins over; worst _29690_/A2 0.3362 ns (at most 0.32)
    connected/VSS : 176 pins and shapes are cut off
    drop/VDD : 3.3093 % (at most 1), 23.2 mV at hold9757 (112.347, 118.53)
    shorts : inner_rx_data[102] to inner_tx_data[98], inner_rx_data[91] to inner_tx_data[101]

Region::

    setup/func/SS : -0.13902 ns, scan_in[3] to u_xp_nw/scan_in[3]; 34 of 8775 endpoints
    hold/func/FF : -0.099863 ns, u_xp_nw/outer_tx_data[71] to u_edge_out_nw_north.flit_out_data[71]; 803 endpoints
    port_skew/func/FF/clk : 0.074671 ns (at most 0.05); 405 of 1100 port registers over
    slew/func/SS : 66 pins over; worst u_edge_out_ne_north.flit_out_data[126]/SI 0.8932 ns
    drop/VDD : 5.155 % (at most 2), 36.1 mV at hold11716 (74.169, 9.45), fed at 42 bumps
    levels : no run of its own has judged this GDS

Gate-level simulation
---------------------

Both gate-level checks first failed in every run within 7 ns, on link
outputs that still held their power-up state before the first reset had
reached them (``ne_device: flit on VC 0 without a credit`` at 5.000 ns). The
link monitors and the ``freq_ack`` check now leave the first four edges
unjudged, as the specification's minimum reset pulse allows, and the
crosspoint's gate-level check was run again alone. Twenty of its 22 runs
pass; ``test=reset_neighbor`` fails on both netlists from every start::

    ERROR 1719.370 ns nw_north: credit on VC 1 while the sender is in reset

The RTL run of the same test passes. The cause was not analysed.

Passed
------

Among the passed checks are equivalence and the RTL comparison of the final
netlists, clock-domain crossings with the listed schemes, DRC with the
flow's deck at both levels, the region's routing, placement, the constraint
checks (sdc, constrained, exceptions), the crosspoint's clock tree check,
coverage (crosspoint 99.6% lines, 99.4% branches) and mutants (crosspoint
93.3% and 100%).
