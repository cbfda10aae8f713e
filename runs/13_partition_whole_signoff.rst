13: first whole sign-off run of the partition
=============================================

The partition on the RTL of commit a2db420 (every testbench run passing) was built with
``make backend-port`` and judged by a whole ``signoff run signoff/psc_port.toml``, every check
and both modes. It took 45 minutes with ``-j 4``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for psc_port: run once with --record, and commit it
   figures: synth_cells=33720 die_area_um2=17942 core_area_um2=16735 cell_area_um2=5277.3
            power_mw=26.849 period_ns=1.2987 setup_slack_ns=0.1373 hold_slack_ns=0.020008
   SIGNOFF FAIL psc_port (not signed off): 26 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup WNS, func, SS (ps)
     - +104.0
     - +137.3
   * - hold WNS, FF (ps)
     - +19.3
     - +20.0
   * - port skew, SS (ps)
     - 20.6
     - 19.0
   * - clock-pin slew at TT (ps)
     - 24.6
     - 23.1
   * - power, workload run at TT (mW)
     - not run
     - 26.8
   * - static IR drop, VDD and VSS
     - not run
     - 0.32% (limit 1%)
   * - coverage, lines and branches
     - not run
     - 96.6%, 94.5%
   * - mutants, all and control
     - not run
     - 20 of 30, 15 of 20
   * - utilization, cells, taps and macros over the core
     - 55.0%
     - 54.99%

Mutants fail the bar of 26 in 30: ten survive, among them a lost reset in ``stats_tx``, a
stuck ``hit_hs`` in the holding flag of one ONU, a stuck ``mode1`` bit and an inverted
``timed`` bit in the timer's direct expiry. Each needs a sharper test. The drop is read with
the partition's M6 pins as ideal sources, which the top feeds from its mesh.

Utilization misses 56% by one point (own check ``make check-utilization``: 54.99%, allowed
55.5 to 56.5). The floorplan allowed 15% growth from synthesis with scan to the routed cells,
and this RTL grew 12.6% (4,679.7 to 5,277.3 um2). With 12% allowed, the next build gave
55.86% and +64.0 ps of setup in the flow's own report.
