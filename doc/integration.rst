Integration notes
=================

``psc_top`` is a hardened block of 801.36 x 153.36 um for the 16-port OLT, which places four
of them. The four partitions ``u_port0`` to ``u_port3`` stand in a row along the south edge,
west to east, with 8.208 um channels between them and a band of port buffers south of them.
The top's logic and its three SRAMs lie in a strip along the north edge. Three revisions of
the same floorplan are built: the frozen one at 1.2987 ns (770 MHz), which the A0 stepping
tapes out with the errata below, the final one at 1.25 ns (800 MHz) after the timing ECO,
and the fix revision, the final one after two functional ECO rounds (the timer's arming order
and the operation queue's room), which is the 800 MHz database for B0 to tape out.

.. image:: images/psc_top.png
   :width: 700
   :alt: routed psc_top

The picture shows the routed top of the frozen revision with layers M1 to M4. The partitions
are drawn as their outlines, the strip's SRAMs stand at its centre, and the power mesh is left
out. ``make picture-top TREE=DIR`` draws it with flow/picture.py from the routed top's DEF in
the build tree DIR. The README shows the partition.

The pin, clock and picture figures below were measured with ``make pin-report``, ``make
clock-report``, ``make clock-report-eco`` and ``make picture-top`` on the build tree of run 29
(a clean checkout of commit 2302996, brought to fb89520 by ``git pull``), whose routed DEFs equal
those of release 1.0 (run 31) byte for byte. Sign-off figures name their run.

Pins
----

The routed top's abstract, ``build/psc_top/views_final/psc_top.lef``, is the source of every
pin place. Every signal pin is on M5 at the north or south edge, and none is on the east or
west edge. Positions are x ranges from the west edge of the block. Port P's south pins repeat
at a pitch of about 201.4 um, one group in front of each partition.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - x (um)
   * - scan
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - north
     - 2.3 to 720.0, spread along the edge
   * - traffic manager ingress
     - ``tm_*`` but ``tm_xoff_*`` (81)
     - north
     - 326.7 to 342.3
   * - xon/xoff return
     - ``tm_xoff_*`` (13)
     - north
     - 356.9 to 359.2
   * - core clock and reset
     - ``clk``, ``rst_n``
     - north
     - 400.7, 419.9
   * - PLOAM events out and in
     - ``ploam_out_*``, ``ploam_in_*`` (34 each)
     - north
     - 420.1 to 426.4, 426.6 to 432.9
   * - APB
     - ``apb_*`` (81), ``presetn``, ``pclk``
     - north
     - 433.1 to 450.4, 435.2, 435.4
   * - framer egress, port 0
     - ``fr0_*`` (79)
     - south
     - 29.9 to 68.5
   * - DBA grants in and grants out, port 0
     - ``dba0_*``, ``bwm0_*`` (66 each)
     - south
     - 156.1 to 183.5, 160.5 to 181.8
   * - port 1
     - ``fr1_*``, ``dba1_*``, ``bwm1_*``
     - south
     - 231.3 to 269.9, 357.5 to 384.9, 361.7 to 383.2
   * - port 2
     - ``fr2_*``, ``dba2_*``, ``bwm2_*``
     - south
     - 432.5 to 471.1, 558.7 to 586.1, 563.1 to 584.4
   * - port 3
     - ``fr3_*``, ``dba3_*``, ``bwm3_*``
     - south
     - 633.9 to 672.5, 760.1 to 787.5, 764.5 to 785.8

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the top's mesh (see Power).

Budgets at the pins
-------------------

The block's constraints (flow/psc_top.sdc) leave the share of the core period below outside
the block, counted from the mean clock arrival at the top's registers, so the figures follow
the period of each revision. The chip must meet these delays with its own registers and
wires. Every minimum delay is 0, so the chip's data may change no earlier than its clock
edge at that mean arrival. Every input is constrained with a ``BUFx4_ASAP7_75t_R`` driver and
every output with a 5 fF load, which the specification's limits fix (signoff/psc_top.limits.toml).
Port budgets gives the derivation of the partition's share.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - outside, in / out
     - 1.2987 ns
     - 1.25 ns
   * - ``tm_*``, ``tm_xoff_*``
     - ``clk``
     - 55% / 55%
     - 714.3 ps
     - 687.5 ps
   * - ``ploam_in_*``, ``ploam_out_*``
     - ``clk``
     - 50% / 50%
     - 649.4 ps
     - 625.0 ps
   * - ``dbaP_*``
     - ``clk``
     - 45% / 45%
     - 584.4 ps
     - 562.5 ps
   * - ``frP_*``, ``bwmP_*``
     - ``clk``
     - 40% / 40%
     - 519.5 ps
     - 500.0 ps
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 50% / 50%
     - 649.4 ps
     - 625.0 ps
   * - ``apb_*``, ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 5 ns / 5 ns
     - 5 ns
     - 5 ns
   * - every port, mode ``shift``
     - its chain's clock
     - 50% / 50% of 10 ns
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``presetn``
     - none
     - at most 1250 ps to the reset synchronizers, no hold check
     -
     -

South-edge registers. The top adds no register between the ``frP_``, ``dbaP_`` and ``bwmP_``
pins and the partition's pins, so that the grant latency stays within 6 cycles. Each of these
pins passes one port buffer, and the partition behind it keeps the rest of the period. The
chip must therefore register these signals within the budgets above, close to the south edge
in front of the partition of the same port. Their hold margin inside the block is +20.0 ps at the fast corner in the frozen and final
revisions (``dba3_grant[31]`` to ``u_port3``, run 29), and the fix top's worst hold is +19.5 ps
(run 33),
so the chip's clock at these registers must not arrive earlier than the block's mean arrival,
or the chip must add hold delay on its side.

``tm_`` is one bus for the four ports, and a port that cannot take a word stops it for all of
them (Interface, Ingress and hold buffer). The traffic manager must act on ``tm_xoff``
messages and expect an xon for every ONU after each core reset.

Clocks
------

``clk`` enters at the north pin at x = 400.7 um and ``pclk`` at x = 435.4 um. The top's tree
feeds its own registers, its three SRAMs and the clock pin of each partition at the centre of
the partition's north edge, and each partition's own tree continues from there. Insertion is
measured from the clock pin, with its ``BUFx4_ASAP7_75t_R`` driver, to the clock pins of the
registers and SRAMs, on the routed layout with the extracted parasitics of the corner. It runs
from the earliest early arrival to the latest late one, without the 5% derate of the
constraints, which the chip's timer applies itself. Skew is the spread of the late arrivals.
The top is timed with each partition as its timing view, so a partition's registers are
reached at its pin's arrival plus the partition's own insertion, measured on the partition's
layout at the same corner.

.. list-table:: ``clk``, insertion and skew (ps), both revisions
   :header-rows: 1

   * - corner
     - top's registers and SRAMs
     - partition pins
     - partition alone
     - across the levels
   * - slow (SS, 0.63 V, 100 C)
     - 495.8 to 582.5, skew 76.9
     - 262.1 to 282.7
     - 258.3 to 308.9, skew 36.1
     - 495.8 to 591.5, skew 85.9
   * - fast (FF)
     - 299.7 to 345.3, skew 40.2
     - 155.4 to 172.0
     - 156.0 to 179.9, skew 16.2
     - 299.7 to 351.9, skew 46.8
   * - typical (TT)
     - 371.2 to 431.5, skew 53.1
     - 194.1 to 212.2
     - 192.9 to 225.7, skew 22.6
     - 371.2 to 437.9, skew 59.5

.. list-table:: ``pclk``, insertion and skew (ps), 86 registers of the APB domain, both revisions
   :header-rows: 1

   * - corner
     - insertion
     - skew
   * - slow
     - 94.5 to 117.2
     - 16.6
   * - fast
     - 52.1 to 68.5
     - 13.7
   * - typical
     - 67.1 to 85.8
     - 14.8

The two revisions read the same figures, because the ECO left the clock tree as it was. The
latest partition registers (in ``u_port1``) come up to 9 ps after the top's latest at the slow
corner, so the skew across the levels is slightly above the top's own. A buffer in front of
``u_port3``'s clock pin, placed by the top's clock-tree stage, brings that pin within 6 ps of
the latest one. ``make check-clock-balance`` holds each partition's mean arrival within 20 ps of
the top's (Port budgets); the worst is ``u_port2`` at -10.1 ps.

Crossing. ``pclk`` is asynchronous to ``clk``. The request, acknowledge and busy flags of the
APB crossing pass two-flop synchronizers, and the address and data are held while they cross.
The constraints bound every path between the two clocks in either direction to 1250 ps with
``set_max_delay -ignore_clock_latency`` and remove their hold checks. The chip's constraints
must keep these bounds and must not time the crossing as a synchronous path.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in
their own domain (Interface, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - after it rises
   * - ``rst_n``
     - 64 ``clk`` cycles and 5 ``pclk`` cycles
     - The initialization sweep takes up to 320 cycles, while ``STATUS`` bit 0 reads 1 and APB
       accesses to core registers end with ``apb_pslverr``. Every register then holds its
       reset value (``FRAME_PERIOD`` 96,250, ``PM_EN`` 0, the intervals 16, 64, 64 and 8 frames,
       ``WAKE_GRANT`` 64), every counter, ``LOG_COUNT`` and log row reads 0, and every ONU is in
       AwakeForced. Each port then sends a Sleep_Allow(OFF) on ``ploam_out`` and an xon on
       ``tm_xoff`` for each of its ONUs, in a free order.
   * - ``presetn``
     - 5 ``pclk`` cycles
     - The APB slave answers again from the second ``pclk`` cycle after the synchronized
       release. Core registers keep their values, and an access under way at the reset is
       performed at most once, with its response discarded.

Either reset may be asserted alone. A core reset reaches the partitions through two pipeline
registers, so a transfer in the four ``clk`` edges after ``rst_n`` falls is lost.

Scan
----

Every register except the synchronizers' first stages is a scan flop. The partition has 8
chains, and chain k of the top runs through the top's own segment and then chain k of
``u_port0`` to ``u_port3``. Chain 8 holds the APB domain on ``pclk``. The chains are stitched by
location after the first global placement (flow/scan_chains.tcl). The lengths below are those
that ``make check-scan`` traced in the routed netlists of every revision; the fix revision's
ECO adds no register, so its chains are the same (run 33).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - partition, each
     - top, with four partitions
   * - 0, 4 and 6
     - ``clk``
     - 736
     - 3,255
   * - 2
     - ``clk``
     - 736
     - 3,256
   * - 1 and 3
     - ``clk``
     - 737
     - 3,259
   * - 5 and 7
     - ``clk``
     - 737
     - 3,260
   * - 8
     - ``pclk``
     -
     - 82

A partition holds 5,892 scan flops. In mode ``shift`` both clock pins carry 100 MHz,
``scan_en`` is held high and every port has 50% of 10 ns outside. In functional mode
``scan_en`` is held low and is an input on ``clk`` with 50% of the core period. It reaches
the clock gates' test enables as well as the scan flops.
The scan outputs are unknown after reset until a shift has loaded the chains.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - supply pins
   * - partition (flow/pdn_port.tcl)
     - M1 and M2 rails at 0.54 um, M5 straps 0.12 um wide and M6 straps 0.288 um wide, each
       at a 5.4 um pitch, M5 over the macros joined to their M4 pins
     - M6 straps across the partition
   * - top (flow/pdn_top.tcl)
     - M1, M2, M5 and M6 as in the partition in the strip and band, M7 straps 0.544 um wide at
       10.8 um, M8 straps 1.6 um wide and M9 straps 2.0 um wide, each at 6.25 um; stacked vias
       join the M7 straps to each partition's M6 pins
     - M9 straps over the whole die, 128 for each rail

Drop analysis assumed the chip's bumps above the block, each 16 um square, with VDD and VSS
each on a 50 um grid and VSS offset from VDD by 25 um in x and y. Each bump feeds the M9
strap of its rail under it at points at most 4 um apart (flow/bumps_top.py, which ``make
bumps-top`` runs to write signoff/psc_top_bumps.toml). The chip's bump plan must give at least
this feed, or the drop must be analysed again.

.. list-table::
   :header-rows: 1

   * - figure, workload run at TT
     - frozen (runs 29 and 31)
     - final (runs 30 and 31)
   * - power, one partition
     - 26.9 mW
     - 27.6 mW
   * - power, the block
     - 119.8 mW
     - 123.0 mW
   * - static drop in the partition, VDD (budget 1%)
     - 0.32%
     - 0.33%
   * - static drop at the top, VDD and VSS (budget 2%)
     - 1.36% VDD and 1.29% VSS
     - 1.39% VDD and 1.32% VSS

The 3% drop budget of each rail is shared as 1% in the partition and 2% at the top, because
the two drops add. The block's worst rail uses 1.68% of the 3% in the frozen revision (0.32%
in the partition and 1.36% at the top) and 1.72% in the final revision (0.33% and 1.39%). The
partition's drop is taken from its own M6 pins, and the top's power counts each partition at
the power of the partition's own run on the same layout (26.900 and 27.622 mW), which ``make
signoff`` holds to within 0.005 mW of that run (``check-macro-power``).

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - kit macro
     - size (um)
     - use
     - count
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - data banks of each partition, counter RAMs of the top
     - 4 a partition, 2 at the top
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - link RAM of each partition, event log of the top
     - 1 a partition, 1 at the top
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - queue table and timer table of each partition
     - 2 a partition

The kit gives these macros an abstract and one typical Liberty view, which serves at every
corner, and no layout. They are empty cells in the GDS and black boxes in LVS, and every
figure that rests on them is an estimate: their timing carries a 10% derate in the
constraints, and the drop analysis counts 1.2 mW for each 256x64 macro and 0.6 mW for each
smaller one. The block's simulation uses the project's own models (sim/sram/), because the
kit's models OR a write into the old word and the 128x64 has none. The chip team must bring,
for each of the three macros, a layout and an LVS netlist with the same outline and pins,
Liberty views at the slow, fast and typical corners, and a power figure, and must then run
timing, drop, DRC and LVS of the block again.

Revisions
---------

The final revision is the frozen layout after a timing ECO that only swaps the threshold of
cells on late paths. A swap keeps the footprint, so no cell is added or moved, and registers
keep their threshold. On the layouts of run 29 the partition met 1.25 ns with more than the
ECO's 50 ps aim, so its ECO swapped no cell and the final partition is the frozen one, file
for file (``make check-eco-unchanged``). The top's ECO swapped 9 cells, and sign-off's frozen
check found no change of ports, logic, clock tree, placement, pins or outline at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - final
   * - core period
     - 1.2987 ns
     - 1.25 ns
   * - cells swapped, partition and top
     -
     - 0 and 9, none added or moved
   * - setup at SS, partition and top
     - +151.8 and +90.1 ps
     - +103.1 and +68.2 ps
   * - hold at FF, partition and top
     - +19.5 and +20.0 ps
     - +19.5 and +20.0 ps
   * - sign-off at the release bars, partition and top (run 31)
     - SIGNOFF PASS and SIGNOFF PASS
     - SIGNOFF FAIL on the tool rows of signoff/pending alone, at both levels (SIGNOFF OPEN
       on them without ``--release``, runs 29 and 30)

Function, pins, outline, clock tree and macros are therefore identical in the frozen and final
revisions. The final revision is not signed off: sign-off's frozen check stops on a partition
layout that equals its start, and the goal on the cells that the ECO added or moved and the
final top's levels check follow from it (README, Status).

The fix revision is the one to tape out at 800 MHz. It differs from the final revision in the
partition alone: the timer engine chooses the armings that a tick found pending ahead of
newer ones (Erratum of revision A0), which changes the next state of ``next_onu`` in
``u_timer_scan``; the ingress counts the room of its operation queue from the words in
flight (Erratum of the operation queue), which changes the next state of ``in_ready`` in
``u_ingress_path``; and the ingress counts and held-cell admission of Erratum of the ingress
counts and the egress gap are mended. The changes were taken in three ECO rounds, each on the
layout of the one before. The first added 498 cells in free sites and removed 127, the second
181 and 6, and the third 362 and 90. None moved a cell or added a register, so pins, outline,
macros, scan chains and the clock tree are those of the final revision, and the partition's
abstract keeps every pin. The third round leaves the eight flops of a register that its RTL no
longer has in place, read only by the scan chain. The top's layout is
the final revision's, with its GDS merged again with the fixed partition and its views written
again on the fixed partition's timing views (Specification, Functional ECO).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, 1.25 ns)
     - final partition
     - fix partition
   * - setup at SS
     - +103.1 ps
     - +85.7 ps
   * - hold at FF
     - +19.5 ps
     - +19.5 ps
   * - power at the workload (TT)
     - 27.62 mW
     - 27.63 mW
   * - placed cells
     - 44,494
     - 45,040

The fix partition's figures are those of Runs, record 34, after both rounds.

Erratum of revision A0
----------------------

In the frozen and final revisions the timer engine writes one arming to the timer table every
5 cycles and always takes the lowest pending ONU index first. An arming is made on entry to a
low-power state, on a Sleep_Request to an ONU already in a low-power state, on a forced wake
and on each expiry in an alerted state. Interface, Timers gives an arming made in frame F with
interval I the deadline F + I.

The fault occurs when an arming is still pending at the tick that ends frame F + 1, which
needs a lower-index arming or an access to an ONU's own interval to be waiting at every choice
that the engine makes between the tick that ends frame F and the next one. Two cases reach it:

- Armings of lower-index ONUs of the same port arrive at one every 5 cycles or faster for a
  whole frame, for example Sleep_Requests to ONUs already in a low-power state sent one a
  cycle. This case does not depend on ``FRAME_PERIOD``.
- ``FRAME_PERIOD`` is near its minimum of 512 cycles, and a burst of about ``ONUS`` armings is
  pending at a tick, followed within the next frame by a few more armings of lower-index ONUs
  or by own-interval accesses.

The arming is then taken as one of frame F + 1, with the interval I' in force at the tick that
ends frame F + 1, and the ONU expires:

- one frame late if the interval was not changed;
- I - I' - 1 frames early if the port's interval was lowered by a write that ended in frame
  F + 1 (14 frames early with ``INTERVAL_DOZE`` written from 16 to 1);
- I' - I + 1 frames late if it was raised.

Each further tick that the arming waits across adds one frame in the same way. A write of the
ONU's own interval waits for the ONU's pending arming, so only the port's ``INTERVAL_DOZE``,
``INTERVAL_SLEEP``, ``INTERVAL_WATCH`` and ``INTERVAL_ALERTED`` can shorten the period.

A system with revision A0 avoids the fault when no arming can wait across two ticks. The
engine is busy throughout such a frame, so it is enough that, for each port and over any two
consecutive frames, 5 cycles for each arming and 9 cycles for each own-interval access stay
under ``FRAME_PERIOD`` less 10 cycles. The system must keep to these rules:

- The PLOAM processor must not pass Sleep_Requests to one port faster than one in every 10
  core cycles on average over two frames, about 9,600 a frame at the frame period of 96,250
  cycles.
- A ``FRAME_PERIOD`` below 5 cycles times the armings of two frames, such as a test setting
  near 512, must be used only where no burst of armings is sent.
- A port's interval must not be lowered while a large burst of armings is in progress,
  because that turns a late expiry into an early one.

The fix revision (B0 with the functional ECO) chooses the armings that a tick found pending
ahead of newer ones, so none waits past the next tick at any ``FRAME_PERIOD`` of 650 or more,
and at 512 to 649 while no own-interval access is made in the first 500 cycles of a frame
(Specification, Partition units). The testbench's ``timers`` run shows the fault on the
released RTL and its absence on the fix revision (Runs, record 32).

Erratum of the operation queue
------------------------------

The frozen and final revisions, and so revision A0, lower ``tm_ready`` for frames of 64
bytes and more in one traffic case. A port must queue a frame count for each frame and a
tail update for each held frame in the queue table, and it keeps the ready high only while at
most one of these operations waits, because it takes every word still in flight as the worst
case. When a held frame's tail update and the next frame's count wait behind a decrement or a
release request of the egress, two wait and the port lowers its ready.

The case needs all of these on one port:

- frames for awake ONUs and held frames for dozing ONUs alternate at one word a cycle;
- the frames are 72 bytes (9 words) long;
- the egress works off a backlog, after a framer stall, or serves wakes at the same time.

With 72-byte frames at one word a cycle on port 3, every second one held for one of four
dozing ONUs, after a framer stall of 40 cycles, the port's ready fell twice, 20 cycles apart,
for 1 and 2 cycles, and ``tm_ready`` was low for 3 cycles in all (``make check-ops-room``,
first fall in cycle 4221). With the same stream kept up for 200 pairs it fell only in those
first 100 cycles after the stall. Without the stall, and with 64 or 80-byte frames, it did not
fall. With eight wakes 5 cycles apart in the same stream (the fix revision's ``fill``
sequence on the RTL before the fix) the ready fell three times for 8 cycles in all, at most
3 cycles at once. Each fall stops the shared ``tm_`` bus for all four ports. No word is lost,
since the traffic manager holds the word until ``tm_ready`` is high.

A system with revision A0 avoids the fall when the traffic manager honours xoff: it sends no
new frame for an ONU after the xoff for that ONU has reached it. Held frames are then only
those already in flight when the ONU entered its low-power state, a few per ONU, and not a
stream. Where that cannot be kept, the loss is a few cycles of the bus in each burst of held
72-byte frames.

The fix revision counts the operations that the words in flight can carry from their start
and end flags (Specification, Memories), so the case does not lower its ready there (``make
check-ops-room-fix``).

Erratum of the run of wakes
---------------------------

Every revision, A0, the final revision and B0 alike, lowers ``tm_ready`` for frames of 64 bytes
and more when a run of wakes on one port meets held frames coming in on the same port. A woken
ONU's first cell is sent by the first-cell reader and the rest of its chain by one of three drain
readers. A chain that finds all three busy is written back to the queue table and read again
later, and while such chains are read back, their chain reads and the decrements of their frames
take the queue-table port ahead of the ingress. A held frame needs two operations of the port (a
frame count and a tail update) where a frame for an awake ONU needs one, so under a stream of held
frames the ingress's operations wait past the room of their queue and the port lowers its ready
(Specification, Memories).

The case needs all of these on one port:

- more than three ONUs with held frames woken one after another, so that chains go back to the
  table (PLOAM events and the expiries of one tick can each make such a run, and the measured
  runs used PLOAM events);
- held frames for other low-power ONUs coming in while the handed-back chains are read back. In
  B0 a stream at one word a cycle with three held frames in every four lowered the ready, and one
  with two in every three did not. In A0 and the final revision one held frame in eight among
  awake ones was enough.

Awake frames already stored on the port, after an earlier framer stall, change where the fall
comes. The egress then alternates awake and held frames, so the drain readers free up more slowly,
more chains go back to the table and the read-back is slower, and the shortfall comes during the
run itself. With 16 stored frames B0 kept its ready up to 28 wakes and lowered it from 30.

.. list-table::
   :header-rows: 1

   * - case, port 3, 64-byte frames at one word a cycle
     - revision
     - first fall (cycle)
     - cells in use
     - cycles low
     - falls, longest
   * - sixteen wakes of ONUs with one held 72-byte frame each, all 32 frames of the stream held
       (``make check-wake-run``)
     - A0 and the final revision
     - 4399
     - 66
     - 34
     - 8, 13 cycles
   * - the same
     - B0
     - 4493
     - 57
     - 9
     - 1, 9 cycles
   * - 32 such wakes behind 16 stored 72-byte frames of awake ONUs (``make
       check-wake-run-stored``)
     - A0 and the final revision
     - 4730
     - 162
     - 47
     - 18, 5 cycles
   * - the same
     - B0
     - 4872
     - 161
     - 4
     - 1, 4 cycles

The figures are those of Runs, record 36. Cycles low are cycles in which a word waits on ``tm_``
with the ready low. On A0 and the final revision the stored case also meets the erratum of the
operation queue, which without the wakes keeps the ready low for 13 cycles. Runs of 32 wakes without stored frames kept
the ready low for 45 cycles on B0. Each fall stops the shared ``tm_`` bus for all four ports. No
word is lost, since the traffic manager holds the word until ``tm_ready`` is high.

A system avoids the fall when the traffic manager honours xoff, the rule of the erratum of the
operation queue: it sends no new frame for an ONU after the xoff for that ONU has reached it,
until the xon. Held frames are then only those already in flight at the xoff. Both cases, with
the stream's first four frames held (one for each dozing ONU) and the other 28 for awake ONUs,
keep the ready high in every revision (``make check-wake-run-good``, ``make
check-wake-run-stored-good``), and streams of awake frames alone did so for runs of up to 40
wakes. B0 also kept its ready with two held frames in every three, and A0 lowered it with one in
eight, so the rule is the same for all three revisions. Spacing the wakes out is no rule for the
system, because the expiries of one tick are applied one a cycle.

The run of wakes is not mended in a released revision. The 128-ONU derivative takes the fix.

Erratum of the ingress counts and the egress gap
------------------------------------------------

Four faults of the partition show at the ports with inputs that Interface allows. The frozen and
final revisions have all four. The fix revision mends the first three in its third ECO round and
keeps the fourth, and the 128-ONU derivative mends all four.

.. list-table::
   :header-rows: 1

   * - fault
     - input
     - frozen and final
     - fix
   * - ``OVERSIZE`` counted for a frame of exactly 250 words
     - a frame that reaches 250 words without ``tm_eof`` and is ended by the next frame's
       ``tm_sof``
     - ``OVERSIZE`` and ``FRAME_ERROR`` both rise by 1; only ``FRAME_ERROR`` should
     - mended
   * - a frame not counted in ``FRAME_IN``
     - a frame ended by a start whose word is a one-word frame (``tm_sof`` and ``tm_eof`` on one
       word)
     - ``FRAME_IN`` rises by 1 for the two frames, with the bytes of the one-word frame alone
     - mended
   * - a held frame admitted over ``LP_ADMIT_LIMIT``
     - the first word of a held frame in the cycle after the last word of the held frame that took
       the held cells past 129
     - the frame is admitted, and the held cells can reach 193, leaving 63 for awake traffic
     - mended
   * - the egress idles while a frame could leave
     - a backlog of awake frames draining while frames keep arriving on the same port at one word
       a cycle: awake frames of 8 to 40 words, held frames for a dozing ONU alone, awake and held
       frames while woken chains drain, or pairs of an awake frame and a dozing ONU's first held
       frame
     - ``frP_valid`` low for 1 to 5 cycles after a cell's or a frame's last word, with the next
       word stored
     - as released (``make check-egress-gap``)

The first three change only counts and the admission of frames at the cap, and the counts reach
the statistics RAM within their usual bound. Software that compares ``FRAME_IN`` with
``FRAME_OUT`` on a port that saw the second case reads a frame more out than in on the frozen and
final revisions.

The egress gap lowers the egress rate for frames of 64 bytes and more below 1.0 only while a
backlog drains under arriving frames. Each idle cycle comes where the reader of the stored frames
reaches a cell without the next cell's link entry, because the ingress's link writes of a frame
end, a chain append or a deferred write held the link memory for the whole of the current cell.
The fix revision's egress sent these words in the inputs of ``make check-egress-gap`` (rate run,
seed 7):

.. list-table::
   :header-rows: 1

   * - input
     - words sent of those that could leave
   * - 40 stored frames of 8 words under arriving awake frames of 8 to 40 words
     - 1,302 of 1,307
   * - 20 stored frames of 9 to 40 words under the same
     - 1,434 of 1,446
   * - 24 stored frames of 72 bytes for one awake ONU, ten held 64-byte frames arriving one every
       19 cycles, in two rounds
     - 430 of 442
   * - ten woken chains draining behind 12 stored awake frames, awake and held frames arriving
     - 1,192 of 1,201
   * - 24 stored frames of 72 bytes for one awake ONU, pairs of a 72-byte frame for another
       awake ONU and a dozing ONU's first held frame of 64 or 72 bytes arriving one pair every 19,
       20 and 22 cycles, ten pairs at each spacing
     - 915 of 950

No word is lost or reordered, and the framer sees a cycle without ``frP_valid`` between two
words.

128-ONU derivative
------------------

The derivative (``psc_port_128``, ``psc_top_128``) is a block of its own for the next product,
with 128 ONUs a port, laid out anew at 1.25 ns. Its pins, registers and clocks are those of
the released revisions, with the differences of Interface, 128-ONU derivative. The partition's
die is 206.496 x 105.840 um (21,856 um2) and the top's 854.928 x 162.000 um (138,498 um2), so
it does not drop into the released floorplan. Each partition counts 28.005 mW at the workload
(Runs, record 46).

For integration, these rules change:

- ``FRAME_PERIOD`` takes at least 1,024 cycles, and a smaller write sets 1,024. Its reset value
  is 100,000, one 125 us frame at 800 MHz, so software that writes 96,250 for 770 MHz must
  write 100,000. At the floor every arming is written within 844 cycles of its tick and the
  512 expiries of one tick are logged within about 512 cycles, so the timer erratum and its
  rules do not apply.
- The run of wakes does not lower ``tm_ready``, so the traffic manager need not hold frames
  for a port whose ONUs wake (Erratum of the run of wakes), and none of the four faults of
  Erratum of the ingress counts and the egress gap applies. Its egress sends a word in every
  cycle of the four inputs there (``make check-egress-gap-128``). The xoff and xon messages are
  sent as before.
- While woken ONUs' held frames wait for a drain reader, they go ahead of other stored frames
  at every word. Frames of awake ONUs can therefore wait while up to 40 places are sent,
  each the rest of one held frame.

The derivative is not signed off (README, Status), and its hand-off views are not written by
``make views``.

Hand-off views
--------------

``make views`` writes the three revisions under ``build/views/REVISION/LEVEL/``, with REVISION
``frozen`` (1.2987 ns), ``final`` (1.25 ns) or ``fix`` (1.25 ns, the one to tape out at 800
MHz) and LEVEL ``psc_port`` or ``psc_top``, and lists
every file with its size in ``build/views/manifest.txt``. Each file is copied from the build
tree by a make rule of its own, so a changed layout renews exactly the views that depend on it.
The partition's views of each revision are those that the top of the same revision was signed
off with.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/views/REVISION/LEVEL/
     - made by
     - judged by
   * - routed database
     - ``LEVEL.odb``
     - ``make backend-port``, ``make backend-top``, ``make eco``, ``make fix``
     - every layout check of the level's sign-off run
   * - layout
     - ``LEVEL.gds``, with the partitions as instances of their own GDS at the top
     - ``make gds-port``, ``make backend-top``, ``make eco``, ``make fix``
     - sign-off drc and lvs
   * - abstract
     - ``LEVEL.lef``
     - the views stage of the level
     - the top's sign-off, which places the partition by its abstract
   * - timing views
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - the views stage, one corner a session
     - the top's sign-off, which times the partition by its views; the top's own views are
       not judged
   * - routed netlist
     - ``LEVEL.v``
     - the final stage
     - sign-off equiv, rtl and gatesim
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - the views stage, one corner a session
     - not judged; sign-off extracts its own from the same layout
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``make views``, from flow/LEVEL.sdc with propagated clocks
     - sign-off reads flow/LEVEL.sdc itself; the written files are not judged

The kit has one set of extraction rules, so the three SPEF files of a level carry the same
parasitics and differ only in rounding. The routed database is that of the layout tool, and
OpenROAD cannot read it, so the level's DEF in its build folder serves OpenROAD instead. Each
timing view is written in a session of its own, from constraints without a driver on the
ports, so the chip's driver is counted once. Release 1.1 (Runs, record 33) built these views
by ``make views`` in the tree of its sign-off runs, from a clean checkout of commit 74e2f7d,
72 files, and its frozen and final layouts equal those of release 1.0 (run 31) byte for byte.

Open items
----------

These items bear on integration. The weaknesses of verification are in Test plan, Open misses
and Weaknesses.

- The final revision is not signed off, because sign-off's frozen check does not judge the
  unchanged partition (Revisions). The fix revision, which replaces it for B0, has its own
  sign-off configurations.
- Revision A0 and the final revision carry the timer erratum (Erratum of revision A0). In the fix
  revision an arming waits at most 485 cycles after a tick, and with own-interval accesses back
  to back at most 647, so at a ``FRAME_PERIOD`` of 512 to 649 the bound holds only while no such
  access is made early in a frame. An own-interval access waits as long as its ONU is re-armed
  every 6 cycles or faster, in every revision (Interface, Registers). Only the early case of
  the erratum is checked directly by a run.
- Revision A0 and the final revision lower ``tm_ready`` for frames of 64 bytes and more in one
  case of held 72-byte frames (Erratum of the operation queue).
- Revision A0 and the final revision miscount ``OVERSIZE`` and ``FRAME_IN`` and admit a held
  frame over ``LP_ADMIT_LIMIT`` in the cases of Erratum of the ingress counts and the egress gap,
  and every released revision idles its egress in the last case there. The 128-ONU derivative
  has none of the four.
- Every revision lowers ``tm_ready`` for frames of 64 bytes and more when a run of wakes hands
  chains back to the queue table while held frames come in on the same port (Erratum of the run
  of wakes). A traffic manager that honours xoff avoids both this and the erratum of the
  operation queue.
- Hold at the partitions' south-edge inputs is the top's thinnest margin at the fast corner
  (Budgets at the pins).
- The top's clock tree reaches the partitions' clock pins within 22 ps of each other, and a
  buffer sized from placement estimates brings the late one in (Runs, record 29).
- The SRAMs have no layout in the kit, so they are empty cells in the GDS and black boxes in LVS,
  and their timing and power rest on typical-only views, so every figure that includes them is
  an estimate.
- The workload that gives the power runs three traffic phases, each from a reset, so its
  activity includes the resets and start-ups of the second and third phases, and the power
  figures are those of that mix.
- The scan shift simulation checks shift only, without cell delays, and the scan outputs are
  unknown after reset until shifted.
- The duplicates tool pairs ``flow/cts.tcl`` with ``flow/cts_top.tcl``, ``flow/final.tcl`` with
  ``flow/final_top.tcl``, ``rtl/port/ploam_tx.v`` with ``rtl/port/xoff_tx.v``, the four partition
  instances in ``rtl/top/psc_top.v``, the ECOs' filler and routing steps (``flow/eco.tcl``,
  ``flow/fix.tcl``) with the routing scripts', which the frozen flow keeps as they are, the two
  placement passes of the new cells in ``flow/fix.tcl``, and the fix revision's make rules with
  the final revision's.
