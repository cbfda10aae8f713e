28: the partition rebuilt on the mended RTL, and its outline held
==================================================================

The link RAM's write queue (commit 93ddae8) and the timer engine's held intervals (commit
81f493b) were mended after freeze, each for a failing test (Specification, RTL freeze). Both
levels and the timing ECO were rebuilt from them with ``THREADS=6`` and the partition of each
revision was judged by a whole ``signoff run`` with ``-j 6`` (no ``--record``), to measure the
partition power that the top counts before the release run. Both failed, on a check that the
earlier runs did not have:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 18812 (at most 18770)
   SIGNOFF FAIL psc_port (not signed off): 25 passed; failed: drc, lvs, goals, record

The partition's floorplan sized the core from the synthesized cell area, and the mended RTL
synthesized to 37,551 cells against 37,505 at freeze, so the core came out one 0.432 um column
wider (193.536 um against the frozen 193.104 um) and the top followed it to 803.088 um. The
floorplan now takes the outline frozen at RTL freeze and only prints what the netlist asks for.
drc and lvs failed only because that run's tree held no frozen GDS (``make eco`` builds the
ECO's alone), and record failed on the wire length, which the release run records again.

Everything else passed, among it the twelve bench runs, coverage (97.0% of lines) and mutants
(27 of 30 and 17 of 20) on the mended RTL, with the slack, power and clock figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (freeze)
     - run 28
   * - synthesized cells
     - 37,505
     - 37,551
   * - placed cells
     - 44,283
     - 44,535
   * - setup slack at 1.2987 ns (SS)
     - +54.8 ps
     - +79.4 ps
   * - hold slack (FF)
     - +17.8 ps
     - +19.5 ps
   * - power at the workload
     - 27.34 mW
     - 27.07 mW
   * - die area
     - 18,770 um2
     - 18,812 um2

The power fell mainly because the workload now runs three phases, each from a reset, so its
activity includes two start-ups. The final revision's partition run on the same tree passed
its checks up to gate-level simulation and was then left, since its outline had grown too.
