05: placed levels after the partition's area reduction
======================================================

The partition RTL after its second reduction (37,018 cells) and the top with the partition's new
placed views were taken through placement again. Both levels now meet both periods at
placement, with ideal clocks and before any timing repair.

.. code-block:: text

   psc_port  cells 37018, registers 5233, area 8342.8 (synthesis, macros included)
   psc_port  cells 37011: RVT 34451 (93.1%), LVT 1481 (4.0%), SLVT 1079 (2.9%)
   psc_port  floorplan: cells 4559.0 um2, scan swap 381.5, growth 15%, macros 3882.4, core 185.76 x 92.88 um
   psc_port  placed cells 40184: RVT 32997, LVT 5631, SLVT 1556 (3.9%)
   psc_top   cells 8291, registers 2186; placed cells 13505, SLVT 205 (1.5%)
   psc_top   floorplan: partitions 190.08 x 97.20 um, channels 8.208 um, core 784.94 x 149.04 um

.. list-table::
   :header-rows: 1

   * - level
     - period (ps)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - worst endpoint
   * - psc_port
     - 1298.7
     - +79.0
     - 0
     - +17.8
     - ``u_timer_scan.eng_row[62]``
   * - psc_port
     - 1250
     - +30.3
     - 0
     - +17.8
     - ``u_timer_scan.eng_row[62]``
   * - psc_top
     - 1298.7
     - +57.1
     - 0
     - +19.0
     - ``u_counter_ram1.u_mem/wd_in[63]``
   * - psc_top
     - 1250
     - +8.4
     - 0
     - +19.0
     - ``u_counter_ram1.u_mem/wd_in[63]``

The reset paths of runs 02 and 03 no longer fail. The partition's worst path now starts at the
timer table's read port and runs through the deadline compare, a carry chain of full adders, into
the engine's row register:

.. code-block:: text

    239.80  239.80 ^ u_timer_scan.u_timer_table.u_mem/rd_out[41] (fakeram7_128x64)
     22.92  621.35 v _60353_/CON (FAx1_ASAP7_75t_SL)
     31.78 1021.04 ^ _60419_/CON (FAx1_ASAP7_75t_SL)
     40.53 1100.55 v _60427_/Y (OA332x1_ASAP7_75t_SL)
             30.28   slack (MET)

The RAM's clock-to-output carries the 10% derate of a typical-only view, so the figure is an
estimate. At the top, the counter RAM's read-modify-write (``rd_out`` through the 64-bit
increment to ``wd_in``) has 8.4 ps at 1250 ps, on the same kind of view.

A trial of ``repair_design`` and ``repair_timing -setup`` on the placed partition, outside the
flow, raised the worst slack to +76.4 ps at 1298.7 ps and +64.9 ps at 1250 ps for 6 um2 of cell
area, so sizing alone leaves about 5% of the ECO's period before the clock tree takes its skew.

Not checked: the clock tree, hold at the fast corner, routing. The SLVT share is far under the
20% aimed at for the freeze, so the ECO has room to swap thresholds.
