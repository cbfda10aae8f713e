44: the derivative top's whole run, and a round 4 attempt at the egress gap in the fix revision
===============================================================================================

Both parts ran in the build tree of commit 9ae2aea, on the machine of run 43.

The derivative top
------------------

``make signoff-128-top THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`` judged run 43's
derivative layouts (the build tree of commit 2abe40e, not rebuilt) from 22:30 to 00:32, with the
work below beside it. The drc check alone took 6,899 s of the 7,300.

.. code-block:: text

   SIGNOFF OPEN psc_top_128 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 7300 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.022915 hold_slack_ns=0.012085 power_mw=125.25 wire_length_um=3.2606e+05

The levels check, which failed in run 42, passes with the partition's mutants passing in run 43.
The mutants stay the listed miss of run 42. The run renewed the derivative top's rows of
runs/signoff.csv.

Round 4 attempt
---------------

The fix revision's RTL mend of the egress gap (``eco/round4/10-egress-gap-fix.patch``, the
derivative's mend fitted to the fix revision's egress) and its test (``eco/round4/09-egress-gap-test.patch``)
were run in the simulator on a copy with every patch. All twelve runs passed. In
``make check-egress-gap-fix`` the two backlog passes of the rate run end with 0 and 0 idle cycles,
against 5 and 12 for the fix revision (``make check-egress-gap``).

Round 3 was first built again under ``build/fix/round3``. Its routed DEF and netlist equalled
those of run 43 byte for byte.

The sweep against round 3's synthesis found 364 compare points: the link write queue, the link
RAM's address and write pins, and the readers. Copied cone by cone, the same mend had needed 3,095
cells (run 43). A new patch generator, ``flow/fix_rewire.py``, works in three steps:

- It simulates both netlists on 4,096 random states and on 64 states from an SMT solver in which
  changed points differ.
- It drives layout nets anew where a net of the new netlist gives the layout net's own values
  outside the states that show a change.
- It copies the new drivers' cones back to nets that the layout already has.

.. code-block:: text

   fix_rewire: 364 changed points, 364 with differing values, 0 silent
   fix_rewire: 3975 layout nets in the differing cones, 1099 new nets with no layout equal
   fix_rewire: 64 of 4096 patterns show a change
   fix_rewire: points 364, layout nets driven anew 66, points with whole cones 0, cells copied 346, inverters 56, ties 0, layout cells removed 122, pins rewired 218
   check_fix_area: the patch adds 402 cells (41.28 um2) and removes 122 (15.24 um2), +26.04 um2, so the partition goes to 56.44% before repair
   check_fix_area: cells added in every round so far 1052, with this patch 1454 of 45603 instances (3.19%, goal 4.00%), none moved

The layout run started from round 3's routed partition:

- Placed, the patch missed setup by 287.75 ps.
- Repair worked on 442 endpoints under the 50 ps aim. It resized 723 cells, and after it 661
  cells were added in all.
- 1,217 nets were routed with 0 router violations.
- The flow's timer, extracted, then read +29.33 ps setup and +20.01 ps hold.

Sign-off was then run with ``--only lock,structure,equiv,rtl,frozen,slack,electrical,goals`` on
that layout. It was stopped after these results; rtl and goals had not ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 51 s
   FAIL  frozen       6 of 7 items passed, 133 s
           fail placement: 31 changes: _39728_ (was 98.496 78.3 R0, is 98.442 78.3 R0), ... and 26 more
   FAIL  equiv        4 of 6 items passed, 351 s
           fail registers: 324 of 5884 registers' next states differ from the synthesised netlist: u_hold_queue.link_depth[0], ...
           fail macros: 33 of 491 macro inputs differ from the synthesised netlist: u_hold_queue.u_link_ram.u_mem/addr_in[0], ...
   PASS  electrical   13 of 13 items passed, 370 s
   PASS  slack        36 of 36 items passed, 371 s

``make checks-fix`` read 56.59% utilization against 56.5%, and 3.02% SLVT.

The patch is wrong. The generator's checks are simulations: they showed the patched layout equal
to the new netlist in every one of the 4,160 states, and equivalence does not follow from that.
At least one of the 66 nets was driven anew with a function that agrees with the new netlist only
in those states. Which ones was not traced. The one-site moves of 31 frozen cells came during
that layout run; their cause is not traced either.

The attempt therefore stays outside the fix revision, ``make fix`` and CI.
``make fix-round4-attempt`` builds it under ``build/fix/round4``, and its patches lie under
``eco/round4``. The fix revision is round 3, as signed off in run 43. ``make fix THREADS=6`` with
this flow then rebuilt round 3 under ``build/fix``, and its routed DEF and netlist again equalled
run 43's byte for byte. In that arrangement ``make check-egress-gap`` fails on the fix revision
(5 and 12 idle cycles), and ``make check-egress-gap-fix`` passes on the attempt's RTL (0 and 0).

That makes two attempts at the egress gap's ECO, by whole cones and by nets driven anew. A third
was not made in this run. A generator that proves each net driven anew equal outside the change
(by the solver, on the cones) before taking it is the next step. With it, repair needs a setup
aim that keeps the patch inside the utilization band.
