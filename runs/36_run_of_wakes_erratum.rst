36: the run of wakes as an erratum of every revision
====================================================

A run of wakes on one port lowers ``tm_ready`` for frames of 64 bytes and more in the RTL of
release 1.2 (commit f666292), both the released RTL of the frozen and final revisions and the fix
revision's patched copy. The RTL, the testbench and ``eco/`` are unchanged since that commit. The
runs below are the simulator's, with seed 3, on a copy of each bench with
``tests/wake_run/wake_run.patch``, whose sixteen-wake sequence of Runs, record 34, is now one case
of a task with arguments and gives the same figures to the cycle. No layout or sign-off run was
made.

Cause
-----

A woken ONU's first cell goes out through the first-cell reader, and the rest of its chain through
one of three drain readers. A chain that finds all three busy is written back to the queue table
and read again later, and each such chain costs a head write-back and a chain read, two port
cycles each, beside the wake-up read and the decrement of its frame (Specification, Memories).
While the chains are read back, a chain read and a decrement take the port ahead of the ingress,
and held frames at one word a cycle need 4 port cycles in 8. The ingress's operations then wait
past the room of their queue, and the port lowers its ready.

Without a backlog the drain readers take every word that the first-cell reader leaves, and the
ready falls while the handed-back chains are read again, after the last first cell. In the
sixteen-wake case the last first cell leaves in cycle 4454, the ready falls in cycle 4493, and the
last chain ends in cycle 4508. With awake frames stored behind an earlier framer stall, the egress
alternates awake and held frames. The drain readers then get every second frame's turn, free up
more slowly and send more chains back to the table, and the read-back is slower. The fall then
comes during the run itself: with 32 wakes the first cells leave from cycle 4695 to 4881, and the
ready falls in cycle 4872. The fix revision's operation queue, which keeps the ready while up to
three operations wait, absorbs the run's own shortfall up to about 28 wakes. The released RTL
keeps it only while one operation waits, so there the same traffic also meets the erratum of the
operation queue.

Failing cases
-------------

``make check-wake-run`` wakes sixteen dozing ONUs of port 3 back to back, each holding one 72-byte
frame, while 32 held 64-byte frames for four other dozing ONUs come in at one word a cycle. ``make
check-wake-run-stored`` first leaves 16 frames of 72 bytes for awake ONUs stored behind a framer
stall that ends at the first wake, and then wakes 32 such ONUs under the same stream. With 96
cells held for the woken ONUs the port comes close to ``LP_ADMIT_LIMIT``, but no frame is dropped:
a variant that reads the counters after the run finds ``FRAME_IN`` and ``FRAME_OUT`` at 84 and
``DROP_CAP`` at 0. Fix revision:

.. code-block:: text

   check-wake-run:
   ERROR cycle 4493: tm_ready low for port 3 with 57 of its cells in use; ports of the last words taken: 3 (57 in use) ...
   wake_run: port 3 tm_ready first low in cycle 4493 with 57 cells in use; cycles low 9, falls 1, longest 9
   check-wake-run-stored:
   ERROR cycle 4872: tm_ready low for port 3 with 161 of its cells in use; ports of the last words taken: 3 (161 in use) ...
   wake_run: port 3 tm_ready first low in cycle 4872 with 161 cells in use; cycles low 4, falls 1, longest 4

Released RTL (``WAKE_TREE=.``):

.. code-block:: text

   check-wake-run:
   ERROR cycle 4399: tm_ready low for port 3 with 66 of its cells in use; ports of the last words taken: 3 (66 in use) ...
   wake_run: port 3 tm_ready first low in cycle 4399 with 66 cells in use; cycles low 34, falls 8, longest 13
   check-wake-run-stored:
   ERROR cycle 4730: tm_ready low for port 3 with 162 of its cells in use; ports of the last words taken: 3 (162 in use) ...
   wake_run: port 3 tm_ready first low in cycle 4730 with 162 cells in use; cycles low 47, falls 18, longest 5

Cycles low are cycles with a word on ``tm_`` and the ready low. Both targets end ``BENCH FAIL``
and stay out of the sign-off bench.

.. list-table::
   :header-rows: 1

   * - case
     - RTL
     - first fall (cycle)
     - cells in use at it
     - cycles low
     - falls
     - longest fall (cycles)
   * - sixteen wakes (``check-wake-run``)
     - fix revision
     - 4493
     - 57
     - 9
     - 1
     - 9
   * - sixteen wakes
     - released (frozen, final)
     - 4399
     - 66
     - 34
     - 8
     - 13
   * - 32 wakes with stored awake frames (``check-wake-run-stored``)
     - fix revision
     - 4872
     - 161
     - 4
     - 1
     - 4
   * - 32 wakes with stored awake frames
     - released
     - 4730
     - 162
     - 47
     - 18
     - 5
   * - either case with the xoff kept (``check-wake-run-good``, ``check-wake-run-stored-good``)
     - both
     - none
     -
     - 0
     - 0
     - 0

Variants
--------

Variants of the same sequence were run in the simulator and not kept as targets:

- Sixteen wakes with the 16 stored frames: the fix revision keeps its ready. The released RTL
  lowers it for 33 cycles in 16 falls of at most 5 cycles, from cycle 4554 with 114 cells in use.
  The backlog and the held stream without any wake lower it for 13 cycles in falls of one cycle,
  which is the erratum of the operation queue alone.
- With the backlog on the fix revision, 20 to 28 wakes keep the ready high, 30 wakes lower it for
  3 cycles, 32 to 36 wakes for 4, and 38 or 40 not at all. From 36 wakes the cap drops frames of
  the stream (1 at 36, 7 at 40), which lightens it, and the run then ends with "frames still
  queued" for a stream ONU whose last frame was dropped. The bench counts a frame that starts near
  the cap as possibly dropped until a later frame of its ONU shows the outcome, and a dropped last
  frame has none, so it waits for it.
- Without a backlog on the fix revision, 20 wakes give 25 cycles low (longest 9), 24 give 33, 28
  give 35 (longest 12) and 32 give 45 (longest 16).
- Fewer held frames in the stream, fix revision, sixteen wakes without a backlog: a stream of 16
  held frames, which ends about when the read-back begins, keeps the ready high; with two of every
  three frames held and the third for an awake ONU it stays high, with three of every four it
  falls for 3 cycles, and with five of every six for 13. With the backlog, or with 32 wakes, all
  three mixes keep it high.
- The released RTL falls with one frame in eight held among awake ones, for 2 to 8 cycles in the
  four combinations of 16 or 32 wakes with and without the backlog, but not when the held frames
  are the first four of the stream and the other 28 are for awake ONUs.
- Awake frames only in the stream keep the ready high on both RTLs for 16 to 40 wakes, with and
  without the backlog.
- Wakes spaced apart on the fix revision (sixteen wakes, held stream): 8 cycles apart give 14
  cycles low, 10 cycles and more keep the ready high. On the released RTL the ready still falls at
  50 cycles apart, for 3 cycles.

Rule for the traffic manager
----------------------------

The miss needs a stream of held frames on the port while its chains are read back, or, with a
backlog, during the run: on the fix revision more than two held frames in every three, on the
released RTL any held frames among awake ones, as in the erratum of the operation queue. Such a
stream comes only from a traffic manager that goes on sending frames to ONUs after their xoff.
When it honours xoff, only the frames in flight at the xoff are held, and the ready stayed high in
every such variant above on both RTLs. ``make check-wake-run-good`` and ``make
check-wake-run-stored-good`` run the two failing cases with the stream's first four frames held
(one for each dozing ONU) and the other 28 for awake ONUs, and pass on both RTLs. This is the rule
of the erratum of the operation queue, so one rule covers both errata. The fix revision has some
margin beyond it (two held frames in three), and the released RTL has none. A spacing of wakes is
not a rule that the system can keep, because the expiries of one tick come one a cycle.

Not checked
-----------

Only port 3 and seed 3 were run, with woken ONUs holding one 72-byte frame each and a stream of
64-byte frames. Wakes by ``FORCE_WAKE`` and by the expiries of one tick, other frame lengths and
the netlists were not run. The rule is checked by the two passing cases and the variants above,
not derived for every mix. Runs of 36 wakes and more with a backlog end on the bench's wait for a
dropped frame, as above. The targets stay out of the sign-off bench, because a sequence joins it
only once it passes. The fix belongs to the 128-ONU derivative and was not tried here.
