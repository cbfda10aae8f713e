34: the second functional ECO round of the fix revision
=======================================================

Release 1.1's RTL lowers ``tm_ready`` for frames of 64 bytes and more when 72-byte frames at
one word a cycle alternate with held ones on one port (``make check-ops-room``). The ingress
operation queue kept its ready only while one operation waited, because it took the three words
in flight at seven operations. The fix revision now counts the operations that the word in the
input register and the word at the pins can carry from their start and end flags, takes the
next word at three, and keeps the ready while that count still fits the eight entries
(Specification, Memories). Only the next state of ``in_ready`` changes and no register is
added (``eco/06-ops-fix.patch``). The tests are ``eco/05-ops-test.patch``.

Tests
-----

The runs below are the simulator's, with seed 3, on the fix revision's copy without and with
``eco/06-ops-fix.patch``. The 72-byte pairs joined the ``op_race`` run, and held 72-byte frames
joined the link sequence of the ``fill`` run. Both fail on the release 1.1 fix RTL:

.. code-block:: text

   op_race: ERROR cycle 15764: tm_ready low for port 3 with 22 of its cells in use; ports of the last words taken: 3 (22 in use) ...
   op_race: ERROR cycle 15993: tm_ready low in 3 cycles under 72-byte frames on port 3
   fill:    ERROR cycle 13664: tm_ready low for port 3 with 46 of its cells in use; ports of the last words taken: 3 (46 in use) ...
   fill:    ERROR cycle 13862: tm_ready low in 8 cycles while woken ONUs read ahead of link writes

With the fix both pass. The malformed bursts of ``op_race`` (a held frame left open, a word with
its start and end of frame, then two one-word frames, behind two-word frames whose decrements
keep the queue-table port busy) fill exactly the eight entries with the fix and pass. They pass
on the release 1.1 RTL as well, because its rule is conservative. On a variant that only raises
the threshold to a next depth of two, with no ninth entry, an operation is lost:

.. code-block:: text

   ERROR cycle 13367: port 0 ONU 20: frame serial 1109 sent ahead of 1 earlier frame(s) (first missing serial 1108)

``make check-ops-room`` still fails on the released RTL of the frozen and final revisions
(cycle 4221, 3 cycles low in all), and ``make check-ops-room-fix`` passes on the fix revision.
The sign-off bench of both fix configurations passes with the new sequences.

A run of sixteen wakes, each ONU holding one 72-byte frame, under held 64-byte frames at one word
a cycle on the same port (``make check-wake-run``) lowers the ready in every revision. The
three drain readers hold three chains, and the others go back to the queue table, whose port a
chain read and a decrement then take every 4 cycles ahead of the ingress:

.. code-block:: text

   ERROR cycle 4493: tm_ready low for port 3 with 57 of its cells in use; ports of the last words taken: 3 (57 in use) ...
   ERROR cycle 4600: tm_ready low in 9 cycles during a run of wakes on port 3
   BENCH FAIL

On the released RTL the same run first fails in cycle 4399 and the ready is low for 34 cycles.
No room rule mends it, since the port is fully booked while those chains are read back. Serving
the ingress ahead of the egress would change the next state of about 325 registers (counted in
the RTL, not synthesized), beyond the area room of this round, so it stays a listed miss.

Link write queue with held frames
---------------------------------

``make check-link-depth`` on the fix revision, whose fill run now puts held 72-byte frames
between the awake ones:

.. code-block:: text

   link_depth psc_tb.dut.u_port0.u_hold_queue.u_link_depth_probe: most 1 queued writes at 5567.8 ns, bound 6
   link_depth psc_tb.dut.u_port1.u_hold_queue.u_link_depth_probe: most 0 queued writes at 0.0 ns, bound 6
   link_depth psc_tb.dut.u_port2.u_hold_queue.u_link_depth_probe: most 1 queued writes at 7294.1 ns, bound 6
   link_depth psc_tb.dut.u_port3.u_hold_queue.u_link_depth_probe: most 3 queued writes at 17732.6 ns, bound 6

No depth passed six. Variants with wakes 6 or 7 cycles apart, a longer lead or framer stall, two
awake frames to each held one, and 64 or 80-byte frames reached 2 or 3. Six needs a two-write
frame end, a chain append and a tail rewrite inside one wake's three first-cell reads, and no
stimulus tried lines them up. The bound of six was argued with one waiting operation. With the
fix up to five chain appends can wait, and the bound has not been derived again for that.

The ECO
-------

Round 1 was rebuilt from its own patched copy on the final revision's routed partition, and its
routed DEF and netlist equal those of release 1.1 (``make check-fix-round1``). Round 2's sweep
of round 1's synthesis against the synthesis of every patch, and its patch, named ``fix2_``:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (1): u_ingress_path.in_ready$_SDFF_PP0_:data
   points 1, cells copied 189, ties 0, layout cells removed 6, nets 199
   check_fix_area: the patch adds 189 cells (17.12 um2) and removes 6 (0.54 um2), +16.58 um2, so the partition goes to 56.17% before repair
   check_fix_area: cells added in every round so far 498, with this patch 687 of 45048 instances (1.53%, goal 4.00%), none moved
   compare points 1, cells removed 6, cells added 189, nets touched 366
   after repair: cells added 181
   nets to route 356
   after routing, extracted: router violations 0

The cone is the whole next state of ``in_ready`` back to registers, the depth adders included.
The six cells removed are frozen cells that fed only the old compare, so the list of removed
frozen cells that the frozen check lets go grows from 127 to 133. With placement parasitics the
new cones first read -176.8 ps at SS, on the long estimated wires of cells placed in free sites
away from their cone. After routing and extraction the flow's timer gave +56.0 ps, and +56.4 ps
after the final stage.

.. list-table::
   :header-rows: 1

   * - figure (1.25 ns)
     - round 1 (release 1.1)
     - after round 2
   * - compare points changed
     - 7 (``u_timer_scan.next_onu[6:0]``)
     - 1 more (``u_ingress_path.in_ready``)
   * - cells added, removed, moved (partition)
     - 498, 127, 0 (1.11% of 44,865)
     - 181 more and 6 more, 0 (1.51% over both rounds)
   * - nets routed again
     - 805
     - 356
   * - setup at SS, flow's timer and sign-off
     - +56.4 and +86.1 ps
     - +56.4 and +85.7 ps
   * - hold at FF, flow's timer and sign-off
     - +20.0 and +19.5 ps
     - +20.0 and +19.5 ps
   * - partition power at the workload (TT)
     - 27.623 mW
     - 27.626 mW
   * - synthesized cells, cell area
     - 37,688, 5,905.7 um2
     - 37,902, 5,921.1 um2
   * - utilization, SLVT share (own checks)
     - 56.08%, 2.03%
     - 56.17%, 2.02% (release build, Runs, record 35)

A whole sign-off run of the round-2 partition (``signoff run signoff/psc_port_fix.toml -j 8
--record``, 32 minutes) ended ``SIGNOFF PASS psc_port_fix: 29 passed``, with frozen, equivalence
against the synthesis of every patch and the goals among them, and renewed the fix partition's
rows of runs/signoff.csv. Its twelve bench runs took 37.1 s. The top's partition power was set to
that run's 27.626 mW, and a run of the top's levels check alone passed. Utilization, SLVT share,
the other own checks and flat timing of the fix revision come from the release build (Runs,
record 35).

``make check-fix-name-stop`` feeds the ECO script a patch whose net takes round 1's name
``fix__11341_`` and sees it stop with "cannot create net fix__11341_, the layout has one of that
name". ``make check-fix-removed-case`` fails on round 1's list alone ("lacks 6 of the 133 cells
that the rounds removed"), and ``make check-fix-area-case`` fails with a limit of 56.0% and with
a change goal of 1%.

Memory of the sign-off runs
---------------------------

Release 1.1 lost a top's run to the kernel when three top runs went side by side. A top's run of
the fix revision at four jobs (84 minutes, beside other work) was sampled every 10 to 30 s: its
process tree held 9 to 19.1 GB in its first 37 minutes, up to the ir, routing and gatesim
checks, and at most 11.5 GB in the 47 minutes of drc that followed. A partition's run held at
most 11.5 GB. ``make signoff`` now gives each run memory slots of about 10 GB, four in all: one
for a partition's run or for flat timing, and two for a top's run, of which it gives one back
after 50 minutes. That lets at most two top runs through their heavy checks together, and the
third start while the first two are in drc.

What was not done
-----------------

The malformed-frame sequence does not fail on the release 1.1 RTL, and it was shown failing
only on a variant of the rule. The failing cases ran in the simulator, and the sign-off bench
(Verilator) ran only on the fixed tree. The run of wakes is not mended. The link queue's depth
past three rests on the argument, which was not derived again for the fix's waiting appends.
The ECO's register step was not built, since the fix adds no register.
