27: the final revision's top judged again with the sharper expire_all
=====================================================================

Run 26 left the top's mutants at 1.25 ns at 25 of 30. Mutant 10 inverts the grant filter's
in-flight flag of the second of two chosen wake-up grants, so that, while the pair waits for
room, a request of any other ONU is taken as already in flight and dropped. At 1.2987 ns only
the workload run placed a request in that state, and at 1.25 ns no run did. The expire_all run
now holds ``bwm0_ready`` low over the tick at which every ONU expires, so that the chosen pair
waits while the tick's other expiries ask for their grants (commit cbfb157, which changes only
the testbench). The mutant then fails that run, and the item left signoff/pending.

The top's final revision was judged again by a whole ``signoff run
signoff/psc_top_eco.toml --record`` with ``-j 8`` on the layouts of run 26, and the top's
function checks at 1.2987 ns by ``signoff run signoff/psc_top.toml --only
bench,coverage,mutants,gatesim``. The final revision's top now catches 26 of 30 and 16 of 20,
with the same setup (+27.0 ps), hold (+4.2 ps), power (125.1 mW) and IR drop (1.41%) as run 26:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2433 s
   SIGNOFF PASS psc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: power_mw=125.09 period_ns=1.25 setup_slack_ns=0.027024 hold_slack_ns=0.0041

At 1.2987 ns the bench, coverage (97.1% and 96.2%), gate-level runs and mutants (26 of 30 and 16
of 20) pass with the new bench too. The partition's configurations were not run again on this
commit. Their bench is the same top-level bench, whose twelve runs passed at both periods here.
