24: the mended ingress operation queue and both levels rebuilt
==============================================================

The new phases of the testbench found that the partition's queue of ingress operations could
overflow. One-word frames of a dozing ONU each queue two operations, and the ready fell on the
registered depth (at most 2), which let four more words through. Those words can carry nine
operations, so with the queue-table port taken by a decrement the depth reached 9 of 8 entries,
and an operation was lost (``+test=op_race +seed=3``: frame serial 43 of ONU 20 sent ahead of
42 at cycle 4268, ``CELLS_FREE`` 252 at idle). This is an RTL change after freeze, made for a
failing test, and both levels were rebuilt from their RTL.

Two fixes were tried. Sixteen entries with the ready falling at a depth of 6 added 1,488
synthesized cells and would have put the partition at 57.1% against its 56% outline. The fix
kept gates the ready on the queue's next depth, at most 1. Three words are then in flight
behind that depth, which carry at most seven operations, and the eight entries hold them.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS at 1.2987 ns, FF for hold)
     - frozen
     - 16 entries
     - next-depth gate
   * - synthesized partition cells (flow's count)
     - 37,311
     - 38,792
     - 37,512
   * - partition cell area (um2)
     - 5,827.6
     - 6,066.9
     - 5,842.5
   * - partition setup, hold (ps)
     - +78.3, +20.3
     - +46.2, +20.6
     - +47.1, +20.0
   * - every bench run, op_race included
     - op_race fails
     - pass
     - pass

The partition's worst path is now ``bwm_ready`` into the grant filter's count, with a hold
buffer on the input and the count's adders, inside the port budget.

The top, rebuilt on the mended partition's views, stopped at its final check: the clock slew
read 64.5 ps at a leaf buffer's input, over the 60 ps that the flow holds the tree to at the slow
corner. The net was 109 um long from a BUFx8. A stronger buffer on every tree net over 60 um
(seven of them) brought the slew to 56.3 ps but set the partitions' clocks apart and left hold
at -13.0 ps on ``u_port2``'s ``dba_grant`` inputs; larger tree buffers throughout gave 110.6 ps;
a buffer on every clock net over 60 um left setup 50 ps short on the global routes. The flow now
gives BUFx12f to the drivers of the two tree nets over 100 um:

.. code-block:: text

   cts: clkbuf_4_1__f_clk to BUFx12f_ASAP7_75t_L for a net of 109.1 um
   cts: clkbuf_2_1_0__03318_ to BUFx12f_ASAP7_75t_L for a net of 102.2 um
   clk slew 52.6 ps at clkbuf_leaf_66_clk/A, worst of 3106 tree pins
   check_clock_balance: worst difference -10.3 ps, limit 20 ps; skew across the levels 57.8 ps

The top then reads +24.1 ps setup and +6.3 ps hold at the slow and fast corners, against +48.8
and +20.1 ps before. Both worst paths are port paths of the partitions: ``bwm_ready`` into
``u_port0`` and the ``fr3_data`` outputs for setup, and ``dba_grant`` into ``u_port1`` for hold,
which the top does not pad because its budget leaves it 5% of the period there.
