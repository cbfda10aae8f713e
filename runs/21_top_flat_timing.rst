21: flat timing across the hierarchy
====================================

``make flat-timing`` reads both levels' routed netlists and parasitics in sta, the partition's
once for each of its four instances with ``-path``, and times the top's SDC flat at SS and FF in
func and shift. On the first routed tree of run 20 it failed with -35.4 ps of hold at FF in func,
on the path from ``scan_in[3]`` to the first register of chain 3 in the statistics pipeline. Two
faults of the script lay behind that figure, and behind run 09's -21.7 ps.

The top's port budgets count from the mean clock arrival at the top's own registers (Port
budgets). Over the flat design the constraints' helper takes the mean over the partitions'
4 x 5,400 registers too, and the register that it picked came 23 ps ahead of the top's own
reference at FF. The port delays now count from the register that the top's routed layout took,
which the script reads from the constraints that the final stage writes, and the SDC takes it
through ``CORE_REFERENCE_PIN``. Sign-off's timing of the top is unchanged, since only this script
sets the variable.

The second fault hid every wire. In this version of sta, ``read_spef -corner`` replaces what an
earlier read gave, at either corner, so only ``u_port3``'s parasitics at FF stood and 142,401
drivers had none. The net behind the ``scan_in[3]`` port buffer, for example, was timed with
0.44 fF of pin load against 2.7 fF with its wire. The kit has one set of RC rules, so each file
is now read once for both corners, and the script fails when a driver whose net has loads is left
without parasitics. Run with the top's file alone, it stopped as it must:

.. code-block:: text

   Found 175740 unannotated drivers.
   flat timing: no parasitics on u_port0/_37518_/Y
   Error: flat_top_spef_only.tcl, 58 flat timing: 178462 read nets without parasitics

On the current trees 100 drivers are left without parasitics, all on nets that nothing reads
(adders' unused carry outputs and unread SRAM data bits).

.. list-table::
   :header-rows: 1

   * - tree and script
     - func setup, SS (ps)
     - func hold, FF (ps)
     - shift setup, SS (ps)
     - shift hold, FF (ps)
   * - first tree, script as it was
     - +116.8
     - -35.4
     - not run
     - not run
   * - first tree, reference fixed
     - +77.6
     - -12.6
     - not run
     - not run
   * - second partition revision, both fixed
     - +35.1
     - +18.9
     - +955.9
     - +19.3
   * - current RTL, run 22's layout
     - +55.6
     - +19.0
     - +926.7
     - +19.1

On the current layout the worst setup path runs from ``bwm3_ready`` into ``u_port3``'s grant
filter, the port path of run 20. The worst hold ends are scan inputs inside the partitions, at the
partition's own hold margin. No real miss is left, so the flow needed no change for flat timing.
The target now runs both modes and fails at the end if either failed.
