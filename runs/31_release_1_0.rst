31: release 1.0, both revisions from a clean checkout at the release bars
==========================================================================

A clean checkout of commit 4a03746 into an empty build tree was built and judged by ``make
signoff THREADS=6 SIGNOFF_ARGS=--release``, and its hand-off views written by ``make views``.
Synthesis to GDS of both levels and the timing ECO took 5 minutes, and the whole target 121
minutes, the two revisions side by side; ``make views`` wrote the 48 views in 41 s. The routed
DEFs of both levels and revisions equal run 29's byte for byte, and the GDS files equal them
record for record apart from their date stamps. The record check of each run compared its
figures with runs/signoff.csv as committed (rows of runs 29 and 30) and passed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS psc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL psc_port_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL psc_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

At a release nothing may be open, so the three tool rows of signoff/pending count as failures:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        2 of 3 items passed, 0 s
           error eco_change_pct: this run measured no figure cells_added; ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail psc_port: build/signoff/psc_port_eco/report.json says FAIL [open: tool: ...]

The final top's ``check-macro-power`` failed for the same reason ("the partition's run is FAIL,
not SIGNOFF PASS"), after it found the typed 27.622 mW equal to the partition's measured
27.622 mW. ``make signoff`` therefore ended with exit status 2. Every other check of the four
runs passed, the own checks and flat timing of both revisions among them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - psc_port
     - psc_top
     - psc_port_eco
     - psc_top_eco
   * - period
     - 1.2987 ns
     - 1.2987 ns
     - 1.25 ns
     - 1.25 ns
   * - setup slack (SS)
     - +151.8 ps
     - +90.1 ps
     - +103.1 ps
     - +68.2 ps
   * - hold slack (FF)
     - +19.5 ps
     - +20.0 ps
     - +19.5 ps
     - +20.0 ps
   * - power at the workload (TT)
     - 26.90 mW
     - 119.8 mW
     - 27.62 mW
     - 123.0 mW
   * - static drop, VDD and VSS
     - 0.32% and 0.31%
     - 1.36% and 1.29%
     - 0.33% and 0.32%
     - 1.39% and 1.32%
   * - lines and branches covered
     - 97.0% and 96.2%
     - 97.3% and 96.5%
     - 96.8% and 95.8%
     - 97.1% and 96.1%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - cells, synthesized and placed
     - 37,551 and 44,494
     - 9,287 and 21,082
     - 44,494 placed (no cell swapped)
     - 21,082 placed (9 resized)

The own checks (``make checks`` and ``make checks-eco``) gave SLVT 2.04% in the partition and
1.06% at the top, utilization 55.90%, channels of 8.208 um, a clock balance of -10.1 ps at
worst against 20 ps, and the final partition's routed DEF and netlist equal to the frozen ones.
Flat timing gave +82.60 ps setup and +18.78 ps hold at 1.2987 ns and +60.69 ps and +18.78 ps at
1.25 ns in func, and +1008.07 ps and +18.79 ps in shift.

What was not done
-----------------

The final revision is not signed off: its two runs fail at the release bars on the three tool
rows alone, which the command does not let stand at a release. No run was made with a changed
tool or configuration to pass them.
