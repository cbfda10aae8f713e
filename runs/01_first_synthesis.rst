01: first synthesis of psc_port
===============================

The first complete partition RTL (``ONUS`` = 128) was synthesized at the slow corner with the LVT,
RVT and SLVT libraries and taken through floorplan, scan swap, power grid and placement.

.. code-block:: text

   cells 45452, registers 5809, area 9248.4 (synthesis, macros included)
   synthesis estimate of the layout: the clock of 1298.7 ps missed by 1303 ps
   cells 45452: RVT 44255, LVT 645, SLVT 545
   floorplan: cells 5464.5 um2, scan swap 423.5, growth 15%, macros 3882.4, core 197.86 x 97.20 um
   worst slack max -943.91
   tns max -191428.00

The partition has twice the planned 22,000 cells, and is just over the 44,000 of the limits
file, though within the 1.5 times that synthesis may hold (66,000). About 10,000 of the cells are
inverters: every register is a ``DFFHQNx*``, since ``DFFHQx4`` has no scan twin, and with
registers kept in the RTL's polarity each QN output that logic reads as Q needs an inverter. The
register count itself, 5,809, is close to the plan's state and bitmap flops at 128 ONUs.

The synthesis log's own lines are in the tools' log excerpts. The worst paths, which set the size of the netlist since synthesis spends area on a clock that is
out of reach:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ps)
   * - ``u_hold_queue.free_map[252]``
     - ``u_hold_queue.fetch_cell[0]``
     - -943.9
   * - ``u_hold_queue.free_map[252]``
     - ``u_hold_queue.free_map[28]``
     - -777.8
   * - ``u_timer_scan.cand_onu[6]``
     - ``u_grant_filter.look_pass``
     - -627.9
   * - ``u_timer_scan.arm_pending[126]``
     - ``u_timer_scan.eng_base[14]``
     - -1220 (synthesis)
   * - ``u_pm_state.group[15].onu[126].state[3]``
     - ``u_xoff_tx.message_onu[0]``, ``u_ploam_tx.message_onu[0]``
     - -1189 (synthesis)

Cause: single-cycle priority encoders over 256-bit and 128-bit bitmaps (the free-cell bitmap, the
timer's pending arms, the pending-message bitmaps) feeding a register in the same cycle.

Fix: the RTL's encoders were rebuilt as a tree of first-one searches (run 02). ``ONUS`` stays at
128 for that run; the cell count of this run is the one the size decision starts from.

Not checked in this run: equivalence (the RTL changed before it ran), hold at the fast corner,
the clock tree and routing.
