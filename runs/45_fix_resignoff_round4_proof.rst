45: the fix revision signed off again after round 3, and a round 4 attempt with a proved patch
=============================================================================================

The runs below took two sessions on the machine of run 43. The first worked in the build tree of
commit 3e8326e, the second from commit 45903f3 on, both with ``THREADS=6``.

The fix top's first run
-----------------------

``make fix THREADS=6`` built round 3 again, and its routed DEFs of both levels equalled run 43's
byte for byte. ``make signoff-fix-top THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`` then
judged the fix top from 08:27 to 09:56, the drc check 5,355 s of it:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail psc_port: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... power_mw=122.99 period_ns=1.25 setup_slack_ns=0.068222 hold_slack_ns=0.019026 ...
   SIGNOFF FAIL psc_top_fix (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The partition's GDS of the rebuild differed from the one that run 43 judged, although its DEF
was equal. The GDS writer put the time of writing into the library and cell headers. The GDS is
now written without it (``flow/gds.py``, ``flow/gds_top.py``). Written twice from the same DEF,
the fix partition's GDS was equal byte for byte. ``make fix`` then wrote new GDS of both levels
from the same DEFs.

The fix revision signed off again
---------------------------------

``make signoff-fix-port THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`` judged round 3's
partition with the new GDS. It ended at 16:51:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 237 s
           note: placement: frozen.except allows 223 changes
   PASS  equiv        6 of 6 items passed, 1766 s
   PASS  bench        15 of 15 items passed, 2814 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 3532 s
   PASS  mutants      2 of 2 items passed, 4302 s
   figures: ... power_mw=27.632 period_ns=1.25 setup_slack_ns=0.075963 hold_slack_ns=0.01949 ...
   SIGNOFF PASS psc_port_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal run 43's: 1,052 cells added and 223 removed, none moved (2.32%), coverage
97.4% of lines and 96.9% of branches, mutants 90% and 80% of the control draw.

``make checks-fix checks-fix-case flat-timing-fix THREADS=6`` on the same tree passed every own
check with run 43's figures: SLVT 2.07% and 1.06%, utilization 56.30%, channels 8.208 um, clock
balance -9.0 ps at worst, scan shift through the 8 and 9 chains, and flat timing +46.28 ps setup
and +18.78 ps hold in func, +1008.07 and +18.79 ps in shift. The bad cases failed as they must.

``make signoff-fix-top THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`` then judged the fix
top on the same tree, from 17:15 to 19:10, with the derivative's mutant runs beside it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2222 s
   PASS  mutants      2 of 2 items passed, 6787 s
   PASS  drc          3 of 3 items passed, 6910 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=122.99 period_ns=1.25 setup_slack_ns=0.068222 hold_slack_ns=0.019026 ...
   SIGNOFF PASS psc_top_fix: 30 passed; not applicable: antenna, rebuilt, faults, record

The make target still failed, on the own check of the partition's power at the top:

.. code-block:: text

   check_macro_power: psc_port typed 27.626 mW in signoff/psc_top_fix.toml, measured 27.632 mW in build/signoff/psc_port_fix/report.json (PASS)
   check_macro_power: FAIL, off by -0.006 mW (at most 0.005 mW); set macro_mw.psc_port = 27.63

The partition's run of this record read 27.632 mW where run 43's had read 27.626 mW, on routed
DEFs equal byte for byte; why it moved was not traced. The top's whole run had counted each
partition at 27.626 mW. The configuration now types 27.632 mW, and the check passes. ``signoff run signoff/psc_top_fix.toml
--only power,ir -j 8`` with it then gave the block's power:

.. code-block:: text

   PASS  power        4 of 4 items passed, 548 s
   PASS  ir           2 of 2 items passed, 1256 s
   figures: power_mw=123.02

The drop stayed at 1.39% (9.75 mV). runs/signoff.csv keeps the whole run's 122.99 mW.

The round 4 attempt, third and fourth layout
--------------------------------------------

Run 44's patch had passed the generator's simulations and failed sign-off's equivalence check.
``flow/fix_prove.py`` now proves a patched layout netlist against the new synthesis at every
compare point that the patch reaches, one Z3 miter per point. On run 44's patch, applied to round
3's netlist by ``flow/fix_netlist.tcl``, it found 357 of the 407 points different, and the
equivalence check of that netlist against round 4's RTL ended NOT-EQUIVALENT. The same netlist
with round 3's own patch, against round 3's RTL, was EQUIVALENT, which checks the netlist script.

``flow/fix_rewire.py`` now makes a patch, proves it, takes the solver's counterexamples as
further states, and makes it again, up to eight times:

.. code-block:: text

   fix_rewire: proof 1: 407 points reached, 357 differ, 0 undecided
   fix_rewire: proof 2: 407 points reached, 6 differ, 0 undecided
   fix_rewire: proof 3: 407 points reached, 0 differ, 0 undecided
   fix_rewire: points 364, layout nets driven anew 71, points with whole cones 0, cells copied 355, inverters 60, ties 0, layout cells removed 140, pins rewired 214
   fix_prove: 407 points proved equal, 0 differ, 0 undecided
   Verdict: EQUIVALENT (exit 0)
   check_fix_area: the patch adds 415 cells (42.75 um2) and removes 140 (17.20 um2), +25.54 um2, so the partition goes to 56.44% before repair
   check_fix_area: cells added in every round so far 1052, with this patch 1467 of 45598 instances (3.22%, goal 4.00%), none moved

``make check-fix-prove-case`` ran both bad cases and saw both fail: ``fix_prove.py`` on round 3's
netlist without the patch ("0 points proved equal, 364 differ", FAIL), and the generator held to
one proof ("no patch was proved in 1 rounds").

The third layout (``make fix-round4-attempt``, first session) placed the patch 288.36 ps short of
setup (TNS -46.2 ns over 444 endpoints). The worst path runs from ``u_ingress_path.ing_cell`` through
the link write logic and the new arbitration (an inverter driving 35 loads at a 229 ps slew) into
``u_hold_queue.link_queue``. Repair inserted 181 buffers and rebuilt 63 cones, and 618 cells were
added in all. 1,156 nets routed with 0 router violations, and the flow's timer read +31.50 ps setup
and +20.01 ps hold. The utilization check read 56.55%, and 13 old cells had moved by one site,
all within 5 um of each other near the link logic.

The moves came from the repair. Between its two legalizations ``flow/fix.tcl`` had set the old cells
back to PLACED, and setup repair moves cells along late paths. A copy of the script that kept them
LOCKED through the repair moved none. Run the same way, rounds 1 and 3 gave routed DEFs different
from their signed-off ones, and round 2 an equal one. So only a round with a generator of its own
keeps the lock (``LOCK_THROUGH_REPAIR``). ``make fix`` with that script ran rounds 1 to 3 again,
and their routed DEFs equalled the signed-off ones byte for byte.

Copies of the script that stopped after repair tried the repair's area settings on the same patch,
each with the lock, read by the utilization check on the repaired DEF:

.. list-table::
   :header-rows: 1

   * - setting
     - utilization
     - setup in the flow's timer
   * - setup aim 20 ps instead of 50
     - 56.56%
     - +31.0 ps
   * - ``-skip_remap``
     - 56.53%
     - -14.6 ps
   * - ``set_opt_config -area_per_period 1``
     - 56.58%
     - +31.0 ps
   * - ``-skip_last_gasp``
     - 56.57%
     - +31.0 ps
   * - ``-recover_power 100`` after the repair
     - 56.57%
     - +31.0 ps
   * - the same with a setup aim of 20 ps
     - 56.53%
     - +31.0 ps
   * - ``-max_utilization 56.45``
     - stopped at once (RSZ-0025: the cells fill 56.5% before repair)
     -

None reached 56.5%. Except with ``-skip_remap``, which left the new paths short, the worst end
after each was an old path in ``u_ploam_tx``, so the new paths were repaired, and the 160 to 232
buffers that the settings inserted are the cost of the new arbitration's fanout and depth.

The fourth layout ran ``make fix-round4-attempt THREADS=6`` in a worktree of commit 45903f3 over a
copy of the build tree. Its patch was equal to the third's byte for byte, both proofs passed, and
the layout added 656 cells, routed with 0 router violations, and read +33.51 ps setup and
+20.01 ps hold. No old cell moved. The utilization check read 56.57%. Sign-off on that layout,
from a probe configuration outside the repository with its RTL, synthesis and the four rounds'
removed cells, with ``--only structure,equiv,frozen,slack,electrical``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 83 s
   PASS  frozen       7 of 7 items passed, 192 s
           note: placement: frozen.except allows 363 changes
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 575 s
   PASS  slack        36 of 36 items passed, 576 s
   figures: period_ns=1.25 setup_slack_ns=0.058623 hold_slack_ns=0.019489
   SIGNOFF PARTIAL psc_port_fix_round4_probe (not signed off): 5 passed; not run: lock, design, ...

That makes three ECOs of the egress gap: by whole cones (run 43), by nets driven anew on simulated
states (run 44), and by nets driven anew with a proof (this run). The third is correct and routes,
and misses the utilization band by 0.07%, about 12 um2. The gap stays pending in the fix revision,
with 56.57% as the attempt's figure.

The derivative's mutants
------------------------

Run 44 left the derivative top's draw at 23 of 30, with most survivors in ports 0 to 2, whose
chain queues no run filled. ``derivative/15-bench-wakes-all-ports.patch`` runs the longest run of
wakes once more in the ``wake`` run, on ports 0 to 2 together, after port 3's own, which is
unchanged. ``signoff run signoff/psc_top_128.toml --only bench,coverage,mutants -j 6`` and the
same for ``psc_port_128`` with ``-j 4`` ran beside the fix top's whole run, on the derivative's
layouts of run 43:

.. code-block:: text

   psc_top_128:  PASS bench (16 of 16), PASS coverage (97.6% lines, 96.8% branches)
                 OPEN mutants: fail all: 83.333 % (at least 85), 25 of 30 caught; control 14 of 20
   psc_port_128: PASS bench, PASS coverage (97.5%, 96.6%), PASS mutants: 26 of 30, control 16 of 20

The five survivors of the top's draw: ``u_stats_pipe.bytes_selected[4]`` stuck at 0, RESPOND
written as WAIT after a refused launch in ``u_apb_slave``, ``sel_second == index`` inverted in
``u_port2.u_grant_filter``, ``last_f_onu`` reset to 1 in ``u_port1.u_release_sched``, and
``room3 != 0`` stuck at 1 in ``u_port2.u_stats_tx``. No run reaches or separates them. Each needs
a directed sequence of its own, which this run did not write. The ``wake`` run took 6.6 s instead
of 4.1, and the twelve runs 82 and 83 s in all on the loaded machine (run 43: 60 s). The row stays
pending at 25 of 30. The derivative top's whole run was not repeated.

Sign-off's tool rows
--------------------

``signoff run signoff/psc_port_eco.toml --only frozen`` ran again with signoff 1.6d and stopped
as before: "frozen.start is the final layout itself". The three tool rows stay.
