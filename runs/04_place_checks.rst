04: the placement stage's checks on bad inputs
==============================================

The placement stage must stop the flow on a constraint that matches nothing, an unconstrained
endpoint, an illegal macro and an unconnected supply. Each was planted once in a scratch copy of
the flow and of run 03's power-grid database, and the stage was run on it.

.. list-table::
   :header-rows: 1

   * - planted fault
     - stage exit
     - what the stage reported
   * - ``frame_start``, a port that does not exist, added to the frame timing budget
     - 1
     - the timer's warning that port ``frame_start`` was not found, as a failed constraint
   * - the output budget of ``fr_valid``, ``fr_data`` and the other framer outputs taken out
     - 1
     - 78 output ports without an output delay and 78 unconstrained endpoints, from
       ``check_setup``
   * - data bank 1 moved 10 um west, over its channel and onto bank 0
     - 1
     - a failed ``check_placement``, and
       ``macro u_hold_queue.bank\[0\].b0.u_bank0.u_mem overlaps u_hold_queue.bank\[1\].b1.u_bank1.u_mem``
   * - the VDD pin of one scan flop disconnected, with the database's global connection rules cleared
     - 1
     - ``supply pin init_active$_SDFFE_PP1P_/VDD is not on a supply net``

The layout tool's own lines for each case are in the tools' log excerpts. The first try at the
last case left the rules in place, and the stage passed: its own
``global_connect``, which joins the supplies of the buffers that placement adds, had joined the
pin again. The check therefore finds a supply pin that the rules cannot reach, such as one of
another name, and ``check_power_grid`` finds a grid that falls apart; a pin that the rules do
reach is no fault at that point of the flow.

The floorplan check failed on ``tests/cases/floorplan_bad.def`` with 14 findings, among them the
3.04 um and 11.04 um channels, the mirrored timer table, ``fr_valid`` on the north edge and
``in_valid`` on the east edge. ``make check-floorplan-case`` repeats that in CI and passes only
while the check fails.
