12: partition routed on the RTL of the timing fixes
===================================================

The partition RTL with ``ONUS`` at 96 and the pipelining of run 11 (commit 1a86a9b) was taken
through the whole back end (``make backend-port``) and sign-off's layout, timing and deck checks
were run on the routed DEF and GDS with
``signoff run signoff/psc_port.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna,drc,lvs``.

.. code-block:: text

   cells 38874 (RVT 37972, LVT 831, SLVT 71, 0.2%), cell area 5154.0 um2, macro area 3882.4 um2
   clock slew 50.1 ps at clkbuf_0__05612_/A, worst of 5687 tree pins (flow, slow corner)
   slew violations 0, capacitance violations 0
   PASS  slack        36 of 36 items passed, 271 s
   PASS  clocks       10 of 10 items passed, 566 s
   PASS  drc          3 of 3 items passed, 665 s
   PASS  lvs          7 of 7 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   figures: die_area_um2=17696 core_area_um2=16499 cell_area_um2=5154 period_ns=1.2987 setup_slack_ns=0.10404 hold_slack_ns=0.019307

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 12
   * - setup WNS, func, SS (ps)
     - +47.6
     - +104.0
   * - hold WNS, FF (ps)
     - +19.5
     - +19.3
   * - clock skew (ps)
     - 40.8
     - 38.5
   * - port skew (ps)
     - 22.3
     - 20.6
   * - clock-pin slew at TT (ps)
     - 23.6
     - 24.6
   * - utilization, cells and macros over the core
     - 55%
     - 55.0%

Placement, macros, grid, routing and electrical passed too. The setup gain is the RTL's: the
timer compare stage and the egress word choice took the paths that bound run 07. Utilization
stays 1 point under the specification's 56%, because the floorplan sizes the core for the
15% growth that the tree and repair gave at 37,000 cells, and the smaller RTL grows less.

Not run here: equivalence of the routed netlist, power and IR drop, and the function checks.
