Interface
=========

This document gives what is seen at the pins and registers of ``psc_top`` and of its
partition ``psc_port``. It is written to verify from: every rule that a test needs is
stated here once, and where two requests can meet on one ONU, table row or RAM the
outcome is given, or the order is stated to be free.

All times are in cycles of ``clk`` unless ``pclk`` is named. A transfer on a valid/ready
interface takes place in a cycle in which both are high at the rising edge. A source
never drops valid or changes its payload before the transfer, and a sink may raise or
lower ready at any time.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``ONUS``
     - 96 (accepted range 96 to 256)
     - ONUs per port; ONU tags of ``ONUS`` or more are out of range
   * - ``CELLS``
     - 256
     - cells of 4 words (32 bytes) in each port's hold buffer
   * - ``MAX_FRAME_CELLS``
     - 63
     - cells of a 2,000-byte frame (250 words)
   * - ``LP_ADMIT_LIMIT``
     - 129
     - cells held for low-power ONUs above which a new frame for a low-power ONU is dropped
   * - ``FRAME_PERIOD`` reset value
     - 96,250
     - cycles of a 125 us frame at 770 MHz

Clocks and resets
-----------------

``clk`` clocks every core register. ``pclk`` clocks the APB slave and its half of the
register crossing, and is asynchronous to ``clk``. Both resets are active low and may be
asserted at any time, asynchronously. Each is synchronized inside the block, so its
release is seen two or three cycles of its own clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - ports accept again
   * - ``rst_n``
     - 64 ``clk`` cycles and 5 ``pclk`` cycles
     - every core register, the ONU states, the hold buffers, the pending messages, the
       statistics and the event log; the queue table, timer table and counter RAMs are
       zeroed by the initialization sweep that follows
     - at most 320 cycles after ``rst_n`` rises, once the sweep has ended
   * - ``presetn``
     - 5 ``pclk`` cycles
     - the APB slave and its half of the crossing; core registers keep their values
     - in the second ``pclk`` cycle after the synchronized release

While the core is in reset or sweeping, ``tm_ready``, ``tm_xoff_valid``,
``ploam_in_ready``, ``ploam_out_valid``, ``dbaP_ready``, ``bwmP_valid`` and ``frP_valid``
are low. An APB access to a core register during that time ends in its access phase
with ``apb_pslverr`` high and does not wait for the core. During ``presetn`` the APB
slave ignores ``apb_psel`` and holds ``apb_pready`` low.

No transfer is accepted from the fifth ``clk`` edge after ``rst_n`` falls; a transfer in
the four edges before is lost, because the core reset reaches the partitions through two
pipeline registers. A reset of one domain alone never repeats, loses silently
or invents a register access. An access that was under way when ``rst_n`` was asserted
either took effect before the reset or not at all. It ends with ``apb_pslverr`` high,
except that an access that took effect before the reset may end without error within
4 ``pclk`` cycles after ``rst_n`` falls. An access under way when ``presetn`` is asserted is
performed in the core at most once, and its response is discarded.

After every core reset each port sends a Sleep_Allow(OFF) on ``ploam_out`` and an xon
(``tm_xoff_stop`` low) for each of its ONUs 0 to ``ONUS-1``, because the ONU may still hold
a Sleep_Allow(ON) and the traffic manager an xoff from before the reset. The order of
these messages is free.

Top ports
---------

Budgets are given in the constraints; the figures below are the interface's protocol.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``pclk``, ``presetn``
     - in
     - 1
     - APB clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB (AMBA 3) control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - end of the access phase and error
   * - ``tm_valid``, ``tm_ready``
     - in, out
     - 1
     - ingress word handshake
   * - ``tm_data``
     - in
     - 64
     - frame word; byte 0 of the frame in bits [63:56]
   * - ``tm_port``
     - in
     - 2
     - destination port
   * - ``tm_onu``
     - in
     - 8
     - destination ONU, sampled with ``tm_sof``
   * - ``tm_sof``, ``tm_eof``
     - in
     - 1
     - first and last word of a frame
   * - ``tm_bytes``
     - in
     - 3
     - valid bytes of the last word less one (7 means 8 bytes); read only with ``tm_eof``
   * - ``tm_xoff_valid``, ``tm_xoff_ready``
     - out, in
     - 1
     - flow-control message handshake
   * - ``tm_xoff_port``, ``tm_xoff_onu``
     - out
     - 2, 8
     - ONU that the message is for
   * - ``tm_xoff_stop``
     - out
     - 1
     - 1 stop sending to the ONU (xoff), 0 resume (xon)
   * - ``ploam_in_valid``, ``ploam_in_ready``, ``ploam_in_data``
     - in, out, in
     - 1, 1, 32
     - PLOAM events from the PLOAM processor
   * - ``ploam_out_valid``, ``ploam_out_ready``, ``ploam_out_data``
     - out, in, out
     - 1, 1, 32
     - PLOAM messages to the PLOAM processor
   * - ``frP_valid``, ``frP_ready``
     - out, in
     - 1
     - egress word handshake of port P (0 to 3)
   * - ``frP_data``, ``frP_onu``, ``frP_sof``, ``frP_eof``, ``frP_bytes``
     - out
     - 64, 8, 1, 1, 3
     - egress word, with the fields of the ingress
   * - ``dbaP_valid``, ``dbaP_ready``, ``dbaP_grant``
     - in, out, in
     - 1, 1, 64
     - grants from the DBA engine for port P
   * - ``bwmP_valid``, ``bwmP_ready``, ``bwmP_grant``
     - out, in, out
     - 1, 1, 64
     - grants to the bandwidth-map builder for port P
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 9, 9
     - scan shift enable and chains; low in functional mode

Grant word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - ONU index
   * - [55:42]
     - Alloc-ID
   * - [41:40]
     - flags (bit 41 DBRu, bit 40 PLOAMu)
   * - [39:24]
     - start time
   * - [23:8]
     - grant size
   * - [7]
     - forced wake-up indication (FWI)
   * - [6:5]
     - burst profile
   * - [4:0]
     - reserved, passed unchanged

A passed grant leaves unchanged. An inserted wake-up grant carries the ONU index, an
Alloc-ID equal to the ONU index (the default Alloc-ID), PLOAMu set, DBRu clear, start
time 0, the grant size of the port's ``WAKE_GRANT`` register, FWI set, burst profile 0
and reserved bits 0.

PLOAM event word
----------------

Both directions use one format. The port field is set by the top on ``ploam_out_data``
and selects the partition on ``ploam_in_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - port
   * - [29:22]
     - ONU index
   * - [21:18]
     - message type
   * - [17:0]
     - argument

.. list-table::
   :header-rows: 1

   * - type
     - direction
     - message
     - argument
   * - 1
     - in
     - Sleep_Request
     - [1:0] activity: 0 Awake, 1 Doze, 2 Sleep, 3 WSleep (watchful sleep); [17:2] zero
   * - 2
     - out
     - Sleep_Allow
     - [0] 1 ON, 0 OFF; [17:1] zero

An incoming event of any other type, with an ONU tag of ``ONUS`` or more, a Sleep_Request
whose argument bits [17:2] are not zero, or an event that the ONU's state does not expect (see
below), is dropped and counted in ``PLOAM_BAD``. An ONU
that behaves correctly can still cause a count through a race, for example a
Sleep_Request that crosses a Sleep_Allow(OFF), so a count alone does not show a faulty
ONU. An
event is accepted in every cycle in which ``ploam_in_ready`` is high, whatever it holds.

Power management
----------------

Each ONU of each port has an OLT-side state after ITU-T G.9807.1, clause on power
management, extended by the deferred states. The state is held in registers and changed
by one update stage per port.

.. list-table::
   :header-rows: 1

   * - code
     - state
     - grants
     - downstream
     - xoff wanted
     - Sleep_Allow wanted
   * - 0
     - AwakeForced
     - passed
     - sent
     - no
     - OFF
   * - 1
     - AwakeFree
     - passed
     - sent
     - no
     - ON
   * - 2, 3, 4
     - LowPowerDoze, LowPowerSleep, LowPowerWatch
     - dropped
     - held
     - yes
     - ON
   * - 5, 6, 7
     - AlertedDoze, AlertedSleep, AlertedWatch
     - passed
     - sent
     - no
     - OFF
   * - 8, 9, 10
     - DeferDoze, DeferSleep, DeferWatch
     - dropped
     - sent
     - yes
     - ON

A port's ``PM_EN`` bit enables sleep. Every ONU starts in AwakeForced after reset, with
Sleep_Allow taken as ON sent and xoff taken as sent, so after every core reset each port
sends a Sleep_Allow(OFF) and an xon to each of its ONUs, in a free order, because an ONU
may have been asleep when the reset came. ``ONU_STATE`` [6] reads 1 until that
Sleep_Allow(OFF) has been sent. A Sleep_Allow message is pending for an
ONU whenever the wanted value differs from the last one sent, and an xoff or xon
message is pending whenever the wanted xoff differs from the last one sent. Each is sent
once, through ``ploam_out`` and ``tm_xoff``. Each port sends its pending messages of each kind
lowest ONU first, so a message waits while messages of lower ONUs of its port keep becoming
pending. A message
counts as sent in the cycle in which it is transferred at those pins, so one held back by
``ploam_out_ready`` or ``tm_xoff_ready`` still counts as unsent in the transitions below.

Transitions, for an ONU in state S, where x stands for Doze, Sleep or Watch:

.. list-table::
   :header-rows: 1

   * - from
     - event
     - to
     - also
   * - AwakeForced
     - ``PM_EN`` set, and the last Sleep_Allow sent is OFF
     - AwakeFree
     -
   * - AwakeFree
     - ``PM_EN`` clear
     - AwakeForced
     -
   * - AwakeFree
     - Sleep_Request(x), ONU holds no cells, Sleep_Allow ON sent
     - LowPower x
     - timer armed for the low-power interval
   * - AwakeFree
     - Sleep_Request(x), ONU holds cells, Sleep_Allow ON sent
     - Defer x
     -
   * - Defer x
     - the ONU's queue becomes empty
     - LowPower x
     - timer armed for the low-power interval
   * - LowPower x
     - Sleep_Request(y), y not Awake
     - LowPower y
     - timer armed again
   * - LowPower x, Defer x
     - Sleep_Request(Awake)
     - AwakeForced
     - wake
   * - LowPower x
     - timer expiry
     - AwakeForced
     - wake, wake-up grant
   * - LowPower x, Defer x
     - forced wake (``FORCE_WAKE`` write, or ``PM_EN`` clear)
     - Alerted x
     - wake, wake-up grant, timer armed for the alerted interval
   * - Alerted x
     - Sleep_Request(Awake)
     - AwakeForced
     - then AwakeFree as for AwakeForced
   * - Alerted x
     - timer expiry
     - Alerted x
     - Sleep_Allow OFF sent again (once, if an OFF is still unsent), wake-up grant, timer armed
       again
   * - AwakeForced
     - Sleep_Request(x)
     - AwakeForced
     - counted in ``PLOAM_BAD``
   * - AwakeFree
     - Sleep_Request(x) before Sleep_Allow ON is sent
     - AwakeFree
     - counted in ``PLOAM_BAD``
   * - Alerted x, Defer x
     - Sleep_Request(y), y not Awake
     - unchanged
     - counted in ``PLOAM_BAD``

Every wake thus passes through AwakeForced, which sends a Sleep_Allow(OFF) and, once
``PM_EN`` allows, a Sleep_Allow(ON), so that ONU and OLT agree on the permission after
each wake. A Sleep_Request(Awake) in an awake state changes nothing and is not counted as
bad. A
forced wake in an awake or alerted state changes nothing. A clear of ``PM_EN`` is applied
by a sweep over ONUs 0 to ``ONUS-1``, one a cycle (``FORCE_WAKE`` writes go first), so it
has reached every ONU within ``ONUS`` cycles of the write. An ONU's queue counts as empty,
for the Defer states, once the framer has taken the last word of its last frame. A wake releases the ONU's
held frames (see Hold buffer).

Update order. In one cycle a port's update stage takes at most one request of each of
these kinds: a timer expiry, a frame admitted, a PLOAM event, a forced wake, a
queue-became-empty, and the acknowledgements of sent messages. Requests for one ONU are
applied in that order, each to the state that the one before left. So a
Sleep_Request(Awake) and a timer expiry for one ONU in one cycle leave it in AwakeForced,
with the wake-up grant of the expiry still pending. A frame counts as held cells of its
ONU from the cycle in which its first word is classified, so a Sleep_Request applied in
that cycle leads to a Defer state; the classification sees the state from before that
cycle's update. A grant that enters the port's lookup in a cycle sees the state as
updated in that cycle: a PLOAM event accepted on ``ploam_in`` in cycle t is seen by every
grant accepted on ``dbaP`` from cycle t+1 on, and by none accepted earlier.

Each request reaches the update stage at a fixed offset from its pins, except where the table
gives a range, and the order of requests within such a range is free:

.. list-table::
   :header-rows: 1

   * - request
     - reaches the update stage
   * - PLOAM event
     - 2 cycles after its ``ploam_in`` transfer
   * - timer expiry
     - the first of a tick 1 cycle after the tick, the others one a cycle after it, later while
       the event log channel is full (Timers)
   * - frame admitted
     - its first word is classified 3 cycles after its ``tm_`` transfer
   * - acknowledgement of a Sleep_Allow or xoff message
     - 2 cycles after its transfer on ``ploam_out`` or ``tm_xoff``
   * - queue became empty
     - 3 or more cycles after the framer takes the last word, later while the queue table is
       busy

Timers
------

Each ONU has one deadline, counted in frames. Arming sets it to the current frame count
plus the interval (at least 1), and makes every earlier arming of that ONU void. The
ONU expires at the tick at which the frame count reaches the deadline. An arming whose
deadline is the next frame expires at the next tick, even when it is made late in the
frame. An arming made in the last 8 cycles of a frame may instead expire one frame
later, and so may one among more than 64 armings made in one frame; a test must not
depend on which. An arming made in the cycle of a tick, or while that tick's
expiries are being applied, expires at the tick its deadline names, never at that one.
Leaving a low-power, deferred or alerted state other than by expiry disarms the timer,
and an expiry already due for the ONU is then not applied.

The low-power interval is the ONU's own interval if it is not zero, else the port's
``INTERVAL_DOZE``, ``INTERVAL_SLEEP`` or ``INTERVAL_WATCH`` for the mode. The alerted interval
is the port's ``INTERVAL_ALERTED``. A port interval of 0 counts as 1. An arming takes the
interval in force when it is made. A write of one of these intervals, or of an ONU's own
interval, applies to every arming made after the write ends. An arming made while the write is
under way, or earlier in the same frame, may take either value. A write that ends in a later
frame than the arming does not apply to it, however many ticks pass while the arming waits for
the timer table. Revision A0 breaks this rule in the case of Integration notes, Erratum of
revision A0.

Expiries of one tick are applied one per cycle, ONUs that hold cells first, then in
increasing ONU index within each group. An expiry waits while the port's event log
channel is full. The first expiry of a tick is applied in the cycle after the tick. Every
expiry belongs to a tick and is applied with that tick's expiries, so an ONU never expires
between ticks, nor at a tick before the one that its deadline names.

The frame timer runs from the end of the initialization sweep. A tick comes every
``FRAME_PERIOD`` cycles and increments the 16-bit frame count, which wraps. A write of
``FRAME_PERIOD`` takes effect at once: the frame in progress ends when its cycle count
reaches the new value, or at once if it has already passed the new value.

For measurement, the tick of a port is observable: when the first expiry of a tick is
of an ONU that holds no cells, is in a low-power state and the port's grant path is
idle with ``bwmP_ready`` high, that ONU's wake-up grant is valid on ``bwmP_grant`` exactly
5 cycles after the tick.

Grant filter
------------

Grants to ONUs whose state passes grants leave on ``bwmP`` in the order they came, at
most 6 cycles after they are accepted on ``dbaP`` (``bwmP_valid`` rises at most 6 cycles
after the transfer on ``dbaP``, with ``bwmP_ready`` high throughout). Grants to ONUs whose
state drops grants, or with an ONU index of ``ONUS`` or more, are dropped and counted.
``dbaP_ready`` is high in every cycle in which ``bwmP_ready`` was high in the cycle
before, once reset and the sweep have ended, so one grant per cycle is taken.

A pending wake-up grant is inserted only in a cycle in which no grant is passed, so
inserted grants never lower ``dbaP_ready``. Pending wake-up grants are sent one per free
cycle. The next two are chosen ahead, each in increasing ONU index among those pending
when it is chosen, so after a grant becomes pending at most two grants of a higher index
leave before it. An ONU has at most one pending wake-up grant; a second request before
the first is sent is merged with it.

Ingress and hold buffer
-----------------------

The top takes a word from ``tm_`` in every cycle in which the destination port can take
one. Because ``tm_`` is shared, a port that cannot take a word stops the bus for all
four. Each port stores every frame in cells of 4 words, striped across its four data
banks, and keeps one queue per ONU.

Each frame starts with ``tm_sof`` and ends with ``tm_eof``; within a port, the words of one
frame arrive one after the other, but frames of different ports interleave freely.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - counter
   * - ONU tag of ``ONUS`` or more
     - the whole frame is dropped
     - ``DROP_TAG``
   * - frame for an ONU in LowPower when the cells held for low-power ONUs exceed
       ``LP_ADMIT_LIMIT`` at its first word
     - the whole frame is dropped
     - ``DROP_CAP``
   * - frame longer than 2,000 bytes (250 words)
     - its first 250 words are delivered, the 250th with ``frP_eof`` and ``frP_bytes`` = 7;
       the rest up to its ``tm_eof`` is dropped
     - ``OVERSIZE``
   * - word without ``tm_sof`` while no frame is in progress on the port
     - the word is dropped
     - ``FRAME_ERROR``
   * - ``tm_sof`` while a frame is in progress on the port (a frame being dropped, whole or
       after its 250th word, counts as in progress)
     - the earlier frame ends at its last word, with ``frP_eof`` and ``frP_bytes`` = 7
     - ``FRAME_ERROR``
   * - frame shorter than 64 bytes
     - delivered; the throughput targets do not cover it
     -

Frames of an ONU leave in the order they came, whole and unchanged. A frame for an ONU
whose state sends downstream may start to leave as soon as its first word is stored (cut
through); a frame for an ONU whose state holds downstream is held until a wake.

A port's ``in_ready``, and with it ``tm_ready``, may fall in two cases only: while fewer than
four of its cells are free, and while one of its internal queues (queue-table operations,
link writes, chain appends) has no room for what the words already taken can still add.
Frames of 64 bytes and more, of any mix of held and awake frames, never fill those queues, so
only frames shorter than 64 bytes and frame errors (a start while a frame is in progress)
can cause the second case. One exception is an erratum of every revision: a run of wakes
that hands chains back to the queue table while held frames come in at one word a cycle on the
same port (Integration notes, Erratum of the run of wakes). The pin register and each demux
register hold two words, so ``tm_ready`` can be low while the word on ``tm_`` is for a port
other than the one that holds back. The frozen and final revisions also lower it in one case
of held 72-byte frames (Integration notes, Erratum of the operation queue). The cells held for low-power
ONUs (those of frames admitted for an ONU in LowPower, until they are read out) never
exceed ``LP_ADMIT_LIMIT + MAX_FRAME_CELLS`` = 192, and an ONU enters a
low-power state only with an empty queue, so the remaining 64 cells are always drained
by the egress for awake ONUs. A cell is read out, and free again, when its last word is read
from the data banks, which is up to four words ahead of the framer. So while the framer stalls,
``CELLS_FREE`` can already include, and ``CELLS_LOW_POWER`` leave out, the cells of words that
still wait for it.

Egress
------

Each ``frP_`` interface carries words of the port's frames. Frames of different ONUs may
interleave at word granularity: each run of words for one ONU is one XGEM fragment, and
``frP_sof`` and ``frP_eof`` mark the first and last word of a frame. Words of one ONU's
frames never interleave.

The egress serves, at each word:

1. a woken ONU whose first held word has not yet been sent, for one cell; woken ONUs
   waiting together are served in increasing ONU index;
2. otherwise, a frame in progress whose next word is ready, to its end;
3. otherwise, the next frame: the rest of the woken ONUs' held frames alternate at frame
   boundaries with the other stored frames, which leave in the order they were stored.

Held frames of several woken ONUs may be in progress at once. Their words interleave with
each other and with the other stored frames, and only the order of each ONU's own words is
fixed.

Wake latency: from the cycle in which a wake event is accepted at the pins (the
``ploam_in`` transfer of a Sleep_Request(Awake), or the tick of a timer expiry) to the
cycle in which the ONU's first held word is valid on ``frP_`` with ``frP_ready`` high, at
most 9 cycles, provided no other wake of the same port reached the update stage in the same
cycle or earlier and still waits for its first word (Power management, Update order, gives when
each wake reaches it). A Sleep_Request(Awake) accepted in the cycle before a tick and that tick's
first expiry, of a lower ONU, are applied in one cycle, and rule 1 above sends the expiry's cell
first, so the request's first held word comes 14 cycles after it. For a forced wake by
``FORCE_WAKE``, the count starts in the core cycle in which the
write takes effect. That is before the APB access phase ends, and at most 9 cycles
after the ``pclk`` edge that ends the setup phase.

Latency from ingress to egress: a word is sent only after the next word of its frame,
or the frame's end, has been taken on ``tm_``, so that a frame cut at 250 words is marked
correctly. The 250th word of a frame may leave at once, since it ends the delivered frame in
every case. For an awake ONU of a port whose egress is otherwise idle, with ``frP_ready``
high, a word is valid on ``frP_`` at most 12 cycles after the later of its own transfer
on ``tm_`` and that of the next word of its frame (or of its own, for the last word).

xoff and xon
------------

A port sends an xoff for an ONU when it enters a Defer or LowPower state, and an xon when
it leaves them. Messages of the four ports are merged round robin onto ``tm_xoff``. A
message still pending when a newer change of the same ONU arrives is replaced by it, and
only the newest is sent; a pair that cancels out may send nothing.

Statistics
----------

Every port counts these events, as a frame count in counter RAM 0 and, where a byte
figure is given, a byte count in counter RAM 1.

.. list-table::
   :header-rows: 1

   * - index
     - counter
     - bytes
   * - 0
     - ``FRAME_IN``: frames stored
     - frame bytes
   * - 1
     - ``FRAME_OUT``: frames delivered, counted when the framer takes the last word
     - frame bytes
   * - 2
     - ``DROP_CAP``
     - 0
   * - 3
     - ``DROP_TAG``
     - 0
   * - 4
     - ``OVERSIZE``
     - 0
   * - 5
     - ``FRAME_ERROR``
     - 0
   * - 6
     - ``GRANT_PASS``
     - 0
   * - 7
     - ``GRANT_DROP``: grants to sleeping ONUs and out-of-range tags
     - 0
   * - 8
     - ``WAKE_GRANT``: inserted wake-up grants
     - 0
   * - 9
     - ``PLOAM_IN``: accepted events
     - 0
   * - 10
     - ``PLOAM_BAD``
     - 0
   * - 11
     - ``PLOAM_OUT``
     - 0
   * - 12
     - ``XOFF_OUT``: xoff and xon messages
     - 0
   * - 13
     - ``WAKES``
     - 0
   * - 14
     - ``EXPIRIES``
     - 0
   * - 15
     - ``LOG_LOST``: state changes not logged
     - 0

Counter k of port P is at RAM row 64 x P + k. Rows 64 x P + 16 to 64 x P + 63 read 0.
A counter read returns the RAM's value; an event reaches the RAM at most 256 cycles after
it happened. Counters are 64 bits and wrap.

The event log keeps the last 256 changes of state code of all ports that were caused by
a PLOAM event, a timer expiry, a forced wake or a queue becoming empty (changes caused
by ``PM_EN`` are not logged, nor is an Alerted expiry, which keeps the state code). Each entry is 32 bits: [31:30] port, [29:22] ONU, [21:18] new
state, [17:16] cause (0 PLOAM, 1 timer, 2 forced wake, 3 queue empty), [15:0] frame
count. ``LOG_COUNT`` counts entries written since reset; entry n is at row n mod 256. Rows not
written since reset read 0. The frame count is the one the partitions see when the entry
is written.

Registers
---------

APB accesses complete with ``apb_pready`` in the access phase or later. Reads of
undefined addresses (port offsets 0x30 to 0xFC and pages 0x500 to 0xFFF among them)
return 0 and writes to them are ignored, both without error and answered in the ``pclk``
domain, even during a core reset. Registers marked core are in the ``clk`` domain and pass
the crossing. ``ID``, ``STATUS`` and undefined addresses take no wait state, and core registers
take 3 to 5. An ``ONU_INTERVAL`` access waits, besides, for a pending arming of the selected ONU
to be written: up to 6 wait states at 770 MHz when a tick found the arming pending (5 at
800 MHz), and as long as that ONU is re-armed every 6 cycles or faster. Re-armed every 7 or 8
cycles, it takes 4 or 5.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - fields
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x5053_0100
   * - 0x004
     - ``STATUS``
     - RO
     - pclk
     - [0] core in reset, or the top's or any partition's sweep not yet ended
   * - 0x010
     - ``FRAME_PERIOD``
     - RW
     - core
     - [16:0] cycles a frame; a write below 512 sets 512; reset 96,250
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - core
     - [15:0]
   * - 0x020
     - ``STAT_ADDR``
     - RW
     - core
     - [8] RAM (0 frames, 1 bytes), [7:0] row; reset 0
   * - 0x024, 0x028
     - ``STAT_LO``, ``STAT_HI``
     - RO
     - core
     - counter bits [31:0], [63:32]; reading ``STAT_LO`` loads both
   * - 0x030
     - ``LOG_COUNT``
     - RO
     - core
     - [31:0] entries written since reset
   * - 0x034
     - ``LOG_ADDR``
     - RW
     - core
     - [7:0] row; reset 0
   * - 0x038
     - ``LOG_DATA``
     - RO
     - core
     - the entry at ``LOG_ADDR``
   * - 0x100 x (P+1) + offset
     - port P registers
     - see below
     - core
     -

Port registers, by offset:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ``PM_EN``; reset 0
   * - 0x04
     - ``INTERVAL_DOZE``
     - RW
     - [15:0] frames; reset 16
   * - 0x08
     - ``INTERVAL_SLEEP``
     - RW
     - [15:0] frames; reset 64
   * - 0x0C
     - ``INTERVAL_WATCH``
     - RW
     - [15:0] frames; reset 64
   * - 0x10
     - ``INTERVAL_ALERTED``
     - RW
     - [15:0] frames; reset 8
   * - 0x14
     - ``WAKE_GRANT``
     - RW
     - [15:0] grant size of inserted wake-up grants; reset 64
   * - 0x18
     - ``FORCE_WAKE``
     - WO
     - [7:0] ONU to wake; reads 0
   * - 0x1C
     - ``ONU_SELECT``
     - RW
     - [7:0] ONU read by ``ONU_STATE`` and written by ``ONU_INTERVAL``; reset 0
   * - 0x20
     - ``ONU_STATE``
     - RO
     - [3:0] state, [4] holds cells, [5] xoff sent, [6] Sleep_Allow ON sent; 0 while
       ``ONU_SELECT`` names an ONU of ``ONUS`` or more
   * - 0x24
     - ``ONU_INTERVAL``
     - RW
     - [11:0] the ONU's own low-power interval in frames, 0 for the port's
   * - 0x28
     - ``CELLS_FREE``
     - RO
     - [8:0] cells not in use (Ingress and hold buffer gives when a cell is free again)
   * - 0x2C
     - ``CELLS_LOW_POWER``
     - RO
     - [8:0] cells held for low-power ONUs

A ``FORCE_WAKE`` or ``ONU_INTERVAL`` write naming an ONU of ``ONUS`` or more is ignored.
An ``ONU_INTERVAL`` write and an arming of the same ONU in one cycle both take effect,
the arming with the interval from before the write. A counter or log read and a
counter or log update in one cycle are ordered by the RAM's arbiter: an update already
started completes first, and a waiting read takes the next slot, so a read waits for at
most one update. New log entries wait while a log read is pending.

Partition ports
---------------

``psc_port`` has no port number. North edge (to the top's strip):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; reset, synchronous to ``clk``
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_onu``, ``in_sof``, ``in_eof``, ``in_bytes``
     - in, out, in, in, in, in, in
     - 1, 1, 64, 8, 1, 1, 3
     - ingress words, as on ``tm_``
   * - ``xoff_valid``, ``xoff_ready``, ``xoff_onu``, ``xoff_stop``
     - out, in, out, out
     - 1, 1, 8, 1
     - xoff and xon messages
   * - ``pli_valid``, ``pli_ready``, ``pli_data``
     - in, out, in
     - 1, 1, 32
     - PLOAM events; port bits ignored
   * - ``plo_valid``, ``plo_ready``, ``plo_data``
     - out, in, out
     - 1, 1, 32
     - PLOAM messages; port bits 0
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in, out, in, in, in
     - 1, 1, 1, 6, 32
     - register request; ``cfg_addr`` is the offset divided by 4
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - one response for every request, reads and writes alike, in order
   * - ``st_count``
     - out
     - 16
     - one strobe for each counter of the Statistics table, every cycle
   * - ``st_bytes_in``, ``st_bytes_out``
     - out
     - 12, 12
     - frame bytes with the strobes of counters 0 and 1
   * - ``st_valid``, ``st_ready``, ``st_onu``, ``st_state``, ``st_cause``
     - out, in, out, out, out
     - 1, 1, 8, 4, 2
     - logged state changes
   * - ``frame_tick``, ``frame_count``
     - in
     - 1, 16
     - tick, with the count of the frame that it starts
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

The top's timing rules hold at the partition's pins with these offsets: the wake-up grant of
the tick rule of Timers is valid on ``bwm_grant`` 6 cycles after ``frame_tick``, and a ``pli``
event accepted in cycle t is seen by every grant accepted on ``dba_`` from cycle t on.

South edge (to the top's pins of the same port): ``fr_valid``, ``fr_ready``, ``fr_data``,
``fr_onu``, ``fr_sof``, ``fr_eof``, ``fr_bytes``, ``dba_valid``, ``dba_ready``, ``dba_grant``,
``bwm_valid``, ``bwm_ready``, ``bwm_grant``, each as at the top.

128-ONU derivative
------------------

The derivative keeps every port, register and rule of this document, with these differences:

.. list-table::
   :header-rows: 1

   * - item
     - derivative
   * - ``ONUS``
     - 128
   * - ``FRAME_PERIOD``
     - a write below 1,024 sets 1,024; reset value 100,000 (125 us at 800 MHz)
   * - egress order
     - while woken ONUs' held frames wait for a drain reader, they go ahead of the other
       stored frames at every word; item 3 of Egress applies once none waits
   * - ``in_ready`` during a run of wakes
     - held frames at one word a cycle do not lower it; the exception of Ingress and hold
       buffer for the run of wakes does not apply

