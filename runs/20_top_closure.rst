20: top closed on the routed partition
======================================

The top was rebuilt from its RTL with the routed partition of the current RTL (39,806 cells,
+64.0 ps of setup and +20.5 ps of hold in its own final stage) and taken through the clock tree,
global and detailed routing, the final checks and the GDS merge. Sign-off then ran its slack,
electrical, clocks, placement, macros, grid, routing and antenna checks on the routed DEF:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  slack        42 of 42 items passed, 282 s
   PASS  grid         7 of 7 items passed, 411 s
   PASS  clocks       16 of 16 items passed, 441 s
   PASS  routing      6 of 6 items passed, 648 s
   PASS  macros       15 of 15 items passed, 653 s
   N/A   antenna      the kit has no antenna rules
   figures: die_area_um2=1.1672e+05 core_area_um2=1.1275e+05 cell_area_um2=2447.2 wire_length_um=2.9938e+05 period_ns=1.2987 setup_slack_ns=0.029943 hold_slack_ns=0.018539

The same flow first failed at the start of detailed routing, as run 10 did. At global routing the
repair of slew and load added 6,618 buffers to nets that run into or over the partitions, sharper
edges against crosstalk that neither the specification nor sign-off asks for, and setup went from
-45.7 ps before repair to -71.3 ps after it, on a statistics path strung with 20 such buffers.
Hold repair then added 4,331 buffers. That buffering is now turned off in the router's own
settings (``tools/top_layout.tcl``), and the repair at global routing adds a handful of buffers.

Each clock gate is now moved to the middle of the registers that it drives before the tree is
built. A demux stage's gate above ``u_port3`` had been placed by its enable logic at the strip's
centre, 150 um from its registers, and was clocked 160 ps ahead of them (run 10). The gate
enables now close with room at every stage: the worst, the pin register's gate, has +29.4 ps
after routing.

The map builder's ready inputs (run 09) were bound by the top's share of the south edge, 5% of
the period (Port budgets). Hold repair had put a buffer between the port buffer and the
partition pin of ``bwm3_ready``, which took 31.8 ps of setup at SS while hold there was met by
16 ps without it. Hold repair now leaves the nets from the south-edge inputs to the partitions'
pins alone, and these paths are still timed for hold (+23 ps at FF at the tightest,
``dba_grant``). The partition's registers see the clock within 4 ps of the top's mean at SS and
within 1 ps at FF, inside the 20 ps that the budget allows, so the split of the budget stands.

``dba3_valid`` met its gate straight from the pin, which sign-off's electrical check failed
(``port_buffers``): the placement's port buffering had passed over it, and over ``scan_en`` and
``ploam_out_ready``. The clock tree stage now puts a buffer at every input that has no buffer
alone on its pin.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at global routing, after repair (ps)
     - -71.3
     - +15.6
   * - setup WNS, routed, SS (ps)
     - not routed
     - +27.7 (flow), +29.9 (sign-off)
   * - hold WNS, routed, FF (ps)
     - not routed
     - +20.3 (flow), +18.5 (sign-off)
   * - worst clock-pin slew, slow corner (ps)
     - 71.6 at global routing
     - 46.2 (flow); 29.0 at TT (sign-off)
   * - clock skew, port skew (ps)
     - not routed
     - 46.4, 18.6
   * - buffers added at global routing, slew and load
     - 6,618
     - 4
   * - top cells, taps and fillers aside
     - 26,881 (run 09)
     - 19,495

The before column is this flow on the first partition of the day, the after column the same
flow with the fixes on the partition's current revision, whose die is 12 um narrower. The
project's 60 ps limit on the clock-pin slew at the slow corner (run 09's miss of 67.9 ps) is met
by the flow's own measure at every pin of the tree, 46.2 ps at worst.

Hold repair still adds about 5,300 buffers, mostly on scan inputs between registers that sit on
different branches of the tree, with the 20 ps margin kept for flat timing. That is a quarter of
the top's cells; the limit of 24,000 is not reached. Not checked here: power, IR drop, drc and
lvs (runs 22 and 23) and the levels check, which needs a whole run of the partition on its GDS.
