Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. Findings R1 to R12 come from the review of the first plan and S1 to S5
from the review of the plan with those fixes. T1 to T3 are faults that the testbench found
after RTL freeze, where the plan's budgets had left a case out, and they were reviewed and
fixed in the same way. E1 to E4 come from the review of the plan for the functional ECO
revision after release 1.0, and F1 and F2 are the two cases that it was made for. G1 to G5
come from the review of the plan for the second functional ECO round after release 1.1, H1 is
the case that the round was made for, and H2 was found while its count was written. J1 to J4
come from the review of a third ECO round after release 1.2, which was not taken, and K1 to K5
from the review of the plan for the 128-ONU derivative. Every
finding was fixed in the plan and is covered by a test or a run, except H2, which is a listed
miss of the released revisions and is mended in the derivative (J2), and J1, K1 and K3, whose
directed sequences and bench budget are still open. The result column of R1 to T3 gives the
outcome of the sign-off runs of Runs, record 29, whose testbench runs on the RTL of the commit
that the README names, and that of E1 to K5 names its run. F2 is covered only up to three of
the six queued writes.
The protocol models are described in Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A scan that starts at the tick reaches the last ONU about 127 cycles later (255
       at 256 ONUs), so a timer wake with held frames takes about 135 cycles against 9,
       and the expiries of one tick wait behind each other.
     - serious
     - The scan runs one frame ahead into per-ONU due flags, and at the tick the due ONUs
       enter the update stage through a priority encoder, ONUs holding cells first.
     - bench test=wake (``wake_latency``), pipeline model
     - model pass; bench wake passes, wake latency at most 9 cycles
   * - R2
     - A wake while another ONU's 1,518-byte frame (190 words) streams to the framer puts
       the first held word about 193 cycles late.
     - serious
     - Egress words carry ONU, sof and eof, frames of different ONUs interleave by word,
       and a woken ONU's held frames take the next word.
     - bench test=wake (``wake_latency``)
     - bench wake passes, wake latency at most 9 cycles
   * - R3
     - Six dozing ONUs with one 1,518-byte frame each fill the 256 cells, ``in_ready``
       falls and the shared ``tm_`` bus stops all four ports for a sleep interval.
     - serious
     - Cells held for low-power ONUs are capped at ``LP_ADMIT_LIMIT`` plus one maximum
       frame, and a frame that finds the cap exceeded is dropped and counted.
     - bench test=fill (``ingress_rate``), pipeline model
     - model pass; bench fill and workload pass, ingress rate 1.0
   * - R4
     - A 190-word frame held up by the framer for 200 cycles needs about 12,000 flops of
       pass-through FIFO, or else stops the shared ingress.
     - serious
     - Every frame is written into cells and read out cut-through, with no FIFO.
     - bench test=fill (framer stall)
     - bench fill and workload pass
   * - R5
     - An append sets the holding bit in the cycle in which a timer expiry rewrites the
       ONU's state from its old value, so the bit is lost and the held cells are never
       released.
     - serious
     - The update stage is the only writer of the state. Holding changes and message
       acknowledgements are requests to it, applied in a stated order and forwarded to
       the grant lookup.
     - pipeline model, bench test=timers (frames around their ONU's expiry)
     - model pass; bench timers passes
   * - R6
     - A core reset during a write leaves the request toggle set, and the write reported
       as failed is done at the reset's release. An APB reset after the acknowledge
       invents an access to address 0.
     - serious
     - Each side loaded its toggle from the other's during its own reset. That fix fails
       (S2) and is replaced by a return-to-zero request and acknowledge.
     - bench test=reset_apb
     - bench reset_apb passes
   * - R7
     - SRAM contents survive reset, so the scan finds a random armed deadline and the
       queue table a random tail, which puts one cell in two queues.
     - serious
     - An initialization sweep zeroes the queue and timer tables and the counter RAMs
       after every core reset, and no port accepts a transfer until it ends.
     - gate-level bench runs from random and all-ones starts, bench test=reset_core
     - bench reset_core passes; gate-level runs from random and all-ones starts pass
   * - R8
     - The kit's 256-word models OR a write into the old word, so a reused cell delivers A
       OR B, and the 128x64 macro ships no model.
     - serious
     - The project writes its own models of all three macros.
     - bench test=rate (every cell written again), a test that rewrites a row
     - bench rate passes; no test rewrites one row alone
   * - R9
     - The scan reads ONU X's deadline, X is re-armed in the next cycle, and the old
       expiry ends the new period early.
     - moderate
     - Every arming and disarming voids the ONU's due expiry, and the scan sets no due
       flag from an entry that an arming has overtaken.
     - pipeline model (C7, C8), bench test=timers (re-arm after the scan)
     - model pass; bench timers passes
   * - R10
     - ONU tags of ``ONUS`` or more land in table rows that nothing visits, and their
       cells leak.
     - moderate
     - Frames, grants and PLOAM events with such tags are dropped and counted.
     - bench test=tags
     - bench tags passes
   * - R11
     - Frames of 5 words need 120% of the link RAM, and frames of 1 word two bank
       accesses a cycle.
     - moderate
     - Frames are 64 to 2,000 bytes, the memory budgets are derived at 64 bytes, and the
       throughput targets hold for 64 bytes and more.
     - bench test=workload, test=rate (``egress_rate``)
     - bench rate and workload pass; egress rate 1.0
   * - R12
     - 512 transitions at one tick over four ports meet one event-log write a cycle, with
       no back-pressure on ``st_``.
     - moderate
     - ``st_ready`` holds back the partitions, and timer expiries wait for it.
     - bench test=expire_all (log read back)
     - bench expire_all passes
   * - S1
     - An ONU that dozes with a full queue keeps its cells for the sleep interval, so with
       its framer stalled the buffer fills and the ingress of all four ports stops.
     - serious
     - A Sleep_Request from an ONU that holds cells leads to a deferred state, which drops
       grants, sends downstream and sends xoff, and to LowPower once the queue is empty.
     - pipeline model (C5), bench test=fill (deferred sleep)
     - model pass; bench fill passes
   * - S2
     - Toggles that load each other during reset read a toggle still in the other
       domain's synchronizer, so a reset of one domain repeats or invents an access.
     - serious
     - Return-to-zero request and acknowledge (Interface, Clocks and resets).
     - bench test=reset_apb
     - bench reset_apb passes
   * - S3
     - A core reset forgets which ONUs the traffic manager has stopped, so an ONU stopped
       before the reset is never resumed.
     - serious
     - Every port sends an xon for each of its ONUs after every core reset.
     - message model, bench test=reset_core
     - model pass; bench reset_core passes
   * - S4
     - A deadline of one frame armed after the scan has passed its ONU is first seen when
       the frame count wraps, 8.19 s later.
     - serious
     - An arming whose deadline is the next frame sets the ONU's due flag directly.
     - pipeline model (C6, C8), bench test=timers (one-frame deadline at cycle 300)
     - model pass; bench timers passes
   * - S5
     - With frames of mixed length (72, 80 and 88 bytes) a frame ends inside a cell, and
       the next frame's writes meet the other stream's reads in one bank.
     - serious
     - A four-entry write buffer sits before the banks, and reads go first.
     - bench test=rate (``ingress_rate``, ``egress_rate``)
     - bench rate passes; egress rate 1.0 in the workload
   * - T1
     - One-word frames of a dozing ONU arrive back to back while a decrement or a release
       takes the queue-table port, so nine operations meet an eight-entry queue, the ninth is
       lost, and the held frame leaves after the ONU's later frames.
     - serious
     - The ingress ready follows the operation queue's next depth, leaving room for the words
       still on their way (Interface, Ingress and hold buffer).
     - bench test=op_race
     - bench op_race passes
   * - T2
     - A link read of the egress is granted beside a link write, and the first-cell reader of a
       woken ONU reads ahead of the next write, so two link writes wait, the link room fails
       and a port lowers its ready with 248 cells free. The shared ``tm_`` bus stops for all
       four ports (workload seed 4, ingress rate 0.999873).
     - serious
     - The link write queue and the read-ahead limit are sized from the worst case for frames
       of 64 bytes and more, so the room can fail only for shorter frames (Specification,
       Memories).
     - bench test=workload (three phases, least rate; ``tm_ready`` check armed)
     - bench workload passes, least ingress rate 1.0 over its three phases; the earlier bench on seed 4 reads 1.0 on the mended partition
   * - T3
     - Armings that a tick finds still waiting for the timer table take the interval written
       early in the next frame, so after a write from 2 to 1 they expire at once, a frame early
       and between ticks.
     - serious
     - An arming of the frame before takes the intervals held at the tick that ended its frame,
       and a deadline already reached waits for the next tick (Interface, Timers).
     - bench test=timers (31 armings queued at a tick, interval written after it)
     - bench timers passes
   * - E1
     - Every design description already lists twelve bench runs, the most that sign-off
       allows, and they take 34 to 40 s of the 40 s. A new timer run and a new link run make
       fourteen, and the design check fails in every configuration that carries them.
     - serious
     - The directed sequences join existing runs, the timer case ``timers`` and the link case
       ``fill``, and each revision's bench time is measured.
     - design and bench checks of every configuration; bench time in Runs, record 33
     - every configuration passes its design and bench checks with twelve runs, which took 35.1
       to 38.8 s in release 1.1
   * - E2
     - The bench may not reach inside the design, and the only effect at the pins is
       ``tm_ready`` falling past the link queue's bound, so a run that queues four link writes
       passes exactly as one that queues six. The test in the released bench would also
       change the released revisions.
     - serious
     - Both directed sequences are patches under ``eco/`` for the fix revision alone, and the
       depth reached is shown by a probe in a simulation of the project's own (``make
       check-link-depth``).
     - probe figure of the largest link-queue depth; bench on the fix revision
     - the released bench is unchanged; the fix revision's fill run passes and reaches three
       queued writes on port 3
   * - E3
     - The timer fault is reachable at the real frame period: with ``FRAME_PERIOD`` at 96,250
       and ``INTERVAL_DOZE`` at 16, ONU 95 armed in frame F stays pending through two ticks
       while ONUs 0 to 4 are re-armed every cycle, and an ``INTERVAL_DOZE`` write of 1 in F+1
       makes it expire 14 frames early. A ``FRAME_PERIOD`` floor alone would not protect A0.
     - serious
     - The A0 erratum states both conditions, and the fix chooses the armings that a tick
       found pending ahead of newer ones, which bounds the wait at 5 x ``ONUS`` + 5 cycles
       (Specification, Partition units). The directed test is built on the re-arming stream.
     - bench test=timers on the released RTL and on the fix revision
     - fails on the released RTL, passes on the fix revision (Runs, record 32)
   * - E4
     - The top's GDS merges the partition's GDS, its levels check needs the partition's run on
       the same GDS and RTL, and its partition power must equal that run's within 0.005 mW.
       A top left as B0 would hand off the unfixed partition and fail make.
     - serious
     - The top gets its own fix build every time: the GDS merged again with the fixed
       partition, new views, and the fixed partition's power and report. Only its DEF stays
       B0's.
     - ``psc_top_fix`` sign-off run; views of the fix revision
     - ``psc_top_fix`` SIGNOFF PASS at the release bars, and ``make views`` writes its 24 views
       (Runs, record 33)
   * - F1
     - An arming that waits through two ticks behind a stream of lower-index re-armings is
       taken as one of the later frame, so it expires early after a lowered interval and late
       otherwise (Integration notes, Erratum of revision A0).
     - serious
     - The fix revision's arming order, above; A0 tapes out with the erratum.
     - bench test=timers (re-arming stream across two ticks)
     - as E3
   * - F2
     - The link write queue's bound of six entries for frames of 64 bytes and more was argued
       but never reached; the bench had queued at most four.
     - moderate
     - A directed sequence drives the queue to its stated worst case, and a probe reports the
       depth reached.
     - bench test=fill on the fix revision; ``make check-link-depth``
     - three queued writes reached, not six; above three the bound rests on the argument of
       Specification, Memories, and the stimulus that went further met the ingress miss of Test
       plan, Open misses

   * - G1
     - Room within eight entries: the rule of release 1.1 (ready while the next depth is at
       most one) already counts seven operations for the three words in flight, so a
       threshold within eight entries stays at one and the 72-byte case still fails. Letting
       operations wait with the ready high reaches 2 + 7 = 9 of 8 when a word with start and
       end of frame arrives for an ONU whose frame is still open, followed by one-word frames.
     - serious
     - Specification, Memories counts the queue-table port's demand and derives the room from
       the start and end flags of the words in flight, the malformed word counted at three
       operations. The fix revision's ingress holds the ready while the depth and those
       operations leave room for three more.
     - bench test=op_race on the fix revision (malformed bursts with the port busy);
       ``make check-ops-room-fix``
     - the malformed bursts fill exactly the eight entries and pass; a rule of next depth two
       without a ninth entry loses an operation in them (cycle 13367), and the release 1.1
       rule passes them, since it is conservative (Runs, record 34)
   * - G2
     - The cone copy reaches only registers already in the layout, so a fix that adds
       registers stops, and the ECO has no step that swaps, clocks, ties or stitches a new
       flop.
     - serious
     - The fix adds no register: only the next state of ``in_ready`` changes, so round 2 is
       a combinational cone as round 1 was, and the chains and the clock tree stay.
     - sweep of round 1's synthesis against round 2's; sign-off frozen and equiv of
       ``psc_port_fix``
     - one compare point (``u_ingress_path.in_ready``), 189 cells copied, no register added
       (Runs, record 34)
   * - G3
     - Round 2 writing only its own removals leaves round 1's 127 unlisted, and the frozen
       check fails; committing both lists makes the removed-cell check fail.
     - serious
     - The list is the union of both rounds' removals of frozen cells (133), written by
       ``make fix-removed`` and compared by ``make check-fix-removed``.
     - ``psc_port_fix`` frozen check; ``make check-fix-removed-case`` (round 1's list alone)
     - the check fails on round 1's list alone and passes on the union (Runs, record 34)
   * - G4
     - Both rounds named their cells with one prefix over the same numbers, so a round-2 net
       could take a round-1 name; the create call then returns nothing unchecked and the
       pins join round 1's net.
     - serious
     - A prefix a round (``fix_``, ``fix2_``); the cone copy refuses a name that the layout
       holds, and the ECO script stops when a net or cell can't be created.
     - ``make check-fix-name-stop`` (a patch that reuses a round-1 net); equiv of
       ``psc_port_fix``
     - the ECO script stops with "cannot create net fix__11341_" (Runs, record 34)
   * - G5
     - The utilization check allows 56.0 +/- 0.5% and round 1 left 56.08%, so about two queue
       entries fill the room while the 4% change goal still allows far more.
     - medium
     - ``make check-fix-area`` holds round 2's patch to the room under 56.5% before its
       layout run, beside the change goal over both rounds.
     - ``make check-fix-area``, ``make check-fix-area-case``; ``make check-utilization`` of
       the fix revision
     - +16.6 um2 of 74.0 um2 of room, 56.17% before repair; 1.53% of instances added over
       both rounds (Runs, record 34)
   * - H1
     - With 72-byte frames at one word a cycle on port 3, every second one held for a dozing
       ONU, ``tm_ready`` falls in cycle 4221 with 22 of the port's cells in use, while
       Interface lets it fall only for frames shorter than 64 bytes.
     - serious
     - The fix revision counts the operation queue's room from the words in flight (G1). A0
       and the final revision keep it as their second erratum (Integration notes).
     - bench test=op_race and test=fill on the fix revision; ``make check-ops-room`` on the
       released RTL
     - fails on the release 1.1 fix RTL (op_race cycle 15764, fill cycle 13664) and passes on
       the fix revision; ``make check-ops-room`` still fails on the released RTL as listed
       (Runs, record 34)
   * - H2
     - Sixteen dozing ONUs, each holding one 72-byte frame, woken back to back under held
       64-byte frames at one word a cycle on the same port: the chains that the three drain
       readers can't hold go back to the queue table, and their reads and decrements take its
       port every 4 cycles ahead of the ingress, so ``tm_ready`` falls.
     - serious
     - None in this round. No room rule mends it, and serving the ingress first would change
       the next state of about 325 registers, far beyond round 2's area room. It is a listed
       miss of every revision.
     - ``make check-wake-run``
     - fails on the fix revision (cycle 4493, 9 cycles low) and on the released RTL (cycle
       4399, 34 cycles low); listed in signoff/pending (Runs, record 34)
   * - J1
     - Taking the decrement at the chain read empties an ONU's count while its drain reader
       still has words to send, so an ONU that asked for doze while its place waited enters
       LowPowerDoze early, and a frame held for it behind the old tail is never sent.
     - serious
     - The derivative keeps the decrement where the framer takes a frame's last word, and a
       place that waits in the chain queue or the table changes no count (Specification,
       128-ONU derivative).
     - derivative bench: a doze request while the ONU's place waits, with a framer stall and
       a new held frame
     - the sequence is not yet in the derivative's bench (Test plan, 128-ONU derivative)
   * - J2
     - With awake frames already stored the egress alternates awake and held frames, so most
       woken chains go back to the table, and the run's own phase needs 8.4 port cycles in 8.
     - serious
     - The count includes the awake backlog. Places wait in a register queue that costs the
       port nothing, and drain readers go ahead of the global stream while places wait.
     - ``make check-wake-run-stored`` on the released revisions; the derivative bench's
       ``wake`` run and ``make check-chain-queue`` (longest run behind stored awake frames)
     - the released revisions fail (fix revision: cycle 4872, 4 cycles low; Runs, record 36);
       the derivative queues at most 32 of 40 places and writes none back (Runs, record 41)
   * - J3
     - A drain reader holds 108 register bits and a table-free queue entry about 35, while a
       third ECO round has 58 um2 left, two entries' worth, against 25 to 30 places in the
       longest run.
     - serious
     - No third ECO round. The fix is made in the derivative, laid out anew.
     - the derivative's synthesis and utilization
     - 46,574 cells synthesized with the 40-entry queue, 56.22% utilization in the
       derivative's own outline (Runs, records 38 and 40)
   * - J4
     - A sequence added to the sign-off bench while it still fails would fail the fix
       revision's release run.
     - medium
     - A sequence joins a sign-off bench only once it passes; until then it has its own make
       target, fails there and is listed.
     - signoff/pending; ``make check-wake-run``, ``make check-wake-run-stored``
     - both targets fail on the released revisions as listed (Runs, record 36)
   * - K1
     - At 128 ONUs the timer engine's pending armings take up to 645 cycles after a tick, and
       844 with own-interval accesses, against a 512-cycle floor; 512 expiries of one tick
       meet one event-log write a cycle.
     - serious
     - The derivative's ``FRAME_PERIOD`` floor rises to 1,024 cycles, and the model and bench
       follow it (Specification, 128-ONU derivative).
     - derivative bench: a re-arming stream in the last 128 cycles of a frame at the floor,
       and every ONU of every port expiring at one tick
     - the floor is in the RTL and the model, and the twelve runs pass with it; the two
       directed sequences are not yet in the derivative's bench (Test plan, 128-ONU
       derivative)
   * - K2
     - Four partition runs in the four 10 GB slots, with the derivative's partition at about
       13.5 GB, need 48 GB on a 47 GB machine.
     - serious
     - The derivative's partition run takes two slots.
     - ``make signoff-128`` with its memory readings
     - peaks of 14.0 GB for the partition and 17.8 GB for the top at four jobs, so the
       partition keeps two slots (Runs, record 40)
   * - K3
     - At 128 ONUs the bench would take about 39.5 s idle and 46 s under load, over the 40 s
       that sign-off asks for.
     - serious
     - The bench's per-ONU loops visit chosen ONUs where every ONU adds no case, to about 33 s
       idle.
     - bench time of the derivative's configurations
     - 45 s in all for the partition's twelve runs with the new floor and the run of wakes,
       before any budget; the budget is open (Test plan, 128-ONU derivative)
   * - K4
     - CI took 914 s on 15 cores held by the two mutant runs, and the derivative's checks
       would double it.
     - medium
     - The released levels' mutant runs leave CI for ``make signoff``; CI is timed on an idle
       machine.
     - CI's step times
     - see Runs, record 42
   * - K5
     - Sign-off's size check already allows 1.5 times ``cells``, so a derivative limit of
       twice a corrected 44,000 would pass 132,000 cells.
     - serious
     - The derivative keeps ``cells`` = 44,000.
     - ``psc_port_128`` size check
     - 46,574 cells synthesized, 5.9% over the setting and inside the check's allowance
       (Runs, records 38 and 40)
