Held share and the frozen outline
=================================

The sustained workload dropped one share in 3 of its 400 crossings with no
bank over the rate (review finding W1). We changed the share path rule and
the RTL after the freeze: each link's tower queue now has a held share
register (``1f476fc``), and a group left with one pending share leaves the
queue while that share issues first in the next cycle. The bench then drops
nothing on the workload, and the model study of the rate is in
``runs/queue_model.rst``.

Both revisions were synthesized and routed again, and the whole sign-off ran
on them in the working tree at ``5915604`` (``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record``). Every check passed but ``goals``, on the die area
of both revisions::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 30851 (at most 30600)
    SIGNOFF FAIL jet_finder-reva (not signed off): 28 passed; failed: goals; ...

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 27913 (at most 27700)
    SIGNOFF FAIL jet_finder-revb (not signed off): 29 passed; failed: goals; ...

The same runs showed the rate goal met (``bench_overflows_within_rate=0``,
no dropped share) and the hand-off view check passing on both revisions
(16 of 16 rows within 5 ps), so the rows of both in ``signoff/pending`` were
no longer needed.

Cause
-----

The flow sized revision A's core from the synthesized cell area, and the held
share added 91 um2 to it (10,163 against 10,072 um2). The core grew from 452
to 454 rows and the die to 247.32 x 124.74 um, past the outline that the
locked limits froze at 30,600 um2. Revision B's rows follow revision A's
routed utilization, so its die grew too. Routed, the held share cost 181 um2
of cell area (12,690 against 12,509 um2 in the sign-off runs), which on the
frozen core would have given 50.1% utilization against the planned 50%.

Fix
---

We kept the frozen outline and took the area out of the layout (``82652ed``):

* Revision A's core keeps its 452 rows. The floorplan still reports the rows
  that the planned utilization asks for (454).
* The register files' write masks are tied high. Each mask bit had a tie cell
  of its own, 864 in all. One tie cell now drives eight neighbouring bits, and
  its net is kept from repair, which otherwise split it again.
* Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
  which the list of weak cells had barred. They give more delay per area than
  buffers.
* Revision B's row count is rounded up instead of to the nearest row, so that
  its utilization stays at or below 55%.

.. list-table:: Flow figures (final stage, SS setup and FF hold, func mode)
   :header-rows: 1

   * - layout
     - rows
     - die (um2)
     - utilization
     - cells
     - setup (ps)
     - hold (ps)
   * - A, core from the synthesized area (``5915604``)
     - 454
     - 30,851
     - 49.66%
     - 72,262
     - +38.6
     - +7.3
   * - B of that A
     - 410
     - 27,913
     - 54.83%
     - 71,548
     - +19.7
     - +7.9
   * - A, frozen outline, delay cells only (trial)
     - 452
     - 30,583
     - 49.66%
     - 72,231
     - +39.8
     - +7.2
   * - B of that A (trial)
     - 408
     - 27,658
     - 55.03%
     - 71,125
     - +28.6
     - +6.0
   * - A, frozen outline, delay cells, shared mask ties (``7a5869e``)
     - 452
     - 30,583
     - 49.62%
     - 71,608
     - +38.2
     - +7.0
   * - B of that A (``7a5869e``)
     - 408
     - 27,658
     - 54.97%
     - 71,367
     - +45.5
     - +8.8

The delay cells saved 132 um2 on revision A, about what the held share cost.
The trial without shared ties left revision B 0.03 points over 55%, and the
shared ties brought it under, with the rows rounded up. The first shared-tie
run still had 876 tie cells, because repair gave each mask pin its own tie
again (``RSZ-9912 Tie cells held too many pins or too much wire: added
752``), until the kept nets and tie cells were set ``dont_touch``. The margin
to 55% on revision B is thin (0.03 points).

Not run
-------

The trials ran in a scratch copy of the repository, at 6 threads. The layouts
of ``7a5869e`` at 8 threads are byte for byte those of the last trial. The
sign-off of the new layouts is in ``runs/signoff.rst``.
