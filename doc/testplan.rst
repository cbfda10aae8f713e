Test plan
=========

The top-level testbench ``psc_tb`` drives every pin of ``psc_top`` and checks what comes out
against a reference model written from Interface. For each port and ONU the model keeps the
power-management state, the last Sleep_Allow and xoff sent, the pending wake-up grant, the
deadline and the queue of stored frames. For the block as a whole it keeps the registers,
the frame timer, the expected counters and the expected event log. Data is checked at the
transaction level, so the bench does not depend on the RTL's pipeline depths.

Interface bounds latencies but does not fix the internal cycle of an update. The model
therefore judges every rule that depends on that cycle over a window, and accepts either
outcome where two requests for one ONU come closer than their windows. The stimulus keeps
such cases rare, and the model stops checking an ONU whose state it can no longer decide
(the run prints how many). The windows are given below.

.. list-table::
   :header-rows: 1

   * - event
     - taken to act in
   * - PLOAM event
     - 1 to 8 cycles after its transfer on ``ploam_in``; for grants exactly, from the grant
       taken in the next cycle
   * - grant lookup, against changes of other sources
     - 0 to 6 cycles after its transfer on ``dbaP``
   * - first word of a frame, for admission and holding
     - 0 to 8 cycles after its transfer on ``tm_``
   * - queue became empty
     - 0 to 10 cycles after the framer took the last word of the ONU
   * - register write
     - from the start of the access to its end; ``FORCE_WAKE`` at most 9 cycles after the
       edge that ends the setup phase, a ``PM_EN`` clear within ``ONUS`` cycles more
   * - expiries of one tick
     - in the cycle after the tick onwards, one per port and cycle, delayed by at most the
       number of expiries of that tick in all ports

Checks
------

.. list-table::
   :header-rows: 1

   * - interface
     - check
   * - ``frP_``
     - per port and ONU the frames leave in the order they came, whole and unchanged, with
       ``frP_sof``, ``frP_eof`` and ``frP_bytes`` as Interface, Ingress and hold buffer gives
       them for cut, oversize and dropped frames; fragments of different ONUs may interleave,
       words of one ONU never do; no word leaves before the next word of its frame, or its
       end, has been taken; a held frame never leaves before its ONU's wake
   * - ``bwmP``
     - passed grants leave unchanged and in order, at most 6 cycles after they were taken
       while ``bwmP_ready`` stayed high; grants to ONUs that drop grants and to tags of
       ``ONUS`` or more never leave; every wake-up grant has the format of Interface, Grant
       word, answers a pending request, and merged requests give one grant; at most two
       wake-up grants of a higher index leave after one becomes pending
   * - ``dbaP_ready``
     - high in every cycle after one with ``bwmP_ready`` high, once the sweep has ended
   * - ``ploam_out``, ``tm_xoff``
     - each message changes the value last sent for its ONU to one that was wanted at some
       cycle after the previous message of that ONU was taken from the pending set; when the
       sources stop, nothing is left pending; after every core reset a Sleep_Allow OFF and an
       xon are sent for each ONU of each port, which also gives ``ONUS``
   * - timers
     - an ONU expires at the tick at which the frame count reaches its deadline, never between
       ticks; the deadline takes the interval in force when the arming is made, and either value
       where a write of that interval was under way at the arming or came later in the arming's
       frame; an arming in the last 8 cycles of a frame, or closer to the tick than the PLOAM
       window, and any arming beyond the 64th of a frame in one port may expire one frame later;
       when the
       first expiry of a tick is of an ONU without cells in a low-power state and the grant
       path is idle, its wake-up grant is first valid exactly 5 cycles after the tick, which
       places the tick and shows that ticks are ``FRAME_PERIOD`` apart; in C7 each ONU is woken
       once, by its timer with one wake-up grant and a log entry of cause timer, or by its
       request with neither, and both occur: the ONU asked 39 cycles before the tick is woken
       by its request, and the ONU asked after the tick, the lowest still due and so the
       tick's first expiry, by its timer
   * - wake latency
     - at most 9 cycles from the wake event to the first held word taken on ``frP_``, for wakes
       that find no earlier wake of the port waiting and have ``frP_ready`` high throughout;
       for ``FORCE_WAKE`` at most 18 cycles from the edge that ends the setup phase, and for
       ``PM_EN`` cleared 9 cycles plus one per ONU from the end of the access
   * - ingress
     - ``tm_ready`` falls only while a port has fewer than four cells free, where the port is
       that of the word on ``tm_`` or of one of the last four words taken, which are all that the
       pin and demux registers can hold; armed in the fill run and over every workload phase,
       which send no frame shorter than 64 bytes while it is armed
   * - resets
     - no transfer from the third ``clk`` edge after ``rst_n`` falls, and outputs quiet from
       the eighth, until the sweep ends; every port ready at most 320 cycles after ``rst_n``
       rises; ``apb_pslverr`` only for core registers while the core is in reset or sweeping,
       and without waiting
   * - registers
     - reset values, field widths, undefined addresses and ``apb_paddr[1:0]`` as Interface,
       Registers; no wait state for ``ID``, ``STATUS`` and undefined addresses, 3 or 4 for
       core registers; ``ONU_STATE``, ``CELLS_FREE``, ``CELLS_LOW_POWER`` and
       ``FRAME_COUNT`` against the model
   * - statistics
     - counters read back after the sources stop, against the model's range; ``LOG_LOST`` no
       more than the logged changes that cannot wait; log entries of each port in order
       against the model, one for each change of state code, with entries lost as
       ``LOG_LOST`` says, and ``LOG_COUNT``; in C5, two entries for an ONU that reached
       LowPowerDoze after its frame had left, since it was deferred first

Runs
----

Every run starts with both resets asserted together at power-up and released after their
minimum lengths plus a few cycles, waits for the xon and Sleep_Allow OFF of every ONU, writes
``FRAME_PERIOD`` and ``PM_EN``, and places each port's tick from a one-frame expiry. ``pclk`` runs at 10 ns from an
offset that the seed sets, against ``clk`` at ``+period_ns``.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - review finding
   * - ``+test=workload +seed=1``
     - three traffic phases of the mixes below, each from its own reset, with grants every cycle
       and 1% out-of-range tags, PLOAM sleep and wake traffic and forced wakes; prints each
       phase's rates and the least of each over the phases as the figures
     - R3, R11
   * - ``+test=wake +seed=2``
     - timer wake of ONU ``ONUS``-1 holding frames, expiring with six other ONUs at one tick;
       a wake during a 1,518-byte cut-through frame of another ONU, from 3 cycles before its
       first word to 120 words into it; a wake while the ONU's held frame is still coming in,
       with gaps between its words; ``FORCE_WAKE`` and ``PM_EN`` wakes; the last 16 log entries;
       on ports 0 and 1, eight dozing ONUs with held frames woken back to back, and a frame of
       the last of them that starts after its wake, so is not held, and is still coming in when
       that ONU's held frames are read
     - R1, R2
   * - ``+test=fill +seed=3``
     - cells for dozing ONUs up to ``LP_ADMIT_LIMIT``, exactly at the limit and beyond, with the
       other ports at full rate; a Sleep_Request with a full queue behind a stalled framer,
       deferred, then low power when the queue empties; framer stalls of 200 cycles and long
       enough to fill the port under full-rate traffic; the cells beyond the cap are what keeps
       awake traffic moving (counterexample C9); 96 one-word frames of a dozing ONU back to
       back, two queue-table operations each, which fill the port's queue of ingress operations
       to its eight entries before the ready falls; in the fix revision's bench, on port 3,
       72-byte frames for awake ONUs at one word a cycle behind a framer stall, with held
       72-byte frames for four other dozing ONUs between them and eight dozing ONUs woken one
       after another, so that link writes queue behind their first-cell reads, the ingress
       check armed
     - R3, R4, F2
   * - ``+test=timers +seed=4``
     - one-frame deadlines on every port armed at cycle 300 of a 600-cycle frame, after the scan
       has passed their row, and late in it; a re-arm after the scan; ``FRAME_PERIOD``
       rewritten within a frame; expiry order with holders first; alerted expiries; the ONU's
       own interval; armings at every phase of the scan on all four ports, ONUs ascending on two
       and descending on two; forty one-frame armings ending 32 cycles before a tick, so that
       most are still queued for the timer table at the tick, the last with a held frame whose
       wake latency is measured; frames whose first word lands
       around their ONU's expiry; an alerted ONU with a one-frame interval, armings in the 16
       cycles after a tick that applies 31 expiries, re-armings for the same tick in each of
       the 41 cycles from a tick, and wakes by request from 40 cycles before a tick to 4 after
       it in decreasing ONU index, each judged as wake by timer or by request
       (counterexamples C6, C8 and C7); on port 0, 41 armings ending 30 cycles before a tick, so
       that most are still queued at it, with own intervals of one frame for ONU 18 and of two
       for ONU 40 and a last register request that carries a 1: ONU 18 is the tick's only
       expiry, placed by its wake-up grant, and ONU 40 expires a frame later; then 31 armings
       still queued at a tick with ``INTERVAL_DOZE`` written from 2 to 1 just after it, each
       judged by the model against the two frames in force at its arming; in the fix revision's
       bench, an arming that waits across two ticks behind a re-arming stream (Fix revision)
     - R1, R5, R9, F1
   * - ``+test=pm +seed=5``
     - every row of the power-management table, including bad requests, a request in the
       cycle after an alerted ONU is woken, ``PM_EN`` cleared and set with low-power and
       deferred ONUs; grants in every state; ``WAKE_GRANT``; wake-up grants merged while no
       cycle is free; twenty xoff changes held back by ``tm_xoff_ready``; the register map;
       grants in each cycle from 4 before to 4 after a Sleep_Request (C4); ``PM_EN`` cleared and
       set with the Sleep_Allow OFF held back (C1); wakes answered by Sleep_Request(Awake) with
       the OFF held back (C2); a frame from 6 cycles before to 6 after a Sleep_Request, on
       ports 1 and 0 (C5); every ONU of port 0 asks to sleep in the cycle in which the first
       word of its own frame is classified, so it defers, and ``LOG_COUNT`` must show the
       deferral and the low power after the queue empties
     - R5
   * - ``+test=tags +seed=6``
     - ONU tags ``ONUS`` to 255 on frames, grants, PLOAM events, ``FORCE_WAKE`` and
       ``ONU_INTERVAL``; bad PLOAM types; stray words, a start inside a frame, oversize frames
       of 251 and 300 words, frames of exactly 250 words and of 1 to 63 bytes, 120 one-word
       frames back to back; a ``FRAME_PERIOD`` below 512; every counter and some unused rows
       read back
     - R10
   * - ``+test=rate +seed=7``
     - back-to-back frames of 72, 80 and 88 bytes at full rate on one port with the framer
       ready, where ingress and egress must both keep up; 12 KB a port of random data so that
       every cell is rewritten; own intervals of neighbouring ONUs written and read back
     - R8, R11
   * - ``+test=expire_all +seed=8``
     - every ONU of every port expires at one tick, three of each port holding cells, armed
       over two frames so that no port arms more than 64 in one; one wake-up grant each; the
       log read back; ``EXPIRIES``, ``WAKES`` and ``LOG_LOST``; then every ONU of every port in
       turn: a Sleep_Request refused in AwakeForced while its Sleep_Allow OFF is held back, a
       Sleep_Request(Awake) while it holds a frame, a deferred sleep, low power when the queue
       empties, a held frame, and a wake of the whole port by a ``PM_EN`` clear; ``LOG_COUNT``
     - R5, R12
   * - ``+test=reset_core +seed=9``
     - ``rst_n`` alone in mid-traffic at its minimum length and longer, with sleeping ONUs,
       held frames, transfers waiting on ``tm_``, ``dbaP`` and ``ploam_in`` and APB reads
       running through it; xon and Sleep_Allow OFF for every ONU afterwards, the OFF held back
       by ``ploam_out_ready`` while ``PM_EN`` is written (counterexample C3); counters and log
       cleared; ``rst_n`` while port 0 holds back the ingress with one cell free, then the port
       filled to that point again and drained
     - R7
   * - ``+test=reset_apb +seed=10``
     - ``presetn`` alone at 24 points and ``rst_n`` alone at 12 points of a write to a core
       register; both resets together at their minimum lengths in mid-traffic; ``presetn``
       alone in mid-traffic with an access in the first cycle it is taken
     - R6
   * - ``+test=stress +seed=11``
     - everything at once at a 512-cycle frame with 1- to 3-frame intervals: frames with 1%
       out-of-range tags, 2% oversize and 1% stray words, grants at 80% with ``bwmP_ready`` at
       85%, every output stalled at times, forced wakes, ``PM_EN`` of one port cleared and set,
       ``FRAME_PERIOD`` rewritten, and a core reset half-way
     - R2, R4, R6, R10

``+test=op_race +seed=3`` repeats the fill run's burst of one-word held frames eight times
while frames of awake ONUs end at the egress and three woken ONUs' held frames are released,
with the framer let go at eight points of the burst. It failed on the partition at freeze (see
Mended faults) and is the twelfth sign-off run. In the fix revision's bench it adds two
malformed bursts and the held 72-byte pairs of Fix revision.

The workload runs its phases in the order below. The first starts at power-up. Each later
phase asserts both resets and starts again at a falling edge of ``clk``, with ``pclk`` at that
seed's offset and the random generator, the bench and the model as a run of that seed would
have them, so a later phase repeats cycle for cycle the first phase of a run of its seed with
the same mix. Every phase has a 1,024-cycle frame, intervals of 2, 3, 4 and 2 frames, ONUs 8 to
39 as the sleepy ones, and ``ploam_out_ready`` and ``tm_xoff_ready`` at 90%. The first phase
reads back every counter, the others ``FRAME_IN``, ``FRAME_OUT``, ``DROP_CAP`` and ``WAKES``.

.. list-table::
   :header-rows: 1

   * - seed
     - mix
     - traffic cycles
     - frame lengths
     - frames for sleepy ONUs
     - framers
     - forced wakes, Sleep_Request gaps
   * - the run's own (1)
     - long
     - 5,000
     - 20% 64 bytes, 15% 65 to 1,518, 65% 1,519 to 2,000
     - 35%
     - ready 90%, 100%, 100%, 95%; a 50- to 200-cycle stall of one port every 800 to 1,600
       cycles
     - every 500 to 1,000 cycles, 4 to 20 cycles
   * - 4
     - standard
     - 12,000
     - 55% 64 bytes, 20% 65 to 256, 20% 257 to 1,518, 5% 1,519 to 2,000
     - 20%
     - ready 100%, 100%, 95%, 90%
     - every 1,500 to 3,000 cycles, 8 to 40 cycles
   * - 21
     - minimum
     - 4,000
     - 64 bytes only
     - 10%
     - ready 100%; a 100- to 300-cycle stall of one port every 600 to 1,200 cycles
     - every 900 to 1,800 cycles, 8 to 40 cycles

The stalls are short enough that no port fills its cells at the traffic's share of the bus, so
the ready check holds through them. ``+mix=NAME`` and ``+cycles=N`` change the mix and length
of the first phase.

Figures
-------

The workload prints the five figures of the specification's limits. Rates are taken over
each traffic phase, after start-up, as accepted transfers over cycles in which the source
offered one, least over the four ports, and each figure is the least over the phases. No other
run prints the rate figures. The rate run checks its own ingress and egress counts for
equality and prints them as plain lines. For the egress a word counts as sendable 12 cycles
after the later of its own transfer on ``tm_`` and that of its frame's next word, and a held
word 9 cycles after its ONU's wake; a cycle counts when ``frP_ready`` is high and the port holds
a sendable word. Every run prints ``grant_latency`` and ``wake_latency`` where it measured them.

Limits
------

The bench judges no output before ``rst_n`` has been low for 8 cycles. Random and all-ones
start states are left to the gate-level runs, which fill every register; on the RTL the
start state is the simulator's. ``ONUS`` is taken from the xon messages after reset and must
lie between 96 and 256 (``+onus=N`` makes it a check). A Sleep_Request in the cycle after an
alerted ONU is woken is taken as coming before Sleep_Allow ON can be sent, which holds for any
pipeline of at least one register between the update stage and ``ploam_out``. Of twenty xoff
changes held back, at most eight messages may follow, which allows seven messages past the
pending set; a queue of changes would send all twenty. The 250th word of an oversize frame
may leave once it has been taken, because it alone shows that the frame is cut.
In C7 the requests were first sent in increasing ONU index, the order in which the tick's
expiries are applied. Each request then reached the update stage one cycle before its ONU's
expiry, so no ONU was ever woken by its timer and the check could pass with that outcome
unseen. They are now sent in decreasing index, so that the requests and the expiries meet.

The every-ONU sleep of the pm run places the Sleep_Request one cycle after its frame's first
word at the pins. Interface fixes neither pipeline, and one cycle is what brings both to the
update stage of the present partition together. The ONUs that defer are counted, and the run
fails when none does, because that shows the request landing before the frame. A request that
lands after it also defers, so a shift of that kind would leave the phase passing without the
same-cycle case, and the mutant that this phase catches is what shows the alignment.

The core reset with a full hold buffer comes once the port has held back the ingress for 60
cycles. A frame sized from ``CELLS_FREE`` leaves four cells before one-word frames follow, so
the words still on their way when the ready falls take cells down to the last one. Interface
bounds that figure only from above (fewer than four free), so the run prints it rather than
checking it; it reads 1 on the present partition.

The model reads "an arming made while the write is under way, or earlier in the same frame"
in Interface, Timers as an arming made before the write in the write's own frame. Where such
an arming is already in the model when the write starts, its deadline range is widened to the
written value. A write that ends before the arming applies to it alone.

Coverage and mutants
--------------------

Both are measured by sign-off on the RTL, over the twelve runs above, with no pragma. The
partition is measured where it stands, in ``u_port0`` of the top's bench. One coverage
exclusion stands in both configurations: the two else arms of the timer engine's read and data
states in ``timer_scan``, which no input reaches, because the engine leaves idle only once the
initialization sweep has ended and only a reset, which also resets the engine, starts a sweep.
The other points left uncovered are races of the egress readers, of the queue-table
forwarding, of the ingress close of a frame and of the register crossing, which the runs do not
produce.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
   * - ``psc_top``
     - 97.1%
     - 96.2%
     - 26 of 30
     - 16 of 20
   * - ``psc_port``
     - 96.8%
     - 95.9%
     - 27 of 30, one more proved equivalent
     - 17 of 20, one more proved equivalent
   * - bar
     - 90%
     - 90%
     - 26 of 30
     - 14 of 20

The final revision's sign-off at 1.25 ns gives the same mutant figures at both levels (runs 26 and
27); the top's mutant 10 was first caught at 1.25 ns by the expire_all stall of the table below.

The figures come from::

    signoff run signoff/psc_top.toml --only coverage -j 4
    signoff run signoff/psc_top.toml --only mutants -j 4
    signoff run signoff/psc_port.toml --only coverage -j 4
    signoff run signoff/psc_port.toml --only mutants -j 4

The first runs, on the RTL and bench as they stood before the survivors were answered, left
24 of 30 and 12 of 20 at the top and 20 of 30 at the partition. The phases below were added
for the survivors; the timer and egress RTL changed between the two measurements, so a few
mutants of the second draw are new. The draw of the frozen RTL left the partition at 22 of 30
and 14 of 20 until the last eight rows of the table were added.

.. list-table::
   :header-rows: 1

   * - survivor
     - answered by
   * - direct due flag of an arming made after the scan passed its row (port 3)
     - one-frame deadlines on every port, and armings at every phase of the scan on all four
       ports (timers)
   * - per-ONU deferral, queue-became-empty, forced-wake and chain-start logic (ports 0 to 3)
     - the every-ONU sequence of the expire_all run, with ``LOG_COUNT`` checked at its end
   * - Sleep_Request in AwakeForced taken as a sleep (partition)
     - the refused sleep request of every ONU while its Sleep_Allow OFF is held back
       (expire_all)
   * - forced-wake log entries of port 0 lost
     - the last 16 log entries read back in the wake run
   * - direct expiry of an arming still queued at a tick (partition, before the timer change)
     - forty armings ending 32 cycles before a tick (timers)
   * - the free-cell bitmap's clock gate loses its reset term (partition)
     - the core reset with one cell free (reset_core)
   * - the frame start of ONU 87, or of ONU 79, ignored by a Sleep_Request applied in the same
       cycle (partition)
     - the every-ONU sleep at frame start, with ``LOG_COUNT`` (pm)
   * - the direct expiry of an arming that is due when it is written, for ONU 30 (partition)
     - armings still queued at a tick with ``INTERVAL_DOZE`` written after it (timers)
   * - an ingress operation written one entry off (partition)
     - the 96 one-word held frames back to back (fill)
   * - the ingress flag that the frame in progress is held, stuck at 1 (partition)
     - the frame of a woken ONU that starts after its wake (wake)
   * - the timer's flag that an ONU's own interval is one frame, for ONUs 18 and 40 (partition)
     - armings still queued at a tick with own intervals of one and two frames (timers)
   * - the grant filter's in-flight flag of the second of two chosen wake-up grants (top 10),
       caught at 1.2987 ns only by the workload and at 1.25 ns by no run
     - port 0's ``bwm0_ready`` held low over the tick of expire_all, so that the chosen pair
       waits while the other expiries ask for their grants; the mutant takes their requests as
       already in flight and drops them

Every survivor of the final runs was looked at. Those below are left, each with the reason no
short test sees it. The numbers are those of mutants.csv for the draw of the current RTL.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - why it survives
   * - top 0
     - ``stats_pipe``: bit 4 of the selected byte accumulator lost from its waiting flag
     - a byte count of exactly 16 waits one more drain round (128 cycles) and still reaches
       the counter RAM within the 256 cycles that Interface, Statistics allows
   * - top 9
     - the reset value of the release scheduler's round-robin pointer
     - it decides only which ONU's frame goes first after a reset, and the model checks the
       order of frames within each ONU, not across ONUs
   * - port 1
     - the reset of the log stage's expiry flag lost
     - during a reset the stage loads the expiry wake flag, which is zero from the second cycle
       of the reset because every ONU's state is reset in the first; a reset lasts at least
       64 cycles, so the stage is clear when it ends
   * - port 25, top 101
     - the reset of one ingress operation entry written to another
     - the entry keeps its contents over a reset; the queue depth is reset, an entry below the
       depth is always one written since, and none at or above it is read, so no output
       changes
   * - top 11
     - ``stats_tx``: a queue-became-empty log entry written into a full channel
     - needs a queue-became-empty change to arrive while the log channel of port 2 is full,
       which no run places
   * - top 15
     - ``apb_slave``: the wait for the previous handshake goes to the wrong state when the
       core enters reset in that cycle
     - needs a core reset within one ``pclk`` cycle of the start of a back-to-back access,
       which no run places
   * - top 93
     - a buffered write of bank 3 of port 1 drains during a read of that bank
     - no run leaves a write waiting for bank 3 of port 1 while that bank is read
   * - top 100, 105
     - the timer's flag that an ONU's own interval is one frame, for ONU 24 of port 2 and ONU
       42 of port 1
     - the queued-arming phase with own intervals runs on port 0 only, and only the tick's
       first expiry is placed to the cycle
   * - port 12
     - bit 12 of the partition's frame count stuck at 1
     - deadlines and the count carry the same offset until the count passes 4,095, which
       after a reset takes 4,096 ticks, at least 2,097,152 cycles at the shortest frame period;
       that is about 200 s of simulation against 40 s for all runs, and no register sets the
       count
   * - port 93, 94, 107
     - egress: a woken ONU's read flag, a pending-read match and a reader's wait flag
     - corner cases of the egress readers that the runs do not reach; not analysed further

Mended faults
-------------

The partition's queue of ingress operations overflowed at freeze. A one-word frame of a dozing
ONU queues two operations in one cycle, and with such frames back to back the queue reached its
eight entries before the ready fell. A decrement or a release request that took the queue-table
port in the cycle in which two more landed brought the depth to nine, and the ninth operation was
lost. The held frame that it belonged to was never sent, the ONU's later frames left ahead of it,
and its cells stayed counted as held. In ``+test=op_race +seed=3`` the first such loss showed on
port 0 for ONU 20 at cycle 4268 (frame serial 43 sent ahead of serial 42), and at the end the
idle port read ``CELLS_FREE`` 252 and ``CELLS_LOW_POWER`` 4. The partition now gates its ready
on the queue's next depth, which leaves room for what the words in flight carry, and the run
passes.

The partition took up an arming that a tick found still waiting for the timer table with the
interval in force at that time, so an interval write just after the tick could end it between
ticks, a frame early. The timers run shows it in its last phase: ONUs 0 to 30 of port 0 ask to
doze late in a frame with ``INTERVAL_DOZE`` at 2, and the interval is written to 1 just after
the tick that follows. On the partition at freeze the wake-up grants of ONUs 12 to 30 left
between ticks, in ``+test=timers +seed=4`` from ONU 12's at cycle 47667 ("port 0: wake-up
grant for ONU 12, none pending"), and at the end those 19 ONUs read Sleep_Allow OFF never
sent. The same case, once run alone as ``+test=interval_race +seed=3``, showed the requests
between cycles 4016 and 4046 in frame 5, the write from cycle 4062 and the grants from cycle
4090. The timer now keeps the interval of every arming from the cycle it is made and applies
every expiry with its tick, and the run passes.

Port 1 lowered its ready with 248 cells free in ``+test=workload +seed=4`` of the bench
before the phases were added. In cycle 24927 its link RAM granted a read beside one of the
ingress's link writes, which waited in the queue, and in cycle 24928 the first-cell reader of a
woken ONU read ahead of it beside the next link write. Two writes queued made the link room
fail, so port 1 lowered its ready for cycle 24930. Its demux register and then the pin register
filled, and in cycle 24932 ``tm_ready`` was low for a word for port 0, giving an ingress rate of
0.999873. The link write queue now holds eleven entries and the room fails only past six, the
worst case for frames of 64 bytes and more (Specification, Memories). That bench, with the
mended partition, reads 1.0 on seeds 1 to 12.

The workload's phase of seed 4 does not repeat that cycle, even on the partition before the
change, and reads 1.0 there, as does the earlier mix with seeds 2, 3 and 5 to 11 over 23,000
cycles. The bench's drivers share one random generator and the simulator orders them anew
whenever the bench changes, so a seed gives other stimulus than it did before the phases were
added. The armed ready check of the workload therefore has not been seen to catch this case
itself. It was seen to fail on a partition whose ready was forced low for four cycles in every
4,096, first in cycle 8198 of the workload with "tm_ready low for port 1 with 13 of its cells
in use".

Fix revision
------------

The fix revision's bench is the released bench with the patches under ``eco/``, and the
released revisions keep the bench as released. ``eco/01-timer-test.patch`` adds one phase at
the end of ``+test=timers +seed=4``. On port 0, ONUs 0 to 4 are put in LowPowerSleep and sent
Sleep_Request(Sleep) one a cycle, from 20 cycles after a tick until 10 cycles after the second
tick, so that a lower-index arming is pending at every choice of the timer engine. ONU
``ONUS``-1 enters LowPowerDoze with ``INTERVAL_DOZE`` at 4 early in the first of the two
frames, and ``INTERVAL_DOZE`` is written to 1 forty cycles after the first tick. The ONU must
expire at the tick at which the frame count reaches its arming frame plus 4, which its wake-up
grant shows, and the model must keep every ONU of the stream checked. The phase adds 4,144
cycles to the run's 49,098. ``eco/03-bench-speed.patch`` ties the scan inputs low at the
instance and lets the model's grant lookup search from the newest state, which takes 4.5% of
the instructions from every run and leaves every log line but that of ``$finish`` as it was.

On the released RTL the phase fails ("port 0 ONU 95: arming of frame 82 left waiting across
two ticks expired at frame count 84, deadline frame 86"): the arming, made in frame 82 with an
interval of 4, waited behind the stream through the ticks that ended frames 82 and 83 and was
taken as one of frame 83 with the interval of 1. On the fix revision the ONU's wake-up grant
comes 10 cycles after the tick at which the frame count reaches 86, and the run passes. Only the
early case is checked directly. The late case, in which the interval is not lowered, is left
to the rule of Interface, Timers that one of more than 64 armings in a frame may expire a frame
later, and the streamed ONUs 0 to 4 are checked only within that window.

``eco/05-ops-test.patch`` adds two sequences for the operation queue's room to
``+test=op_race +seed=3`` and puts held frames into the fill run's link sequence.

- Malformed bursts. Before each of two bursts, 24 frames of 16 bytes for awake ONUs wait
  behind a stalled framer, so that once it is let go a decrement reaches the queue table
  every other cycle, ahead of the ingress. The burst for dozing ONU 20 is 24 groups of a held
  frame left open after two words, a word with start and end of frame for ONU 20, which closes
  that frame and carries three operations, and two one-word frames. The model checks every
  frame of ONU 20 after its wake, in order and whole, and the port's cells at the end.
- Held pairs. On port 3, 16 pairs of 72-byte frames at one word a cycle behind a framer stall
  of 40 cycles, one of each pair for an awake ONU and one held for one of four dozing ONUs,
  with the ingress check armed. This is the case of ``make check-ops-room``.
- Link sequence. In the fill run's sequence on port 3, a held 72-byte frame for one of four
  other dozing ONUs follows each awake one, and those ONUs are woken at the end.

On the RTL of release 1.1 the held pairs fail in ``op_race`` ("tm_ready low for port 3 with
22 of its cells in use" in cycle 15764) and the link sequence fails in ``fill`` (the same
message with 46 cells in use, cycle 13664), both with seed 3. The malformed bursts pass there,
because the rule of one waiting operation leaves room for seven in flight. A variant of that
RTL that keeps the ready high while two operations wait, without a ninth entry, loses an
operation in the first malformed burst ("port 0 ONU 20: frame serial 1109 sent ahead of 1
earlier frame(s)" in cycle 13367), and a variant of the fix that counts the last word in
flight as two operations instead of three loses one too (serial 1095, cycle 13264). With
``eco/06-ops-fix.patch`` both runs pass, and the malformed bursts fill the operation queue's
eight entries. These runs were made in the simulator with a probe of the queue's next depth
outside the testbench. Run alternately three times, ``op_race`` went from 1.24 to 1.64 s and
``fill`` stayed at 1.74 s, so the sequences add 0.4 s. In release 1.2 the fix revision's twelve
runs took 36.0 s together at the partition and 29.3 s at the top (Runs, record 35), and 40 and
43 s in earlier runs on a machine that other jobs kept at a load of about 13 of its 15 cores,
so the 40 s limit is met only while the machine is not overloaded.

``eco/07-ingress-counts-test.patch`` adds two sequences for the ingress counts and the admission
at the cap, each reading the counters or the cell registers before and after and failing on
any other rise:

- Ingress counts, in ``+test=tags +seed=6``. On port 1, a frame of six words cut by a one-word
  frame, then the same with a second one-word frame right behind, must raise ``FRAME_IN`` by 5
  and its bytes by 120, and ``FRAME_ERROR`` by 2. On port 3, 250 words without ``tm_eof`` ended by a
  two-word frame must raise ``FRAME_ERROR`` by 1 and ``OVERSIZE`` by 0, and frames of 251 and 260
  words must raise ``OVERSIZE`` by 2.
- Admission at the cap, in ``+test=fill +seed=3``, on port 0 with four ONUs in LowPower: 127
  held one-word frames, a held 9-word frame, and in the cycle after its last word the first word
  of another held frame, once of one word and once of 250. The second frame must be dropped
  (``DROP_CAP`` +1, ``CELLS_LOW_POWER`` 130), and ``CELLS_LOW_POWER`` must never pass 192.

The patch also corrects the reference model to Interface: it counted ``OVERSIZE`` at the 250th
word without ``tm_eof``, and it let the held cells that a cap decision sees be one short for 12
cycles after a frame's end, a tolerance that hid the admission fault. On the fix revision before
``eco/08-ingress-counts-fix.patch`` the sequences fail ("ingress counts: port 3, start after 250
words: OVERSIZE rose by 1, expected 0", "FRAME_IN rose by 3, expected 5", and "admission at the
limit, port 0, 1-word frame after the 9-word one: DROP_CAP rose by 0, expected 1", with
``CELLS_LOW_POWER`` reaching 193 after the 250-word frame), and with it both runs pass. They add
2,565 cycles to ``tags`` (now 18,498) and 3,706 to ``fill`` (now 20,446).

The testbench cannot see the link write queue. ``make check-link-depth`` runs the fix
revision's fill run in the simulator with a probe bound into each port's hold buffer and
prints each port's largest depth. It fails when a port passes ``LINK_BOUND`` (6) or a port
does not report, and ``LINK_TREE`` names the tree simulated. ``make check-link-depth-case``
runs it against a bound of 2, which port 3 passes, and expects that failure.

128-ONU derivative
------------------

The derivative's bench is the fix revision's bench on the derivative's copy of the sources, with
``ONUS`` = 128 and two patches of its own. ``derivative/12-bench-frame-floor.patch`` makes the
model take the new ``FRAME_PERIOD`` floor of 1,024 cycles for register writes and for the bench's
own period changes, and the reset value of 100,000. Runs that asked for shorter frames (600
cycles in most runs) therefore run at 1,024, and their waits, which count in the model's period,
follow. ``derivative/13-bench-wakes.patch`` adds two sequences to the ``wake`` run, each after a
bring-up of its own with 1,200-cycle frames:

.. list-table::
   :header-rows: 1

   * - sequence
     - checks
     - fix revision's RTL at 128 ONUs
   * - sixteen dozing ONUs with one held 72-byte frame each, woken back to back by PLOAM events,
       while 32 held 64-byte frames for four other dozing ONUs come in on port 3 at one word a
       cycle
     - the ingress check stays armed through the run and its read-back, every frame leaves in
       order and the ONUs settle
     - fails: "tm_ready low for port 3 with 57 of its cells in use" in cycle 24926, 9 cycles low
   * - the longest run that ``LP_ADMIT_LIMIT`` allows, 65 dozing ONUs with one held 64-byte
       frame each, woken back to back while 25 awake frames stored behind a 400-cycle framer
       stall still wait, with the framer ready in half the cycles
     - every frame leaves in order and the ONUs settle; the run fills the chain queue, and in the
       simulator 2 places went back to the queue table (Runs, record 41)
     - passes

The model checks the order of each ONU's own words and frames only, so the egress order of the
derivative, in which drain readers go ahead of the global stream while places wait, needs no
change of the model. The twelve runs pass at both levels, with the wake latency at 9 cycles and
every rate at 1.0 (Runs, record 42). ``make check-chain-queue`` reads the most places queued in
the longest runs from a probe, outside the sign-off bench (Runs, record 41).

``derivative/15-bench-wakes-all-ports.patch`` runs the longest run once more in the ``wake`` run,
after port 3's own, on ports 0 to 2 together, each with its own held frames, stalled framer and
run of wakes, so that every partition's chain queue fills (``+test=wake_long_others`` alone). Port
3's run is unchanged. With it the derivative top's mutant draw catches 25 of 30 instead of 23,
and the partition's stays at 26 of 30 (Runs, record 45).

``derivative/14-bench-egress-gap.patch`` adds a watch of each port's egress to the model and two
passes on port 2 to ``+test=rate +seed=7``. The watch fails every cycle in which ``frP_ready`` is
high, the port holds a word that the egress rate rule counts as sendable, and ``frP_valid`` is
low. Each pass stores a backlog behind a low ``fr2_ready`` (40 frames of 8 words, then 20 of 9 to
40 words) and lets the framer go while 60 frames of 8 to 40 words for awake ONUs come in at one
word a cycle, most of them 4k + 1 words long so that one-word last cells meet frame ends that
write two link entries. The passes add 3,444 cycles to the derivative's run (now 18,638).
``derivative/16-bench-egress-held.patch`` and ``derivative/18-bench-egress-pairs.patch`` add three
inputs that the plusarg ``+backlog`` selects, outside the twelve runs:

.. list-table::
   :header-rows: 1

   * - plusarg
     - sequence on port 2
   * - ``held_alone``
     - 24 frames of 72 bytes for one awake ONU stored behind a framer stall; from the framer's first
       ready cycle, ten held 64-byte frames for a dozing ONU, one every 19 cycles, with nothing else
       on ``tm_``; two rounds, then the dozing ONU woken and its frames checked out
   * - ``woken_chains``
     - fourteen ONUs in Doze, ten of them with two held frames of 9 or 13 words; 12 awake frames of
       9 to 21 words (4k + 1) stored behind a framer stall; the ten woken back to back, the framer
       ready 20 cycles later while 45 awake frames of 9 to 25 words (4k + 1) arrive, each third one
       followed by a held frame of 5 or 9 words for one of the four ONUs still in Doze
   * - ``chain_pairs``
     - 24 frames of 72 bytes for one awake ONU stored behind a framer stall; two cycles after the
       framer's first ready cycle, ten pairs of a 72-byte frame for a second awake ONU and the
       first held frame of a dozing ONU (64 bytes in the first pair of two, 72 in the second),
       which starts its chain, one pair every 19 cycles; twice more with a new backlog and ten
       other dozing ONUs, at 20 and 22 cycles; then the thirty ONUs woken and their frames
       checked out

The fix revision's bench takes the same passes and inputs from ``eco/round4/09-egress-gap-test.patch``,
``eco/round4/11-egress-held-test.patch`` and ``eco/round4/13-egress-pairs-test.patch``. ``make
check-egress-gap`` runs the four inputs (the two passes alone, then each plusarg) on the fix
revision, where all four fail (Integration notes, Erratum of the ingress counts and the egress
gap), and ``make check-egress-gap-128`` and ``make check-egress-gap-fix`` on the derivative and on
the round 4 attempt's RTL, where each shows 0 idle cycles. Without
``derivative/05-egress-due-read-fix.patch`` the derivative idles 12 cycles in ``held_alone``
(``make check-egress-gap-128-case``, which must fail) and 11 in ``woken_chains``. With it,
``woken_chains`` passes on seeds 1 to 8 and ``held_alone`` on seeds 1, 3 and 5, and the
earlier variants ``+backlog=held``, ``wakes`` and ``chains`` pass too. The round 4 RTL, whose due
read serves the global reader alone, passes ``held`` and ``wakes`` as well and idles 2 cycles in
``chains`` (Weaknesses; Runs, record 46).

``derivative/17-bench-due-read.patch`` adds a third pass to the rate run on port 2: a backlog of 20
frames of 72 bytes drains while frames of 80, 72, 8 and 8 bytes arrive in turn at one word a cycle.
The short frames' link writes queue four deep beside the readers' due reads, which go first at
that depth (Specification, Derivative RTL freeze), so the egress watch fails any idle cycle. The
pass adds 739 cycles to the rate run (now 19,377). With the due reads' depth compare changed to
refuse four queued writes, the pass idles 3 cycles on every seed tried (1 to 9), and none
without the change.

These parts of the derivative's bench are open:

- The twelve runs took 48 s together in the partition's whole sign-off run of record 46, with
  every patch up to 18 (65 s in the first session's run, with the top's run beside it), against
  the 40 s that sign-off asks for, which it notes but does not fail. The per-ONU loops have not been cut to chosen ONUs (Design
  review, K3).
- The longest run is not run under held frames coming in, because its held frames already fill
  ``LP_ADMIT_LIMIT`` and the bench cannot judge frames that may have been dropped at the cap
  (Weaknesses).
- The directed sequences of a doze request while the ONU's place waits (J1), of a re-arming
  stream in the last 128 cycles of a frame at the floor and of every ONU of every port expiring
  at one tick (K1) are not in the bench. The floor itself is run by every run that asks for
  shorter frames.

Open misses
-----------

No run of the sign-off bench fails. A sequence joins the sign-off bench only once it passes.
Until then it stays in a make target of its own, which fails, and the target is listed in
signoff/pending. Each of these targets adds its sequence to a copy of the bench and runs it in
the simulator with seed 3 on port 3, with the ingress check armed.

.. list-table::
   :header-rows: 1

   * - target
     - sequence
     - fails on
     - result
   * - ``check-ops-room``
     - 16 pairs of 72-byte frames at one word a cycle behind a framer stall of 40 cycles, one of
       each pair held for one of four dozing ONUs
     - the released RTL of the frozen and final revisions
     - "tm_ready low for port 3 with 22 of its cells in use" in cycle 4221, 3 cycles low in all
       (Runs, record 34)
   * - ``check-wake-run``
     - sixteen dozing ONUs with one held 72-byte frame each woken back to back, while 32 held
       64-byte frames for four other dozing ONUs come in at one word a cycle
     - every revision
     - fix revision: cycle 4493 with 57 cells in use, 9 cycles low in one fall; released RTL:
       cycle 4399 with 66 cells in use, 34 cycles low in 8 falls, the longest 13 (Runs, record 36)
   * - ``check-wake-run-stored``
     - 16 frames of 72 bytes for awake ONUs stored behind a framer stall that ends at the first
       wake, then 32 such wakes under the same stream
     - every revision
     - fix revision: cycle 4872 with 161 cells in use, 4 cycles low in one fall; released RTL:
       cycle 4730 with 162 cells in use, 47 cycles low in 18 falls, the longest 5 (Runs, record
       36)

   * - ``check-egress-gap``
     - the two backlog passes of the ``rate`` run on port 2 (seed 7), and the inputs
       ``held_alone``, ``woken_chains`` and ``chain_pairs``
     - the fix revision (the released RTL was not run)
     - 5 and 12 idle cycles of the egress in the two passes (1,302 of 1,307 and 1,434 of 1,446
       words sent), 12 in ``held_alone`` (430 of 442), 9 in ``woken_chains`` (1,192 of 1,201) and
       35 in ``chain_pairs`` (915 of 950)

For frames of 64 bytes and more Interface lets the ready fall only while a port has fewer than
four cells free, so each of these cases is an erratum (Integration notes, Erratum of the operation
queue and Erratum of the run of wakes). The fix revision passes the held pairs (``make check-ops-room-fix``), and the same
pairs without the held frames pass on the released RTL (``make check-ops-room-good``). The run of
wakes fails in every revision because the chains handed back to the queue table are read again
with their decrements ahead of the ingress (Specification, Memories). With stored awake frames
the egress alternates awake and held frames, and the shortfall comes during the run itself. The
operation queue's room cannot mend it, and an arbitration that serves the ingress first only
moves the shortfall to the egress, which must also send one word a cycle. The fix must cut the
port cycles of a handed-back chain, and it is made in the 128-ONU derivative, not in a released
revision.

``make check-wake-run-good`` and ``make check-wake-run-stored-good`` run both sequences of the
run of wakes with the xoff kept: the stream's first four frames are held, one for each dozing ONU
as if in flight at its xoff, and the other 28 are for awake ONUs. Both pass on the released RTL
and on the fix revision, which checks the rule of the erratum. ``WAKE_TREE=.`` runs any of the
four targets on the released RTL instead of the fix revision's copy. Each target prints its
figures in a line of its own ("wake_run: port 3 tm_ready first low in cycle 4493 with 57 cells in
use; cycles low 9, falls 1, longest 9"), and the failing targets show the ready check failing on
a bad input.

Weaknesses
----------

Beside the misses above, verification has these weaknesses. Those that bear on integration are
in Integration notes, Open items.

- The bound of six queued link writes rests on the argument in Specification, Memories. The
  link write queue reaches three entries in the fix revision's fill run, with held 72-byte frames
  between the awake ones (``make check-link-depth``), and no run reaches six. The argument counts
  at most three chain appends pending, while the fix revision's operation queue lets up to five
  wait with the ready high, and it has not been carried out again for them. On the hold buffer
  before the link queue was mended, whose room failed once two writes waited, the same run fails
  the ingress check ("tm_ready low for port 3 with 31 of its cells in use" in cycle 13596).
- The link stall of the earlier workload's seed 4 is not reached by the present bench, whose
  drivers share one random generator (Mended faults).
- The bench's time is mostly the design's own evaluation (about 90%, a third of it in
  ``pm_state``), so it follows the machine's load. With the ingress sequences the fix revision's
  twelve runs took 43 s in its whole run on a machine loaded to 8 to 10 of 15 cores (Runs, record
  43), and they add 6,271 cycles, 1.7% of the twelve runs' cycles. Its twelve runs take about 33.5 s one after
  another on an idle machine, and took 29.3 to 39.5 s in the six runs of release 1.2, against the
  40 that sign-off asks for, so the room is small. The fix revision's bench adds the operation
  queue's sequences to two runs (0.4 s) and took 36.0 and 29.3 s (Runs, record 35).
- ``make signoff`` runs the three revisions side by side, and their three top runs together
  outgrew the machine's 47 GB in release 1.1. The runs now take memory slots sized from a
  measurement (Runs, record 34), and release 1.2 ran through in 192 minutes, 26 more than release
  1.1, with the fix top starting 50 minutes after the other two. The slots rest on that one
  measurement of each kind of run, not on a limit that the machine enforces.
- CI's time rests on the mutant runs, now the derivative's. A clean clone of commit 2e39c36 ran
  the 34 steps of ``.ci/run`` in 1,275 s (21.3 minutes) on the build machine's 15 cores with
  nothing else running, over the 20 minutes that CI aims at, with the derivative top's mutant run
  the longest step (1,274 s; Runs, record 46). A machine with fewer cores takes longer.
- Survivors of the mutant draws are listed with their reasons under Coverage and mutants.
- The derivative's due reads wait while the first-cell reader is busy and while a new chain's
  head cell is stored, so a reader on a one-word cell in those cycles can still go without its
  entry. No input has shown an idle cycle there, and the inputs with wakes during a drain
  (``+backlog=wakes``) and with new chains' first held frames (``held``, ``chains``,
  ``woken_chains``) pass. Frames shorter than 64 bytes can also meet a queued write for the
  read's cell, which holds the read back.
- The round 4 attempt's RTL makes the global reader's read due alone. A drain reader on a
  one-word last cell can still lose its one cycle to the ingress's link writes: ``+backlog=chains``
  idles 2 cycles on it (cycles 9819 and 9820, seed 7), where the fix revision, whose earlier idle
  cycles shift the phase, sends every word. The derivative's due reads of the drain readers mend
  it there, but on the fix revision they lengthen ``check-wake-run``'s fall to 11 cycles (Runs,
  record 46).
- The fix revision's third ECO round leaves in place the eight flops of ``c_words`` in
  ``u_ingress_path``, which its RTL no longer has. They are read only by the scan chain, and
  sign-off's equivalence and RTL checks pass on that layout (Runs, record 43).
- The bench counts a frame that starts near ``LP_ADMIT_LIMIT`` as possibly dropped until a later
  frame of its ONU shows the outcome. A dropped last frame has no later frame, so a wait for an
  ONU's frames to leave runs out in that case. The run of wakes with 36 wakes or more behind a
  backlog ends that way (Runs, record 36).
- The runs of wakes cover PLOAM wakes on one port with one seed. ``FORCE_WAKE`` and the expiries
  of one tick, other frame lengths and the netlists were not run with them.
