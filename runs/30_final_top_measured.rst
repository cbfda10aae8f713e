30: the final top's power and drop measured, and the frozen partition's record renewed
======================================================================================

Run 29's build tree was brought to commit 9be7458 by ``git pull``, which changed documents,
runs/signoff.csv and signoff/pending and rebuilt no stage, so the layouts are those of run 29.
Two whole sign-off runs were started side by side with ``-j 6 --record`` at the lowest
priority: the frozen partition, whose rows in runs/signoff.csv were still those of run 25, and
the final top, whose power and ir checks had stopped in run 29 on a missing partition report.
The final partition's report of run 29 (SIGNOFF OPEN on its tool rows alone) was left in place
for the top's levels and power checks to read. A run of the final partition's frozen check
alone (``--only frozen`` into a folder of its own) first confirmed that the command still stops
on the unchanged layout:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself

Results
-------

.. code-block:: text

   SIGNOFF PASS psc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN psc_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   total    123 mW on the run test=workload,seed=1, mode func, corner TT
   drop/VDD 1.392 % (at most 2), 9.74 mV at u_port0 (98.712, 55.437)
   drop/VSS 1.3236 % (at most 2), 9.27 mV at u_port3 (702.648, 55.053)
   levels   build/signoff/psc_port_eco/report.json says OPEN

The final top now passes every check but levels, which follows the final partition's tool rows.
Its power is 3.2 mW above the frozen top's, of which the four partitions give 2.9 mW (0.72 mW
each at the shorter period). The final partition's own drop is not in run 29's log (run 31 gives
0.33%), so the final revision's share of the 3% drop budget on VDD follows there.

.. list-table::
   :header-rows: 1

   * - figure
     - run 29, frozen top
     - run 29, final top
     - run 30, final top
   * - power of the block at the workload (TT)
     - 119.8 mW
     - not measured
     - 123.0 mW
   * - static drop, VDD and VSS
     - 1.36% and 1.29%
     - not measured
     - 1.39% and 1.32%
   * - setup and hold slack
     - +90.1 ps, +20.0 ps
     - +68.2 ps, +20.0 ps
     - +68.2 ps, +20.0 ps
   * - lines and branches covered
     - 97.3% and 96.5%
     - 97.1% and 96.1%
     - 97.1% and 96.1%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

The frozen partition's run gave run 29's figures again (setup +151.8 ps, hold +19.5 ps,
26.90 mW, drop 0.32% and 0.31%, mutants 27 of 30 and 17 of 20), and its 17 rows replace run
25's in runs/signoff.csv, beside the final top's 19.

CI
--

A clean checkout's ``make ci`` took 20 min 10 s on 15 cores with these two runs at the lowest
priority beside it, the top's sign-off run of the lock, design, bench, coverage and mutant
checks being the longest step (1,209 s, of which the mutants took 801 s after the bench and
coverage). With each level's mutant check in a run of its own, started with the other steps,
and ten jobs for the top's, the same checkout took 16 min 58 s (commit b21f7cf):

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - the top's mutants
     - 1,209 s with its bench and coverage
     - 1,017 s alone
   * - the partition's mutants
     - 937 s with its bench and coverage
     - 930 s alone
   * - the bench and coverage of the top and the partition
     - in the runs above
     - 565 s and 559 s
   * - all steps
     - 1,210 s
     - 1,017 s

What was not done
-----------------

The final partition was not run again, since its tool rows stand as before; its rows in
runs/signoff.csv are run 29's. No ``--release`` run was made in this tree.
