23: the top at freeze, whole sign-off and the M9 width
=====================================================

The top was built by ``make signoff`` from a clean checkout of commit 35ec1fb together with the
partition of run 14, and judged by a whole ``signoff run signoff/psc_top.toml --record``
(53 minutes with ``-j 6``). Twenty-three checks passed, among them slack, clocks, electrical,
gate-level simulation, coverage, mutants (26 of 30 and 16 of 20), power, IR drop and LVS.
Five failed:

.. code-block:: text

   FAIL  structure    fail constant_output: 21 constant outputs not listed under [[allow]]
   FAIL  equiv        fail macros: 8 of 1189 macro inputs differ from the synthesised netlist: u_port0/scan_in[0] ...
   FAIL  crossings    fail static/u_port*.plo_data: matches no crossing that an earlier entry has not taken
   FAIL  rtl          fail macros: 8 of 1189 macro inputs differ from the RTL: u_port0/scan_in[0] ...
   FAIL  drc          fail rule/M9.W.5: 116 of 'Max. width of M9 : 2000nm' at (362.41, 76.68) in psc_top ...
   OPEN  levels       fail psc_port: build/signoff/psc_port/report.json says OPEN
   SIGNOFF FAIL psc_top (not signed off): 23 passed; failed: equiv, rtl, structure, crossings, drc; open: levels

Four were the configuration's, which no earlier top run had reached. The PLOAM word's type
and zero argument bits are constants that the top builds itself, and are now listed with
their reason. The scan stitching rewires each partition's scan inputs from the top's scan
inputs to the end of its top segment, and the proofs now hold those pins, which select nothing
with ``scan_en`` low. The static crossing entry for the partitions' constant PLOAM bits
matched nothing, since the top no longer reads them, and was removed. On the same routed
top, ``--only structure,equiv,crossings`` and ``--only rtl`` then passed.

The fifth was the layout's. The IR fix of run 22 had widened the M9 straps to 5 um, and the
deck allows M9 2 um at most. The straps are now 2 um every 6.25 um a rail (commit ce950b3),
with the bump feed points written again for them. The rebuilt top was judged by the checks
that the grid feeds:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical, placement, grid, routing, macros, power, lvs
   PASS  structure, equiv, rtl, crossings
   PASS  ir           drop/VDD 1.41 %, drop/VSS 1.34 % (at most 2)
   PASS  drc          3 of 3 items passed, 2205 s
           note: the deck ran on 256 of the die's 1280 windows; --seed draws others
   figures: die_area_um2=1.2263e+05 core_area_um2=1.1853e+05 cell_area_um2=2524.7
            period_ns=1.2987 setup_slack_ns=0.048965 hold_slack_ns=0.01817

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 tree, 5 um M9
     - rebuilt, 2 um M9
   * - setup WNS, func, SS (ps)
     - +48.9
     - +49.0
   * - hold WNS, FF (ps)
     - +18.2
     - +18.2
   * - IR drop, VDD and VSS
     - 1.43%, 1.15%
     - 1.41%, 1.34%
   * - M9.W.5 markers
     - 116
     - 0 in the 256 windows that the deck ran on

The deck checks a draw of the die's windows, a fifth of them at this size, so the other
windows of the rebuilt top were not checked. The levels check stays open while the partition's run is OPEN on its mutants. Not run again on
the rebuilt top: the function checks and gate-level simulation, which passed on the run 14
tree, and the timing checks other than slack, clocks and electrical.
