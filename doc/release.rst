Release 1.0
===========

Release 1.0 delivers ``jet_finder`` in two revisions of one frozen netlist:
revision A with the planned floorplan, and revision B with the north strip
ceded to the neighbour. It is built from commit ``2ea1a5e``, whose ``make
signoff`` from a clean checkout rebuilt every view below and signed off both
revisions (``runs/signoff.rst``). The commits after ``2ea1a5e`` change
documents and ``runs/``, and the comments of the script that starts the
model-writing sessions, from which ``make handoff`` rebuilt every timing model
byte for byte.

An earlier candidate at ``e0c7cc7`` was not signed off: three crossings of
the sustained workload dropped a share within the rate. The netlist of this
release carries the fix, a held share register in each link's tower queue.
A later candidate at ``7a5869e`` had the same layouts as this release and was
signed off, but revision A's timing models failed the view check by 15.7 ps.
This release writes the models as the sign-off timer reads the block
(``runs/closure.rst``, Hand-off view check).

Views
-----

``make handoff`` builds each revision's views into
``build/handoff/REVISION/``. The LEF abstracts and timing models are also
committed in ``views/``, and the sign-off ``rebuilt`` check proved them equal
to the rebuilt ones in both runs.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout, register files as the kit's empty cells
     - ``jet_finder.gds``
     - no
   * - routed netlist, without and with supply pins
     - ``jet_finder.v``, ``jet_finder_pg.v``
     - no
   * - parasitics at SS and FF (one set of extraction rules, so equal)
     - ``jet_finder_SS.spef``, ``jet_finder_FF.spef``
     - no
   * - LEF abstract
     - ``jet_finder.lef``
     - ``views/REVISION/``
   * - timing model, func mode, at SS, TT and FF
     - ``jet_finder_SS.lib``, ``jet_finder_TT.lib``, ``jet_finder_FF.lib``
     - ``views/REVISION/``
   * - standalone SDC of each mode
     - ``jet_finder_func.sdc``, ``jet_finder_shift.sdc``,
       ``jet_finder_capture.sdc``
     - no

How to use them, pins, clocks, resets, test and power are in
``doc/integration.rst``.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - revision A
     - revision B
   * - ``make signoff`` from a clean checkout at ``2ea1a5e``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
   * - ``signoff run --release`` on the same build
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
   * - own checks in the same ``make signoff``
     - scan flush, clock report, SLVT share, floorplan and pins, view check,
       reset check: all pass
     - all pass

Both revisions are held to the same locked limits, each with its own outline
goal, and revision B's frozen check passes against revision A's routed layout.

Workload
--------

On the sustained workload (400 back-to-back crossings of the irregular
forward geometry, both links full), the RTL and both routed netlists give the
same figures in the sign-off runs: no overflow crossing, no dropped share,
74 cycles from the first tower to the last jet word (budget 80) and 25 cycles
a crossing. The power over the workload's steady window is 132.6 mW on
revision A and 133.3 mW on revision B, of which 104.1 mW is in the register
files (an estimate).

Open
----

* The held share can still cost a group a cycle, when it takes a bank that the
  next group needs while that group names another bank twice. A crossing
  within the rate can then drop a share (``doc/interface.rst``, Share path
  rules). The workload drops nothing, and the workload's generator at other
  seeds dropped in 7 of 25,200 crossings (``runs/queue_model.rst``).

Known limits and estimates
--------------------------

* Every figure that involves the register files rests on their typical-only
  views, derated to the planned 400 ps read at SS, and is an estimate: the
  bank loop's setup, the hold at the register-file inputs, the clock
  insertion to their clock pins and 104 mW of the 133 mW on the workload.
* Hold at FF has +4.0 ps (A) and +8.5 ps (B) of margin. A chip's flat timing
  usually reads hold a few picoseconds worse than the block alone.
* The placed design has about 71,600 cells against the planned 50,000, mostly
  in the deep tower and bank queues.
* The timing models time the inputs of a gate one at a time, as the sign-off
  timer does. A timer that reads inputs on one net as switching together finds
  revision A's AHB-Lite inputs 15.8 ps slower at SS, against 1.4 ns of slack.
* Revision B's utilization is 54.97% against 55%, a margin of less than a
  row.
* Revision B's wire is 30% longer than revision A's, because its scan chains
  follow revision A's order.
* The sign-off ``rtl`` check rests 65 of 60,660 compare points on random
  cycles, ``drc`` runs on 65 of 325 windows (A) and 60 of 300 (B), and ``lvs``
  traces metal to cell pins without a device-level deck.
