40: first full pass of the 128-ONU derivative
=============================================

The derivative was taken from synthesis through scan chains, clock trees, routing, GDS and
routed views at both levels, and judged by one whole sign-off run of each level with every
check, at four jobs, one run at a time, each in its own folder under ``build/signoff``. The pass
was made by one real ``make signoff-128 THREADS=6 SIGNOFF_ARGS=--record``, the derivative's chain
of ``make signoff``: the build (up to date), the partition's run in two memory slots, the top's in
two, the own checks and flat timing, from 18:12 to 19:38 (86 minutes). The sources were the copy
with patches 01 to 03 (the chain queue and the frame period's floor), in the outlines of
Specification, Derivative floorplan. Before the chain queue joined, the partition had been run
once on patch 01 alone, in its own outline of 196.992 x 97.200 um.

Verdicts
--------

.. code-block:: text

   patch 01:
   SIGNOFF FAIL psc_port_128 (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   patches 01 to 03:
   SIGNOFF FAIL psc_port_128 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL psc_top_128 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the layouts passed at both levels: placement, size, structure, grid, lvs, drc,
routing, parasitics, electrical, slack, corners, clocks, sdc, constrained, exceptions, crossings,
equiv, rtl, power, ir and macros. On patch 01 alone the partition failed only the record check,
since runs/signoff.csv had no row for the derivative yet. The runs of the chain wrote their rows
(``--record``), which are committed, so record has nothing to judge in them.

With patches 01 to 03 the testbench fails in 9 of its 12 runs at both levels, and coverage,
mutants and gatesim, which need a passing bench, fail with it. The copy's testbench is the fix
revision's, which expects ``FRAME_PERIOD`` to reset to 96,250 and to take values down to 512,
while patch 03 raises the reset value to 100,000 and the floor to 1,024:

.. code-block:: text

   fail run/test=tags,seed=6: BENCH FAIL, after: ERROR cycle 1337: FRAME_PERIOD read 1024, expected 512
   fail run/test=reset_apb,seed=10: BENCH FAIL, after: ERROR cycle 1627: FRAME_PERIOD read 1024, expected 600
   fail run/test=wake,seed=2: BENCH FAIL, after: ERROR cycle 4040: port 0: wake-up grant of ONU 0, first expiry of the tick at cycle 4033, valid at cycle 3438, expected 4038
   note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow

The other failing runs stop at the first timer expiry after the bench has set a frame period
under the new floor, where the wake-up grant comes 600 cycles (512 in ``stress``) away from the
cycle that the model expects, one of the bench's short periods. The workload, rate and expire_all runs pass, with every rate
at 1.0, grant latency 3 and wake latency 9 cycles. The fault lies in the bench's frame periods,
not in the layouts, and the derivative's bench has to follow the new floor. The top's
levels check fails because the partition's run is not SIGNOFF PASS, and the top's power check
in make fails for the same reason, with the typed 28.125 mW equal to the run's. The bench's
time, 54 s against the 40 s that sign-off asks for, is the overrun to be expected at 128 ONUs
until the bench's per-ONU loops are cut down.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``psc_port_128``, patch 01
     - ``psc_port_128``, patches 01 to 03
     - ``psc_top_128``, patches 01 to 03
   * - setup slack, SS (ps)
     - +51.5
     - +47.4
     - +13.5
   * - hold slack, FF (ps)
     - +18.1
     - +18.9
     - +20.0
   * - clock skew, latency, slew
     -
     - 48.4 ps, 325.8 ps, 25.9 ps
     - 38.9 ps, 673.7 ps, 22.7 ps
   * - static IR drop (limit 1% and 2%)
     -
     - 0.45%, fed at its M6 pins
     - 1.70% VDD, 1.72% VSS, with the bumps as feed points
   * - power, workload at TT (mW)
     - 27.734
     - 28.125
     - 125.2
   * - cells, synthesized and placed
     - 43,750 and 52,168
     - 46,567 and 56,571
     - 9,209 and 21,409 (195,173 over the levels)
   * - die (um2)
     - 20,437
     - 21,856
     - 138,498
   * - memory peak, four jobs
     - 12.6 GB
     - 14.0 GB, in its first 5 minutes
     - 17.8 GB in its first 30 minutes, 10.4 GB in drc
   * - time
     - 45 minutes
     - 32 minutes
     - 47 minutes

The peaks are the largest sum of resident memory of the run's processes, read every 10 s. The
partition's 14.0 GB is more than one slot of about 10 GB, so its run keeps two slots in ``make
signoff``. The top fits its two slots, and ended before its second slot would have
been given back after 50 minutes, with drc from the 28th minute.

Flat timing and own checks
--------------------------

.. code-block:: text

   flat timing func: setup at slow 20.57 ps
   flat timing func: hold at fast 17.39 ps
   flat timing shift: setup at slow 917.54 ps
   flat timing shift: hold at fast 17.39 ps
   check_vt: psc_port SLVT 0.81% of 56571 cells (458 SLVT, 3606 LVT, 52507 RVT), 0.65% of cell area, limit 32%
   check_vt: psc_top SLVT 1.48% of 21409 cells (317 SLVT, 784 LVT, 20308 RVT), 1.11% of cell area, limit 32%
   check_utilization: 56.22% (cells and taps 7656 um2, macros 3882 um2, core 202.18 x 101.52 um), target 56%, allowed 55.5 to 56.5
   check_channels: widest 8.208 um (u_port0-u_port1 8.208, u_port1-u_port2 8.208, u_port2-u_port3 8.208 um), partition 206.496 x 105.840 um
   check_clock_balance: worst difference -13.2 ps, limit 20 ps; skew across the levels 73.6 ps
   SCAN PASS: 8 chains, 1071 shift cycles at 100 MHz
   SCAN PASS: 9 chains, 4380 shift cycles at 100 MHz
   RESET PASS
   RESET PASS

Flat timing across the levels passes in both modes, and every own check passes: SLVT share,
utilization, channels, clock balance, the scan shift through the partition's 8 chains of 998 or
999 flops and the top's 9 chains, and the four-state reset on the derivative's RTL and with its
partition's synthesized netlist. On patch 01 the routed partition stood at 55.71%. The layout
flow's own reports at the routed stage read +47.8 and +20.0 ps in the partition and +12.3 and
+20.5 ps at the top, the router left no violation, and the top's global route no overflow.

Not reached
-----------

Neither level is signed off. The bench's frame periods at the new floor and its time at 128
ONUs, and through them coverage, mutants, gatesim and the top's levels check, stay open until
the derivative's bench patches land. Patches 04 and later were not in the copy, so the outlines
and the top's bump feed points will be set again from their synthesis. The derivative's hand-off
views (``make views``) were not written. The whole ``make signoff`` of all eight configurations
was not run; ``make -n signoff`` shows the four chains side by side and the eight runs in their
slots, and this chain is the one that ran.
