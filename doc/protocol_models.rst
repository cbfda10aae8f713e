Protocol models
===============

Two models in the Murphi language check the power-management protocol and the
partition's state-update pipeline ahead of the RTL. The message model follows one ONU and
its OLT-side state machine through the messages that pass between them. The pipeline
model runs one partition cycle by cycle at the smallest size at which its requests
collide, two ONUs in one table row and three cells. Both are in ``verif/murphi/`` and are
checked with Rumur 2025.02.02, whose generated verifier is compiled with ``-O2 -mcx16``
and run on one thread. ``make model`` builds and runs them outside CI. A run fails if it
takes more than five minutes, does not build, or ends in any way other than expected.

Each rule that the models led to is a constant at the head of its model, 1 as adopted
here and 0 as first written. ``make model`` runs each model as adopted, which must pass,
and once more with each such constant at 0, which must fail with the counterexample
described below. The traces are left in ``build/murphi/<run>.out``.

A liveness property is checked in Rumur's sense: from every reachable state, a state that
satisfies it must be reachable. A deadlock is a reachable state with no step. The message
model gives a settled state an idle step, so that only a state with work left and no way
to do it is reported. In the pipeline model a cycle can always be taken, so its deadlocks
are checked by its liveness property and by the invariant that a full hold buffer drains.

Message model
-------------

The OLT side holds the ONU's state and mode, the last Sleep_Allow and xoff sent, a
pending wake-up grant, whether the ONU holds cells, ``PM_EN`` and ``PLOAM_BAD`` (counted up
to 2), and follows the transitions of Interface, Power management. It sends a Sleep_Allow
or an xoff whenever the wanted value differs from the last one sent, and a pending
wake-up grant whenever the grant channel is free. Its timer is armed exactly in LowPower
and Alerted and expires at a moment of the model's choosing, because frames and intervals
are not counted.

The ONU asks to sleep (Doze, Sleep or WSleep) only after a Sleep_Allow(ON), may ask
again or wake by itself while it sleeps, and must wake on a Sleep_Allow(OFF) or a
wake-up grant with FWI. It sends Sleep_Request(Awake) at every wake. A waking ONU may
keep its Sleep_Allow(ON) or fall back to held. The model allows both, so its results hold
whichever reading of G.9807.1 an ONU follows.

.. list-table::
   :header-rows: 1

   * - channel
     - depth
     - contents
   * - upstream PLOAM
     - 2
     - Sleep_Request, in order
   * - downstream PLOAM
     - 2
     - Sleep_Allow, in order
   * - bandwidth map
     - 1
     - wake-up grant, in no order with the downstream PLOAM
   * - traffic manager
     - 1
     - xoff or xon

Channels delay messages but never lose them. A full channel holds its sender back, and
the OLT takes every event because ``ploam_in_ready`` is high. Changes of ``PM_EN``, forced
wakes, core resets, arriving frames and the ONU's own requests and wakes are free choices.
A core reset clears the OLT side and leaves the messages in flight. The queue drains in
every state that sends downstream.

At any point the environment may go quiet. From then on only obligations act: the
channels deliver, the OLT sends, the ONU answers, armed timers expire and queues drain.
The liveness properties are required of quiet states, so after the last free choice the
two sides must come to agree without further help. This is how the model checks that
they never disagree for ever.

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - grants are dropped only for an ONU that sleeps or whose Sleep_Request(Awake) is on
       its way
     - invariant
   * - every wake reaches an awake state (OLT in AwakeForced or AwakeFree, ONU awake)
     - liveness
   * - the OLT drops the ONU's grants exactly while the ONU sleeps
     - liveness
   * - the ONU's Sleep_Allow, the last one sent and the wanted one agree, none in flight
     - liveness
   * - the last xoff sent, the wanted one and the traffic manager's agree
     - liveness
   * - no deadlock
     - deadlock check

Every Sleep_Request has an outcome in every state, either a transition or a count in
``PLOAM_BAD``, and the ONU handles every message in every state, so no message is left
unexpected. The model leaves out frame counts and interval values, the data path, more
than one ONU (ONUs share no protocol state) and the loss of a wake-up grant by an ONU
whose receiver is off.

Pipeline model
--------------

Each step of the model is one clock cycle of one partition. Its inputs are chosen freely
in every cycle: a Sleep_Request(Awake) or (Doze) for either ONU, a forced wake (alone or
with a PLOAM event for the same ONU), one cell of ingress (the first or the next cell of a
frame for either ONU), an egress slot and a free grant slot. A grant may be in the lookup
for either ONU in any cycle, so the lookup's decision is checked for both ONUs in every
cycle.

.. list-table::
   :header-rows: 1

   * - part
     - as modelled
   * - ``pm_state``
     - per ONU the state, holding, a pending wake-up grant, and due flags for this tick
       and for the next
   * - update stage
     - order timer, frame admitted, PLOAM, forced wake, queue became empty,
       acknowledgement, each applied to the state the one before left
   * - timer table
     - one row for both ONUs, with armed, deadline and generation, written in the cycle
       of the arming
   * - timer scan
     - reads the row in cycle 1 of the frame (old data if written in that cycle) and
       compares with the next frame in cycle 2
   * - expiries
     - cycles 1 and 2 after the tick, one a cycle, holding ONUs first, then by index
   * - grant lookup
     - sees the state as updated in its cycle
   * - wake-up grants
     - one in a free grant slot, lowest ONU first, acknowledged in the cycle it leaves
   * - ingress
     - one frame at a time, classified at its first cell on the registered state,
       admitted against the low-power cap
   * - hold queue
     - free bitmap with the lowest free cell taken first, link per cell, head and tail per
       ONU, count of cells admitted for low-power ONUs
   * - egress
     - one cell a cycle for an ONU that receives, lowest ONU first; a cell leaves once it
       ends its frame or the next cell of its frame is stored

A frame lasts four cycles: the tick, two cycles in which expiries are applied and the
scan reads and compares the row, and one after the scan. The low-power interval is two
frames and the alerted interval one. Deadlines are held as frames left, and generations
and frame sequence numbers as one bit relative to the ONU's own, which keeps absolute
values out of the state.

The model runs at two sizes, because one with frames of two cells and low-power
admission together does not finish within five minutes at four cells and deadlocks at
three (see the spare-cell counterexample).

.. list-table::
   :header-rows: 1

   * - size
     - frames
     - low-power admission
     - forced wakes
   * - one-cell
     - 1 cell
     - ``LP_ADMIT_LIMIT`` 0, so at most 1 cell held
     - yes
   * - two-cell
     - 1 or 2 cells
     - none, every frame for a LowPower ONU is dropped
     - no

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - every cell is free or in exactly one queue, which ends at its tail
     - invariant
   * - each ONU's cells leave in the order stored, none of a frame lost
     - assertion at each release
   * - an ONU in LowPower holds only cells admitted under the cap
     - invariant
   * - cells held for low-power ONUs stay within ``LP_ADMIT_LIMIT + MAX_FRAME_CELLS``
     - invariant
   * - holding is set exactly while the queue holds cells or a frame is being stored
     - invariant
   * - with no free cell, some cell can leave without a wake
     - invariant
   * - the timer is armed exactly in LowPower and Alerted
     - invariant
   * - an expiry is applied only at its deadline and to an armed timer (no stale expiry)
     - assertion
   * - no armed deadline is left behind at the end of its frame (no missed expiry)
     - assertion
   * - a grant is decided on the state as updated in its cycle
     - assertion
   * - every ONU wakes and the hold buffer empties
     - liveness

The model leaves out the Sleep_Allow and xoff acknowledgements, which take the
acknowledgement slot and write only their sent bits (the message model covers them), and
with them AwakeForced, so a wake leads to AwakeFree. It also leaves out the modes (one
low-power mode stands for three), the words within a cell, the port schedule of the
single-port tables (their rows are written in the cycle of the update, as row-level
forwarding makes them appear), the hold on expiries from the event log channel, the
grant path's registers, the wake order of the egress, and deadline wrap.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model
     - 758,016
     - 5,277,428
     - 9 s
     - pass
   * - pipeline model, one-cell size
     - 47,722
     - 3,849,912
     - 71 s
     - pass
   * - pipeline model, two-cell size
     - 58,857
     - 2,284,330
     - 40 s
     - pass
   * - message model, Sleep_Allow(OFF) cancelled (C1)
     - 490,944
     - 3,167,418
     - 5 s
     - counterexample
   * - message model, timer wake to AwakeFree (C2)
     - 371,376
     - 2,294,438
     - 4 s
     - counterexample
   * - message model, reset takes Sleep_Allow as OFF (C3)
     - 1,168,736
     - 7,999,372
     - 16 s
     - counterexample
   * - pipeline model, no forwarding (C4)
     - 4
     - 6
     - 0 s
     - counterexample
   * - pipeline model, admission after PLOAM (C5)
     - 5
     - 8
     - 0 s
     - counterexample
   * - pipeline model, one set of due flags (C6)
     - 128
     - 528
     - 0 s
     - counterexample
   * - pipeline model, disarm keeps the due flag (C7)
     - 16,312
     - 300,784
     - 3 s
     - counterexample
   * - pipeline model, scan writes a stale due flag (C8)
     - 94,372
     - 7,047,040
     - 81 s
     - counterexample
   * - pipeline model, one spare cell (C9)
     - 8,403
     - 156,667
     - 2 s
     - counterexample

The whole of ``make model`` takes 4 min 30 s and at most 95 MB.

Decisions
---------

These rules are adopted in the models, and each changes or adds to Interface or
Specification as given. Where a counterexample shows a rule to be needed, it is named.

.. list-table::
   :header-rows: 1

   * - rule
     - wording proposed
   * - AwakeForced waits for Sleep_Allow(OFF) (C1)
     - Interface, Power management, the first transition: AwakeForced goes to AwakeFree
       when ``PM_EN`` is set and the last Sleep_Allow sent is OFF. The Alerted row then
       reads "then AwakeFree as for AwakeForced".
   * - every wake enters AwakeForced (C2)
     - The rows LowPower x or Defer x with Sleep_Request(Awake), and LowPower x with
       timer expiry, go to AwakeForced. Every wake then sends a Sleep_Allow(OFF) and,
       once ``PM_EN`` allows, a Sleep_Allow(ON). The example of Update order leaves the ONU
       in AwakeForced.
   * - a reset sends Sleep_Allow(OFF) (C3)
     - Every ONU starts in AwakeForced after reset, with Sleep_Allow taken as ON sent and
       xoff taken as sent, so after every core reset each port sends a Sleep_Allow(OFF)
       and an xon to each of its ONUs, in a free order. ``ONU_STATE`` [6] reads 1 until
       the Sleep_Allow(OFF) has been sent.
   * - admission counts as held cells (C5)
     - Interface, Update order: the kinds are a timer expiry, a frame admitted, a PLOAM
       event, a forced wake, a queue-became-empty and the acknowledgements, applied in
       that order. A frame counts as held cells of its ONU from the cycle in which its
       first word is classified, so a Sleep_Request applied in that cycle leads to
       Defer. The classification sees the state from before that cycle's update.
   * - grant alignment (C4)
     - Interface, Update order: a PLOAM event accepted on ``ploam_in`` in cycle t is seen
       by every grant accepted on ``dbaP`` from cycle t+1 on and by none accepted
       earlier. This follows from the two input registers before the update stage and
       the one before the lookup (Specification, Grant path and wake latency budget).
   * - due flags for this tick and the next (C6)
     - Specification, Timers: the scan and next-frame armings set due flags for the next
       tick, which become the ones that the tick's expiries are taken from. Interface,
       Timers: an arming made in the cycle of a tick or while its expiries are being
       applied expires at the tick its deadline names, never at that one.
   * - disarming voids a due expiry (C7)
     - Interface, Timers, after "disarms the timer": and an expiry already due for the
       ONU is then not applied, even when the scan has passed.
   * - the scan skips overtaken entries (C8)
     - Specification, Timers: the scan sets no due flag from an entry that an arming or
       disarming of its ONU has overtaken (an arming still pending, or one made between
       the row's read and its compare). In a cycle in which both write it, the arming's
       due flag wins.
   * - one generation step a cycle
     - An ONU armed or disarmed several times in one cycle advances once, so a one-bit
       generation (or a per-ONU overtaken bit) tells an overtaken entry apart.
   * - spare cells (C9)
     - Interface, Ingress and hold buffer: ``CELLS`` must exceed ``LP_ADMIT_LIMIT +
       MAX_FRAME_CELLS`` by at least two, because a frame being stored holds its newest
       cell until its next word is taken. At 256, 129 and 63 cells, 64 remain.
   * - ``PLOAM_BAD`` counts races
     - Interface, PLOAM event word: a correctly behaving ONU can cause a count, for
       example a Sleep_Request that crosses a Sleep_Allow(OFF), so a count alone does not
       show a faulty ONU.

The models also read the ONU's wake as keeping or dropping its Sleep_Allow(ON), an
acknowledgement as carrying the value sent, and a wake-up grant request made in the
cycle its grant leaves as merged into that grant.

Counterexamples
---------------

Each run below has one rule as first written. The scenario is given as the model found
it, followed by the test that the testbench runs for it. Unless stated, tests use port 0,
``PM_EN`` set, a ``FRAME_PERIOD`` of 512, ``bwm0_ready`` and ``fr0_ready`` high, and an ONU
that has seen its Sleep_Allow(ON) on ``ploam_out`` and holds no cells. The tick is found
from a wake-up grant as Interface, Timers describes.

C1, Sleep_Allow(OFF) cancelled
  Model: the ONU takes a Sleep_Allow(ON) and sends Sleep_Request(Doze). ``PM_EN`` is
  cleared, so the ONU goes to AwakeForced with a Sleep_Allow(OFF) pending, and the
  request arrives and is counted in ``PLOAM_BAD``. ``PM_EN`` is set before the OFF is
  sent, so AwakeFree wants ON again and nothing is sent. The ONU dozes for ever while
  the OLT passes its grants.

  Test (``bench test=pm``): hold ``ploam_out_ready`` low. Write ``CTRL`` = 0, then send
  Sleep_Request(Doze) for ONU 5 on ``ploam_in``, then write ``CTRL`` = 1, then raise
  ``ploam_out_ready``. A Sleep_Allow(OFF) for ONU 5 must leave, followed by a
  Sleep_Allow(ON), and ``ONU_STATE`` of ONU 5 must read 0 until the OFF has left.

C2, timer wake to AwakeFree
  Model: ONU in LowPowerDoze, its timer expires and the OLT goes to AwakeFree with a
  wake-up grant. The ONU takes the grant, falls back to held and sends
  Sleep_Request(Awake), which AwakeFree ignores. No Sleep_Allow(ON) is sent again, so the
  ONU never sleeps again and the two sides disagree about Sleep_Allow for ever.

  Test (``bench test=pm``): ``INTERVAL_DOZE`` = 1, Sleep_Request(Doze) for ONU 7, and
  ``ploam_out_ready`` low from then on. When the wake-up grant for ONU 7 leaves on
  ``bwm0_grant``, answer with Sleep_Request(Awake). ``ONU_STATE`` must read 0. Once
  ``ploam_out_ready`` is raised, ``ploam_out`` must carry a Sleep_Allow(OFF) and then a
  Sleep_Allow(ON) for ONU 7, after which ``ONU_STATE`` reads 1. The same holds when the
  wake is a Sleep_Request(Awake) from LowPowerDoze or DeferDoze.

C3, reset takes Sleep_Allow as OFF
  Model: the ONU sleeps with the OLT in LowPower. A core reset puts the OLT in
  AwakeForced with Sleep_Allow taken as OFF sent, so nothing is sent. After ``PM_EN`` is
  set, AwakeFree sends a Sleep_Allow(ON) that the ONU already has. The ONU sleeps for
  ever while the OLT passes its grants.

  Test (``bench test=reset_core``): ONU 9 in LowPowerSleep. Hold ``rst_n`` low for 64
  cycles, keep ``ploam_out_ready`` low and write ``CTRL`` = 1 as soon as the sweep has
  ended. ``ONU_STATE`` of ONU 9 must read 0 with [6] set. Once ``ploam_out_ready`` is
  raised, a Sleep_Allow(OFF) must leave for every ONU 0 to ``ONUS``-1 of every port, in
  any order, each followed later by its Sleep_Allow(ON).

C4, no forwarding to the grant lookup
  Model: in one cycle a Sleep_Request(Doze) puts ONU 0 in LowPower, and a grant for ONU 0
  in the lookup that cycle is decided on AwakeFree and passed.

  Test (``bench test=pm``): Sleep_Request(Doze) for ONU 3 accepted on ``ploam_in`` in cycle
  t, and grants for ONU 3 on ``dba0`` in every cycle from t-4 to t+4. Grants accepted up
  to cycle t must leave on ``bwm0``, and those from cycle t+1 on must be dropped and
  counted in ``GRANT_DROP``. Then, from LowPowerDoze, the same with Sleep_Request(Awake):
  grants up to cycle t dropped, from t+1 passed.

C5, admission after PLOAM
  Model: in one cycle the first cell of a frame for ONU 0 is classified on AwakeFree
  and stored, and a Sleep_Request(Doze) for ONU 0 finds no held cells and puts it in
  LowPower. The ONU now holds a cell that was not admitted under the cap, and the count of
  cells held for low-power ONUs misses it. In the hold buffer of Specification, where
  frames for ONUs that receive share one list, such a frame would also stop that list
  until the ONU wakes, or leave for an ONU in LowPower.

  Test (``bench test=pm``): Sleep_Request(Doze) for ONU 4 accepted on ``ploam_in`` in cycle
  t, and a 64-byte frame for ONU 4 whose first word is accepted on ``tm_`` in cycle t+d,
  for each d from -6 to 6 (ONU 4 woken in between). In every trial the frame must either
  leave on ``fr0_`` without a wake, or be held with ``CELLS_LOW_POWER`` at 2 until ONU 4
  is woken. ``ONU_STATE`` showing LowPowerDoze with [4] set while ``CELLS_LOW_POWER``
  reads 0 is a failure.

C6, one set of due flags
  Model: in the cycle of a tick, a Sleep_Request(Doze) and a forced wake put ONU 0 in
  AlertedDoze with a deadline at the next frame. The arming sets the due flag that this
  tick's expiries are taken from, and the expiry is applied in the next cycle, one frame
  early. With a one-frame alerted interval, every alerted expiry re-arms this way and
  expires again at the same tick. The scan of the frame that a tick starts does the same
  to a deadline of the next frame while the tick's expiries are still waiting.

  Test (``bench test=timers``): ``INTERVAL_ALERTED`` = 1, ONU 2 in LowPowerDoze, then a
  ``FORCE_WAKE`` write of 2, with no answer from the ONU for 4 frames. ``EXPIRIES`` must
  rise by exactly one a frame, with one wake-up grant and one Sleep_Allow(OFF) for ONU 2
  a frame. Then, with ONUs 10 to 40 due at one tick, set ``ONU_INTERVAL`` of ONU 6 to 1
  and send Sleep_Request(Doze) for ONU 6 in one of the first 16 cycles after that tick
  (one trial each). ONU 6 must expire at the next tick and not at this one.

C7, disarm keeps the due flag
  Model: in the last cycle of a frame a Sleep_Request(Doze) and a forced wake arm ONU 0
  for the next tick. In the tick's cycle a Sleep_Request(Awake) wakes it and disarms the
  timer, but its due flag stays, and in the next cycle an expiry is applied to a disarmed
  timer.

  Test (``bench test=timers``): ``INTERVAL_DOZE`` = 2, Sleep_Request(Doze) for ONU 6, so
  that it is due at a known tick T. Send Sleep_Request(Awake) for ONU 6 in one cycle from
  40 before T to 4 after it (one trial each). Exactly one of two outcomes is allowed. The
  log's next entry for ONU 6 has cause timer, ``EXPIRIES`` rises by one and one wake-up
  grant leaves, or the entry has cause PLOAM, ``EXPIRIES`` is unchanged and no wake-up
  grant leaves.

C8, scan writes a stale due flag
  Model: ONU 0 in LowPower is due at the next tick. In the cycle in which the scan reads
  its row, a forced wake re-arms it for the same tick and sets its due flag. The scan
  then compares the old entry and writes the due flag again, marked with the old
  generation, so the expiry is dropped at the tick and the deadline is missed.

  Test (``bench test=timers``): ``INTERVAL_DOZE`` = 2, Sleep_Request(Doze) for ONU 0 in
  frame F-1, so that it is due at the tick of frame F+1. Write ``ONU_INTERVAL`` of ONU 0 =
  1 and send Sleep_Request(Doze) for ONU 0 in cycle k after the tick of frame F, for each
  k from 0 to 40 (one trial each), which covers the cycles in which the scan reads the
  first rows. In every trial ONU 0 must expire at the tick of frame F+1, its wake-up
  grant leaving 5 cycles after that tick.

C9, one spare cell
  Model: three cells, frames of up to two cells and a limit of 0. ONU 0 in LowPower is
  admitted a frame of two cells, and a frame for the awake ONU 1 stores its first cell
  in the last one. That cell cannot leave before its next cell is stored, and no cell is
  free, so the ingress stops until ONU 0 wakes. At full size 64 cells remain beyond the
  cap, and the fill test (``bench test=fill``) covers it.
