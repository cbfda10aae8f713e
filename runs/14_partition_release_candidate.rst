14: whole sign-off of the partition at RTL freeze
=================================================

``make signoff`` was run from a clean checkout of commit 35ec1fb, with the egress rate fix
(three drain readers), the timer fix for armings still waiting at a tick, and the top's
back end of runs 20 to 22. The partition was rebuilt from its RTL in 2 minutes and judged by a
whole ``signoff run signoff/psc_port.toml --record`` in 40 minutes with ``-j 6``.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, lvs, equiv, parasitics, electrical,
         slack, corners, rtl, crossings, routing, exceptions, constrained, clocks, sdc,
         macros, bench, coverage, drc, gatesim, power, ir
   OPEN  mutants      1 of 2 items passed, 2376 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=37304 die_area_um2=18728 core_area_um2=17494 cell_area_um2=5827.6
            power_mw=27.221 period_ns=1.2987 setup_slack_ns=0.080922 hold_slack_ns=0.019409
   SIGNOFF OPEN psc_port (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - synthesized cells
     - 33,720
     - 37,304
   * - setup WNS, func, SS (ps)
     - +137.3
     - +80.9
   * - hold WNS, FF (ps)
     - +20.0
     - +19.4
   * - port skew, SS (ps)
     - 19.0
     - 14.9
   * - clock-pin slew at TT (ps)
     - 23.1
     - 23.5
   * - power, workload run at TT (mW)
     - 26.8
     - 27.2
   * - static IR drop, VDD and VSS
     - 0.32%, 0.32%
     - 0.32%, 0.29%
   * - coverage, lines and branches
     - 96.6%, 94.5%
     - 96.8%, 95.5%
   * - mutants, all and control
     - 20 of 30, 15 of 20
     - 22 of 30, 14 of 20
   * - utilization (``make check-utilization``)
     - 54.99%
     - 55.76%

The worst setup path runs from ``bwm_ready`` into the grant filter's count, inside the port
budget. The 3,600 more cells are the egress's two extra drain readers and the timer's per-ONU
interval flags, and the die grew from 188.8 x 95.0 um to 192.7 x 97.2 um at 56% utilization.

Mutants still miss the bar of 26 in 30. The eight survivors over all modules are three lost or
inverted resets (``stats_tx``'s stage, the free-list clock gate's enable in ``hold_queue``,
``ingress_path``'s held flag), bit 12 of the tick counter, which no short run reaches, a stuck
``hit_hs`` in one ONU's holding flag, an inverted ``timed`` bit in one ONU's direct expiry, and
two address bits of the operation queue's write. In control logic, the own-interval flags of
two ONUs, a drain reader's wait at a frame end, which no run reaches, and a second ``hit_hs``
survive. Each needs a sharper test, and the item stays listed in signoff/pending.
