Specification
=============

The block keeps the ITU-T G.9807.1 power-management state of every ONU on four XGS-PON
ports. It drops upstream grants to ONUs whose transmitters sleep, inserts the grants
that wake them, and holds downstream frames for dozing ONUs until they wake. It sits
between the traffic manager, the PLOAM processor, the DBA engine, the bandwidth-map
builder and the four framers. Pins, word formats, registers and the behaviour seen at
them are given in Interface. This document gives the structure, clocking, floorplan and
budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - ``psc_port``
     - ``u_port0`` to ``u_port3``
     - one PON port: ONU states, timers, grant filter, hold buffer, egress; 7 SRAMs
   * - ``psc_top``
     - 1
     - ingress demux, APB slave and crossing, register file, frame timer, xoff and
       PLOAM merging, statistics; 3 SRAMs

The partition has no port number. The top tags what leaves it and routes what enters it
by the port field.

Sizing
------

``ONUS`` sets the ONUs per port. It was planned at 128, with 96 to 256 accepted, and is set
to come nearest the planned 22,000 cells of a partition. The first synthesis gave 45,452
cells at 128; after the RTL's area reductions the partition synthesized to 37,629 cells at
128, 32,626 at 96 and 60,635 at 256, so ``ONUS`` is 96, the lowest accepted value (Runs,
records 01 and 11). The count falls by about 156 cells an ONU, so no accepted value reaches
the plan.

The measured sizes stand well above the plan. The partition synthesizes to 37,551 cells
(37,505 at freeze), 1.7 times the planned 22,000, and 44,494 cells are placed with scan flops,
the clock tree, taps and the timing and hold buffers in (Runs, record 29). The top places
21,082 cells against 12,000 planned, so the whole block holds about 199,000 placed cells (four
partitions and the top) against about 100,000 planned. Most of the difference lies in the
per-ONU state and its next-state logic, which the plan counted at about 10 bits an ONU but
which takes about 156 cells an ONU once the update stage's read mux, forwarding compares and
write decode are in (15,000 cells at 96 ONUs), and in the pipelining that 1.25 ns needed and
the faults mended since (about 4,900 cells from run 11 to freeze), the hold buffer's control
and the scan and hold buffers, which add about 18% from synthesis to placement. The outline
was set from the measured area at RTL freeze (Floorplan), not from the plan's estimate, and the
mended RTL fits inside it at 55.90% utilization.

The ONU tag on every interface is 8 bits wide whatever ``ONUS`` is, and tags of ``ONUS`` or
more are dropped and counted.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``pm_state``
     - per-ONU state registers and the update stage, their only writer
   * - ``timer_scan``
     - deadline table, scanned one frame ahead; due flags
   * - ``ploam_rx``, ``ploam_tx``
     - PLOAM event decode; Sleep_Allow messages from the pending set
   * - ``grant_filter``
     - grant lookup with forwarding, drop or pass, wake-up grant insertion
   * - ``ingress_path``
     - frame classification at the first word, admission, word writes into cells
   * - ``hold_queue``
     - queue table, link RAM, free-cell bitmap, enqueue and dequeue, cell accounting
   * - ``release_sched``
     - wake order, and the order of stored frames for ONUs that may receive
   * - ``egress_path``
     - word arbiter, bank read, output register
   * - ``xoff_tx``, ``port_regs``, ``stats_tx``
     - xoff and xon messages, port registers on ``cfg_``, statistics strobes and log channel

State update. The grant filter, the timer scan, PLOAM events, queue changes and message
acknowledgements all change the per-ONU state, and only the update stage writes it. It
takes at most one request of each kind a cycle and applies requests for one ONU in the
order of Interface, Power management. The grant lookup reads its ONU through the read
mux in the same cycle and compares its ONU with every request of that cycle, so a grant
sees an update made that cycle. The read mux, the compares, the next-state logic and the
write decode close in one cycle. At 1.25 ns, after 30 ps uncertainty, 5% OCV, clock to
output and scan-flop setup, about 1.05 ns remain for them.

Timers. During frame F the scan compares each armed deadline with F+1 and sets the
ONU's due flag; a pass takes at most ``ONUS``/2 row reads of a frame's 96,250 cycles.
Armings reach the timer table through a per-ONU pending-arm bitmap. An arming or a
disarming clears the ONU's due flag, which does the work of an arm generation: a re-arm
between scan and tick is never ended early by the old deadline. An arming made after the
scan has passed the ONU, with deadline F+1, sets the due flag directly. The scan and
these armings set the due flags of the next tick, which at the tick become the set that
its expiries are taken from, so an arming made while a tick's expiries are applied never
expires at that tick. The scan sets no due flag from an entry that an arming or
disarming of its ONU has overtaken (an arming still pending, or one made between the
row's read and its compare); in a cycle in which both write the flag, the arming wins. The timer
engine writes one arming to the table every five cycles at most, so a burst of armings can
still be waiting at the tick. The engine chooses its next operation a cycle ahead, in this
order: an access to an ONU's own interval, then an arming that the last tick found pending,
then any other pending arming, lowest ONU index first within each class. An arming pending at
a tick belongs to the frame before, and its deadline counts from that frame with the
intervals held at that tick, so it must be written before the next tick. At the tick an
arming in flight goes back to pending, and an own-interval access that is under way or chosen
ends within 4 cycles. Each later choice takes an arming of the frame before while one is
pending, and each arming holds the engine for 5 cycles, so the last of at most ``ONUS`` of
them is written within 5 x ``ONUS`` + 5 cycles of the tick, 485 cycles at 96 ONUs against the
shortest ``FRAME_PERIOD`` of 512. Own-interval accesses keep their place, because a core
register answers with 3 to 5 wait states (Interface, Registers). Each holds the engine for at
most 9 cycles, and a port takes at most one every 5 ``pclk`` cycles (38 core cycles at
770 MHz), so with such accesses back to back the wait W satisfies W = 485 + 9 (W / 38 + 1),
which gives at most 647 cycles. A ``FRAME_PERIOD`` of 650 or more therefore keeps every
arming inside its own frame and the next. The frozen and final revisions choose the lowest
pending arming alone, whatever its frame (Integration notes, Erratum of revision A0). An arming of the frame before that is still
pending or being written at the tick is made due at once when its interval is one frame. Beside the
pending-arm bitmap each ONU keeps two flags, own interval set and own interval equal to
one, so that this is decided without reading the table; the engine then writes the tick's
frame as that arming's deadline and sets no second due flag. At
the tick the due ONUs enter the update stage one per cycle through a priority encoder,
ONUs holding cells first. The protocol models that fixed these rules are described in
Protocol models.

Grant path. Input register, lookup with forwarding, decision, output register, and at
most two skid stages: at most 6 cycles pin to pin. The top adds no register. Wake-up
grants take only cycles in which no grant is passed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per partition
     - contents
   * - data banks
     - ``fakeram_256x64`` (wrapper ``sram_256x64``)
     - 4
     - frame words; a cell is 4 words, word k in bank k at the cell's row
   * - link RAM
     - ``fakeram7_256x32`` (``sram_256x32``)
     - 1
     - per cell: next cell, end of frame, byte count
   * - queue table
     - ``fakeram7_128x64`` (``sram_128x64``)
     - 1
     - per ONU 32 bits: head, tail, tail-cell state, frame count, flag; two ONUs a row
   * - timer table
     - ``fakeram7_128x64`` (``sram_128x64``)
     - 1
     - per ONU 32 bits: deadline, armed, own interval; two ONUs a row
   * - counter RAMs (top)
     - ``fakeram_256x64`` (``sram_256x64``)
     - 2
     - frame and byte counters, read-modify-write
   * - event log (top)
     - ``fakeram7_256x32`` (``sram_256x32``)
     - 1
     - ring of logged state changes

Four partitions of 7 and the top's 3 make 31 macros. A write to one half of a two-ONU row
is a read-modify-write with forwarding between neighbouring updates of the row. The
kit's simulation models of the 256-word macros OR a write into the old word, and the
128x64 macro ships none, so the project's own models of all three are used in
simulation. After every core reset an initialization sweep zeroes the queue and timer
tables and, at the top, the counter RAMs.

Hold buffer. Every frame is written into cells, each frame starting in a new cell.
Frames for ONUs that may receive join one list in the order they were stored, and a frame
there is read out cut-through as soon as its first word and the next one are stored, so
framer back-pressure is absorbed by the 256 cells and the ingress never waits for the
egress while cells remain. Frames admitted for a low-power ONU join that ONU's own chain
in the queue table, which is handed to the egress at the wake. The cells held for low-power ONUs
are bounded as Interface, Ingress and hold buffer states, which leaves 64 cells that
only awake traffic uses.

Memory bandwidth at full rate (one word in and one word out a cycle, frames of 64 bytes,
8 words, 2 cells): each bank takes one write and one read in four cycles on average. A
frame that does not end on a cell boundary makes the next frame's writes, or reads,
meet the other stream in one bank, so writes pass through a four-entry buffer shared by
the banks. Reads go first, and buffered writes to different banks go in the same cycle.
A model of mixed 9, 10 and 11-word frames used at most two entries. The queue table has 8
access slots in a 64-byte frame time, and append and release fit in them with the head and
tail of the ONU being written or released kept in registers.

Queue table. The queue table is single-port. An operation reads its ONU's row in one cycle
and writes it back in the next, and a chain read, by which a drain reader takes a chain back
from the table, holds the port for the same two cycles. A wake-up read takes the port at once
for one cycle, and an operation's write that it meets goes in the next free cycle, so a wake's
reads are never delayed. Release requests (head write-backs and chain reads) go first, then
the egress's decrements, then the ingress's operations. In 8 cycles, the time of a 64-byte
frame at one word a cycle, the sources need these port cycles:

.. list-table::
   :header-rows: 1

   * - source
     - operations
     - port cycles in 8
   * - ingress, frame for an awake ONU
     - frame count
     - 2
   * - ingress, held frame
     - frame count, tail update
     - 4
   * - egress, each frame sent
     - decrement
     - 2
   * - wake
     - wake-up read
     - 1
   * - chain that finds the three drain readers busy
     - head write-back, later a chain read
     - 4

With held frames coming in at one word a cycle and one frame leaving in every 8 cycles, each
for a woken ONU of its own, the port is busy for 4 + 2 + 1 = 7 of 8 cycles and keeps up.
It falls short when chains go back to the table. In a run of wakes the first-cell reader
sends one cell every 6 cycles or more ahead of the drain readers, so once all three drain
readers hold chains, each later wake writes its chain's head back. As the
drain readers free up, they read those chains again. With one 72-byte frame in each chain, a
chain read and a decrement then take the port in every 4 cycles, ahead of the ingress, which
gets no operation until the last such chain is read. Sixteen such wakes under held 64-byte
frames at one word a cycle take the ingress queue to six operations and lower the ready for
9 cycles (``make check-wake-run``, Test plan, Open misses). No room in the queue mends this,
because the port is fully booked for as long as such chains are read back.

The ingress's operations wait in a queue of eight entries. A word carries at most three: the
tail update of a held frame that its start closes early (a start while a frame is open), the
new frame's count, and its own frame's tail update when it also ends that frame (a one-word
frame, or the 250th word of a frame that is cut). A word of a frame of 64 bytes and more
carries at most one. The ready is registered, so when it is judged in a cycle, three words
can still add operations behind the depth that the queue has after that cycle: the word in
the input register, the word taken at the pins in that cycle, and the word that a high ready
takes in the next. The first two are counted from their start and end flags and from whether
a frame is open (a word without end of frame is counted as an end once the frame has 248
words), and the third is counted as three, because its flags are not known yet. The ready
stays high while that depth plus the operations counted for the first two words is at most 5,
so the three words fill at most the eight entries. A word with start and end of frame for an
ONU whose held frame is still open, followed by one-word frames for it while other operations
hold the port, fills them exactly, and a rule that kept the ready high while at most two
operations wait, without this count, reaches nine (Test plan, Fix revision).
With frames of 64 bytes and more the two counted words carry at most two operations, so the
ready stays high while at most three operations wait, and four can wait only after the port
has served no ingress operation for 9 cycles. The frozen and final revisions count every word
in flight as the worst case, seven operations, and keep the ready high only while at most one
operation waits (Integration notes, Erratum of the operation queue).

Link RAM. The link RAM is single-port, and its 8 slots in a 64-byte frame time serve both
the ingress's link writes and the link reads of the egress readers. A frame of n words
takes c = ceil(n/4) cells and c + 1 link writes: one at each inner cell boundary, one at
its end, and one for its place in a list (the rewrite of the global list's tail, or the
chain append of a held frame, issued when the queue table returns the old tail). The
egress reads one entry for each cell it sends, and a wake adds at most three reads of the
first-cell reader: the head, the head again when the first answer was dropped because the
cell was still being written, and the next cell. Wakes start at least 6 cycles apart,
because the first-cell reader sends a whole cell before it takes the next one.

.. list-table::
   :header-rows: 1

   * - traffic, per frame
     - writes
     - reads
     - slots
   * - 64-byte frames (8 words, 2 cells)
     - 3
     - 2
     - 5 of 8
   * - 72-byte frames (9 words, 3 cells), the most accesses per slot
     - 4
     - 3
     - 7 of 9
   * - a wake, over the 6 cycles or more of its first cell
     - 0
     - at most 3
     -

Writes go first. They wait in a queue of 11 entries while a read holds the port, and one
drains in every cycle without a read. A read of the global or drain readers is granted
only while the queue and the ingress's own queue of chain appends are empty, beside at most
one write of its cycle. A read of the first-cell reader goes ahead of queued writes while at
most ``LINK_LIMIT`` = 6 wait and none is for its cell. The queue therefore grows only in a
cycle with two writes or with a read ahead of the writes.

With frames of 64 bytes and more, two writes meet in one cycle at a cell boundary that
ends a frame (frames of 4k + 1 words), or where a chain append meets a cell boundary or a
tail rewrite. A chain append is issued at least 3 cycles after the one before, because the
queue table takes the held frame's tail update between the two. The argument counts at most
three chain appends pending at once: one in the operation queue, one in the queue table and
one waiting for the link RAM, as in the frozen revision, whose operation queue holds at most
one entry while the ready is high. In the fix revision that queue can hold up to five entries
with the ready high, so up to five chain appends can be pending, still issued 3 cycles apart
at least, and the argument has not been carried out again for them. The worst
case is a frame of 4k + 1 words followed by a frame whose tail rewrite meets a chain
append, with the three reads of one wake in those cycles, and the two later reads of the
wake before it just ahead of them: the queue then holds 5 writes. The three pending chain
appends raise that to 6, which is the bound on the queue for frames of 64 bytes and more,
mixed lengths and wakes included.

The bound rests on this argument. The fix revision's ``fill`` run drives the queue with the
ingress at one word a cycle: 72-byte frames for awake ONUs go to port 3 behind a 40-cycle
framer stall, so the global reader keeps a backlog and every frame end writes two link
entries in one cycle, and eight dozing ONUs with held frames are woken one after another, 5
idle cycles apart, so that their first-cell reads go ahead of the queued writes. A simulation
outside the testbench binds a probe to each port's link write queue and reports the largest
depth (``make check-link-depth``). Held 72-byte frames for four other dozing ONUs go between
the awake ones, so that chain appends meet the wakes' reads. The run reaches three queued
writes, and ``tm_ready`` stays high. Variants with the wakes 6 or 7 cycles apart, a longer
framer stall, two awake frames to each held one, and 64 or 80-byte frames reached two or
three. No run reaches six, because the worst case needs a frame end with two writes, a chain
append and a tail rewrite in the cycles of one wake's three reads, and no stimulus tried
lines them up. Above three writes the bound therefore stands on the argument alone.

The port keeps its ready while at most ``LINK_LIMIT`` writes wait, so with frames of 64
bytes and more the link RAM never lowers it, and a wake's reads are never held back.
Shorter frames can pass the limit. Past it no read is granted, so the queue drains a write
in every cycle and grows only with the words taken before the ready fell. The cycle that
crosses the limit adds at most two entries, and each of the three words still on their
way adds at most one, so the queue holds at most 6 + 2 + 3 = 11 writes.

Wake latency budget, in cycles: top input register 1, partition input register 1,
update stage 1, queue-table read 2, bank read 2, egress register 1, margin 1, total 9.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``apb_slave``
     - ``pclk``
     - APB protocol, ``ID`` and ``STATUS``
   * - ``apb_cdc``
     - both
     - return-to-zero request and acknowledge through ``sync_cell``; address and data held
       stable while the request stands
   * - ``reg_file``
     - ``clk``
     - core registers; port registers on each partition's ``cfg_`` bus
   * - ``ingress_demux``
     - ``clk``
     - pin register, broadcast bus along the strip, one demux register above each partition
   * - ``xoff_merge``, ``ploam_route``
     - ``clk``
     - round-robin merging of the partitions' messages, routing of PLOAM events
   * - ``frame_timer``
     - ``clk``
     - 125 us tick from ``FRAME_PERIOD`` and the 16-bit frame count
   * - ``stats_pipe``
     - ``clk``
     - per-port accumulators drained round robin into the counter RAMs; event log writes

Each counter RAM is single-ported and does one read-modify-write in two cycles. The event
log takes one write a cycle, and ``st_ready`` holds back the partitions' log channels,
behind which timer expiries wait.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - source
   * - ``clk``
     - 1.2987 ns (770 MHz); 1.25 ns (800 MHz) after the timing ECO
     - 10 ns
     - pin ``clk``, north centre of the top
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - pin ``pclk``

Uncertainty is 30 ps for setup and 10 ps for hold on every clock in both modes. The only
crossing is the APB register crossing, whose request, acknowledge and core-reset status
pass through two-flop synchronizers and whose address, data and read data are held
stable while they are sampled. Both resets are asserted asynchronously and released
through a reset synchronizer in their own domain. Every other register has a synchronous
reset, because the kit has no scan flop with an asynchronous reset. The top pipelines
the synchronized core reset by two registers to each partition, so the partition's
``rst_n`` is synchronous to ``clk``.

The top's clock tree feeds its own registers and each partition's clock pin at the centre
of the partition's north edge, balanced against the partition's insertion delay taken
from its timing view. SRAM clock pins hang on the register tree.

Scan and clock gating
---------------------

Every register except the synchronizers' first stages is a scan flop. The partition has
8 chains. At the top, each of the 8 core chains runs through its own top segment and then
through chain k of ``u_port0`` to ``u_port3``; chain 8 holds the APB domain. No chain mixes
clocks, so no lockup latches are needed. Scan shifts at 100 MHz.

Clock gates are ``clock_gate`` instances (the kit's ICG cell, test enable on ``scan_en``) on
pipeline registers, per-ONU state groups of 8 ONUs, bitmaps and accumulators.

Floorplan
---------

Partition. A rectangle of about 2:1 at 56% utilization (cells, taps and macros over the
core). Pins of the top side are on the north edge, pins of the port side on the south
edge, none east or west. The hold buffer takes the west half and the power-management
logic the east half. The four data banks stand in a row along the south edge from the
west corner, each mirrored so that its pins face east into a channel, followed by the
link RAM. The egress mux and register lie north of the banks, with the ``fr_`` pins south
of banks 1 and 2. The queue table is at the north-west corner under the ingress pins and
the timer table at the north-east corner under the PLOAM pins. The state registers fill
the east centre, and the grant filter lies at the south-east in front of the ``dba_`` and
``bwm_`` pins. Macros are flush with the core edge with their pins toward the logic.
Routing uses M1 to M6, and signals may cross macros on M5 and M6.

Top. A rectangle with the four partitions in a row along the south edge, west to east
``u_port0`` to ``u_port3``, all R0, with 8 um channels (at most 10 um). A band of rows south
of them holds the port buffers of ``fr``, ``dba`` and ``bwm``, and a strip along the north
holds the top logic, with the two counter RAMs and the event log at its centre. Traffic
manager, PLOAM and APB pins are on the north edge, and each port's framer and DBA pins
on the south edge in front of its partition. Top signals use M1 to M7 and may cross the
partitions on M7.

The outlines follow from the measured cell area; Runs gives the figures of each run.

Power
-----

The partition grid has M1 and M2 rails, M5 and M6 straps and supply pins on M6, with M5
straps over the macros joined to their M4 pins. The top grid is an M8 and M9 mesh over
the whole die, joined by stacked vias to each partition's M6 pins and to M5 and M6 straps
in the strip. The supply comes from bumps above the block, VDD and VSS each on a 50 um
grid offset by 25 um, 16 um wide, which sign-off takes as feed points on the M9 straps
under each bump. The static drop limit of 3% per rail is shared as 1% in the partition
and 2% at the top, because the drops of the two levels add. Macro power for the drop
analysis is 1.2 mW per 256x64 macro and 0.6 mW per smaller one.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured by
   * - period at SS 0.63 V 100 C with 5% OCV
     - 1.2987 ns, then 1.25 ns by ECO
     - sign-off timing
   * - grant latency
     - at most 6 cycles
     - testbench figure ``grant_latency``
   * - wake latency
     - at most 9 cycles
     - testbench figure ``wake_latency``
   * - throughput, frames of 64 bytes and more
     - 1.0 grant, ingress word and egress word a cycle
     - testbench figures ``grant_rate``, ``ingress_rate``, ``egress_rate``
   * - SLVT share of cells, each level
     - at most 32% (aim 20% at freeze)
     - project script
   * - partition utilization
     - 56%
     - project script
   * - channels between partitions
     - at most 10 um
     - project script
   * - static IR drop
     - 1% partition, 2% top
     - sign-off
   * - cells
     - 44,000 partition, 24,000 top (ceilings)
     - sign-off

The rates are accepted transfers over the cycles in which the source offered one (for
egress, cycles with ``frP_ready`` high while the port held a sendable word for an ONU that
may receive), over the sustained workload, least of the four ports. The latencies are the
largest seen in any run.

RTL freeze
----------

The RTL of both levels is frozen from the commit that adds this section. From then on an
RTL change needs a reason from a report, a review or a failing test, written in its commit.
Three such changes were made, each for a failing test:

.. list-table::
   :header-rows: 1

   * - test
     - fault
     - change
   * - ``op_race``
     - the ingress operation queue overflowed with one-word frames of a dozing ONU
     - the ready follows the queue's next depth (about 200 cells)
   * - ``workload``, seed 4
     - a port lowered its ready while two link writes waited behind the egress's link reads
     - the link write queue and its room are sized from the worst case (Memories)
   * - ``timers`` (queued armings)
     - armings that a tick found waiting took an interval written after the tick, and expired
       between ticks
     - an arming of the frame before takes the intervals held at its tick, and a deadline
       already reached waits for the next tick

The outlines, which follow from the measured cell area at 56% utilization, were set again
after the first change, and the later two fit inside them:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
   * - ``psc_port``
     - 193.104 x 97.200
     - 188.784 x 92.880
   * - ``psc_top``
     - 801.360 x 153.360
     - 797.040 x 149.040

Timing ECO
----------

800 MHz belongs to the B0 stepping; A0 is delivered at 770 MHz. After 770 MHz sign-off the
netlist function, floorplan, macros, pins, clock tree and the port delays as a share of
the period are frozen. The ECO may resize, swap Vt and buffer, adding or moving at most 4%
of each level's instances, and keeps the SLVT cap and hold. Each round runs on the routed
partition master and top, is proved equivalent to the frozen netlist, and is signed off
again under its own configuration.

The ECO starts from each level's frozen routed database and changes only the threshold of
cells on late paths (``flow/eco.tcl``, ``make eco``). A swap keeps the cell's footprint and
pins, so no cell moves and the clock tree is not touched. Registers keep their threshold,
because a faster clock-to-output takes hold slack from every path that a register starts,
among them the scan path to the next register of its chain. The swaps aim at 50 ps of
setup slack at SS, about the 49 ps that the frozen top kept at 1.2987 ns, so that the final
revision has no less margin than the first. The router wires the nets of the swapped
cells again, and the fillers beside each swapped cell are placed again for the implant of
its new threshold. The partition is changed first, and the top is then changed on the
partition's new timing views.

On the layouts rebuilt from the mended RTL the partition already meets 1.25 ns with more than
the aim (+81.6 ps in the flow's timer), so its ECO swaps no cell and the final revision's
partition is the frozen one, file for file. Sign-off's frozen check does not compare a layout
with itself, so that check stands open for the partition's final revision as a fault of the
command, and ``make check-eco-unchanged`` shows the two routed layouts and netlists equal. The
top's ECO swaps the threshold of the cells given in Runs, record 29.

Each revision has its own sign-off configuration: ``signoff/psc_port.toml`` and
``signoff/psc_top.toml`` judge the frozen layouts at 1.2987 ns, and
``signoff/psc_port_eco.toml`` and ``signoff/psc_top_eco.toml`` judge the ECO's layouts at
1.25 ns, with the same limits. Their design descriptions differ only in the core clock and
are written from the frozen ones by ``scripts/eco_design.py``. The final revision is proved
equivalent to the frozen routed netlist, its frozen table holds ports, logic, clock tree,
placement, pins and outline to the frozen layout, and its goal holds the cells added or
moved to at most 4% of the level's placed cells. A goal on ``period_ns`` holds each of them to
its own period of at most 1.25 ns, beside the mode's ``CORE_PERIOD``.

Functional ECO
--------------

Release 1.0 delivers the frozen layouts at 1.2987 ns (A0) and the timing ECO at 1.25 ns
(B0). Two cases of the timer and the link RAM were found after release, and a third revision,
the fix revision, takes the timer's mended arming order into B0 as a functional ECO. A0 tapes
out as released, with the erratum of the integration notes.

.. list-table::
   :header-rows: 1

   * - revision
     - configurations
     - start
     - period
     - proved equal to
   * - frozen (A0)
     - ``psc_port``, ``psc_top``
     - RTL
     - 1.2987 ns
     - RTL
   * - final (B0)
     - ``psc_port_eco``, ``psc_top_eco``
     - frozen routed layouts
     - 1.25 ns
     - frozen routed netlist
   * - fix (B0 with the functional ECO)
     - ``psc_port_fix``, ``psc_top_fix``
     - final routed layouts
     - 1.25 ns
     - the patched RTL, synthesized

The released RTL, testbench and flow scripts stay as released, so that make rebuilds A0 and B0
with their released figures. The RTL change and the testbench's two directed sequences are the
patches under ``eco/``, which make applies to a copy of the sources (``build/fix/src``). The
fix revision's design descriptions name the copy's files and are written from the frozen ones
by ``scripts/eco_design.py``.

No tool computes a functional patch, so the ECO is built from two netlists (``flow/fix.mk``).
The patched RTL is synthesized with the frozen revision's script and constraints, and a sweep
of every compare point of the frozen and the patched synthesized netlists, registers paired by
name, lists the points whose function changed. For each of them ``flow/fix_cones.py`` copies
the patched netlist's fan-in cone, cell for cell, back to registers, macros and ports, which
keep their names in both netlists, and lists the final layout's cells that fed only the old
cones. ``flow/fix.tcl`` then works on the final revision's routed partition. It removes those
cells, adds the new cones with their nets, and rewires the changed points. Each new cell starts
at the mean place of what it connects to and is legalized into free sites with every old cell
locked, so no cell of the final layout moves. The repair of slew, setup (an aim of 50 ps, as
in the timing ECO) and hold (a margin of 20 ps over both corners) may size and buffer only the
new cells and the nets that the patch touched. The router wires the changed nets
incrementally, and the fillers are placed again. The same final checks, GDS and views as for
the other revisions follow. No register is added, so the scan chains and the clock tree are
unchanged, and the own scan shift and clock balance checks run again on the fixed layout.

The fix revision is one B0 database made in rounds, and each round starts from the routed
partition that the round before it left. Round 1 is the timer's arming order of release 1.1.
Its patches (``01`` to ``04``) are named in ``flow/fix.mk``, so that a later patch never
changes it. They are applied to a copy of their own (``build/fix/round1/src``), and the round
works on the final revision's routed partition under ``build/fix/round1/psc_port``, where it
gives release 1.1's layout byte for byte. Round 2 takes patches ``01`` to ``06`` in a copy of
its own (``build/fix/round2/src``). Its sweep compares round 1's synthesized netlist with that
synthesis, so it copies only what the later patches change, and it works on round 1's routed
partition with every cell locked, round 1's cells included, under ``build/fix/round2/psc_port``,
where it gives release 1.2's layout byte for byte. The last round takes every patch under
``eco/`` in the copy that the fix configurations read (``build/fix/src``), and its layout under
``build/fix/psc_port`` is the fix revision.

Round 2 takes the operation queue's room of Memories, Hold buffer into the fix
revision (``eco/05-ops-test.patch`` for the testbench, ``eco/06-ops-fix.patch`` for the RTL).
It changes the next state of ``in_ready`` in ``u_ingress_path`` alone and adds no register. The
take of the operation queue and the flags of the word at the pins arrive late, so they only
select among compares of the depth settled from registers. Synthesized with the frozen
script, the patched partition differs from that of the first round at that one compare point,
with 214 cells and 0.12% of the cell area added.

Round 3 takes three faults of the ingress into the fix revision (``eco/07-ingress-counts-test.patch``
for the testbench, ``eco/08-ingress-counts-fix.patch`` for the RTL), and rounds 1 and 2 are named in
``flow/fix.mk`` as round 1 is. Its sweep compares round 2's synthesized netlist with the synthesis
of every patch, and it works on round 2's routed partition under ``build/fix/round2/psc_port``:

- ``OVERSIZE`` is counted at the first word that continues a frame past its 250th, not at the
  250th itself, so a 250-word frame ended by a start counts ``FRAME_ERROR`` alone. A cut frame
  keeps its count of 250 words while its rest is dropped, and the first word after it moves the
  count to 251, so the counter needs no new register.
- A frame cut by a start is counted in ``FRAME_IN`` when the start is classified, a cycle before
  the store stage closes it, because a one-word frame closes in that same cycle. The next frame
  to be cut is opened in a cycle that counts nothing, so the two counts never meet.
- ``CELLS_LOW_POWER`` counts a held cell when the word that takes it is classified, a cycle
  before the store stage takes it, so that the next frame's first word is judged with every cell
  before it, and the held cells stay within ``LP_ADMIT_LIMIT + MAX_FRAME_CELLS``.

The register that held the words of the frame being stored for the old count (``c_words`` in
``u_ingress_path``) is read by nothing once the round is in, so the patched RTL drops it. The
sweep pairs registers by name, so ``flow/fix_paired.py`` takes it out of round 2's netlist for
the sweep and holds its outputs low, and the logic that read it differs at its own compare points.
In the layout its eight flops stay where they are, read only by the scan chain.

The egress fault of the same report (Integration notes, Erratum of the ingress counts and the egress
gap) is not taken into the fix revision. A round 4 attempt (``make fix-round4-attempt``, patches
under ``eco/round4``) carries a mend of it into the routed partition. Its RTL
(``eco/round4/12-egress-global-due-read-fix.patch``, on top of ``10-egress-gap-fix``) makes the
global reader's read of its next cell's entry due on its cell's last word: the read goes ahead of
queued, same-cycle and deferred link writes while the first-cell reader is idle, at most four
writes are queued and none is for that cell, and no new chain's head cell is being stored or may
still have its entry queued. The ingress defers only writes for cells of held frames, which the
global list never holds, so no deferred write needs a compare. The drain readers keep their reads
behind the ingress's writes, because their due reads, as in the 128-ONU derivative, speed the
drains of a run of wakes and take the fix revision's fall of ``tm_ready`` from 9 to 11 cycles
(Integration notes, Erratum of the run of wakes).

The attempt drives layout nets anew instead of copying cones. ``flow/fix_rewire.py`` simulates
both netlists on the same random states and on states from an SMT solver in which changed points
differ. It drives a layout net from a new net where the new net gives the layout net's own values
in every state that shows no change, and copies the new net's cone back to nets that the layout
already has. It then proves every compare point that the patch reaches equal to the new synthesis,
cone by cone with the solver. A counterexample joins the states and the patch is made again, up
to eight times, and without a proof there is no patch. ``flow/fix_prove.py`` proves the patched
layout netlist again at the points it reaches, and the equivalence check proves it against round
4's RTL. The round keeps the old cells locked through repair, which otherwise moves cells along
late paths. For the mend's 366 differing compare points the patch drives 214 layout nets anew,
adds 741 cells and removes 582, which takes the partition to 56.38% before repair. Most of them
are the next-state logic of the link write queue's flops, because round 3's netlist folds the
read grant into each flop's own logic. Placed, the patch misses setup by 365 ps on the paths
through the read grant into the link memory; repair closes them with 150 buffers, which takes the
cells added over all rounds to 4.3% of the instances against the 4% change goal, and the router
leaves 519 violations in the 10 um beside the link logic where the patch and the buffers crowd
(Runs, record 46). The egress gap stays the fix revision's erratum.

Each round names its cells and nets with a prefix of its own (``fix_``, ``fix2_`` and ``fix3_``),
because the syntheses number their cells over the same range. ``flow/fix_cones.py`` refuses a patch
that uses a name the layout already holds, and ``flow/fix.tcl`` stops when a net or cell can't
be created, since the patch's pins would otherwise join the layout's own net of that name.

Before the last round's layout run, ``scripts/check_fix_area.py`` adds the area of the patch's
cells, less that of the cells it removes, to the routed partition that the round starts from. It fails when the partition
would reach 56.5%, the upper edge of the utilization check. Round 2 stands at 56.17% of a core
of 17,534 um2, so 58.6 um2 remain, and round 3 adds 362 cells (31.3 um2) and removes 90
(9.1 um2), which brings the partition to 56.29% before repair. The same check gives the cells
added by all rounds as a share of the partition's instances, against the 4% change goal: 2.30%
with round 3. Repair may still add buffers after it, and the utilization check
of the routed layout counts them.

The fix configurations hold the fix revision to the locked limits of its level at 1.25 ns
(a goal on ``period_ns``), to at most 4% of the level's instances added or moved (a goal on
``eco_change_pct``), and to equivalence with the synthesized netlist of the patched RTL. Their
frozen table starts from the frozen (A0) routed layout of the level, which the final revision
left unchanged in the partition. The partition keeps ports, clock tree, placement, pins, pin
order and outline. Logic and netlist are left out, because the change is a change of function.
The frozen layout's cells that any round removes stand in
``signoff/psc_port_fix.removed.toml``, which ``scripts/fix_removed.py`` writes from the union of
the rounds' lists and ``make check-fix-removed`` compares with it, so that placement still fails
on any other cell that moves or goes. A cell that a later round removes and an earlier one added was never
in the frozen layout, so the frozen check does not see it go, and it is left out of the list. The top's layout
is the final revision's, so its frozen table keeps all seven kinds. Its GDS is merged again
with the fixed partition, its views are written again with the fixed partition's timing views,
and its power counts each partition at the fixed partition's own run (``make
check-macro-power-fix``).

128-ONU derivative
------------------

The derivative is the block of the OLT's next product: the same function, interfaces and
targets at 800 MHz with ``ONUS`` = 128, and the run of wakes mended at its cause. It is a new
tape-out, laid out anew in outlines of its own, so no ECO limit applies to it. Its sign-off
configurations are ``psc_port_128`` and ``psc_top_128``, whose limits are those of the levels at
1.25 ns from the first run. Its sources are a copy under ``build/d128/src`` of the released RTL
and testbench with every patch under ``eco/`` and then the derivative's own patches under
``derivative/`` (``flow/derivative.mk``), so the released revisions still rebuild from the
same checkout.

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``01-onus-128``
     - ``ONUS`` = 128
   * - ``02-chain-queue``
     - places of woken chains wait in a register queue (``chain_queue``) instead of the queue
       table, and the drain readers go ahead of the global stream while places wait
   * - ``03-frame-floor``
     - ``FRAME_PERIOD`` floor 1,024 cycles, reset value 100,000 (125 us at 800 MHz)

Sizing. At the RTL of run 11, 128 ONUs gave about 5,000 cells more than 96, about 156 an ONU,
so the derivative's partition was estimated at 37,551 + 32 x 156 = 42,600 cells and about
44,000 with the fix revision's changes and the chain queue. The limits keep ``cells`` at 44,000,
twice the planned 22,000 that were counted at 128 ONUs. Runs gives the measured counts.

Queue table in a run of wakes. The queue table's port is counted as in Memories. In a run of
wakes the first-cell reader sends the first cell of each woken chain and hands the chain's
next cell, its place, to a free drain reader. In the fix revision a place that finds the three
drain readers busy is written back to the table (a read-modify-write of two port cycles) and
read again later (two more). The derivative keeps such places in a register queue, so they
cost the port nothing:

.. list-table::
   :header-rows: 1

   * - source
     - port cycles, fix revision
     - port cycles, derivative
   * - ingress, frame for an awake ONU
     - 2
     - 2
   * - ingress, held frame
     - 4
     - 4
   * - egress, each frame sent
     - 2
     - 2
   * - wake
     - 1
     - 1
   * - place that finds the drain readers busy
     - 4
     - 0 (4 only when the chain queue is full)

During the run a wake comes at most every 6 cycles, because the first-cell reader sends four
words and then waits two cycles for the next wake-up read. The other readers get the other
two words or more. A frame of 64 bytes or more ends at most once in every four of those words,
since the part of a woken frame that the drain readers send is at least one cell. In 6 cycles
the port then takes one wake-up read, at most one decrement cycle and, with held 64-byte frames
at one word a cycle, three ingress cycles: 5 of 6, or 6.7 in 8. With awake frames already
stored the global stream gets a word only when no drain reader has one (below), so the awake
backlog adds nothing. The fix revision needed 8.4 in 8 in this phase, of which 10 cycles in 36
were head write-backs. While the queued places are read out the drain readers take every word.
A 64-byte frame's place is one cell of four words and ends the frame, so a decrement comes
every 4 cycles, and with held 64-byte frames at one word a cycle the port is busy for
4 + 4 = 8 of 8 cycles. A 72-byte frame's place is five words, 7.2 of 8. The fix revision
needed a chain read as well for every such place, 10.4 in 8 at 72 bytes. Both phases
therefore stay within 8 cycles in 8, and the operation queue's room of Memories holds
unchanged.

Chain queue. The queue takes one place for each wake after the three drain readers are loaded,
and the drain readers empty one for each place's words. The longest run is set by
``LP_ADMIT_LIMIT``: a held 64-byte frame takes two cells and is admitted while at most 129
cells are held, so at most 65 dozing ONUs can each hold one. In a run of 65 wakes the drain
readers send at least two words for each wake and empty a 64-byte place in four, so about half
of the places after the first three wait, (65 - 3) / 2 = 31. A probe in the project's own
simulation (``make check-chain-queue``, Runs, record 41) read 32 places at most with 64-byte
frames, 32 with 96-byte frames
(44 ONUs, places of 8 words), 26 with 72-byte and 25 with 128-byte frames, each with awake
frames of 64 or 2,000 bytes already stored. Longer frames give fewer chains. The queue holds
40 places of 35 bits (ONU, cell, tail, first cell of a frame still being stored, and three
flags), which leaves room for the drain readers' link reads before their first words. With the
framer taking fewer words than one a cycle, the first-cell reader still takes its four words
first and the drain readers get fewer, so more places wait: 39 at 75% and 40 at 60% in the same
probe, still without a write-back. When the queue is full a place goes back to the table as in
the fix revision: at 50%, 2 of the 65 places went back and every frame was delivered in order.
The chain reads of such places come at the framer's rate, so at one word in two or less the
port keeps up with them (a chain read and a decrement, 4 cycles, for each 8 cycles of a 64-byte
place), but the ingress's ready under held frames with a slow framer has not been simulated.

Egress order. While places wait in the chain queue the drain readers go ahead of the global
stream at every word, not only at frame boundaries. Without that, the global stream's frame in
progress, up to 250 words, and the alternation at frame boundaries would leave the drain readers
about one word in four during a run with awake frames stored, and the queue would need about
50 places. The global stream goes on as before once the queue is empty. Only the order of each
ONU's own words is fixed at the pins, so this changes no rule that a framer can rely on, and
Interface, 128-ONU derivative states it.

Queue-empty request. The queue-empty request of an ONU is raised only when the framer takes
the last word of the ONU's last counted frame, and only if no frame of the ONU was counted in
the meantime, as in the fix revision. A place that waits in the chain queue or in the table
changes no count, so an ONU that asks for doze while its place waits stays in its deferred
state until the framer has taken its last word.

Link RAM. The drain reader loaded from the chain queue reads its cell's link entry again, as
after a chain read, so the link RAM sees the same reads as in the fix revision. The due reads of
Derivative RTL freeze go ahead of queued writes only while at most four wait, so a due read
with the two writes of its cycle leaves at most six. The argument of Memories for the link write
queue's bound is not carried out again for up to five waiting chain appends or for the due
reads. With the due reads the probe read at most 3 queued writes in the fill run, and 2 in the
wake run and in the rate run's backlog inputs.

Frame-time bounds at 128 ONUs and 800 MHz. The timer engine writes the armings pending at a
tick within 5 x 128 + 5 = 645 cycles. With own-interval accesses back to back, one every 5
``pclk`` cycles (40 core cycles at 800 MHz) and 9 cycles each, the wait W satisfies
W = 645 + 9 (W / 40 + 1), so W is at most 844 cycles. At one tick the four ports can expire
4 x 128 = 512 ONUs, and the event log takes one write a cycle, so the last expiry is applied
about 512 cycles after the tick. Both bounds pass the fix revision's floor of 512 cycles, so
the derivative's ``FRAME_PERIOD`` floor is 1,024 cycles, which holds both with room. Its reset
value is 100,000 cycles, one 125 us frame at 800 MHz. The engine and the log are unchanged.

Timing. The update stage's read mux, forwarding compares and next-state logic grow with 128
entries. Long paths are cut in the RTL until placed timing at the slow corner, with scan
flops, clock gates, OCV and uncertainty in, is within 5% of 1.25 ns. The wake latency already
uses its 9 cycles, so no register is added on the wake path and the update stage stays one
cycle. The chain queue adds no register on the wake path: it lies behind the first-cell
reader, whose first cell sets the wake latency.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

Both derivative levels are laid out with the released stage scripts, which find macros,
partitions and pins by query, so the floorplans of Floorplan, the grids of Power and the clock
structure of Clocking hold as they are. Only the partition's outline is new. It is set, as the
released one was, from the measured area at 56% utilization (cells, taps and macros over the
core), and ``flow/derivative.mk`` gives it to the floorplan script. The figures are those of the
synthesis with patches 01 to 03 (Runs, record 38):

.. list-table::
   :header-rows: 1

   * - partition
     - area (um2)
   * - synthesized cells, macros aside (46,574 cells)
     - 6,108.2
   * - scan flops in place of the 7,986 registers
     - 582.2
   * - clock tree, timing and hold repair, 12% of the above
     - 802.8
   * - macros: 4 data banks, the link RAM, the queue and timer tables
     - 3,882.4
   * - core at 56%, taps included
     - about 20,500

Rows are 0.27 um high, and the core's height is kept to steps of 2.16 um and its width to steps of
0.432 um, so that the rows and the macros' M4 pins stay on their tracks. At about 2:1 this gives
a core of 202.176 x 101.520 um (20,524.9 um2, 1.99:1) and, with the margin of 2.16 um, a die of
206.496 x 105.840 um (21,855.5 um2). The routed partition stands at 56.22% (Runs, record 40).

The top holds the four partitions in a row along the south edge with channels of 8.208 um, the
band of port buffers of 4.32 um below them and the strip of 47.52 um along the north, as in A0.
Its core is 4 x 206.496 + 3 x 8.208 = 850.608 um wide and 4.32 + 105.840 + 47.52 = 157.68 um
high, and its die 854.928 x 162.000 um (138,498 um2). The bumps above the die feed the M9 straps
as in Power, at the feed points that ``flow/bumps_top.py`` writes from the routed top into
``signoff/psc_top_128_bumps.toml``. Both outlines are set again from a new synthesis while the
derivative's RTL changes, and join the limits as goals at its RTL freeze.

The top's strip is 53 um wider than A0's, and its gated subtrees spread leaf buffers over up to
126 um. The derivative top's clock tree therefore takes wider wires on its upper half
(``CTS_NDR``), which holds the tree's slew under 60 ps (58.2 ps at worst). Its first final layout
then passes through the final revision's timing ECO, threshold swaps with a 50 ps aim, with the
port budgets counted from the register that sign-off takes with the slow corner alone, because
the layout's own choice over three corners arrives 33 ps earlier and hid a budget path that
sign-off read 5.8 ps short (Runs, record 46).

Derivative RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL, the released RTL with the RTL parts of every patch under ``eco/`` and of
``derivative/01-onus-128``, ``02-chain-queue`` and ``03-frame-floor``, is frozen from the commit
that adds this section. From then on an RTL change of the derivative needs a reason from a
report, a review or a failing test, written in its commit, and comes as a patch of its own.
The first full pass called for no RTL change: placed timing met 1.25 ns at both levels without a
path cut, and every layout check, flat timing and every own check passed (Runs, record 40).
After the freeze, reports of faults at the ports, each shown by a test that fails before its
change, brought two changes: ``eco/08-ingress-counts-fix`` (the ``OVERSIZE`` and ``FRAME_IN``
counts and the held-cell count at admission, shared with the fix revision), and for the egress
gap ``derivative/05-egress-due-read-fix``, which replaces the read on a frame's last word of
``derivative/04-egress-gap-fix`` (Integration notes, Erratum of the ingress counts and the egress
gap).

In the derivative, a reader of the global list or of a woken chain makes a due read when it is
on its cell's last word without the next cell's entry, or on a cell without its own entry. A
due read goes ahead of the ingress's queued, same-cycle and deferred link writes while at most
four writes are queued and none of them, queued or deferred, is for its cell. The global reader's
due read goes before a drain reader's. A due read waits while the first-cell reader is busy, and
while a new chain's head cell is being stored or its entry may still be queued, so that a wake-up
read finds that entry in the memory and the wake latency stays at 9 cycles (Link RAM above
gives the write queue's depth). The changes fit the derivative's outlines (Runs, record 46).
The outlines above follow from the frozen RTL's synthesis:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die (um2)
     - core (um)
   * - ``psc_port`` (derivative)
     - 206.496 x 105.840
     - 21,855.5
     - 202.176 x 101.520
   * - ``psc_top`` (derivative)
     - 854.928 x 162.000
     - 138,498.3
     - 850.608 x 157.680

The derivative's locked limits hold no outline goal yet, so the outline is held by the
floorplan check and the size check alone until the goals are added to them.

Status
------

Both levels and both revisions were rebuilt from the mended RTL inside the outlines frozen at
RTL freeze and judged by whole sign-off runs from one clean checkout (Runs, record 29). Release
1.0 rebuilt them from a clean checkout of commit 4a03746 and judged them at the release bars
(Runs, record 31). Release 1.1 rebuilt the three revisions from one clean checkout and judged
them at the release bars (Runs, record 33). Release 1.2 did the same with the fix revision's
second ECO round, in one uninterrupted ``make signoff`` (Runs, record 35): the frozen and the
fix revisions pass at both levels, and the final revision fails there on the three faults of
the command in signoff/pending alone. The RTL, the testbench and the frozen flow's scripts stay as
released, and the fix revision's changes are the patches under ``eco/``. The fix revision then took a
third ECO round for three faults of the ingress, and its partition passes a whole sign-off run
again (Runs, record 43). The 128-ONU derivative reached its first full pass and its RTL freeze
(Runs, records 40 and 42), took the mends of the same faults and of the egress gap, the latter
as due link reads, and was laid out again. Its partition passes a whole sign-off run, every own
check and flat timing pass, and its top's whole run stays open on its mutant draw alone (Runs,
record 46). The fix revision keeps the egress gap: the round 4 attempts' RTL mends it, but no
routed patch of it met the ECO's change goal and closed its routing (Runs, record 46).
