09: top routed with four routed partitions
==========================================

The top was taken from its placement through the clock tree, global and detailed routing and the
final checks, with each partition instance seen through the routed partition's abstract and its
timing view of each corner (run 07's revision). Its own front end was rebuilt from the RTL in the
tree at the time (26,881 cells placed and routed, taps and fillers aside). The back end takes
under two minutes on four threads. The GDS merge places the partition's own GDS four times beside
the kit's cells, and the three SRAMs of the strip stay empty cells. Sign-off then ran its slack,
electrical, clocks, placement, macros, grid and routing checks on the routed DEF.

.. code-block:: text

   cells 26881 (RVT 23523, LVT 2215, SLVT 1143, 4.3%), cell area 3093.5 um2, partition and SRAM area 72209.9 um2
   global route overflow 0
   router violations 0
   clk slew 67.9 ps at u_stats_pipe.frames_low\[12\]$_DFF_P_/CLK, worst of 3095 tree pins
   PASS  placement    4 of 4 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 200 s
   FAIL  slack        41 of 42 items passed, 200 s
           fail setup/func/SS: -0.01652 ns (at least 0), bwm2_ready to u_port2/bwm_ready; 2 of 6570 endpoints miss, by 0.02268 ns in all
   PASS  grid         7 of 7 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 319 s
   PASS  routing      6 of 6 items passed, 375 s
   PASS  macros       15 of 15 items passed, 378 s

Slack by stage, setup at the slow corner and hold at the fast one, on the flow's own parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
   * - place, ideal clocks
     - +113.9
     - +19.4
   * - clock tree, before repair
     - +19.2
     - -62.6
   * - clock tree, after repair
     - +39.6
     - +20.0
   * - global route, before repair
     - -38.9
     - -8.6
   * - global route, after repair
     - +6.8
     - +17.8
   * - detailed route, extracted
     - +11.6
     - +14.1
   * - detailed route, after setup, slew and hold repair
     - -2.1
     - +20.0
   * - sign-off, func
     - -16.5 (SS)
     - +19.7 (FF)

Sign-off read +205.3 ps of setup at TT and +296.8 at FF, and +962.4 ps or more in shift. Hold was
+19.7 ps at FF and +57.0 at SS in both modes. The top's registers see the clock at a mean of
589.0 ps at SS, with 97.5 ps of clock skew, 16.1 ps of port skew and 56.6 ps of clock-pin slew
at TT against the limit of 60.

Clock tree
----------

The tree builder balances each partition's clock pin against the insertion delay in its timing
view (about 275 ps at SS for a sharp edge), so the pins are reached at about 277 ps and the
strip's registers at 300 to 640 ps. The SRAMs of the strip come off the clock while the tree is
built and are hung afterwards on the register tree through a BUFx12f each, fed from the nearest
ungated leaf buffer, as in the partition. pclk has a tree of its own (11 buffers, 12 ps of skew).

On the first tree an ICGx1 clock gate drove the BUFx24 at the root of its own subtree, and that
buffer's input read 130.7 ps at the slow corner after routing. Every gate whose subtree input
reads over 40 ps on placement estimates is now sized to ICGx3 (41 of 121). Sizing all of them
instead loaded the leaf nets, and a gate's clock pin read 72.1 ps. The final stage still fails
the project's 60 ps limit at the slow corner, at 67.9 ps on a register of the statistics pipeline
at the end of a leaf net. Sign-off measures the same tree at 56.6 ps at TT and passes it.

Timing
------

The two setup misses at sign-off are the map builder's ready inputs into ``u_port2`` (-16.5 ps)
and ``u_port3`` (-6.2 ps). Hold repair put two buffers on the first, because the partition's pin
is clocked about 310 ps earlier than the mean of the strip's registers, which sets the input's
reference. The flow read +6.7 ps on the same kind of path at ``u_port0`` and did not see
the miss, about 23 ps apart from sign-off. A setup margin of 30 ps in the route stage's repair
made the layout worse (-30.7 ps on the statistics path from ``u_port0/st_onu[6]`` across 350 um to
the strip's centre) and was taken back.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the top's and the partition's routed netlists and their SPEF
(the partition's once per instance with ``-path``) in sta, with the top's SDC. In func it read
+38.1 ps of setup at SS and -21.7 ps of hold at FF, and failed. The worst hold ends are the first
flops of the scan chains behind ``scan_in``, whose port budget counts from the mean clock arrival
over every register of the flat design, the partitions' included, so the port reference moves by
the partitions' insertion delay and those figures are not the top's port budget. One real
register path misses too: the top's last chain flop into ``u_port0/u_ingress_path.q_data[49]/SI``
by 0.3 ps, which the abstract hides. In shift it read +1,068.0 ps of setup at SS and +3.0 ps of
hold at FF, and passed. A first shift run read the partition's SPEF while that file was being
replaced, stopped on a syntax error and exited 1, as a check that cannot run must.

Not checked here: drc, lvs, antenna, IR drop and power. The levels check fails, because no whole
run of the partition's own configuration has judged this partition GDS:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 19 s
           fail psc_port: no run of its own has judged this GDS; see 'signoff help levels'

The SRAM macros have typical views only, so paths through them are estimates.
