29: both revisions rebuilt on the mended RTL and judged from one clean checkout
================================================================================

A clean checkout of commit 2302996 was built with ``make signoff THREADS=6`` into an empty
build tree: synthesis to GDS of both levels in about five minutes, the timing ECO, the hand-off
views and the four whole sign-off runs with ``-j 6``, the two revisions side by side. The first
attempt asked for ``SIGNOFF_ARGS="--release --record"``, which sign-off refuses ("CI and releases
compare figures with the record; write it in a run of your own"), so the runs were started again
with ``--record`` alone after the checkout was brought to commit fb89520 by ``git pull``, which
changed signoff/pending, the own checks and documents and rebuilt no stage. The layouts are
byte for byte those of the tree in which the partition's power was measured for the top's
configurations (26.900 and 27.622 mW).

The partition
-------------

.. code-block:: text

   SIGNOFF PASS psc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=37551 die_area_um2=18770 ... power_mw=26.9 period_ns=1.2987
            setup_slack_ns=0.15178 hold_slack_ns=0.01949

The rebuilt partition meets 1.25 ns with +81.6 ps in the flow's timer, above the ECO's 50 ps
aim, so the ECO swapped no cell (``after threshold swaps: 0 cells swapped``), and the final
revision's routed DEF and netlist equal the frozen ones. Sign-off's frozen check does not
compare a layout with itself, and the ECO-change goal takes its figures from that check:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 15 s
           error run: frozen.start is the final layout itself
   ERROR goals        2 of 3 items passed, 0 s
           error eco_change_pct: this run measured no figure cells_added; ...
   SIGNOFF FAIL psc_port_eco (not signed off): 27 passed; failed: goals; open: frozen

Both stand in signoff/pending as tool rows, with ``make check-eco-unchanged`` standing in. Every other check of the
final partition passed: slack at 1.25 ns, mutants, coverage, gate-level runs, DRC, LVS and IR.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (freeze)
     - run 29, frozen
     - run 29, final
   * - synthesized cells
     - 37,505
     - 37,551
     - 37,551 (no cell swapped)
   * - placed cells
     - 44,283
     - 44,494
     - 44,494
   * - setup slack (SS)
     - +54.8 ps at 1.2987 ns
     - +151.8 ps at 1.2987 ns
     - +103.1 ps at 1.25 ns
   * - hold slack (FF)
     - +17.8 ps
     - +19.5 ps
     - +19.5 ps
   * - power at the workload (TT)
     - 27.34 mW
     - 26.90 mW
     - 27.62 mW
   * - static drop, VDD
     - 0.32%
     - 0.32%
     - passed (the log gives no figure)
   * - lines and branches covered
     - 96.8% and 95.9%
     - 97.0% and 96.2%
     - 97.0% and 96.2%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The partition's setup slack rose from +54.8 to +151.8 ps on a different placement of the
same outline (its SLVT share is 2.0% against 0.2% at freeze, from the placement's repair). The
bench's twelve runs took 40.0 s together in the partition's run, under the load of four
sign-off runs, against the 40 s that sign-off asks for.

The top
-------

The frozen top passed every check; the final top failed power and ir on a missing partition
report (see What was not done) and left levels open:

.. code-block:: text

   SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL psc_top_eco (not signed off): 27 passed; failed: power, ir; open: levels
   ERROR power        0 of 1 items passed, 1331 s
           error run: macro.report: there is no file build/signoff/psc_port_eco/report.json

The top's ECO swapped 9 cells and sign-off's frozen check found 0 added, 0 moved and 9
resized. Hold is the thinnest margin at both periods, at a south-edge input of the top:

.. code-block:: text

   hold/func/FF 0.019986 ns (at least 0), dba3_grant[31] to u_port3/dba_grant[31]

The path is the top's port buffer and the partition's input arc from its fast view, since the
top adds no register there. The flow pads these inputs to 12 ps at the fast corner after every
other path is repaired to 20 ps, because their setup budget is small; on this layout the path
reads +20.0 ps, above that floor, against +4.2 ps in run 27. What limits the margin is
therefore the padding that the setup side of these inputs allows, and no cell of the partition.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 / 27
     - run 29, frozen
     - run 29, final
   * - setup slack (SS)
     - +35.5 ps / +27.0 ps
     - +90.1 ps
     - +68.2 ps
   * - hold slack (FF)
     - +9.8 ps / +4.2 ps
     - +20.0 ps
     - +20.0 ps
   * - power of the block at the workload (TT)
     - 121.7 / 125.1 mW
     - 119.8 mW
     - not measured
   * - static drop, VDD and VSS
     - 1.37% and 1.30% / 1.41% and 1.34%
     - 1.36% and 1.29%
     - not measured
   * - lines and branches covered
     - 97.1% and 96.2%
     - 97.3% and 96.5%
     - 97.1% and 96.1%
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - synthesized cells, placed cells
     - 9,263, 20,829
     - 9,287, 21,082
     - 9,287, 21,082 (9 resized)

The own checks and flat timing of both revisions passed on the same tree (``make checks``,
``make checks-eco``, ``make flat-timing``, ``make flat-timing-eco``): SLVT 2.04% and 1.06%,
utilization 55.90%, channels 8.208 um, clock balance -10.1 ps at worst, scan shift through
every chain of both levels, the four-state reset, the unchanged final partition, and flat
timing +82.6 ps setup and +18.8 ps hold at 1.2987 ns, +60.7 ps and +18.8 ps at 1.25 ns, with
shift at +1008.1 ps and +18.8 ps. The hand-off views of both revisions were written by ``make
views`` in the same tree (48 files).


What was not done
-----------------

The final partition was judged again by hand with the goal's pending row in place, and ended
on its tool rows alone:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 13 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN psc_port_eco (not signed off): 27 passed; open: frozen, goals

A run empties its folder first, and the final top's run, which was under way, reads the
partition's report for the partition's power: its power and ir checks stopped with
"macro.report: there is no file build/signoff/psc_port_eco/report.json", so the final top has
no power or drop figure on this layout. The next ``make signoff-eco`` runs the two in order. The
first runs' rows of the partitions in runs/signoff.csv were lost by a ``git checkout`` of the
file in the build tree; runs/signoff.csv holds the rows of the final partition's second run and
of both tops, and the frozen partition's rows of run 25. No ``--release`` run was made, since
the tool rows stay open.
