33: release 1.1, the three revisions from a clean checkout at the release bars
==============================================================================

A clean checkout of commit 74e2f7d into an empty build tree was built and judged by ``make
signoff THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--release``, and its hand-off views written by
``make views``. Synthesis to GDS of both levels and the timing ECO took 6 minutes, the
functional ECO with its GDS and views 3 minutes, and the whole target 166 minutes, the three
revisions side by side with four jobs to each sign-off run. ``make views`` wrote the 72 views
in 41 s. The routed DEFs of the frozen and final revisions equal those of release 1.0 (run 31)
byte for byte, and the fix revision's routed partition equals that of run 32. The record check
of each run compared its figures with runs/signoff.csv as committed and passed.

A first start, from commit d6fb47d, stopped in the fix revision's first step: the
patch read the differing points from the sweep's diagnosis, which has a time budget and listed
5 of the 7 under load, and ``flow/fix_cones.py`` refused the incomplete list. The patch now
reads them from the sweep's own reasons (commit e5a3c3f), and the run was started again from an
empty tree.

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
in the final revision's runs, as in release 1.0. The final top's run of the chain was stopped
by the kernel at 08:34, after its sdc check, when the three top runs and their tools held the
machine's 47 GB ("Out of memory: Killed process 32523 (python3)", 10.8 GB), so ``make`` ended
with status 2 on that step as well. It was run again in the same tree by ``make signoff-eco-top THREADS=6 SIGNOFF_THREADS=4
SIGNOFF_ARGS=--release``, at the lowest kernel priority for memory and beside the other two top
runs for its first half hour, which gave the line above.
Every other check of the six runs passed, and the own checks and flat timing of the three
revisions passed.

The functional ECO
------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, 1.25 ns)
     - final revision
     - fix revision
   * - compare points changed
     -
     - 7 (``u_timer_scan.next_onu[6:0]``)
   * - cells added, removed, moved (partition)
     - none
     - 498, 127, 0 (1.11% of 44,865)
   * - nets rerouted (partition)
     - none
     - 1,603
   * - router violations after the ECO
     -
     - 0
   * - setup at SS, partition and top
     - +103.1 and +68.2 ps
     - +86.1 and +68.2 ps
   * - hold at FF, partition and top
     - +19.5 and +20.0 ps
     - +19.5 and +19.5 ps
   * - power at the workload (TT), partition and block
     - 27.622 and 122.975 mW
     - 27.623 and 122.979 mW
   * - static drop, partition VDD, top VDD and VSS
     - 0.33%, 1.39% and 1.32%
     - 0.33%, 1.39% and 1.32%

The worst setup path of the fix partition runs from ``u_timer_scan.arm_pending[8]`` through the
new cone to ``u_timer_scan.next_onu[0]``. The fix top keeps the final top's layout, so its setup
slack is the final top's. Its hold falls from +20.0 to +19.5 ps on the fixed partition's timing
views.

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
     - +86.1 ps
     - +68.2 ps
   * - hold slack (FF)
     - +19.5 ps
     - +20.0 ps
     - +19.5 ps
     - +20.0 ps
     - +19.5 ps
     - +19.5 ps
   * - power at the workload (TT)
     - 26.90 mW
     - 119.8 mW
     - 27.62 mW
     - 123.0 mW
     - 27.62 mW
     - 123.0 mW
   * - lines and branches covered
     - 97.0% and 96.2%
     - 97.3% and 96.5%
     - 96.8% and 95.8%
     - 97.1% and 96.1%
     - 96.8% and 96.0%
     - 97.1% and 96.3%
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
     - 44,865
     - 21,082
   * - bench's twelve runs (``rtl_simulation_s``)
     - 38.8 s
     - 35.4 s
     - 35.1 s
     - 37.0 s (run again)
     - 38.5 s
     - 35.7 s

The own checks gave SLVT shares of 2.04% in the frozen and final partitions, 2.03% in the fix
partition and 1.06% at the top, utilization of 55.90% and 56.08% (fix), channels of 8.208 um, a
clock balance of -10.1 ps at worst (-9.6 ps in the fix revision) against 20 ps, the final
partition equal to the frozen one, the fix revision's removed cells equal to the committed
list, and scan shift through the 8 and 9 chains of each revision. Flat timing gave +82.60 ps
setup and +18.78 ps hold at 1.2987 ns, +60.69 and +18.78 ps in the final revision and +56.90
and +18.78 ps in the fix revision at 1.25 ns in func, and +1008.07 and +18.79 ps in shift.

Link write queue
----------------

The fix revision's fill run queues port 3's link writes behind the first-cell reads of eight
woken ONUs under 72-byte frames at one word a cycle (``eco/04-link-test.patch``), and passed in
the six runs above. ``make check-link-depth`` runs the same run in the simulator with a probe
bound into each port's hold buffer (tree of commit 08ea7ea, whose fix revision's sources equal
the release's):

.. code-block:: text

   link_depth psc_tb.dut.u_port0.u_hold_queue.u_link_depth_probe: most 1 queued writes at 5567.8 ns, bound 6
   link_depth psc_tb.dut.u_port1.u_hold_queue.u_link_depth_probe: most 0 queued writes at 0.0 ns, bound 6
   link_depth psc_tb.dut.u_port2.u_hold_queue.u_link_depth_probe: most 1 queued writes at 7294.1 ns, bound 6
   link_depth psc_tb.dut.u_port3.u_hold_queue.u_link_depth_probe: most 3 queued writes at 17680.7 ns, bound 6

``make check-link-depth-case`` fails the same run against a bound of 2 ("over the bound of 2").
With the hold buffer before the link queue was mended, whose room failed once two writes
waited, the run reaches the same depths and fails the testbench's armed ingress check:

.. code-block:: text

   ERROR cycle 13596: tm_ready low for port 3 with 31 of its cells in use; ports of the last words taken: 3 (31 in use) 3 (31 in use) 3 (31 in use) 3 (31 in use)
   ERROR cycle 13683: tm_ready low in 5 cycles while woken ONUs read ahead of link writes
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - hold buffer
     - largest depth, ports 0 to 3
     - fill run
   * - before the link queue was mended
     - 1, 0, 1, 3
     - fails, ``tm_ready`` low with 31 cells in use
   * - released, with the fix revision's bench
     - 1, 0, 1, 3
     - passes
   * - fix revision
     - 1, 0, 1, 3
     - passes

The queue reaches three of the six writes that Specification, Memories argues. Only first-cell
reads go ahead of queued writes, two or three a wake, and two writes meet in one cycle once a
72-byte frame and where a chain append meets a cell boundary. The case of six also needs chain
appends of held frames in the cycles of a wake's reads, and in 52 stimuli tried on the released
RTL every one that put held 72-byte frames between the awake ones lowered the ready first
through the ingress operation queue, which ``make check-ops-room`` keeps as an open miss. Above
three writes the bound rests on the argument alone.

Bench time
----------

The twelve runs took 35.1 to 38.8 s in the five runs of the chains, with three sign-off runs of
four jobs each side by side, and 37.0 s in the final top's run again beside the other two tops, against the
40 s that sign-off asks for. The same runs take about 33.5 s one after
another on the idle machine (released bench). The design's own evaluation is about 90% of the
time, a third of it in ``pm_state``, so the bench cannot be made much faster without dropping
stimulus, and the fix revision's change saves 4.5% of the instructions, which the load hides.
Two attempts were made: that change, and four jobs to each run in place of six, which kept the
release run at twelve sign-off jobs on fifteen cores. The room left is 3% to 12%.

What was not done
-----------------

No run was made with a changed tool or configuration to pass the final revision's tool rows.
The ingress miss of signoff/pending (``make check-ops-room``) stays outside the sign-off bench,
and ``make signoff`` does not run it.
