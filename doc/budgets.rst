Port budgets
============

The specification budgets the ports of ``psc_top`` as input and output delays outside the block,
in percent of the core period (APB in nanoseconds). The partition ``psc_port`` has no pins of its
own outside the block, so its budgets are derived here from the top's and from what the top places
between its pins and the partition. Every delay counts from the mean clock arrival at the
registers of its level, as sign-off measures it, and every percentage follows the core period
to the ECO's 1250 ps.

Top
---

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - outside delay in / out
   * - traffic manager
     - ``tm_*``
     - 55% / 55%
   * - PLOAM
     - ``ploam_*``
     - 50% / 50%
   * - DBA grants
     - ``dbaP_*``
     - 45% / 45%
   * - framer egress, grants out
     - ``frP_*``, ``bwmP_*``
     - 40% / 40%
   * - APB
     - ``apb_*``
     - 5 ns / 5 ns of ``pclk``
   * - scan
     - ``scan_*``
     - 50% / 50% of the chain's clock
   * - every port while shifting
     - all but clocks and resets
     - 50% / 50% of 10 ns

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. ``rst_n`` and
``presetn`` are asynchronous: their paths to the reset synchronizers are bounded to 1250 ps and
have no hold check.

Partition
---------

South edge. The ``fr_``, ``dba_`` and ``bwm_`` pins of a partition face the top's pins of the same
port across the band of port buffers south of the partitions, and the top adds no register on
them. Between the partition pin and the top pin there is one port buffer and at most 15 um of
wire, about 45 ps at the slow corner, and up to 20 ps of difference between the partition's mean
clock arrival and the top's. The top side therefore keeps 5% of the period (65 ps at 1298.7 ps),
which is added to the top's outside delay.

North edge. Every north pin is joined to a register of the top's strip: the ingress to the demux
register above the partition (the second of the two registers that the top adds on ingress), the
PLOAM events to the register of the PLOAM route, and the register bus, statistics, xon/xoff and
frame timing to registers of ``reg_file``, ``stats_pipe``, ``xoff_merge`` and ``frame_timer``.
The partition's own core reset comes from the top's second reset stage. On such a path the top
side holds the strip register's clock-to-output or setup (about 60 ps), the wire from the strip
to the partition's north edge with its repeaters (about 150 ps over 60 um), and the difference
in clock arrival between the top's registers and the partition's (about 30 ps). The top keeps 30%
of the period (390 ps) for that, and the partition gets the other 70%.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - outside delay in / out
     - derivation
   * - north
     - ``rst_n``, ``in_*``, ``xoff_*``, ``pli_*``, ``plo_*``, ``cfg_*``, ``st_*``, ``frame_*``
     - 30% / 30%
     - top strip register and wire
   * - south
     - ``dba_valid``, ``dba_grant``, ``dba_ready``
     - 50% / 50%
     - top's 45% and 5% for the top side
   * - south
     - ``fr_*``, ``bwm_*``
     - 45% / 45%
     - top's 40% and 5% for the top side
   * - north
     - ``scan_*``
     - 50% / 50%
     - as at the top
   * - all
     - every port while shifting
     - 50% / 50% of 10 ns
     - as at the top

Drivers and loads are the top's: ``BUFx4_ASAP7_75t_R`` on every input and 5 fF on every output.
The top's timing of a path to or from a partition pin comes from the partition's timing view, so
the two shares of each north path add up to one period only if the top's paths meet the 30% that
is left for them here. The top's layout is checked against that figure with the partition's view
in place.

Partition area
--------------

The partition's core holds the cells, taps and macros at 56% utilization once the clock tree
and timing repair have added their cells, taken as 12% of the cell area:

.. code-block:: text

   core area = ((cell area + scan swap) x 1.12 + tap area + macro area) / 0.56

The scan swap adds the area difference of ``SDFHx1`` over ``DFFHQNx1`` for every register. The
core is made about twice as wide as it is high, with its height on a multiple of 2.16 um so that
the rows and the macros' M4 pins stay on their tracks, and the die adds 2.16 um on every side.
The floorplan script prints the core that each synthesis asks for, and lays the partition out in
the outline frozen at RTL freeze (Specification, RTL freeze):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - macros (4 x 702, 351, 2 x 361)
     - 3,882 um2
   * - core
     - 188.784 x 92.880 um
   * - partition die
     - 193.104 x 97.200 um
   * - top die (four partitions, three 8.2 um channels, a 4.3 um band and a 47.5 um strip)
     - 801.360 x 153.360 um

The channels between partitions are 8.208 um, the multiple of 0.432 um nearest 8 um, which keeps
every partition's M5 pins on the top's tracks.
