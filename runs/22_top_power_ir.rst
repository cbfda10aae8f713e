22: top power and IR drop with the bumps as sources
===================================================

Sign-off's power and IR drop of the top were run with the bumps of the specification's Power
section as the supply's feed points, in place of the default feed over every top strap. The
bumps are 16 um squares, each rail on a 50 um grid with VSS offset by 25 um in x and y, and the
grid is aligned so that every bump stands over whole M9 straps of each rail. ``flow/bumps_top.py``
writes the feed points of ``[power]`` from the routed DEF, at most 4 um apart along the rail's
strap under each bump, so that the square that sign-off feeds at each point stays inside the
bump (``make bumps-top``). The partitions' timing views carry no power, so each instance counts
with the partition's own power at the workload, 27.22 mW, from ``signoff run
signoff/psc_port.toml --only power`` on the same partition layout (``macro_mw``).

The first run failed at 4.5% on VSS in the band of port buffers under the partitions. M6 and M8
both run along x and meet only through M7, and the top's grid had no M7 outside the partitions,
so the band's rails were fed along M6 from the channels. The top grid now has M7 straps in the
strip, the band and the channels, and the M8 pair of each pitch lies inside the band's 4.32 um.
The drop then stood at the partitions, fed from the bumps over M9 and M8, both 0.4 ohm a square.
M9 straps of 3.2 um every 12.5 um a rail brought it just under the limit, and straps of 5 um with
an M8 pair every 6.25 um left room. A whole sign-off of that layout (``make signoff``) then failed
drc on M9's maximum width of 2 um, which the technology LEF does not state:

.. code-block:: text

   FAIL  drc: rule/M9.W.5: 116 of 'Max. width of M9 : 2000nm' at (362.41, 76.68) in psc_top, (368.66, 76.68) in psc_top, (443.66, 76.68) in psc_top and 113 more

Each rail now has an M9 strap of 2 um every 6.25 um, so that two whole straps of either rail lie
under every bump, fed at 480 points on VDD and 448 on VSS. On that layout sign-off's power, IR
drop, drc and lvs pass:

.. code-block:: text

   PASS  power        4 of 4 items passed, 389 s
   PASS  lvs          7 of 7 items passed, 485 s
   PASS  ir           2 of 2 items passed, 908 s
   PASS  drc          3 of 3 items passed, 2205 s
           note: the deck ran on 256 of the die's 1280 windows; --seed draws others
           note: 196495 markers lie in 16 rules that stock blocks break too, and are not judged
   figures: power_mw=121.62

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 942 s
           fail drop/VDD: 3.7069 % (at most 2), 25.9 mV at hold9664 (744.903, 2.43)
           fail drop/VSS: 4.5459 % (at most 2), 31.8 mV at hold9976 (745.821, 2.7)
   PASS  ir           2 of 2 items passed, 1028 s
           note: static, with ideal supplies: VDD at the 192 points of power.sources; VSS at the 160 points of power.sources
   figures: power_mw=121.62

.. list-table::
   :header-rows: 1

   * - grid
     - power (mW)
     - VDD drop
     - VSS drop
     - worst place
   * - M8 and M9 mesh joined to M6 directly, partitions without power
     - 12.7
     - 3.71%
     - 4.55%
     - band, south-east
   * - M7 in the strip and band, partitions at 26.83 mW
     - 120.1
     - 2.69%
     - 3.13%
     - partitions' pins
   * - M9 of 3.2 um every 12.5 um, current RTL, partitions at 27.22 mW
     - 121.6
     - 1.998%
     - 1.72%
     - partitions' pins
   * - M9 of 5 um, M8 pairs every 6.25 um (fails M9.W.5)
     - 121.6
     - 1.43%
     - 1.15%
     - partitions' pins
   * - M9 of 2 um every 6.25 um, M8 pairs every 6.25 um
     - 121.6
     - 1.41%
     - 1.34%
     - partitions' pins

Of the 121.6 mW, the four partitions take 108.9 mW and the top's own cells 3.1 mW (clock
1.2 mW, leakage 0.4 mW), the SRAMs the rest. The worst drop, 10.0 mV on VDD, stands at
``u_port1``'s supply pins. The figures come from the workload's activity without cell delays at the typical corner, and
the SRAMs' and partitions' power only from their Liberty and the stated values, so power and drop
are estimates. The partition's own drop, within 1% by its own budget, comes on top of the top's.
