39: placed timing of the 128-ONU derivative
===========================================

Both derivative levels were taken from synthesis through floorplan, scan swap, power grid and
timing-driven placement with the chains stitched, with the released stage scripts under
``build/d128`` at ``THREADS`` = 6 (``make d128-place-top``, ``make timing-128-port`` and ``make
timing-128-top``). Timing is at the slow corner with scan flops, clock gates, 5% OCV and 30 ps of
setup uncertainty, on placement parasitics and ideal clocks. The first run took the fix
revision's RTL with ``ONUS`` = 128 in the outline that it asked for (196.992 x 97.200 um of core),
the second the RTL with the chain queue in its own (202.176 x 101.520 um).

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - placed cells
     - area (um2)
   * - ``psc_port``
     - patch 01
     - +56.6
     - 0
     - +20.5
     - not read
     - 47,216
     - 10,173
   * - ``psc_port``
     - patches 01 to 03
     - +43.7
     - 0
     - +18.3
     - 0.0996
     - 49,968
     - 10,882
   * - ``psc_top``
     - patch 01
     - +125.2
     - 0
     - +19.1
     - not read
     - 14,123
     - 85,575
   * - ``psc_top``
     - patches 01 to 03
     - +128.5
     - 0
     - +19.1
     - 0.0984
     - 13,911
     - 91,238

The aim was placed timing within 5% of 1.25 ns (a worst slack of -62.5 ps or better). Both
levels meet the period outright, so no long path was cut in the RTL and no derivative patch of
the layout's own was written. The worst paths of the second run:

.. code-block:: text

   psc_port  u_ingress_path.q_onu[0] to u_timer_scan.arm_old[74]          +43.69
             u_stats_tx.log_room                                          +54.81
             u_timer_scan.eng_port_used[0]                                +56.87
   psc_top   dba0_ready (output, 45% of the period outside)               +128.51
             u_port0/st_ready (partition pin, from the strip)             +172.00

The update stage's read mux, forwarding compares and next-state logic grew with 128 entries but
are not among the worst paths: the worst register-to-register paths of the partition end in
the timer's pending-arm bitmap (``arm_old``), which the ingress's ONU tag reaches through the
arming decode. The chain queue's wide enables (FLOW-045, 40 pins a net) are buffered by
placement and stay off the worst paths.

The second run's placed partition passes the floorplan check (``make check-floorplan-128``):
53.0% before the tree and repair, 8 chains of 998 or 999 scan flops, 324 pins north and 211
south, channels of 7.04 um beside the banks. The top's check (``make check-floorplan-128-top``)
gives channels of 8.208 um, 9 chains and 844 pins south in front of their partitions.

The floorplan script takes the derivative's core from ``CORE_WIDTH`` and ``CORE_HEIGHT`` and
keeps the frozen outline without them. After that change A0 was built again at ``THREADS`` = 6
(``make backend-port backend-top``) and compared with release 1.2's build: the synthesized
netlists, the floorplan, scan, power-grid, placed, clock-tree and routed DEFs, the final DEFs and
netlists of both levels and the partition's placed and routed views are equal byte for byte,
and the GDS of both levels differ only in the time stamps of their library and cell records.

Not checked at placement: hold at the fast corner, the clock tree and routing, which the back end
and sign-off runs judge (Runs, record 40).
