46: due link reads for the egress gap, the derivative laid out and judged again
===============================================================================

The runs below took two sessions, each on a new build machine of the same kind in an empty build
tree, with ``THREADS=6``. The first found the two causes below, wrote the due reads and their
tests (commits 35dc222 and ffa070b), laid the derivative out again and took its top through the
clock tree rule and the timing ECO of commits d6c4adb to 8a2f8cc. It ended before the derivative
top's whole run had a verdict, and its build trees were lost with the machine. In the second
session ``make fix`` rebuilt the frozen, final and fix layouts from the committed files in 5
minutes 50 seconds and ``make d128-backend`` the derivative in 3 minutes 43 seconds, on the tree
of commit 8a2f8cc. The derivative's layouts read the same figures in the flow's timer as in the
first session: +37.77 ps setup, +15.97 ps hold and a clock slew of 58.2 ps at the top. The
second session then added the input ``chain_pairs`` (commit deebbb8) and two round 4 attempts
(commit c650bb5), and ran the derivative's chain ``make signoff-128 THREADS=6 SIGNOFF_THREADS=4
SIGNOFF_ARGS=--record`` in a worktree of commit deebbb8 over a copy of the build tree's
derivative, whose layouts that commit's targets left in place.

Cause
-----

Two further inputs still idled the egress of the derivative and of the round 4 attempt's RTL:
held frames arriving alone beside a backlog of one awake ONU (``+backlog=held_alone``), and woken
chains draining under arriving awake and held frames (``+backlog=woken_chains``). A trace of
port 2 in the round 4 copy showed both causes. In ``held_alone`` the global reader stood on the
one-word last cell of a 9-word frame (cycle 10311) without the next frame's entry, and the only
cycle that it had went to a frame end's two link writes while a held frame's chain append waited
in the ingress (``link_quiet`` low). The reader then reached the next frame without its entry,
read it two cycles later, and the egress idled two cycles. In the chains input, a drain reader
lost its read the same way, since the frame-end read served the global reader alone.

.. code-block:: text

   cycle  global reader                     link port
   10311  cell 10, word 0 of 1, no entry    grant 0, quiet 0, writes to 78 and 86
   10312  cell 15, no entry                 grant 0, one write queued
   10313  cell 15, read                     grant 1
   10315  frP_valid low

Mend
----

``derivative/05-egress-due-read-fix.patch`` and, in the first session, the round 4 attempt's
patch 12 (now ``eco/round4/unused/12-egress-due-read-fix.patch``) make a read due when a global
or drain reader is on its cell's last word without the next cell's entry, or on a cell without
its own. A due read goes ahead of queued, same-cycle and deferred link
writes while at most four writes are queued and none of them, queued or deferred, is for its cell
(Specification, Derivative RTL freeze). It waits while the first-cell reader is busy, and while a
new chain's head cell is stored or its entry may still be queued. A first version that waited for
the whole of a chain head's frame left one idle cycle in ``+backlog=held``, and one that made
drain readers wait for ``link_quiet`` left two in ``+backlog=chains``.

.. list-table::
   :header-rows: 1

   * - input (rate run, seed 7)
     - fix revision
     - round 4 RTL before
     - derivative before
     - with the due reads
   * - 40 frames of 8 words, 20 of 9 to 40 words
     - 5 and 12 idle
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - ``held_alone``
     - 12 of 442
     - 12 of 442
     - 12 of 442
     - 0
   * - ``woken_chains``
     - 9 of 1,201
     - 2 of 1,154
     - 11 of 1,119
     - 0
   * - ``held`` (two passes)
     - 14 and 16 (second session)
     - 5 and 6
     - 4 and 1
     - 0 and 0
   * - ``chains``
     - 0 (second session)
     - 2
     - 0
     - 0

With the due reads the twelve runs pass on both copies, with the wake latency at most 9 cycles and
all rates at 1.0, ``woken_chains`` passes on seeds 1 to 8 and ``held_alone`` on seeds 1, 3 and 5.
The link write queue probe read at most 3 writes in the fill run and 2 in the wake run and the
backlog inputs. ``make check-egress-gap-128-case`` builds the derivative without patch 05 and sees
``held_alone`` fail with 12 idle cycles.

Pairs of an awake frame and a chain's first held frame
------------------------------------------------------

The input ``chain_pairs`` (``eco/round4/13-egress-pairs-test.patch`` and
``derivative/18-bench-egress-pairs.patch``) stores 24 frames of 72 bytes for one awake ONU behind
a stalled framer, and two cycles after the framer's first ready cycle sends ten pairs of a
72-byte frame for a second awake ONU and the first held frame of a dozing ONU, 64 bytes in the
first pair of two and 72 in the second, one pair every 19 cycles; then twice more, each with a
new backlog and ten other dozing ONUs, at 20 and 22 cycles between pairs. Each held frame starts
a chain, whose head the due reads must let settle before they go. In the rate run with seed 7:

.. list-table::
   :header-rows: 1

   * - copy
     - ``chain_pairs``
   * - fix revision
     - 35 idle cycles, 915 of 950 words sent; from the second pair on one idle cycle a pair at
       19 cycles and two at 20
   * - round 4 RTL with patch 10 alone
     - 6 idle
   * - round 4 RTL with the due reads of every reader, and the derivative
     - 0

``make check-egress-gap`` runs it as a fourth input and fails on the fix revision with it as
with the other three; ``make check-egress-gap-128`` passes all four.

The fix revision's round 4
--------------------------

In the first session ``make fix-round4-attempt`` made and proved the patch of the due reads of
every reader on round 3's layout:

.. code-block:: text

   fix_rewire: proof 2: 426 points reached, 0 differ, 0 undecided
   fix_rewire: points 393, layout nets driven anew 166, points with whole cones 1, cells copied 707, inverters 125, ties 0, layout cells removed 459, pins rewired 339
   fix_prove: 426 points proved equal, 0 differ, 0 undecided
   check_fix_area: the patch adds 832 cells (90.21 um2) and removes 459 (51.31 um2), +38.90 um2, so the partition goes to 56.52% before repair
   check_fix_area: cells added in every round so far 1052, with this patch 1884 of 45696 instances (4.12%, goal 4.00%), none moved
   check_fix_area: FAIL the patch's +38.90 um2 is over the room of 35.69 um2 (56.52% against 56.50%)

The equivalence check also passed on the patched netlist. The second session ran the same RTL on
the fix revision's run of wakes: ``make check-wake-run WAKE_TREE=build/fix/round4/src`` read
"first low in cycle 4485 with 61 cells in use; cycles low 11, falls 2, longest 9", where the fix
revision reads 9 cycles in one fall. A probe of the ingress showed the operation queue's room low
in every cycle of both falls: the drain readers' due reads speed the drains of the woken chains
whose reads and decrements take the queue table's port ahead of the ingress (Integration notes,
Erratum of the run of wakes). The same RTL without the drain readers' due reads kept the run at 9
cycles in one fall and sent a word in every cycle of ``held_alone``, ``woken_chains``,
``chain_pairs``, ``held`` and ``wakes``. Only ``chains`` kept 2 idle cycles, where a drain reader
on a one-word last cell lost its one cycle to a deferred write, in cycles 9815 and 9816; the fix
revision sends every word of that input with seed 7, since its own idle cycles earlier in the run
shift the phase. Without the compare of deferred writes the global reader's due reads stay right,
because the ingress defers only writes for cells of held frames: a frame end that closes early
beside a new global frame is a held frame's, and a chain append is a held chain's.

Two patches of that smaller mend were made, proved and laid out, each with the old cells locked
through repair:

.. list-table::
   :header-rows: 1

   * - attempt
     - patch
     - placed, and after repair
     - routing
   * - due on the global reader's last word or on a cell without its entry, queue compare on its
       read's cell
     - 408 points proved in 3 rounds; 630 cells added, 421 removed, +24.23 um2 (56.43% before
       repair), 3.69% of the instances over all rounds
     - -458.5 ps at 537 ends, from ``u_ingress_path.ing_cell`` through the global reader's read
       target, the queue compare and an inverter driving 39 loads at a 261 ps slew into the link
       RAM's address; 264 buffers later -17.4 ps, the placer reading 56.7%
     - 1,185 violations left after 33 rounds
   * - due on the last word alone, queue compare on the next cell's register
       (``eco/round4/12-egress-global-due-read-fix.patch``, commit c650bb5)
     - 408 points proved in 2 rounds, 214 layout nets driven anew; 741 cells added, 582
       removed, +14.35 um2 (56.38% before repair), 3.94%
     - -365.3 ps at 483 ends; 150 buffers later +30.0 ps; 918 cells added in the round, 4.3% of
       the instances over all rounds against the goal of 4%
     - 519 violations left after 31 rounds, 472 of them in one 10 um square at (100 to 110, 70 to
       80) um beside the link logic

Both patches drive the D pins of most of the link write queue's 352 flops anew, since round 3's
netlist folds the read grant into each flop's next-state logic and holds no net of its own for
it, and most of the patch's cells and the repair's buffers crowd into the square that the router
could not close. Neither routed layout had parasitics to judge, so neither was signed off. These
are the fifth and sixth ECOs of the routed partition to miss, and the fix revision keeps the gap
as its erratum. The round 4 RTL now holds the smaller mend: ``make check-egress-gap-fix`` passes
its four inputs, ``make check-wake-run`` and ``make check-wake-run-stored`` on it read 9 cycles in
one fall and 4 in one fall, its twelve runs pass, and ``make check-link-depth`` on it reads at
most 3 queued writes, as on the fix revision.

The derivative laid out again
-----------------------------

In the first session ``make d128-backend`` laid out the partition with the due reads: the flow's
timer read +51.8 ps setup and +20.0 ps hold, with 56,724 cells placed. The top's final check
then stopped:

.. code-block:: text

   Error: final_top.tcl, 93 final: 1 failed checks
   clk slew 62.3 ps at clkbuf_leaf_0__03319_/A over 60 ps

A gated subtree's BUFx24 drove five leaf buffers spread over 122 um of the derivative's wider
strip, and the partition's new views had moved the top's placement. Six gated subtree nets of the
derivative top spanned 102 to 126 um, against at most 85 um at the released top. The trials, each
a rebuild of the top from its floorplan:

.. list-table::
   :header-rows: 1

   * - change
     - worst clock slew
   * - a twin buffer for the far group of each subtree net over 100 um, placed towards that group
     - 166 ps, then 79 ps at the twin's input, at the end of the clock gate's longer wire
   * - the twin beside the driver
     - 89.7 ps: the new net was a signal net, which the router kept off the clock layers
   * - the same, the net typed as a clock net
     - 60.0 ps at a main-tree leaf buffer 46 um from its BUFx24
   * - the same for every BUFx24 net over 60 um
     - 64.3 ps at another leaf
   * - a slew bound of 35 ps for the tree builder
     - 75.9 ps
   * - wider wires on the whole tree (``-apply_ndr full``)
     - 60.9 ps
   * - wider wires on the tree's upper half (``CTS_NDR=half``)
     - 57.5 ps, and 58.2 ps in the final layout

The derivative top keeps the upper-half rule; the released tops keep the root-only rule, and the
frozen top's CTS and final DEFs were rebuilt equal byte for byte. The flow's timer read +32.7 ps
setup and +20.3 ps hold. A first whole run of the top then read one miss:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 1634 s
           fail setup/func/SS: -0.005823 ns (at least 0), bwm3_ready to u_port3/bwm_ready; 1 of 6368 endpoints miss

The port budget of ``bwm3_ready`` counts from a reference register's clock arrival. Sign-off
chooses it with the slow corner alone: ``u_stats_pipe.g_frames[51].count[2]``, 609 ps in the
layout's timer and 626 ps in sign-off's. The layout's timer, with three corners loaded, chose a
register at 576 ps, so it read the path 38 ps longer, 33 ps of it from that choice. The top's stages now write a first final
layout under ``build/d128/psc_top_pre``, and ``flow/eco.tcl``, the final revision's threshold-swap
ECO with its 50 ps aim, takes it to ``build/d128/psc_top`` with the budgets counted from
sign-off's register. With the layout's own reference the ECO swapped 4 cells and left the path as
it was; with sign-off's it swapped 10, routed them with 0 violations, and the final layout read
+37.8 ps setup and +16.0 ps hold in the layout's timer, with the clock slew at 58.2 ps.

``make checks-128`` passed every own check on the layout after the ECO, so ``checks-128`` leaves
signoff/pending:

.. code-block:: text

   check_utilization: 56.27% (cells and taps 7667 um2, macros 3882 um2, core 202.18 x 101.52 um), target 56%, allowed 55.5 to 56.5
   check_clock_balance: worst difference -6.4 ps, limit 20 ps; skew across the levels 71.3 ps
   check_vt: psc_port SLVT 1.67% of 56724 cells
   check_vt: psc_top SLVT 0.57% of 20532 cells
   check_channels: widest 8.208 um

``make flat-timing-128`` read +45.88 ps setup and +17.91 ps hold in func, and +912.35 and
+18.51 ps in shift.

Sign-off
--------

The partition's first whole run, on the tree of commit d6c4adb, failed its mutants check alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3913 s
           note: survivor 19 (all): hold_queue.v:451: u_hold_queue.link_depth[1] inverted in 'link_depth <= 4'd4', in the logic of u_egress_path.link_near
   figures: ... power_mw=28.005 period_ns=1.25 setup_slack_ns=0.059605 hold_slack_ns=0.018744 ...
   SIGNOFF FAIL psc_port_128 (not signed off): 26 passed; failed: mutants

The draw caught 25 of 30 (control 16 of 20). One survivor was in the due reads' depth compare,
which no run reached with four writes queued. ``derivative/17-bench-due-read.patch`` adds a drain
of 72-byte frames with 16-byte frames between them, which queues four writes, and a check of the
due-read rule at every port. With that mutant written into a copy of the RTL, the rate run fails
in cycle 7431. Judged from their places in the RTL alone, the other four need a lost reset of
``u_stats_tx.stage_t`` that no output may show, 4,096 frame ticks, a write and a read of the chain
queue's 34th place in one cycle, and an operation queue slot written past the queue's depth; no
test was tried for them.

The second whole run of the partition, with the new pass in the bench, ran in the first session
from 04:26 to 05:33 on a worktree of commit 8a2f8cc:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 2021 s
           note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 4042 s
   figures: ... synth_cells=46767 ... power_mw=28.005 period_ns=1.25 setup_slack_ns=0.059605 hold_slack_ns=0.018744 ...
   SIGNOFF PASS psc_port_128: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The draw caught 26 of 30 and 16 of 20 of the control logic, coverage reached 97.5% of lines and
96.7% of branches, and the static drop 0.45%. The top's first whole run read the slack miss above;
its second, after the timing ECO, had passed every check up to drc when the session ended, with
the mutants and levels checks still running, and it left no verdict.

In the second session the chain ran the partition from 07:14 to 08:07:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1596 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 3194 s
   figures: ... synth_cells=46767 ... power_mw=28.005 period_ns=1.25 setup_slack_ns=0.059605 hold_slack_ns=0.018744 ...
   SIGNOFF PASS psc_port_128: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal the first session's: 26 of 30 mutants and 16 of 20 of the control logic, 97.5%
of lines and 96.7% of branches, a static drop of 0.45% (VSS; 0.34% on VDD) and 28.005 mW.

The top ran from 08:07 to 09:32, with the partition's report of that chain under its build
tree's ``build/signoff``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1137 s
   PASS  power        4 of 4 items passed, 1289 s
   PASS  bench        16 of 16 items passed, 1307 s
           note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           2 of 2 items passed, 1841 s
   PASS  drc          3 of 3 items passed, 4422 s
   OPEN  mutants      1 of 2 items passed, 5064 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=9209 ... power_mw=124.25 period_ns=1.25 setup_slack_ns=0.000949 hold_slack_ns=0.021044 ...
   SIGNOFF OPEN psc_top_128 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path is the port budget from ``bwm2_ready`` to ``u_port2/bwm_ready`` at +0.9 ps,
which the timing ECO took from the first session's -5.8 ps on port 3. The static drop read 1.72%
(VSS; 1.69% on VDD) against 2%, coverage 97.6% of lines and 96.8% of branches, and the control
draw 14 of 20. The five survivors of the draw are those of signoff/pending, the same as in record
45's mutants run, so ``psc_top_128:mutants`` stays open and the derivative is not signed off.
The chain then ran ``make checks-128``, which passed every own check, with the figures above
(56.27% utilization, clock balance -6.4 ps, SLVT 1.67% and 0.57%, channels 8.208 um), and ``make
flat-timing-128``: +45.88 ps setup and +17.91 ps hold in func, +912.35 and +18.51 ps in shift.
runs/signoff.csv takes both runs' rows.

CI
--

A clean clone of commit c650bb5, in an empty build tree of its own and with ``HOME`` empty, ran
``make ci CI_CORES=8`` beside the derivative top's whole run: 34 passed, 0 failed, 2,357 s in all.
The longest steps were the derivative's mutant runs, 2,354 s for the partition with two jobs and
1,871 s for the top with five; ``check-egress-gap-128`` ran the four inputs with 0 idle cycles, and
``check-egress-gap-128-case`` failed as it must, with 12 idle cycles in ``held_alone``. A second
clean clone, of commit 2e39c36, ran ``.ci/run`` with ``HOME`` empty on all 15 cores with nothing
else running: 34 passed, 0 failed, 1,275 s in all, the longest steps the derivative's mutant runs
(1,274 s for the top with ten jobs, 1,180 s for the partition with five). That is over the 20
minutes that CI is given.

Not run
-------

The fix revision was not signed off again, since its layouts and RTL did not change, and its
figures stay those of record 45. Neither routed layout of the round 4 attempts was extracted or
judged by sign-off. The round 4 RTL's ``chains`` input was run on seed 7 alone. The derivative's
hand-off views are not written by ``make views``.
