Integration notes
=================

These notes are for the chip that places ``psc_top``. The 16-port OLT carries four of these
blocks.

Connections
-----------

Every interface is valid/ready and registered at the block's edge, except the grant
and egress paths of each port, which go straight to the partition's pins to keep the
grant latency within the bandwidth-map builder's budget of 6 cycles. The chip must
therefore register ``frP_``, ``dbaP_`` and ``bwmP_`` close to the south edge, within the
budgets of the constraints (40% of the core period on ``frP_`` and ``bwmP_``, 45% on
``dbaP_``).

``tm_`` is one bus for all four ports. A port whose hold buffer is full stops it for all
of them, which the block limits by bounding the cells held for sleeping ONUs (Interface,
Ingress and hold buffer). The traffic manager must honour ``tm_xoff`` messages, and must
expect an xon for every ONU after each core reset.

Resets
------

Assert ``rst_n`` for at least 64 ``clk`` cycles and 5 ``pclk`` cycles, and ``presetn`` for at
least 5 ``pclk`` cycles. Either may be asserted alone. After ``rst_n`` rises the block needs
up to 320 cycles for its initialization sweep; software can poll ``STATUS`` bit 0, and
APB accesses to core registers end with ``apb_pslverr`` until the sweep has ended.

Clocks
------

``clk`` must reach the block's clock pin at the north centre. ``pclk`` is asynchronous to
``clk``, and the block's constraints time the crossing with a maximum delay of one core
period, which the chip's own constraints must not tighten into a synchronous path.

In scan shift (mode ``shift``) both clock pins carry the 10 ns scan clock and ``scan_en`` is
high. Chains 0 to 7 run through the top and then the four partitions, and chain 8 holds
the APB domain.

Power
-----

The block's grid ends in an M8 and M9 mesh. The chip's bumps feed it on M9; the drop
budget inside the block is 3% per rail, of which 1% is spent in the partitions and 2% at
the top.

Views
-----

``make views`` writes the hand-off views of each level under ``build/views/``: GDS, LEF,
Liberty for each corner, the netlist, SPEF and the SDC of each mode. Each Liberty view is
written in a session of its own, from constraints without a driving cell on the ports.
