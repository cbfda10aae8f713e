35: release 1.2, the three revisions from a clean checkout at the release bars
==============================================================================

A clean checkout of commit f666292 into an empty build tree was built and judged by one
uninterrupted ``make signoff THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--release``, and its
hand-off views written by ``make views``. Synthesis to GDS of both levels and the timing ECO
took 5 minutes, the two rounds of the functional ECO 4 minutes, and the whole target
192 minutes. The runs took their memory slots as make schedules them (Runs, record 34):
the three partition runs side by side from 12:36 and 12:40, the frozen and final tops from
13:29 and 13:35, and the fix top from 14:26, once the other two had given back their second
slot after 50 minutes. No run was stopped, and ten readings of the machine's memory during the
run gave at most 32 GB in use. The routed DEFs and netlists of the frozen and final revisions equal those
of release 1.1 (Runs, record 33) byte for byte, round 1 of the fix revision equals release 1.1's
fix partition, and the fix top's DEF is the final top's. ``make views`` wrote the 72 views in
38 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS psc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL psc_port_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL psc_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS psc_port_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psc_top_fix: 31 passed; not applicable: antenna, rebuilt, faults

At a release nothing may be open, so the three tool rows of signoff/pending count as failures
in the final revision's runs, as in releases 1.0 and 1.1. The final top's partition-power check
fails with them, since it reads a partition run that is not SIGNOFF PASS. Before the release,
the frozen check of ``psc_port_eco`` was run again alone with signoff 1.6d and stopped as before
("frozen.start is the final layout itself").

The own checks of the three revisions passed, and so did flat timing, except ``make
check-ops-room`` in the frozen chain, which fails on the released RTL as listed:

.. code-block:: text

   ERROR cycle 4221: tm_ready low for port 3 with 22 of its cells in use; ports of the last words taken: 3 (22 in use) 3 (22 in use) 3 (22 in use) 3 (22 in use)
   BENCH FAIL

The final revision shares that RTL, so the same run stands for it. In the fix chain ``make check-ops-room-fix`` passed on the fix
revision's copy, and ``make check-wake-run`` failed there as listed:

.. code-block:: text

   ERROR cycle 4493: tm_ready low for port 3 with 57 of its cells in use; ports of the last words taken: 3 (57 in use) 3 (57 in use) 3 (57 in use) 3 (57 in use)
   BENCH FAIL

So ``make signoff`` ended with status 2 after 192 minutes, on the final revision's two runs,
on ``check-ops-room`` in the frozen chain and on the ingress cases in the fix chain, each a
listed item of signoff/pending.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - psc_port
     - psc_top
     - psc_port_eco
     - psc_top_eco
     - psc_port_fix
     - psc_top_fix
   * - period
     - 1.2987 ns
     - 1.2987 ns
     - 1.25 ns
     - 1.25 ns
     - 1.25 ns
     - 1.25 ns
   * - setup slack (SS)
     - +151.8 ps
     - +90.1 ps
     - +103.1 ps
     - +68.2 ps
     - +85.7 ps
     - +68.2 ps
   * - hold slack (FF)
     - +19.5 ps
     - +20.0 ps
     - +19.5 ps
     - +20.0 ps
     - +19.5 ps
     - +19.4 ps
   * - power at the workload (TT)
     - 26.90 mW
     - 119.8 mW
     - 27.62 mW
     - 123.0 mW
     - 27.63 mW
     - 123.0 mW
   * - static drop, VDD and VSS
     - 0.32%
     - 1.36% and 1.29%
     - 0.33%
     - 1.39% and 1.32%
     - 0.33%
     - 1.39% and 1.32%
   * - lines and branches covered
     - 97.0% and 96.2%
     - 97.3% and 96.5%
     - 96.8% and 95.8%
     - 97.1% and 96.1%
     - 97.4% and 96.9%
     - 97.6% and 97.0%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - cells placed
     - 44,494
     - 21,082
     - 44,494
     - 21,082
     - 45,040
     - 21,082
   * - bench's twelve runs (``rtl_simulation_s``)
     - 34.7 s
     - 31.6 s
     - 38.5 s
     - 39.5 s
     - 36.0 s
     - 29.3 s

The own checks gave SLVT shares of 2.04% in the frozen and final partitions, 2.02% in the fix
partition and 1.06% at the top, utilization of 55.90% and 56.17% (fix), channels of 8.208 um, a
clock balance of -10.1 ps at worst (-9.5 ps in the fix revision) against 20 ps, the final
partition equal to the frozen one, and scan shift through the 8 and 9 chains of each revision.
In the fix chain, round 2's area check passed before its layout run (+16.58 um2 of 74.02 um2 of
room, 1.53% of the instances added before repair), the committed list of removed cells equals
the union of both rounds (133), and the three bad cases failed as they must: the area check at
a limit of 56.0% and at a change goal of 1%, the removed-cell check on round 1's list alone
("lacks 6 of the 133 cells that the rounds removed"), and the ECO script on a patch that reuses
a round-1 name ("cannot create net fix__11341_, the layout has one of that name"). Flat timing
gave +82.60 ps setup and +18.78 ps hold at 1.2987 ns, +60.69 and +18.78 ps in the final
revision and +56.51 and +18.78 ps in the fix revision at 1.25 ns in func, and +1008.07 and
+18.79 ps in shift.

The fix top's hold falls from +19.5 ps in release 1.1 to +19.4 ps on the timing views of the
partition after round 2, and its setup slack is the final top's, so no top ECO round was
called for. Its partition power check compared 27.626 mW with the partition's run and passed.
The twelve bench runs took 29.3 to 39.5 s in the six runs, against the 40 s that sign-off asks
for.

CI
--

A clean checkout of commit cccb5b8, whose CI steps are those of the release commit with the
other steps set below the mutant runs' priority, passed all 23 steps of ``make ci`` through
``.ci/run`` with an empty ``HOME`` in 914 s (15 min 14 s) on the machine's 15 cores. It ran
beside the release's fix top, which was in drc, and for its first ten minutes beside the frozen
top's drc as well, at a load of up to 27. The longest steps were the mutant runs of the top
(914 s) and of the partition (838 s), and the lock, design, testbench and coverage runs of the
partition (829 s) and of the top (823 s); the fix revision's bench runs took 633 s at the
partition and 313 s at the top.

What was not done
-----------------

No run was made with a changed tool or configuration to pass the final revision's tool rows.
``make check-wake-run`` fails in every revision and is not mended. CI's time was not measured
on an idle machine.
