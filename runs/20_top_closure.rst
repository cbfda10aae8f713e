20: top closed on the routed partition
======================================

The top was taken from its RTL through the clock tree, global and detailed routing, the final
checks and the GDS merge, with each partition instance seen through the routed partition's
abstract and its timing view of each corner, written one corner a session. The partition RTL
changed twice during the run, so the figures below are of three partition revisions, the last
with 43,697 cells and +78.3 ps of setup in its own final stage. Sign-off ran its slack,
electrical, clocks, placement, macros, grid, routing and antenna checks on the routed DEF of the
second revision, before run 22 changed the grid:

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

A whole sign-off of the layout with run 22's 5 um grid (``make signoff``) passed the same
checks, power, IR drop and lvs with +48.9 ps of setup, +18.2 ps of hold, 43.0 ps of clock skew,
25.0 ps of clock-pin slew at TT and 15.9 ps of port skew, and failed drc on M9's width (run 22).

The same flow first failed where run 10 did, at the start of detailed routing. At global routing
the repair of slew and load buffered 4,630 nets that run into or over the partitions, 6,618
buffers for sharper edges against crosstalk that neither the specification nor sign-off asks for.
Setup went from -45.7 ps before the repair to -71.3 ps after it, on a statistics path strung
with 16 such buffers, and the worst clock-pin slew rose to 71.6 ps, on a register of the xoff
merge. That buffering is now turned off in the router's own settings (``tools/top_layout.tcl``),
and the repair at global routing adds a handful of buffers. The clock-gate enables of run 10 then
close with room (the tightest, the xoff merge's word gate, at +69.9 ps routed, and the demux
stages' gates of run 10 at more), and the clock-pin slew
at the slow corner stays under the project's 60 ps at every pin of the tree (48.7 ps at worst),
with the tree of run 09 unchanged: BUFx8 and larger on M5 estimates, 20 sinks a leaf buffer.

Each clock gate is also moved to the middle of its registers before the tree is built, so that
its subtree stays short. On this placement the gates already stood near their registers, and a
run without the move closed as well (+52.1 ps against +48.1 ps at global routing), so the move
is not what closed the gate enables. It stays, since it bounds a gate's subtree wherever the
placer leaves it.

The map builder's ready inputs (run 09) were bound by the top's share of the south edge, 5% of
the period (Port budgets). Hold repair had put a buffer between the port buffer and the pin of
``bwm3_ready`` that cost 31.8 ps of setup at SS, while hold there was met by 16 ps without it.
Hold repair now leaves the nets from the south-edge inputs to the partitions' pins alone, and
they are still timed for hold. The partition's registers see the clock within 4 ps of the top's
mean at SS and 1 ps at FF, inside the 20 ps that the budget allows, so the split stands.

``dba3_valid`` met its gate straight from the pin, which sign-off's electrical check failed
(``port_buffers``); the placement's port buffering had passed over it, over ``scan_en`` and over
``ploam_out_ready``. The clock tree stage now puts a buffer at every input that has none.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at global routing, after repair (ps)
     - -71.3
     - +48.1
   * - setup WNS, routed, SS (ps)
     - not routed
     - +48.8 (flow), +48.9 (sign-off)
   * - hold WNS, routed, FF (ps)
     - not routed
     - +20.1 (flow), +18.2 (sign-off)
   * - worst clock-pin slew at SS, flow (ps)
     - 71.6 at global routing
     - 48.7
   * - clock-pin slew at TT, clock skew, port skew (ps)
     - not routed
     - 25.0, 43.0, 15.9 (sign-off)
   * - buffers added at global routing for slew and load
     - 6,618
     - 4
   * - top cells, taps and fillers aside
     - not routed
     - 20,234

The before column is the committed flow on the first partition revision of the day, the after
column the flow with these fixes and run 22's grid on the current RTL. The last tree was built
with 2 threads, after ``make flat-timing`` with ``THREADS=2`` had rebuilt both levels; a rebuild
with 4 threads gave the same cells and figures.

Hold repair still adds about 6,000 buffers, mostly on scan inputs between registers on different
branches of the tree, with the 20 ps margin kept for flat timing. That is a quarter of the top's
cells, under the limit of 24,000. The final layout, with M9 narrowed to 2 um (run 22), routed
with the same figures (+48.8 ps, +20.1 ps, 0 violations); sign-off's timing and layout checks
were not run again on it. The levels check stays open until the partition's whole sign-off passes.
