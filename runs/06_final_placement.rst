06: both levels placed on the RTL that passes its directed tests
================================================================

The partition RTL that passes its directed and random tests (37,107 cells) and the complete top
RTL were taken through the flow. Sign-off's own RTL check (``signoff run --only rtl`` on the
placed DEF) passed in 89 s on the placed partition of the revision just before this one. Run on a
layout that was older than the RTL, it had failed after 14 minutes with 2,728 registers whose next
states differed and 343 RTL registers without a partner, as it must.

.. code-block:: text

   psc_port  cells 37107, registers 5470; placed cells 40061, SLVT 701 (1.7%)
   psc_port  floorplan: cells 4653.9 um2, scan swap 398.8, growth 15%, macros 3882.4, core 188.35 x 92.88 um
   psc_port  die 192.67 x 97.20 um
   psc_top   cells 8291, registers 2186; placed cells 14046, SLVT 279 (2.0%)
   psc_top   floorplan: partitions 192.67 x 97.20 um, channels 8.208 um, core 795.31 x 149.04 um
   psc_top   die 799.63 x 153.36 um

.. list-table::
   :header-rows: 1

   * - level
     - period (ps)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - worst endpoints
   * - psc_port
     - 1298.7
     - +44.6
     - 0
     - +15.9
     - ``u_timer_scan.eng_row[31]``, ``[63]``
   * - psc_port
     - 1250
     - -4.1
     - -7.5
     - +15.9
     - ``u_timer_scan.eng_row[31]``, ``[63]``
   * - psc_top
     - 1298.7
     - +18.4
     - 0
     - +19.1
     - ``u_ploam_route.u_message_out.in_ready[1]``
   * - psc_top
     - 1250
     - -30.3
     - -107.5
     - +19.1
     - ``u_ploam_route.u_message_out.in_ready[1]``, ``[3]``; ``u_stats_pipe.g_bytes[1].count[11]``;
       ``u_port0/st_ready``

In the partition only two endpoints fail at 1250 ps, both on the path of run 05 from the timer
table's read port through the deadline compare and its carry chain to ``u_timer_scan.eng_row``.

At the top the worst path leaves ``u_port3`` at ``plo_valid`` (210 ps into the cycle, by the
partition's view), crosses the die to the PLOAM route near the strip's centre through four
buffers (434 ps), and then runs through the round-robin pick of ``port_merge`` to its registered
``in_ready``:

.. code-block:: text

    209.78  209.78 ^ u_port3/plo_valid (psc_port)
     98.99  434.53 ^ load_slew7218/Y (BUFx2_ASAP7_75t_R)
     58.97  888.48 v _11266_/Y (AO32x1_ASAP7_75t_R)
     17.39 1208.47 ^ _11285_/Y (INVx1_ASAP7_75t_R)
            -30.34   slack (VIOLATED)

The budgets give the top 30% of the period on a north path for a register of the strip and its
wire; the merge's arbitration sits behind the wire and takes the other half of the cycle. The same
holds for ``u_stats_pipe.u_log_merge`` and for the top's drive of ``st_ready`` into the
partitions. Registering the partitions' valid and data in the strip above each partition before
the merge, as the ingress demux does the other way, would bring these paths within the budget.
The statistics accumulator ``u_stats_pipe.g_bytes[1].count`` misses by 23.8 ps at 1250 ps.

Not checked: the clock tree, hold at the fast corner, routing. The partition's view holds ideal
clocks, so the top's figures move once both levels have their trees.
