First synthesis and the lane count
==================================

The plan sets ``LANES`` to come nearest 50,000 placed cells. We counted at
the first synthesis and again after placement, with the committed flow
(``make synth``, ``make place``, and ``LANES=12 BUILD=build/ste_l12`` for the
second build).

.. list-table::
   :header-rows: 1

   * - LANES
     - Commit
     - Synthesized cells
     - Placed cells (taps and macros excluded)
     - Core WNS at placement (ps)
   * - 16
     - 67b1f8c (first RTL)
     - 50,640
     - not placed
     - n/a
   * - 12
     - 67b1f8c (first RTL)
     - 44,803
     - not placed
     - n/a
   * - 16
     - 4d825a3
     - 48,559
     - 52,279
     - -3.6
   * - 12
     - 4d825a3
     - 41,963
     - 45,187
     - -3.4

At 16 lanes the placed count is 2,279 over the estimate and at 12 it is
4,813 under, so ``LANES`` stays at 16. Counts rest on the synthesis report
(``1_synth_stat.txt``) and on a count of the placed database's instances.
The clock tree and hold repair will add cells, so the final count is still
to be measured.

SLVT cells are 2,349 of 52,279 placed cells (4.5%) at 16 lanes, against a
limit of 25%. The flow keeps SLVT out of placement (dont_use), so the share
comes from ABC's mapping alone.
