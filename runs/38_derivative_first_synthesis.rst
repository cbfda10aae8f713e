38: first synthesis of the 128-ONU derivative
=============================================

Both derivative levels were synthesized from the copy under ``build/d128/src`` with the released
script and constraints at the derivative's period of 1.25 ns (``make d128-synth``,
``CORE_PERIOD`` = 1250), first from the fix revision's RTL with ``ONUS`` = 128 alone (patch 01),
then again once the chain queue and the frame period's floor had joined the copy (patches 02 and
03). The top is synthesized with the partition as a black box.

.. code-block:: text

   patch 01:
   Note: [FLOW-040] 43757 cells, 6500 of them registers, area 9304.9; the clock of 1250 ps is met with 2 ps to spare, by an estimate of the layout
   Note: [FLOW-040] 9230 cells, 2580 of them registers, area 3076.5; the clock of 1250 ps is met with 11 ps to spare
   patches 01 to 03:
   Note: [FLOW-045] 35 nets drive many data or enable pins of registers, such as the one to u_egress_path.u_chain_queue.entry[0].data[11]$_DFF_P_/D (40 pins)
   Note: [FLOW-040] 46574 cells, 7986 of them registers, area 9892.0; the clock of 1250 ps is met with 4 ps to spare, by an estimate of the layout
   Note: [FLOW-040] 9216 cells, 2580 of them registers, area 3075.8; the clock of 1250 ps is met with 13 ps to spare

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - cells
     - registers
     - area with macros (um2)
     - clock gates
     - against
   * - ``psc_port``
     - fix revision, ``ONUS`` = 96, at 1298.7 ps (release 1.2)
     - 37,909
     - 5,892
     - 8,608.7
     - 33
     -
   * - ``psc_port``
     - patch 01, ``ONUS`` = 128
     - 43,757
     - 6,500
     - 9,304.9
     - 37
     - estimate 44,000, lock 44,000 (66,000 allowed)
   * - ``psc_port``
     - patches 01 to 03, with the chain queue
     - 46,574
     - 7,986
     - 9,892.0
     - 77
     - estimate 44,000, lock 44,000 (66,000 allowed)
   * - ``psc_top``
     - patch 01
     - 9,230
     - 2,580
     - 3,076.5
     - 111
     - ceiling 24,000
   * - ``psc_top``
     - patches 01 to 03
     - 9,216
     - 2,580
     - 3,075.8
     - 111
     - ceiling 24,000

The partition at 128 ONUs on the fix revision's RTL came within 0.6% of the plan's estimate of
about 44,000 cells. It has 5,848 cells more than the fix revision at 96 ONUs, 183 an ONU against
the 156 counted at run 11, part of which is the shorter period. The chain queue's 40 places of 35
bits add 1,486 registers and 2,817 cells, which takes the partition 5.9% over the estimate and
the lock's ``cells`` of 44,000. Sign-off's size check allows half as much again (66,000), so it
passes. The top's own logic is 9,192 cells without its 22 port buffers and 2 ties, well under
its ceiling of 24,000, and the frame period's floor changes it by 14 cells.

The worst paths of synthesis, by ideal clocks and wires by fan-out alone, before any repair:

.. list-table::
   :header-rows: 1

   * - RTL
     - from
     - to
     - slack (ps)
   * - patch 01
     - ``u_hold_queue.hr_onu_q[6]``
     - ``u_hold_queue.link_queue[4][18]``
     - -56.9
   * - patches 01 to 03
     - ``u_timer_scan.cand_onu[6]``
     - ``u_timer_scan.arm_old[99]``
     - -43.1
   * - patches 01 to 03
     - ``u_ingress_path.s_onu[2]``
     - ``u_hold_queue.link_queue[9][3]``
     - -36.4

Synthesis's own estimate of the layout meets 1.25 ns at both levels, so no path was cut before
placement (Runs, record 39). The partition's outline follows from the second synthesis at 56%
(Specification, Derivative floorplan): 202.176 x 101.520 um of core, where patch 01 alone asked
for 196.992 x 97.200 um.

Not checked here: equivalence of the synthesized netlists (sign-off's rtl check runs it on the
layouts, Runs, record 40), and the patches 04 and later, which had not joined the copy.
