26: the timing ECO to 1.25 ns and sign-off of the final revision
================================================================

At 1.25 ns the frozen layouts still met timing in the flow, by +29.6 ps in the partition and
+19.6 ps at the top (layouts of run 23, before the mended queue). A first ECO that changed
nothing was judged by ``signoff run signoff/psc_port_eco.toml``, whose frozen check refuses a
final layout equal to its start:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself

The ECO now swaps the threshold of cells on late paths until each level has 50 ps of setup
slack at SS, about the 49 ps that the frozen top kept at 1.2987 ns (run 23), so that the final
revision has no less margin than the first (``flow/eco.tcl``, ``make eco``). A swap keeps the
footprint, so no cell moves and the clock tree is untouched. The first try swapped registers
too, and hold at the fast corner fell from +20.3 to +15.0 ps on a scan path from a swapped
register to the next one of its chain; registers now keep their threshold, and hold stays at
+20.3 ps. The incremental global route takes the wires off every net of a swapped cell, and the
router wires them again. Fillers beside each swapped cell are placed again for the implant of
its new threshold. On run 23's layouts the partition's run at 1.25 ns then passed every check
but three: mutants (the testbench before run 24), the frozen table's filler exception, which
matched nothing because the frozen check leaves fillers out, and the record, which had no row
for the new configuration.

On the layouts of run 25 (commit 2df714d) the ECO swapped 368 cells of the partition and 327 of
the top in the flow, and the router wired the swapped cells' nets again with no violation. Each
level was then judged by ``signoff run --record`` with ``-j 6``, the partition in 30 minutes and
the top in 52:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 169 s
   SIGNOFF PASS psc_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 3105 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL psc_top_eco (not signed off): 29 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS, func, SS (ps), at 1.2987 ns and at 1.25 ns
     - +54.8, +57.0
     - +35.5, +27.0
   * - hold WNS, FF (ps)
     - +17.8, +18.5
     - +9.8, +4.2
   * - cells resized, added, moved (sign-off frozen)
     - 368, 0, 0
     - 208, 0, 0
   * - nets routed again
     - 586
     - 181
   * - power, workload run at TT (mW)
     - 27.3, 28.1
     - 121.7, 125.1
   * - static IR drop, VDD
     - 0.32%, 0.33%
     - 1.37%, 1.41%
   * - mutants, all and control
     - 27 of 30, 17 of 20 at both
     - 26 of 30, 16 of 20; 25 of 30, 16 of 20

The partition reached the 50 ps aim and the top did not: the top's worst paths are the
partitions' south-edge ports (``fr_ready`` and ``bwm_ready`` in, ``fr_data`` out), where the
top's cells are the port buffers and the hold padding of run 25. The own checks passed on the
ECO's layouts (SLVT 0.33% and 0.43%, clock balance -7.0 ps, scan shift through every chain),
and flat timing read +17.0 ps setup and +14.2 ps hold in func, +997.6 and +18.8 ps in shift.

The top's mutant draw is the same at both periods, since it comes from the RTL, but mutant 10
(the grant filter's in-flight flag of the second ONU selected in one cycle, in ``u_port0``) is
caught at 1.2987 ns only by the workload run, and at 1.25 ns no run catches it. The cause is
not analysed. The item stands in signoff/pending, so the same run would now end SIGNOFF OPEN, and
it needs a test of its own. The top's power counts each partition at 27.98 mW, from the
partition's run before the mended queue; this run reads 28.11 mW.
