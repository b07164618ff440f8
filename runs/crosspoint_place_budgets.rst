.. ===========================================================================
.. crosspoint_place_budgets.rst  Port budget split of the crosspoint
.. ===========================================================================

Crosspoint placement: port budget split
=======================================

The first placement of the crosspoint RTL (run xp-1) gave every port 300 ps
inside the partition and 700 ps to the top, on the assumption that every
input is registered at the port. It missed by 232 ps at the slow corner::

    Startpoint: east_rx_valid (input port clocked by clk_east)
    Endpoint: g_buffer[3].u_buffer.u_read.g_vc[0].u_slots.front_route[0]
                          700.0  700.0 v input external delay
    ...           (12 cells: BUF INV OR3 NOR2 OA211 BUF NAND2 OAI21 AO21 BUF NAND3 BUF OAI22)
                         1178.7   data arrival time
                         -232.1   slack (VIOLATED)

The inputs are not registered first. On a same-clock buffer the flit goes
from the pins into its VC's slots through the bypass, with its route decoded
in the same cycle, and on every buffer the write side updates its pointers
from ``rx_valid`` and ``rx_vc``. Both need up to 480 ps inside. Register to
register, the worst path had 83 ps to spare, so only the ports failed
(total negative slack -913.8 ns, almost all of it on the 128 data bits of
each input).

The outputs do leave from registers and need at most 250 ps. The budgets were
split again as 450 ps outside and 550 ps inside on inputs, and 750 ps outside
and 250 ps inside on outputs. A pair link still closes (250 + channel + 550
+ 30 ps uncertainty) and the device input leaves the top 70 ps, as derived in
the Physical Design Plan, section 10.

===========  =======================  ===========  ===========
Run          Input / output outside   WNS slow     TNS slow
===========  =======================  ===========  ===========
xp-1         700 / 700 ps             -232.1 ps    -913.8 ns
xp-2         450 / 750 ps             +3.4 ps      0.0
xp-3         450 / 750 ps             +10.3 ps     0.0
===========  =======================  ===========  ===========

The device input's 70 ps at the top is tight. Shortening the two long input
cones in the RTL (the bypass route decode, and the write-side pointer
increment that takes ``rx_valid`` into a ripple of OR3 cells) would give it
room without changing any stage count. The modes func, func_pair and shift
were not timed one by one, and no tree or parasitics were involved.
