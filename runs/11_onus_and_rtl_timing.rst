11: ONUS set to 96, and the RTL's long paths pipelined
======================================================

The partition was synthesized at three values of ``ONUS`` on the RTL that first passed its
directed tests, to set the parameter nearest the planned 22,000 cells a partition:

.. list-table::
   :header-rows: 1

   * - ``ONUS``
     - cells
   * - 96
     - 32,626
   * - 128
     - 37,629
   * - 256
     - 60,635

The count falls by about 156 cells an ONU, mostly the per-ONU state and its next-state logic,
so no accepted value reaches the plan, and 96, the lowest, is set. The partition then stays
about 1.5 times its planned size. At 256 it would exceed the ceiling of 44,000.

With ``ONUS`` at 96, the paths of runs 05 and 06 were cut in the RTL: the timer engine got a
compare stage ahead of its row register, the egress chooses its next word from registered
inputs, the queue-table write-back and the bank select were split by group, and the top
registers each partition's messages in the strip before its three round-robin merges and
splits the counter sum across the read-modify-write. Placed, with ideal clocks and before
repair, at the slow corner:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - WNS at 1250 ps, before (run 06)
     - WNS at 1250 ps, after
     - hold WNS
   * - psc_port
     - 33,041 (35,294 placed)
     - -4.1 ps
     - +68.7 ps
     - +16.7 ps
   * - psc_top
     - 9,480 (14,608 placed)
     - -30.3 ps
     - +82.9 ps
     - +19.5 ps

The partition's next endpoint lies at +102 ps, so the rest of the 1250 ps margin is spread
over many paths rather than one.
