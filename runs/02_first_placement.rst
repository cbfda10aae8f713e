02: placed partition and synthesized top
========================================

The partition RTL with its priority encoders rebuilt as first-one trees (``rtl/port/first_one.v``)
was taken through the whole flow of CI: synthesis, floorplan, scan swap, power grid, timing-driven
placement with the chains stitched by location, the stage's checks, the equivalence check and the
floorplan check. The top was synthesized with the partition as a black box.

.. code-block:: text

   cells 45008, registers 5809, area 9182.346 (synthesis, macros included)
   cells 45001: RVT 30964 (68.8%), LVT 5010 (11.1%), SLVT 9027 (20.1%)
   floorplan: cells 5398.5 um2, scan swap 423.5, growth 15%, macros 3882.4, core 196.56 x 97.20 um
   swapped 5809, first_stages 0, plain_flops 0
   check_floorplan: utilization 52.6%, channels 7.04 7.04 7.04 7.04 um, pins 324 north, 211 south
   check_floorplan: chains 726 726 726 726 726 726 726 727
   equivalence of the placed netlist with the RTL: proved, with scan_en held low

.. list-table::
   :header-rows: 1

   * - period (ps)
     - WNS (ps)
     - TNS (ps)
     - worst register-to-register path
   * - 1298.7
     - -8.4
     - -33.3
     - ``u_timer_scan.cand_onu`` to ``u_grant_filter.look_pass``, +53.1
   * - 1250
     - -42.5
     - -290.1
     - ``u_timer_scan.cand_onu`` to ``u_grant_filter.look_pass``, +4.4

Every failing endpoint at both periods starts at ``rst_n``. The partition's reset arrives at 30%
of the period from the top's strip and reaches all 5,809 synchronous resets through the buffer
tree that placement builds, then through the data logic of ``u_egress_path.fifo`` to its D pins:

.. code-block:: text

   389.61  389.61 ^ input external delay
    45.98  457.01 ^ input5290/Y (BUFx3_ASAP7_75t_SL)
   155.36  969.00 ^ _45780_/Y (AO32x1_ASAP7_75t_R)
   191.59 1160.59 ^ _45781_/Y (AO221x2_ASAP7_75t_R)
                   -8.42   slack (VIOLATED)

The slews of 180 to 300 ps on that path show cells that timing repair, which runs after the
clock tree, will size up. The register-to-register paths that close the state-update cycle
(``cand_onu`` to ``look_pass``, ``due_now`` to ``u_ingress_path.frame_open``) have 4 to 5 ps at
1250 ps before any repair, so they set the ECO's margin.

Proposed fix: register ``rst_n`` once at the partition's north edge, so that the reset tree starts
at a register and has the whole period, or move the reset out of the data logic of the egress
FIFO. The top's own logic synthesized to 8,228 cells and 2,041 registers against the planned
12,000.

Not checked: the clock tree, hold at the fast corner, routing, the top's placement (the partition
has no timing view yet).
