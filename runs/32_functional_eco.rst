32: the functional ECO of the fix revision
==========================================

The timers run of the fix revision's bench (``eco/01-timer-test.patch``) was first run on the
released RTL, where it fails as Integration notes, Erratum of revision A0 says. ONU 95 of port
0 dozed in frame 82 with ``INTERVAL_DOZE`` at 4 while ONUs 0 to 4 were re-armed one
Sleep_Request a cycle, and ``INTERVAL_DOZE`` was written to 1 in frame 83. Frame 82 started in
cycle 50038, and the ticks that end frames 82 and 83 came in cycles 50638 and 51238:

.. code-block:: text

   ERROR cycle 51243: port 0: wake-up grant for ONU 95, none pending
   cycle 51250: port 0 ONU 95 taken at cycle 50066 in frame 82 with INTERVAL_DOZE 4, deadline frame 86..86; INTERVAL_DOZE written to 1 at cycle 50678 in frame 83
   cycle 53138: port 0 ONU 95 wake-up grant at cycle 51243, 5 cycles after the tick at cycle 51238, frame count 84, deadline frame 86..86
   ERROR cycle 53138: port 0 ONU 95: arming of frame 82 left waiting across two ticks expired at frame count 84, deadline frame 86
   summary: 5 errors, 0 notes, 204 grant latencies (max 3), 6 wake latencies (max 7), 40 tick checks, 63244 cycles
   BENCH FAIL

The other eleven runs passed on the released RTL. With ``eco/02-timer-fix.patch`` the engine
chooses the armings that a tick found pending ahead of newer ones. ONU 95's wake-up grant then
comes 10 cycles after the tick in cycle 52438, at frame count 86, and the run passes. The
change adds one priority encoder over the pending armings of the frame before and changes the
next state of ``next_onu`` alone. No register or clock gate is added.

The ECO
-------

``make fix-port`` took 2 minutes on the final revision's routed partition with 6 threads. The
sweep of the frozen and the patched synthesized netlists found the points below in 6 s, and
the patch copied their new cones and removed the old cells that fed only them:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 7 compare points seem to differ and 0 are not decided
   points 7, cells copied 500, ties 0, layout cells removed 127, nets 500
   compare points 7, cells removed 127, cells added 500, nets touched 807
   after repair: cells added 498
   after routing, extracted: router violations 0

``next_onu[7]`` keeps its function, because no ONU index under 96 sets it. The sweep's strict mode had
first stopped at the first difference with 5,065 points undecided, so the ECO reads the sweep
that lists every point.

.. list-table::
   :header-rows: 1

   * - figure (flow's timer, 1.25 ns)
     - final layout
     - new cones placed
     - routed, extracted
   * - setup at SS
     - +81.6 ps
     - -9.3 ps (placement parasitics)
     - +56.4 ps
   * - hold at FF
     - +20.0 ps
     - +19.8 ps
     - +20.0 ps

A first try, with a candidate change of the RTL that also moved ``next_arm`` (9 points, 550
cells), repaired setup to a 20 ps aim and routed at +12.6 ps in the flow and +47.8 ps in
sign-off, on a path of 18 new cells from ``arm_pending[37]`` through both priority encoders to
``next_onu[0]``. The aim was then raised to the timing ECO's 50 ps.

Sign-off
--------

``make signoff-fix-port SIGNOFF_ARGS=--record`` with 6 jobs, beside other work, took 50
minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 941 s
   PASS  frozen       7 of 7 items passed, 381 s
           note: placement: frozen.except allows 127 changes
   SIGNOFF PASS psc_port_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - final partition (run 31)
     - fix partition
   * - setup at SS, 1.25 ns
     - +103.1 ps
     - +86.1 ps
   * - hold at FF
     - +19.5 ps
     - +19.5 ps
   * - power at the workload (TT)
     - 27.622 mW
     - 27.623 mW
   * - static drop, VDD
     - 0.33%
     - 0.33%
   * - placed cells
     - 44,494
     - 44,865 (498 added, 127 removed, 0 moved; 1.11%)
   * - nets rerouted
     - 0
     - 1,603
   * - synthesized cells
     - 37,551
     - 37,688

The worst setup path runs from ``u_timer_scan.arm_pending[8]`` to ``u_timer_scan.next_onu[0]``
through the new cone. The bench's twelve runs took 38.2 s in that run, with the machine's load
at 8 to 16. runs/signoff.csv takes the run's rows.

What was not done
-----------------

The fix revision's top was judged in a run of its own (Runs, record 33). The link queue's
directed sequence was not yet part of the bench in this run.
