41: the derivative's chain queue
================================

At 128 ONUs the fix revision's RTL still lowers ``tm_ready`` under a run of wakes. Places of
woken chains that find the three drain readers busy are written back to the queue table and
read again, and with held frames coming in at one word a cycle the port then needs more than 8
cycles in 8 (Specification, 128-ONU derivative). The derivative keeps those places in a
40-entry register queue inside the egress readers (``rtl/port/chain_queue.v``), lets the drain
readers go ahead of the global stream at every word while places wait, and reads a place back
from the table only when the queue is full (``derivative/02-chain-queue.patch``).

Runs
----

All runs are the simulator's, seed 3, on the derivative's copy with and without
``02-chain-queue``, with ``ONUS`` = 128. The sixteen-wake sequence of ``make check-wake-run``
fails on the fix revision's RTL at 128 ONUs and passes with the queue:

.. code-block:: text

   fix RTL, ONUS = 128:  ERROR cycle 5285: tm_ready low for port 3 with 57 of its cells in use; ports of the last words taken: 3 (57 in use) ...
   fix RTL, ONUS = 128:  ERROR cycle 5392: tm_ready low in 9 cycles during a run of wakes on port 3
   derivative:           BENCH PASS, at most 7 places queued, none written back

``make check-chain-queue`` runs the longest run that ``LP_ADMIT_LIMIT`` allows on port 3: as
many dozing ONUs as can each hold one frame, woken back to back by PLOAM events while awake
frames stored behind a 400-cycle framer stall still wait. A probe bound into each port's egress
readers counts the places queued and written back:

.. list-table::
   :header-rows: 1

   * - held frames
     - ONUs woken
     - awake frames stored
     - places written back, fix RTL
     - most places queued, derivative
     - written back, derivative
   * - 64 bytes
     - 65
     - 64 bytes
     - 51
     - 32
     - 0
   * - 96 bytes
     - 44
     - 2,000 bytes
     - not run
     - 32
     - 0
   * - 72 bytes
     - 44
     - 64 bytes
     - not run
     - 26
     - 0
   * - 128 bytes
     - 33
     - 64 bytes
     - not run
     - 25
     - 0

With the framer ready in 75%, 60%, 40% and 30% of the cycles during the 65-ONU run the queue
held 39, 40, 39 and 40 places, with none written back. At 50% it held 40 and wrote 2 back to
the table, and every frame was still delivered in order, so the table's path is reached. With 40 wakes and 24 held 64-byte frames coming in
during the run, the fix RTL wrote back 32 places (38 with 2,000-byte awake frames stored) and
the derivative queued 19 (20), and neither lowered the ready in that sequence, whose held frames
arrive before the places are read back. The link write queue reached 2 entries in the 16- and
40-wake runs and 3 in the fill run. ``make check-chain-queue-case`` runs the 64-byte case
against a bound of 16 and fails as expected ("over the bound of 16").

The twelve runs of the fix revision's bench at 128 ONUs pass with ``02-chain-queue`` in the
simulator. With ``03-frame-floor`` as well, the seven runs that set frames shorter than 1,024
cycles fail until the bench follows the new floor, for example:

.. code-block:: text

   wake: ERROR cycle 4016: port 0: wake-up grant of ONU 0, first expiry of the tick at cycle 4009, valid at cycle 3414, expected 4014

The probe's sequence sets 1,200-cycle frames, which both floors allow.

Not checked
-----------

The sign-off bench's own run-of-wakes sequences, coverage and mutants of the derivative, and
its synthesis and timing are other records. The ingress's ready with a slow framer and held
frames coming in while places go back to the table was not simulated. The
link write queue's bound of six is not argued again for up to five waiting chain appends.
