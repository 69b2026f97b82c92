Whole sign-off runs
===================

Both revisions were run through the whole sign-off command
(``signoff run signoff/jet_finder.toml -D variant=VARIANT -j 6 --record``) at
commit ``308ede9``, one after the other, on the routed layouts of
``make final``.

Revision A
----------

All 28 checks that apply passed. The run still ended in ``SIGNOFF FAIL``,
because ``signoff/pending`` held a row for ``record`` under which nothing
failed once the run had written ``runs/signoff.csv``::

    PASS  lock, size, coverage, design, placement, structure, crossings, grid, bench,
          lvs, macros, equiv, electrical, parasitics, corners, slack, rtl, power, ir,
          routing, gatesim, drc, mutants, exceptions, constrained, clocks, sdc, goals
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row jet_finder:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jet_finder-reva (not signed off): 28 passed; failed: record;
          not applicable: frozen, antenna, rebuilt, levels, faults

The row was removed and the pending list is empty. The run was then
repeated on the same layout, and gave::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS jet_finder-reva: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, hold slack (worst over modes and corners)
     - +30.9 ps, +5.5 ps
   * - mean clock latency, register skew, port skew
     - 249 ps, 18.2 ps, 10.8 ps
   * - clock slew at TT
     - 25.8 ps (limit 60)
   * - power, static IR drop
     - 131.6 mW, 0.76% (5.3 mV)
   * - placed cells, synthesized logic cells
     - 70,913, 60,063
   * - utilization
     - 49.67%
   * - router violations, DRC markers outside the stock rules
     - 0, 0 (94,529 in the 13 rules that stock blocks break too)
   * - mutants caught
     - 28 of 30 and 19 of 20

Notes the command printed, and what they leave unchecked:

* The register files have typical-only views; every path through them and
  their power are estimates.
* ``rtl`` rests 84 of 60,425 compare points (box-sum column sums) on 20,000
  random cycles instead of a proof.
* ``drc`` ran on 65 of the die's 325 windows.
* ``lvs`` traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck here.
* The crossing entry of the capture mode (reset bypass) is taken on its
  reason and not verified.

Revision B
----------

The same outcome: all 28 applicable checks passed, and the verdict failed only
on the stale ``record`` row, which its run also found with nothing failing
under it::

    SIGNOFF FAIL jet_finder-revb (not signed off): 28 passed; failed: record;
          not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, hold slack (worst over modes and corners)
     - +50.1 ps, +8.2 ps
   * - mean clock latency, register skew, port skew
     - 232 ps, 21.8 ps, 10.8 ps
   * - clock slew at TT
     - 26.1 ps (limit 60)
   * - power, static IR drop
     - 131.9 mW, 0.76% (5.3 mV)
   * - placed cells
     - 70,329
   * - utilization
     - 54.79%
   * - router violations, DRC markers outside the stock rules
     - 0, 0 (85,277 in the stock rules)

The ``rtl`` check rests 87 of 60,427 compare points on random cycles, as for
revision A.

The run was repeated on the same layout with the row gone, and gave::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS jet_finder-revb: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

Both revisions meet the same limits, and revision B's west, east and south
pins are identical to revision A's (``make check-layout VARIANT=revb``).
