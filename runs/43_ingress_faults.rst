43: four faults at the ports, round 3 of the fix revision and the derivative laid out again
===========================================================================================

A report of four faults seen at the ports, each with a legal input, was answered by tests that
fail before their mends (Test plan, Fix revision and 128-ONU derivative) and by two RTL patches.
``eco/08-ingress-counts-fix.patch`` mends the ``OVERSIZE`` and ``FRAME_IN`` counts and the held
cells that the cap judges, in the fix revision and the derivative. ``derivative/04-egress-gap-fix.patch``
mends the egress gap in the derivative only. The build tree of commit 2abe40e was made on a new
machine from an empty ``build/``: ``make fix THREADS=6`` (15 minutes from synthesis through the
final revision and rounds 1 to 3), ``make d128-backend THREADS=6``, and then one ``make -k -j 2
signoff-fix signoff-128 THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`` from 19:17, which
renewed runs/signoff.csv for the four configurations. The derivative top's run was started by
hand at 20:42, beside the end of its partition's run, with ``--out build/signoff/psc_top_128_r43``,
and the chain's own top run was stopped when it began. A first start of the same chain at 19:00 without ``--record`` was stopped after 17
minutes, since the changed figures would have failed the record check.

Rounds
------

Round 2, now built under ``build/fix/round2`` from patches 01 to 06 named in ``flow/fix.mk``,
gave the same routed DEF byte for byte as this tree's earlier build of round 2 with release 1.2's
``flow/fix.mk``. Release 1.2's files are not on this machine, so neither round was compared with
the release itself here.

Round 3 first took all four mends. Its sweep found 388 compare points, 320 of them the entries
of the link write queue, whose next state follows the read grant, and the patch copied 3,095
cells and removed 1,200:

.. code-block:: text

   check_fix_area: the patch adds 3095 cells (291.92 um2) and removes 1200 (126.29 um2), +165.63 um2, so the partition goes to 57.11% before repair
   check_fix_area: cells added in every round so far 679, with this patch 3774 of 46935 instances (8.04%, goal 4.00%), none moved
   check_fix_area: FAIL the patch's +165.63 um2 is over the room of 58.61 um2 (57.11% against 56.50%)

An earlier form of the admission mend, which judged the cap from the held-cell count plus the
cell being taken in the same cycle, changed ``admit`` and with it the hold bit of every ONU in
``u_pm_state``: 118 points, 1,037 cells, 56.51% against 56.50%. Counting the held cell a cycle
ahead changes only ``cells_low_power``, and the round with the three ingress mends found 24
points:

.. code-block:: text

   fix_paired: 8 registers of build/fix/round2/psc_port/synth.v are not in build/fix/psc_port/synth.v
   points 24, cells copied 362, ties 0, layout cells removed 90, nets 370
   check_fix_area: the patch adds 362 cells (31.33 um2) and removes 90 (9.05 um2), +22.28 um2, so the partition goes to 56.29% before repair
   check_fix_area: cells added in every round so far 679, with this patch 1041 of 45312 instances (2.30%, goal 4.00%), none moved

The eight registers are ``c_words`` of ``u_ingress_path``, which the mend leaves unread. Their
flops stay in the layout, read only by the scan chain, and a separate run of sign-off's equiv,
rtl, structure and frozen checks on the round's layout passed before the whole run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS psc_port_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS psc_port_128: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The record check is not applicable in a run that writes the figures. Neither top run had ended
when this record was committed, at 22:05. The fix top's run (from 20:26) had passed 26 checks,
the derivative top's (from 20:42) 25, none had failed, and both were in drc, the longest check
at a top, with mutants, levels, goals and record still to come. They have no verdict here, and
runs/signoff.csv keeps the tops' rows of runs 32 and 42.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - fix partition, release 1.2 (run 35)
     - fix partition, round 3
     - derivative partition, run 42
     - derivative partition, run 43
   * - setup at SS, hold at FF
     - +85.7, +19.5 ps
     - +76.0, +19.5 ps
     - +47.4, +18.9 ps
     - +66.2, +19.4 ps
   * - synthesized cells, placed cells
     - 37,902, 45,040
     - 37,628, 45,323
     - 46,574, 56,571
     - 46,578, 57,791
   * - utilization (sign-off placement)
     - 56.17%
     - 56.30%
     - 56.22%
     - 56.79%
   * - power at the workload (TT), IR drop
     - 27.63 mW, 0.33%
     - 27.63 mW, 0.33%
     - 28.12 mW, 0.45%
     - 28.23 mW, 0.34%
   * - coverage, lines and branches
     - 97.4%, 96.9%
     - 97.4%, 96.9%
     - 95.3%, 95.1%
     - 97.5%, 96.6%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 25 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - bench, twelve runs
     - 36.0 s
     - 43 s
     - 58 s
     - 60 s
   * - ECO change goal
     - 1.51%
     - 2.32%
     -
     -

The bench times are those of the whole runs, on a machine that the other runs and a helper's
compile kept at a load of 8 to 10 of its 15 cores; sign-off notes the time over 40 s and does
not fail it.

The derivative's own checks (``make checks-128``) failed on two of their items:

.. code-block:: text

   check_utilization: FAIL utilization 56.79% is not 56%
   check_clock_balance: FAIL partitions off the top's mean clock arrival: u_port2 +21.9 ps, u_port3 +25.4 ps

The new layout has 1,220 more placed cells than run 42's and its cells and taps 118 um2 more
area, in the frozen outline, and the top, laid out again on the new partition's views, clocks
ports 2 and 3 about 10 ps later at their pins than ports 0 and 1. SLVT rose to 3.95% of the
partition's cells (0.81% in run 42), under the 32% cap. Neither cause was traced further in
this run, and both checks are listed in signoff/pending.

Not checked
-----------

The egress mend was not run on a netlist outside sign-off's gatesim, and the variants
``+backlog=held`` and ``+backlog=chains`` fail on the derivative (Test plan, Weaknesses). The
derivative's J1 and K1 sequences and its per-ONU loops are as in run 42. CI was not run on this
machine before the landing's own CI.
