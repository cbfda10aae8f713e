42: the derivative after its bench follows the frame floor, and the released revisions rebuilt
================================================================================================

Run 40 left both derivative levels failing on the testbench, because patch 03 raised the
``FRAME_PERIOD`` floor to 1,024 cycles while the copy's model still took 512. Patch 12 makes the
model take the new floor and reset value (``derivative/12-bench-frame-floor.patch``), and one
``make signoff-128 THREADS=6 SIGNOFF_THREADS=4`` of commit 2b47381 then rebuilt both levels in
the build tree and judged them by whole sign-off runs, from 19:58. Patch 13 (commit 290aa59)
added the run of wakes to the bench's ``wake`` run later, and the bench and mutant checks were
run again on it in a tree of their own.

Verdicts
--------

.. code-block:: text

   patches 01 to 03 and 12:
   SIGNOFF FAIL psc_port_128 (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults
     fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL psc_top_128 (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults
     fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
     fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
     fail psc_port: build/signoff/psc_port_128/report.json says FAIL

The partition's bench, coverage (lines 95.3%, branches 95.1%) and gatesim passed, with every
rate at 1.0, grant latency 3 and wake latency 9 cycles, and every layout check as in run 40
(setup +47.4 ps, hold +18.9 ps, IR drop 0.45%, 28.12 mW, 56,571 placed cells). Its mutant draw
missed the bar by one mutant. The top passed every other check but levels, which follows the
partition's run: coverage 95.9% of lines and 95.6% of branches, setup +13.5 ps, hold +20.0 ps, IR
drop 1.72% with the bumps as feed points, 125.2 mW for the block. The own checks of
``make checks-128`` and flat timing (func +20.57 ps setup, +17.39 ps hold) passed again, and
make's check of the partition's power at the top failed only because the partition's run is
not SIGNOFF PASS, with the typed and measured 28.125 mW equal. Two of the five survivors lay in the chain queue's places beyond
the few that the bench then used (``write_at[7]`` stuck at 0) and in the queue table's path for
places (``run`` inverted in ``drain_pick``), which no run reached.

Patch 13 runs sixteen wakes under held 64-byte frames at one word a cycle and the longest run
of 65 wakes behind stored awake frames with the framer taking a word in half the cycles, in the
``wake`` run. On the fix revision's RTL at 128 ONUs the run fails:

.. code-block:: text

   ERROR cycle 24926: tm_ready low for port 3 with 57 of its cells in use; ports of the last words taken: 3 (57 in use) ...
   ERROR cycle 25033: tm_ready low in 9 cycles during a run of wakes on port 3

On the derivative it passes, and the checks on commit 290aa59 gave:

.. list-table::
   :header-rows: 1

   * - check
     - without patch 13
     - with patch 13
   * - partition bench, twelve runs
     - pass, 43 s on a quiet machine (58 s during the whole run)
     - pass, 45 s on a quiet machine
   * - partition mutants, all and control
     - 25 of 30 (fail), 15 of 20
     - 26 of 30 (pass), 16 of 20
   * - top mutants, all and control
     - 23 of 30 (fail), 13 of 20 (fail)
     - 23 of 30 (fail), 14 of 20

The top's draw still misses: its survivors lie mostly in partitions other than port 3, whose
chain queues no run fills, and in statistics and grant logic. It is listed in signoff/pending.

Released revisions
------------------

A tree built from the flow scripts of this landing (every file of the released flows, RTL,
testbench and patches equal to those of the commit that records this run) by ``make
backend-port backend-top eco fix THREADS=6`` gave release 1.2's build byte for byte in the
synthesized netlists of both levels and of the fix partition, and in the routed DEFs and
netlists of the frozen, final and fix revisions at both levels and of the fix revision's first
round. The GDS files differ only in their time stamps: KLayout's layout comparison found the
frozen partition's, the frozen top's and the fix top's geometry identical. A parallel make of
that tree first stopped on the fix top's views, whose stamp read the fixed partition's views
before they were written, and ``flow/fix.mk`` now waits for them. The final revision's frozen
check was run again alone with signoff 1.6d and stopped with the same message
("frozen.start is the final layout itself").

CI
--

A clean checkout of commit 8449bd0 ran ``.ci/run`` with an empty HOME in 1,292 s (21.5 min) on
15 cores, beside the derivative's sign-off run, so the machine was not idle (load up to 30).
Thirty steps passed and the derivative's two mutant steps failed, before patch 13 and the
pending row. The longest steps were the derivative top's mutants (1,290 s), the derivative's
bench with coverage (1,203 s and 1,235 s) and the released top's bench with coverage (1,177 s).
CI was not timed on an idle machine.

Not checked
-----------

The whole sign-off runs with patch 13, the derivative's per-ONU loops cut to chosen ONUs, and
its J1 and K1 sequences.
