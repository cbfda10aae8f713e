25: whole sign-off of both levels at 1.2987 ns
==============================================

Both levels were built from a clean checkout of commit 876ef8e with ``THREADS=6`` (four
minutes to GDS for both levels and the ECO) and judged by ``signoff run --record`` with ``-j 6``.
The partition took 30 minutes. The top's first run failed electrical on its scan enable:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 719 s
           fail slew/func/SS: 26 pins over; worst u_ingress_demux.g_demux[2].u_demux.u_skid_gate.u_icg/SE
           0.3786 ns (at most 0.32)

The top's slew and load repair had never seen the scan enable's nets, which the mode's case
analysis holds constant, and the frozen top had passed only because its placement left the
net short enough. The top's repair now frees them as the partition's does, and its final check
fails on a slew or load violation (commit 41d53e9). The next run failed slack on hold at the
partitions' south-edge inputs, which the top did not pad:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 972 s
           fail hold/func/FF: -0.00076 ns (at least 0), dba2_grant[20] to u_port2/dba_grant[20];
           6 of 6322 endpoints miss, by 0.002492 ns in all

The flow had read +5.5 ps there. Those inputs are now padded to 12 ps once the rest is
repaired to 20 ps (commit 2df714d), and the top was judged again on that commit's layout, with
the partition's run kept, since its layout did not change:

.. code-block:: text

   SIGNOFF PASS psc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS, func, SS (ps)
     - +54.8
     - +35.5
   * - hold WNS, FF (ps)
     - +17.8
     - +9.8
   * - port skew, SS (ps)
     - 14.6
     - 30.2
   * - clock-pin slew at TT (ps)
     - 23.0
     - 25.1
   * - power, workload run at TT (mW)
     - 27.3
     - 121.7
   * - static IR drop, VDD and VSS
     - 0.32%
     - 1.37%, 1.30%
   * - coverage, lines and branches
     - 96.8%, 95.9%
     - 97.1%, 96.2%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - bench, twelve runs (s of simulation)
     - 25.9
     - 32.3

The own checks and flat timing ran on the same tree: SLVT 0.20% in the partition and 0.42% at
the top, utilization 55.72%, channels 8.208 um, clock balance -7.0 ps at worst, scan shift
through 8 and 9 chains, the four-state reset, and flat timing +30.9 ps setup and +18.0 ps hold
in func, +997.6 and +18.8 ps in shift. The top's power counts each partition at 27.22 mW, from
the partition's run before the mended queue; this run reads 27.34 mW.
