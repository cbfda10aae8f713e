07: partition routed, streamed and checked at sign-off
======================================================

The partition was taken from placement through the clock tree, global and detailed routing and
the final checks, streamed to GDS, and given its routed abstract and timing views, on the RTL
revision in the tree at the time (32,928 cells from synthesis, 35,211 placed, 39,306 routed with
taps and fillers aside). The whole back end takes under two minutes on four threads. Sign-off then
ran its slack, electrical, clocks, placement, macros, grid, routing, antenna, drc and lvs checks
on the routed DEF and GDS.

.. code-block:: text

   cells 39306 (RVT 37441, LVT 1589, SLVT 276, 0.7%), cell area 5086.0 um2, macro area 3882.4 um2
   router violations 0
   clock slew 44.2 ps at clkbuf_0__05534_/A, worst of 5571 tree pins
   PASS  lvs          7 of 7 items passed, 86 s
   PASS  electrical   13 of 13 items passed, 202 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  routing      6 of 6 items passed, 298 s
   PASS  clocks       10 of 10 items passed, 478 s
   PASS  drc          3 of 3 items passed, 692 s
   figures: die_area_um2=17614 core_area_um2=16421 cell_area_um2=5086 wire_length_um=2.8306e+05 period_ns=1.2987 setup_slack_ns=0.047571 hold_slack_ns=0.019476

Slack by stage of the flow, setup at the slow corner and hold at the fast one, on the flow's own
parasitics (placement estimates, global routes, then extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers added
   * - place, ideal clocks
     - +111.0
     - +16.6
     - 0
   * - clock tree, before repair
     - +66.6
     - -43.3
     -
   * - clock tree, after repair
     - +61.5
     - +20.0
     - 2,670
   * - global route, before repair
     - -11.4
     - +15.8
     -
   * - global route, after repair
     - +28.2
     - +20.0
     - 311
   * - detailed route, extracted
     - +37.1
     - +14.3
     -
   * - detailed route, after slew and hold repair
     - +37.4
     - +20.3
     - 682
   * - sign-off, func
     - +47.6 (SS)
     - +19.5 (FF)
     -

Sign-off by mode and corner (TNS is 0 in every one, and no pin breaks a slew or capacitance
limit):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst setup path
   * - func
     - SS
     - +47.6
     - +54.4
     - ``u_timer_scan.eng_row[5]`` to ``u_timer_scan.eng_row[61]``
   * - func
     - TT
     - +268.3
     - +34.3
     - ``bwm_ready`` to ``u_grant_filter.count[2]``
   * - func
     - FF
     - +375.4
     - +19.5
     - ``bwm_ready`` to ``u_grant_filter.count[2]``
   * - shift
     - SS
     - +4,182.6
     - +54.4
     - ``rst_n`` to ``u_egress_path.reader[2].at_cell[0]``
   * - shift
     - TT
     - +4,437.3
     - +34.3
     - ``rst_n`` to ``u_egress_path.reader[2].at_cell[0]``
   * - shift
     - FF
     - +4,572.0
     - +19.5
     - ``rst_n`` to ``u_port_regs.cfg_rdata[6]``

The clock reaches the registers at a mean of 266.0 ps at SS (196.7 at TT, 158.0 at FF), with a
clock skew of 40.8 ps and a port skew of 22.3 ps against the limit of 64.9 ps. The clock-pin slew
is 23.6 ps at TT against 60, and the worst data slew 256 ps at SS against the library's 320.
The DRC deck left no marker outside the rules that stock blocks break (18,108 markers in 11 such
rules), and LVS found no open, short or unlabelled port.

Clock tree
----------

The SRAM clock pins are taken off the clock before the tree is built. Hung directly on the
nearest leaf net afterwards, a bank's 25 fF pin slowed that net's edge to 87 ps at the slow
corner. Each SRAM now gets a BUFx12f of its own at its pin, fed from the input net of the nearest
ungated leaf buffer, so that it is clocked at the registers' level of the tree, and the driver of
that feed is sized up to BUFx16f. The nearest ungated leaf is 38 um from bank 0, since the
registers next to the banks are behind clock gates. Placed halfway instead, the buffer left
90.6 ps at its input after routing, which the final stage's check of 60 ps stopped.

Two more layouts failed that check on the routed metal, each on an earlier RTL revision. The first
tree, built from BUFx4 to BUFx12f, met the slew aim at the registers but left level-4 BUFx4
stages with eight loads at 64 ps on their inputs. Built from BUFx8 and BUFx12f, with buffers up to
50 um apart, it left a BUFx12f trunk net with twelve loads, three trunk buffers and nine of the
state groups' clock gates, at 64.5 ps at its far end. The tree is now built from BUFx8 to BUFx24
with a BUFx24 root and at most 30 um between buffers, which costs about 35 ps of insertion delay
and left 44.2 ps as the worst slew on any input of the tree.

Hold, slew and routing
----------------------

The 20 ps hold margin at the fast corner costs about 3,660 buffers, most on the scan paths from a
flop's output to its neighbour's scan input. On the extracted routes hold read 14.3 ps, so the
route stage repairs slew and hold again on extracted parasitics and routes the changed nets. An
earlier version of the script read the routed layout with no parasitics at all, because the
extraction alone does not hand them to the timer, and showed +132 ps of setup and -3.3 ps of hold
at the timer table's address pins; the parasitics now go through a SPEF file. On the revision
before this one, sign-off found a data slew of 318.8 ps against the library's 320 ps at SS (at a
repair buffer's input), so every repair now keeps a slew margin of 10%.

The tree builder reported 272 to 298 ps of insertion delay on its estimates and 25.9 ps of skew
(the layout tool's own lines are among the tools' log excerpts). Global routing had 441 tracks of
overflow after its first routes and none after one extra round, with 13 to 25% of each layer's
tracks used (M2 to M6). No layer was derated, since no overflow was
left and the first detailed route reached 0 violations in its sixth iteration (3,697 in the
first). The tightest gcells (108%, 0.7% of the die over 100%) lie in the east half between the
state flops and the grant filter. The route stage refuses global routes whose setup misses by
more than 2% of the period: with the core clock set to 1150 ps it stopped with
``route: setup misses by -114.29 ps on the global routes``.

The route stage counts the router's report line by line and fails on a report that it cannot
read. Stopped after one iteration on purpose, the router left 2,132 violations, and the count
from the report was 2,132.

The RTL changed four times while the scripts were built, and make took each revision from
synthesis through the back end. The last one (32,746 cells from synthesis), run with the scripts
as they stand, read +90.6 ps of setup and +20.0 ps of hold on the flow's extraction, with 46.0 ps
of clock slew, but failed sign-off's slew check on the scan enable's nets, as run 08 records.

Not checked here: IR drop, power, and the routed netlist's equivalence with the RTL. DRC ran on
38 of the die's 190 windows. The SRAM macros have typical views only, so paths through them are
estimates, and the kit has no layout of them, so they stay empty cells in the GDS and black boxes
in LVS.
