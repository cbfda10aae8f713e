08: scan enable over the slew limit, hidden by case analysis
============================================================

The next RTL revision (32,746 cells from synthesis) went through the back end with the flow's
figures of run 07's kind (+90.6 ps of setup at SS and +20.0 ps of hold at FF on its own
extraction, no slew or capacitance violation in its report), and then failed sign-off's
electrical check at the slow corner in both modes. Every other check that run 07 ran passed
again.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 220 s
           fail slew/func/SS: 77 pins over; worst rebuffer301/A 0.3783 ns (at most 0.32), u_hold_queue.dec_queue[6][6]$_SDFFE_PP0P_/SE 0.378 ns (at most 0.32)
           fail slew/shift/SS: 77 pins over; worst rebuffer301/A 0.3783 ns (at most 0.32), u_hold_queue.dec_queue[6][6]$_SDFFE_PP0P_/SE 0.378 ns (at most 0.32)
   figures: die_area_um2=17573 core_area_um2=16382 cell_area_um2=5103.9 wire_length_um=2.8706e+05 period_ns=1.2987 setup_slack_ns=0.094268 hold_slack_ns=0.019566

The pins over the limit are the scan enable inputs of the hold queue's registers and the buffer
that feeds them. Each mode holds ``scan_en`` constant by case analysis, and the repair of slew and
load, and the flow's own report of them, pass over nets that carry a constant, while sign-off
holds them to the limits in both modes. Run 07's layout was within the limit by luck (256 ps).

The repair of slew and load in the clock tree, global route and route stages now runs with the
case analysis on ``scan_en`` lifted, and the final stage counts slew and capacitance violations
the same way and fails on any. Run on the failing layout, the final stage stopped with
``77 slew and 0 capacitance violations`` (381.6 ps at ``rebuffer301/A``), the same pins as
sign-off's.

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS (ps)
     - hold WNS (ps)
     - slew violations at SS
     - worst data slew at SS (ps)
   * - before, sign-off
     - +94.3
     - +19.6
     - 77
     - 378.3
   * - after, flow
     - +73.0
     - +20.1
     - 0
     - none over 320
   * - after, sign-off
     - +78.9
     - +19.6
     - 0
     - 261.8

The layout after the fix is on the RTL revision that followed (32,984 cells from synthesis), since
make took it from synthesis on. Every check of run 07 passed on it:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 89 s
   PASS  electrical   13 of 13 items passed, 199 s
   PASS  slack        36 of 36 items passed, 199 s
   PASS  routing      6 of 6 items passed, 270 s
   PASS  clocks       10 of 10 items passed, 524 s
   PASS  drc          3 of 3 items passed, 615 s
   figures: die_area_um2=17614 core_area_um2=16421 cell_area_um2=5082.9 wire_length_um=2.8544e+05 period_ns=1.2987 setup_slack_ns=0.078913 hold_slack_ns=0.019632

Its clock reaches the registers at a mean of 271.8 ps at SS, with 35.2 ps of clock skew, 19.2 ps
of port skew and 21.9 ps of clock-pin slew at TT. The worst slew on any input of the tree was
54.8 ps at SS by the flow's own measure.

One more RTL revision (32,834 cells from synthesis) came in before the scripts landed. Rebuilt by
make with the scripts as they stand, it passed the same checks with +53.4 ps of setup at SS and
+19.7 ps of hold at FF.
