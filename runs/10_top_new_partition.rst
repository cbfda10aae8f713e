10: top on the next partition revision, stopped at global routing
==================================================================

Run 09 was repeated on the partition's next routed revision (32,834 cells from synthesis), whose
pins on the north edge stand in new places. The top's floorplan was therefore rebuilt with the
routed abstract, and placement read +83.1 ps of setup and +19.3 ps of hold. The clock tree met
both after repair (+39.0 ps and +20.0 ps), with 50.0 ps as the worst slew on the tree. After the
global route's repair one clock-gate enable missed by 106.6 ps, and the route stage refused the
global routes, since it starts only within 2% of the period.

.. code-block:: text

   Error: route_top.tcl, 16 route: setup misses by -106.61 ps on the global routes

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - global route, before repair
     - -46.4
     - -54.3
     - -0.8
   * - global route, after repair
     - -106.6
     - -106.6
     - +14.3

The failing path runs from ``u_ingress_demux.g_demux[2].u_demux.skid_valid`` to the enable of
that demux stage's skid clock gate. The gate sits high in the tree and is clocked at 450.8 ps,
the register at 610.1 ps, and the ICGx3 asks for 72.1 ps of setup. Hold repair had put three
buffers right after the register, and slew repair a chain of BUFx2 along the strip. Repair made
this path worse rather than better, so the next attempt must either place the gate next to its
enable logic or leave the demux stage's gate out of the upsizing and bound the skew that a gate
may take from its registers. The run was stopped here, and the layout of run 09 stands as the
top's routed result.
