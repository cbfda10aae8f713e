03: both levels placed
======================

The partition RTL after its size reduction (37,128 cells) was taken through the CI flow, and the
top was then laid out with the placed partition's abstract and slow timing view in all four
places: floorplan, scan swap, power grid with the M8 and M9 mesh, and placement with its chains
stitched through the top's segments into the partitions' chains.

.. code-block:: text

   psc_port  cells 37128, registers 5259, area 8354.9 (synthesis, macros included)
   psc_port  cells 37121: RVT 33927, LVT 1938, SLVT 1256 (3.4%)
   psc_port  floorplan: cells 4571.1 um2, scan swap 383.4, growth 15%, macros 3882.4, core 186.19 x 92.88 um
   psc_port  check_floorplan: utilization 52.7%, chains 657 657 658 657 657 658 657 658, pass
   psc_top   cells 8393, registers 2187, area 2894.5 (synthesis, the partitions as black boxes)
   psc_top   floorplan: partitions 190.51 x 97.20 um, channels 8.208 um, core 786.67 x 149.04 um
   psc_top   swapped 2180, first_stages 3, plain_flops 7

.. list-table::
   :header-rows: 1

   * - level
     - period (ps)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - worst register-to-register (ps)
   * - psc_port
     - 1298.7
     - -35.1
     - -207.3
     - +17.8
     - +69.9
   * - psc_port
     - 1250
     - -69.2
     - -525.1
     - +17.8
     - +20.1
   * - psc_top
     - 1298.7
     - +55.1
     - 0
     - +19.0
     - +70.0
   * - psc_top
     - 1250
     - +6.4
     - 0
     - +19.0
     - +21.3

As in run 02, every failing endpoint of the partition starts at ``rst_n`` and ends in the egress
slots (``u_egress_path.slot[*].entry[18]`` and ``[19]``). The worst register-to-register path at
1250 ps runs from ``u_hold_queue.slot[2].bank_id[1]`` through an adder and four levels of
AND-OR logic to ``u_hold_queue.chain_busy[1]``:

.. code-block:: text

    106.90  106.90 ^ u_hold_queue.slot[2].bank_id[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     42.14  280.24 v _39242_/CON (FAx1_ASAP7_75t_R)
    113.00 1018.51 ^ _66488_/Y (AND4x2_ASAP7_75t_R)
     51.66 1166.37 v _66500_/Y (OA211x2_ASAP7_75t_R)
             20.08   slack (MET)

At the top, the worst endpoint at both periods is the partition's ``rst_n`` pin, which the
partition's view asks for at 70% of the period, followed by the counter RAM's read-modify-write
(``u_counter_ram1.u_mem/rd_out`` to ``wd_in[63]``, +23.5 ps at 1250 ps, on a typical-only RAM
view and so an estimate).

The three first stages that the scan swap found are the synchronizers of the APB crossing
(``u_apb_cdc.u_ack_sync``, ``u_busy_sync``, ``u_request_sync``). The other four plain flops are
the two reset synchronizers, whose flops have asynchronous clears, for which ASAP7 has no scan
flop, so they are outside the chains.

Not checked: the clock tree and timing repair, hold at the fast corner, routing, and the top's
floorplan targets, which the floorplan check does not cover yet. The top's timing rests on a view
of the placed partition with ideal clocks.
