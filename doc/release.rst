Release notes
=============

Release 2.1
-----------

Release 2.1 mends three defects of release 2.0's RTL and times hold between
``clk`` and ``hclk`` in ``shift`` and ``capture``, and lays both revisions
out again on release 2.0's dies and pins. Ports, registers, ``ID``
(0x4A460003), the jet word, the latency of 74 cycles, the dies, every pin
position and the LEF abstracts are release 2.0's. The netlist, the masks,
the timing models, the clock arrival and the scan order are new.

Release 2.1 is built by ``make signoff`` from a clean checkout of
``2f59ee2``. The figures below come from that run (Sign-off verdicts). The
mends, their tests and the layout runs are in ``runs/release_2_1.rst``.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Function, in three cases that release 2.0 got wrong:

  * A crossing that the interface calls normal after a run of irregular
    ``tower_bx`` no longer adds Et of an earlier crossing that a stream cut
    short left behind.
  * A table readback is served by a cycle without a valid tower on its link
    in any of the 25 ``clk`` cycles after the core sees the request (release
    2.0: 23 of them), and ends with ERROR otherwise.
  * The AHB-Lite slave's state is known after the fabric reset from any
    start value, so a gate-level simulation of the delivered netlist sees
    ``hreadyout``, ``hresp`` and ``hrdata`` known. A real start state settles
    into a known one, so only the gate-level simulation was affected.

* Timing models (``views/reva``, ``views/revb``), rebuilt from the 2.1
  layouts, each in a session of its own corner. The LEF abstracts are byte
  for byte release 2.0's.
* All masks. Both revisions are placed and routed anew from the new netlist.
* Hold between ``clk`` and ``hclk`` is timed and met at FF in ``shift`` and
  ``capture``, where the tester pulses both clocks together. The hand-off
  SDC of each mode carries the same constraints. A chip that pulses the two
  clocks together in test mode must keep their arrival at the block within
  the skew these checks allow (``doc/integration.rst``, Test).
* The scan order. The eight chains of 2,095 flops (release 2.0: 2,094), with
  four lockup latches, were stitched again from the new placement. Test
  patterns must be generated again from the 2.1 netlists.
* Clock arrival. The mean ``clk`` arrival at SS is 226.8 ps on revision A
  and 226.3 ps on revision B (release 2.0: 219.9 and 243.2 ps), and the
  port budgets count from it.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, 2.0 to 2.1
     - revision B, 2.0 to 2.1
     - run
   * - routed utilization (target 50% and 55%, within half a point)
     - 49.76% to 49.61%
     - 54.90% to 54.71%
     - sign-off ``placement``, ``make check-layout``
   * - ``power_mw`` on the workload's steady window (goal 100 mW)
     - 92.06 to 92.30 mW
     - 92.54 to 92.71 mW
     - sign-off ``power``
   * - block setup at SS, hold at FF (every mode)
     - +45.6, +9.0 to +51.6, +6.3 ps
     - +48.7, +9.2 to +52.3, +6.8 ps
     - sign-off ``slack``
   * - hold between ``clk`` and ``hclk`` in ``shift`` and ``capture`` at FF
     - not timed (release 2.0's layout timed so: -32.3 ps)
     - not timed (release 2.0's layout timed so: -50.1 ps)
     - sign-off ``slack``
   * - static IR drop, worse rail
     - 0.44% to 0.44%
     - 0.64% to 0.44%
     - sign-off ``ir``
   * - wire length
     - 502,652 to 497,309 um
     - 575,902 to 571,669 um
     - sign-off ``routing``
   * - placed cells
     - 67,339 to 66,629
     - 67,565 to 66,599
     - the flow's final summary

Unchanged for integration
~~~~~~~~~~~~~~~~~~~~~~~~~

* Ports, the dies, every pin position, layer and order, and the LEF
  abstracts.
* The register map, ``ID`` and ``STATUS``, the clocks, resets, modes and
  port budgets. The constraints change only in the hold checks between the
  clocks in test mode.
* The latency of 74 cycles from the first tower to the last jet word, and 25
  cycles a crossing.
* The spare cell map: 50 clusters of 14 cells with the same names on both
  revisions (``eco/spare_cells.csv``), all unused.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

The release commit is ``2f59ee2``. The commits after it change documents,
two reset cases of the register block's unit bench and the mutant lists,
and ``make units`` passes 16 of 16 at the head. ``git clone`` of it into a
fresh folder (no ``build/`` folder beforehand, no link), then ``make
signoff NUM_THREADS=8``, exited 0 in 4,685 s (78 minutes) on 8 threads of a
15-core machine that other runs shared. Both final DEFs and the synthesized
netlist of the clean build are byte for byte those of the working build
(equal md5 sums), and each revision's LEF abstract and three timing models
are those committed in ``views/`` (sign-off ``rebuilt``).

.. list-table::
   :header-rows: 1

   * - run
     - revision A
     - revision B
   * - ``make signoff NUM_THREADS=8`` from a clean checkout of ``2f59ee2``,
       sign-off runs
     - ``SIGNOFF PASS jet_finder-reva: 29 passed``, with ``record`` 22 of
       22 figures equal and the die goal met (``lock``, ``frozen``,
       ``antenna``, ``levels`` and ``faults`` not applicable). ``lock`` had
       no locked files beside that clone; ``signoff run --only lock`` in the
       same clone with them passed 3 of 3.
     - ``SIGNOFF PASS jet_finder-revb: 31 passed``, with ``lock``,
       ``frozen`` 5 of 5 against revision A, ``record`` 22 of 22 and its own
       die goal met (``antenna``, ``levels`` and ``faults`` not applicable)
   * - the same run, own checks
     - Utilization 49.61% (49.50% to 50.00% required), pins equal to the
       release 2.0 table and in release 1.0's order on every edge, scan
       flush (8 chains of 2,095 flops) and clock report pass, and each
       failing copy fails (one pin moved by a track, one put on M6, two
       swapped, chain 3 cut, low clock limits). SLVT share 7.6%.
     - Utilization 54.71% (54.50% to 55.00% required), the same pin checks
       and failing copies, revision A's 120 pins kept. SLVT share 5.3%.
   * - the same run, ``make check-views`` and ``make check-views-fails``
     - 16 of 16 rows within 5.0 ps, abstract equal to the routed DEF,
       shifted arc and moved pin caught
     - the same
   * - the same run, ``make xcheck xcheck-fails-unreset xcheck-netlist``,
       ``make units``, ``make same-edge-bench``
     - ``XCHECK PASS`` on the RTL and on the synthesized netlist, and the
       RTL copy without resets failed. ``units: 16 passed, 0 failed``.
       ``lock``, ``design`` and ``bench`` 16 of 16 on the same-edge models,
       6,758 bank meetings.
     - (one RTL for both)
   * - ``signoff run --release`` in the same clone, with the locked files
       beside it
     - ``SIGNOFF PASS``, 30 passed, record 22 of 22
     - ``SIGNOFF PASS``, 31 passed, ``frozen`` 5 of 5, record 22 of 22
   * - ``signoff run --record`` on the working build's layouts
     - ``SIGNOFF PASS``, 29 passed, figures written to
       ``runs/signoff.csv``
     - ``SIGNOFF PASS``, 30 passed, figures written to
       ``runs/signoff.csv``

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every figure that involves the register files rests on their typical-only
  views and is an estimate, 63 of the 92 mW among them.
* Hold at FF keeps +6.3 ps (A) and +6.8 ps (B) in sign-off, on scan shift
  hops. The routed-layout ECO hands over at least 8 ps in the flow's timing,
  which sign-off reads up to 1.7 ps lower.
* The ECO tools (``tools/README.rst``) were last run at the commits of
  releases 1.2 and 1.3, on those releases' layouts (Rebuilding earlier
  releases, below), and not on the 2.x outline.
* The sign-off ``rtl`` check rests 95 of 52,367 compare points on random
  cycles (revision A), ``drc`` runs on sampled windows, and ``lvs`` traces
  metal to cell pins without a device-level deck.

Release 2.0
-----------

Release 2.0 delivers ``jet_finder`` in the same two revisions as release 1.4
on the outline that the specification's utilization gives: revision A's
core at 50% and revision B's at 55%. It is a new major release for chip
integration, because the die and every pin position change. The netlist is
release 1.4's, byte for byte, so ports, registers, ``ID`` (0x4A460003), the
jet word, function and latency are release 1.4's. Release 1.4 stays the
release for a chip that keeps release 1.0's outline, and is rebuilt from its
own commit (Rebuilding earlier releases, below).

Release 2.0 is built by ``make signoff`` from a clean checkout of
``a8746ba``. The figures below come from that run (Sign-off verdicts). The
outline's derivation, the first routed run, congestion, the register-file
clocks and the scan inputs are in ``runs/release_2_0.rst``.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The die. Revision A is 237.60 x 119.88 um (28,483.5 um2) and revision B
  237.60 x 108.81 um (25,853.3 um2), against 246.24 x 124.20 um and
  246.24 x 112.32 um in release 1.4. The core margin stays 1.08 um.
* Pin positions. Every port stays on its edge, on its layer and in release
  1.0's order along the edge, but every pin moves. West, east and south
  pins lie in the lower 85% of revision A's core, and revision B keeps them
  exactly. ``views/release_2_0_pins.csv`` lists every pin of both
  revisions, and ``doc/pins_reva.rst`` and ``doc/pins_revb.rst`` give them
  as tables.
* New LEF abstracts and timing models (``views/reva``, ``views/revb``),
  written from the 2.0 layouts, each timing model in a session of its own
  corner.
* All masks. Both revisions are placed and routed anew.
* Clock arrival. The register file gates now hang one level up the tree, so
  the mean ``clk`` arrival at SS is 219.9 ps on revision A and 243.2 ps on
  revision B (release 1.4: 223.8 and 234.8 ps), and the port budgets count
  from it. A chip tree balanced to release 1.4's views must be balanced
  again to the 2.0 views (``doc/integration.rst``, Clocks).
* The scan order. The eight chains of 2,094 flops on the same scan ports were
  stitched again from the new placement, with four lockup latches (release
  1.4: three). Test patterns must be generated again from the 2.0 netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, 1.4 to 2.0
     - revision B, 1.4 to 2.0
     - run
   * - routed utilization (target 50% and 55%, within half a point)
     - 46.39% to 49.76%
     - 51.28% to 54.90%
     - sign-off ``placement``, ``make check-layout``
   * - die (goal 28,750 um2 and 25,982 um2)
     - 30,583 to 28,483 um2
     - 27,658 to 25,853 um2
     - sign-off ``goals``
   * - ``power_mw`` on the workload's steady window (goal 100 mW)
     - 92.25 to 92.06 mW
     - 92.53 to 92.54 mW
     - sign-off ``power``
   * - block setup at SS, hold at FF
     - +45.8, +8.8 to +45.6, +9.0 ps
     - +50.5, +6.1 to +48.7, +9.2 ps
     - sign-off ``slack``
   * - static IR drop, worse rail
     - 0.47% to 0.44%
     - 0.47% to 0.64%
     - sign-off ``ir``
   * - wire length
     - 483,672 to 502,652 um
     - 585,445 to 575,902 um
     - sign-off ``routing``
   * - placed cells
     - 67,539 to 67,339
     - 66,962 to 67,565
     - sign-off ``placement``

Unchanged for integration
~~~~~~~~~~~~~~~~~~~~~~~~~

* Ports, their edges, layers and order along each edge.
* The register map, ``ID`` and ``STATUS`` of release 1.4, the clocks,
  resets, modes, port budgets and constraints.
* The latency of 74 cycles from the first tower to the last jet word, and 25
  cycles a crossing.
* Power within the 100 mW goal on both revisions.
* The spare cell map: 50 clusters of 14 cells with the same names on both
  revisions (``eco/spare_cells.csv``), now placed on each core's own rows.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

The release commit is ``a8746ba``. The commits after it change only
documents, none of them an input of ``make signoff``. ``git clone`` of it
into a fresh folder (no ``build/`` folder beforehand, no link), then ``make
signoff NUM_THREADS=8``, exited 0 in 3,173 s (53 minutes) on 8 threads of a
15-core machine. Release 1.4's ``3d3de42`` took 61 minutes (3,658 s) the
same way. Both final DEFs of the clean build are byte for byte those of the
working build (equal md5 sums), its synthesized netlist is byte for byte
release 1.4's (``cmp`` against the clean build of ``3d3de42``), and each
revision's LEF abstract and three timing models are byte for byte those
committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - run
     - revision A
     - revision B
   * - ``make signoff NUM_THREADS=8`` from a clean checkout of ``a8746ba``,
       sign-off runs
     - ``SIGNOFF PASS jet_finder-reva: 30 passed``, with ``record`` 22 of
       22 figures equal and the die goal met (``frozen``, ``antenna``,
       ``levels`` and ``faults`` not applicable)
     - ``SIGNOFF PASS jet_finder-revb: 31 passed``, with ``frozen`` 5 of 5
       against revision A, ``record`` 22 of 22 and its own die goal met
       (``antenna``, ``levels`` and ``faults`` not applicable)
   * - the same run, own checks
     - Utilization 49.76% (49.50% to 50.00% required), pins equal to the
       release 2.0 table and in release 1.0's order on every edge, scan
       flush and clock report pass, and each failing copy fails (one pin
       moved by a track, one put on M6, two swapped, chain 3 cut, low clock
       limits). SLVT share 5.5%.
     - Utilization 54.90% (54.50% to 55.00% required), the same pin checks
       and failing copies, revision A's 120 pins kept. SLVT share 6.8%.
   * - the same run, ``make check-views`` and ``make check-views-fails``
     - 16 of 16 rows within 5.0 ps, abstract equal to the routed DEF,
       shifted arc and moved pin caught
     - the same
   * - the same run, ``make xcheck xcheck-fails-unreset``, ``make units``,
       ``make same-edge-bench``
     - ``XCHECK PASS``, and the copy without resets failed. ``units: 14
       passed, 0 failed``. ``lock``, ``design`` and ``bench`` 16 of 16 on
       the same-edge models, 6,758 bank meetings.
     - (one RTL for both)
   * - ``signoff run --release`` in the same clone
     - ``SIGNOFF PASS``, 30 passed, record 22 of 22
     - ``SIGNOFF PASS``, 31 passed, ``frozen`` 5 of 5, record 22 of 22
   * - ``signoff run --record`` on the working build's layouts
     - ``SIGNOFF PASS``, 29 passed, figures written to
       ``runs/signoff.csv``
     - ``SIGNOFF PASS``, 30 passed, figures written to
       ``runs/signoff.csv``

The record runs leave ``record`` out of their count, and the clean-checkout
runs count it as passed, hence 30 and 31 checks against 29 and 30. The
first layout round of release 2.0 (file gates on the leaf parents, revision
B on 396 rows) was signed off the same way at ``7328079`` and was replaced
(``runs/signoff.rst``, Release 2.0). CI (``.ci/run``, which runs ``make
ci``) passed with an empty ``HOME`` in a clean clone of ``af82848`` in 423 s
on 8 threads.

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every figure that involves the register files rests on their typical-only
  views and is an estimate, 63 of the 92 mW among them.
* Core clock skew at SS is 76.2 ps on revision B against the 80 ps limit
  (63.4 ps on A), because the register file gates hang one level up the
  tree so that every file clocks no later against its capture registers
  than in release 1.4.
* The ECO tools (``tools/README.rst``) have not yet been run on the new
  outline.
* The sign-off ``rtl`` check rests 84 of 52,344 compare points on random
  cycles (revision A), ``drc`` runs on sampled windows, and ``lvs`` traces
  metal to cell pins without a device-level deck.


Release 1.4
-----------

Release 1.4 delivers ``jet_finder`` in the same two revisions as release 1.3
at about 92 mW on the sustained workload, against 133 mW. It is a new
base-layer release: both revisions are synthesized, placed and routed again
from the release 1.4 RTL on release 1.3's floorplan, macro places and power
grid, so every mask is new. Ports, pins, the outline, the register map,
``ID`` (0x4A460003), the jet word and the latency stay release 1.3's. The
patches of releases 1.2 and 1.3 are folded into ``rtl/``, ``model/``,
``tb/`` and ``tests/``, and each earlier release is rebuilt from its own
commit (Rebuilding earlier releases, below).

Release 1.4 is built by ``make signoff`` from a clean checkout of
``3d3de42``. The figures below come from that run (``make signoff
NUM_THREADS=8`` in a fresh clone, see Sign-off verdicts): the sign-off runs of
both revisions, our own checks and the layout's reports
(``runs/power_recovery.rst``, Release 1.4 as laid out). They equal the
figures of the working build's record runs.

What changed
~~~~~~~~~~~~

* Power. Each register file clock pin has its own clock gate, enabled by the
  read or write enable of the same edge, with ``scan_en`` as its test
  enable, so a file is charged only on the cycles it reads or writes. A bank
  scrubs a streamed word only when its Et field is not zero or a window
  write was forwarded into the fetch. Neither change can be seen at the
  ports.
* The timing models, rebuilt from the new layouts and committed in
  ``views/reva`` and ``views/revb``. They keep the pins of release 1.3's
  models. ``scan_in[2]`` is now checked against ``hclk``, because chain 2
  now starts with a fabric flip-flop, and ``scan_out[7]`` no longer carries
  a ``same_signal`` attribute.
* The masks. Both revisions are placed and routed anew, so every mask is
  made again.
* The order of the scan chains. They were stitched again from the new
  placement, with three lockup latches instead of two, so test patterns
  must be generated again from the release 1.4 netlist.
* The spare cells of release 1.2 (``eco/spare_cells.csv``, 700 cells in 50
  clusters, the same names on both revisions) are placed again before the
  clock tree. None is used, so the gates that release 1.3 took are spare
  again.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, 1.3 to 1.4
     - revision B, 1.3 to 1.4
     - run
   * - ``power_mw`` on the workload's steady window (goal 100 mW)
     - 133.1 to 92.3 mW
     - 133.6 to 92.5 mW
     - sign-off ``power``
   * - ``macro_power_mw`` (the 18 register files)
     - 104.1 to 63.1 mW
     - 104.1 to 63.1 mW
     - sign-off ``power``
   * - ``clock_power_mw``
     - 7.2 to 7.4 mW
     - 7.4 to 7.2 mW
     - sign-off ``power``
   * - block setup at SS, hold at FF
     - +53.8, +8.3 to +45.8, +8.8 ps
     - +49.1, +9.3 to +50.5, +6.1 ps
     - sign-off ``slack``
   * - bank file clock after its capture registers, worst
     - 65.7 to 64.7 ps
     - 67.9 to 62.2 ps
     - ``scripts/file_paths.tcl`` at SS
   * - utilization
     - 46.35% to 46.39%
     - 51.12% to 51.28%
     - final summary of the flow, ``func`` mode
   * - placed cells
     - 67,477 to 67,539
     - 66,820 to 66,962
     - final summary of the flow, ``func`` mode
   * - static IR drop, worse rail
     - 0.76% to 0.47%
     - 0.76% to 0.47%
     - sign-off ``ir``

Unchanged for integration
~~~~~~~~~~~~~~~~~~~~~~~~~

* Ports, pin positions and pin layers. The LEF abstracts rebuilt by the
  clean-checkout run are byte for byte those of release 1.1 and release 1.0
  (equal md5 sums of ``build/handoff/REVISION/jet_finder.lef`` and
  ``views/REVISION/jet_finder.lef`` at ``987cf34`` and ``2ea1a5e``),
  and ``make check-layout`` found the die, all 208 signal pins and both
  supply pins of each layout equal to release 1.0's pin reference.
* The outlines (246.24 x 124.20 um and 246.24 x 112.32 um), the supply pins
  and the power grid.
* The register map, ``ID`` and ``STATUS`` of release 1.3, the clocks,
  resets, modes, port budgets and constraints.
* The latency of 74 cycles from the first tower to the last jet word, and 25
  cycles a crossing. No register was added on the data path.
* Eight chains on the same scan ports, 2,094 flops each, re-stitched from
  the new placement (the order is new, see above).

Sign-off verdicts
~~~~~~~~~~~~~~~~~

The release commit is ``3d3de42``. The commits after it change only
documents, none of them an input of ``make signoff``. ``git clone`` of it
into a fresh folder (no ``build/`` folder beforehand, no link), then ``make
signoff NUM_THREADS=8``, exited 0 in 3,658 s (61 minutes) on 8 threads of a
15-core machine. The same command at ``08f0d89``, where release 1.3 was
reproduced, took 74 minutes (4,414 s) at 8 threads on a 15-core machine.
Both final DEFs of the clean build are byte for byte those of the working
build (equal md5 sums), and each revision's LEF abstract and three timing
models are byte for byte those committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - run
     - revision A
     - revision B
   * - ``make signoff NUM_THREADS=8`` from a clean checkout of ``3d3de42``,
       sign-off runs
     - ``SIGNOFF PASS jet_finder-reva: 30 passed``, with ``record`` 22 of
       22 figures equal (``frozen``, ``antenna``, ``levels`` and ``faults``
       not applicable)
     - ``SIGNOFF PASS jet_finder-revb: 31 passed``, with ``frozen`` 5 of 5
       against revision A and ``record`` 22 of 22 (``antenna``, ``levels``
       and ``faults`` not applicable)
   * - the same run, own checks
     - Floorplan and pins against release 1.0, scan flush and clock report
       pass, and each failing copy fails (one pin moved by a track and one
       put on M6, chain 3 cut). SLVT share 7.1%, utilization 46.4%.
     - The same. SLVT share 6.1%, utilization 51.3%.
   * - the same run, ``make check-views`` and ``make check-views-fails``
     - 16 of 16 rows within 5.0 ps, abstract equal to the routed DEF,
       shifted arc and moved pin caught
     - the same
   * - the same run, ``make xcheck xcheck-fails-unreset``, ``make units``,
       ``make same-edge-bench``
     - ``XCHECK PASS``, and the copy without resets failed. ``units: 14
       passed, 0 failed``. ``lock``, ``design`` and ``bench`` 16 of 16 on
       the same-edge models, 6,758 bank meetings.
     - (one RTL for both)
   * - ``signoff run --release`` in the same clone
     - ``SIGNOFF PASS``, 30 passed, record 22 of 22
     - ``SIGNOFF PASS``, 31 passed, ``frozen`` 5 of 5, record 22 of 22
   * - ``signoff run`` on the working build's layouts
       (``signoff/jet_finder.toml``, ``signoff/jet_finder_revb.toml``)
     - 29 passed, ``record`` failed on three figures (below)
     - not run, its first run was the one below
   * - ``signoff run --record`` on the working build's layouts
     - ``SIGNOFF PASS``, 29 passed, figures written to
       ``runs/signoff.csv``
     - ``SIGNOFF PASS``, 30 passed, figures written to
       ``runs/signoff.csv``

In the working build, the first run of revision A failed only ``record``,
whose recorded figures were still those of the earlier release:
``power_mw`` 92.252 against 133.09, ``wire_length_um`` 483,670 against
502,160 and ``excepted_endpoints`` 1240 against 1234. Every other check passed, the
``power`` goal of 100 mW among them. The run with ``--record`` on the same
layout gave ``SIGNOFF PASS jet_finder-reva: 29 passed`` and wrote revision
A's figures, so both revisions' records are release 1.4's. The record runs
leave ``record`` out of their count, and the clean-checkout runs count it as
passed, hence 30 and 31 checks against 29 and 30. Revision B's configuration
holds its ports, logic and pins to revision A's (``[frozen]``).

CI (``.ci/run``, which runs ``make ci``) now also runs the unit benches. Its
placed design check first failed on the spare cells. The spares were not yet
joined to the supply nets at placement, which left 1,400 supply pins off
their nets, and the 50 spare flip-flops counted as unclocked registers. The
placement stage now connects the supplies after the spares are in, and the
check allows the 50 spare flip-flops, whose clock stays tied, as the only
unclocked registers (``2fe4f69``). A copy with the clock of one functional
flip-flop cut still fails the check, which names the pin. Revision A's final
DEF and netlist came out byte for byte as before (equal md5 sums, a rebuild
on 4 threads against the build on 8). ``.ci/run`` in a clean clone of
``2fe4f69`` with an empty ``HOME`` then passed every step on 8 threads and
exited 0 in 443 s: ``units: 14 passed, 0 failed``, the placed design check,
the equivalence check of the placed netlist, ``XCHECK PASS`` with its
failing copy, and the early sign-off run.

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every figure that involves the register files rests on their typical-only
  views and is an estimate, the power above among them (63 of the 92 mW).
* Hold at FF has +8.8 ps (A) and +6.1 ps (B) of margin, both on scan paths.
  Revision B's runs from the scan input port ``scan_in[4]`` to the first
  flip-flop of chain 4.
* The sign-off ``rtl`` check rests 94 of 52,343 compare points on random
  cycles (revision A), ``drc`` runs on sampled windows, and ``lvs`` traces
  metal to cell pins without a device-level deck.
* The sign-off mutant draw catches 26 of 30 (release 1.3: 27 of 30).
  Survivor 25, ``fetch_hit_written`` inverted in the scrub condition, is a
  weakness of the locked bench, which cannot see it because the next stream
  of the set clears the word. The unit benches' file-word check catches it
  (``doc/verification.rst``, Release 1.4).

Rebuilding earlier releases
---------------------------

The head no longer holds the patches, configurations and make targets that
built releases 1.1 to 1.3 from one tree. Each earlier release is built from
its release commit, in a work tree outside the project folder with a build
folder of its own, by that commit's ``make signoff``, which signs off that
release. ``make release`` at the same commit runs the sign-off command's
release bars.

.. code-block:: sh

    # release 1.4, for a chip that keeps release 1.0's outline
    git worktree add /tmp/jf-1.4 3d3de42 && cd /tmp/jf-1.4
    mkdir -p /var/tmp/jf-1.4-build && ln -s /var/tmp/jf-1.4-build build
    make signoff NUM_THREADS=8

    # release 1.3
    git worktree add /tmp/jf-1.3 d0a8a7b && cd /tmp/jf-1.3
    mkdir -p /var/tmp/jf-1.3-build && ln -s /var/tmp/jf-1.3-build build
    make signoff NUM_THREADS=8

    # release 1.2
    git worktree add /tmp/jf-1.2 d99e88c && cd /tmp/jf-1.2
    mkdir -p /var/tmp/jf-1.2-build && ln -s /var/tmp/jf-1.2-build build
    make signoff NUM_THREADS=8

    # release 1.1
    git worktree add /tmp/jf-1.1 987cf34 && cd /tmp/jf-1.1
    mkdir -p /var/tmp/jf-1.1-build && ln -s /var/tmp/jf-1.1-build build
    make signoff NUM_THREADS=8

    # release 1.0
    git worktree add /tmp/jf-1.0 2ea1a5e && cd /tmp/jf-1.0
    mkdir -p /var/tmp/jf-1.0-build && ln -s /var/tmp/jf-1.0-build build
    make signoff NUM_THREADS=8

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what that commit's ``make signoff`` builds and signs off
   * - 1.4
     - ``3d3de42``
     - both layouts on release 1.0's outline and their views
   * - 1.3
     - ``d0a8a7b``
     - release 1.1's layouts, release 1.2's ECO on them, the metal-only
       change on those, their views and both metal-only configurations
       (``make signoff-1.2`` and ``make signoff-1.1`` there keep the
       earlier sign-offs)
   * - 1.2
     - ``d99e88c``
     - release 1.1's layouts, the functional ECO on them, their views and
       both ECO configurations (``make signoff-1.1`` there keeps release
       1.1's)
   * - 1.1
     - ``987cf34``
     - both layouts and their views
   * - 1.0
     - ``2ea1a5e``
     - both layouts and their views

These commands were not run for release 2.0. The sign-off ``lock`` check
compares the commit it runs in with today's lock, which holds release 1.3's
bench, folded, and release 2.0's limits. At an earlier commit it therefore
fails: before release 1.4 on the bench (``signoff lock`` in a clone of
``d0a8a7b`` gave ``LOCK FAIL, 14 of 19 locked files are missing or
changed``), and at every earlier commit also on the limits file, whose die
goal was 30,600 um2 for release 1.0's outline and is now 28,750 um2. In the
clone of release 1.4's ``3d3de42``, ``signoff lock`` gave ``LOCK FAIL`` with
``1 of 19 locked files are missing or changed: signoff/jet_finder.limits.toml``.
Every other check of a release is as recorded in its section below.

The names of files and make targets in the sections below are those of each
release's commit.

Release 1.3
-----------

Release 1.3 delivers ``jet_finder`` in the same two revisions as release
1.2, with ``STATUS`` bit 4 (``drops_last``) and ``ID`` 0x4A460003. It is the
first metal-only change: it is made on each revision's routed release 1.2
database with release 1.2's spare cells, by ``flow/metal_eco.tcl``. Every
cell keeps its master, place and orientation, the taps and fillers stay,
and only the wires and vias of 26 nets changed, so only metal and via masks
are made again. At ``d0a8a7b`` the patches of the RTL, model and tests were
in ``eco/release_1_3/`` and went on top of release 1.2's. Release 1.4 folds
both into the sources.

Release 1.3 is built by ``make signoff`` from a clean checkout of ``d0a8a7b``,
which took 69 minutes (4,122 s) on 8 threads of a 15-core machine and exited
0. It builds release 1.1, applies release 1.2's ECO and then the metal-only
change to both revisions, builds their views, runs the sign-off command on
both metal-only layouts and on revision B's logic against revision A's, and
then our own checks. At that commit ``make signoff-1.2`` and ``make
signoff-1.1`` keep the sign-offs of the earlier releases. The figures below
come from that run and from the metal-only stage's own report
(``runs/release_1_3.rst``, ``runs/signoff.rst``).

What changed
~~~~~~~~~~~~

* ``STATUS`` bit 4, ``drops_last`` (RO): 1 when ``DROPS_LAST`` of the same
  snapshot is not zero. Like bits 0 and 1 it reads zero after a fabric reset
  and while the core is in reset, until the next snapshot. One ``STATUS``
  read now gives ``overflow``, ``core_ready`` and ``drops_last`` of one
  snapshot (``doc/interface.rst``, Registers).
* ``ID`` reads 0x4A460003 (release 1.2 0x4A460002). Software that reads
  bit 4 must check the version first, since earlier releases read it as 0.
* The timing models, rebuilt from the metal-only layouts and committed in
  ``views/release_1_3/reva`` and ``views/release_1_3/revb`` at ``d0a8a7b``.
* The masks. The GDS of each revision differs from release 1.2's only on
  metal and via layers: M2 to M7 and V1 to V6 on revision A, M2 to M6 and V1
  to V5 on revision B (``make metal-gds-layers``). No base layer, M1 or V0
  differs.
* Eleven spare gates are now logic: ``spare_r4c1_inv0``, ``nand0``,
  ``nand1``, ``oai22`` and ``spare_r3c1_nand0``, ``nand1``, ``oai22``,
  ``nor0``, ``nor1``, ``aoi22``, ``mux`` on both revisions
  (``eco/release_1_3/spare_use.csv`` at ``d0a8a7b``). What was left of each
  kind is in ``eco/release_1_3/spare_left.csv`` at the same commit. Release
  1.4 is laid out anew, so its spares are all unused.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - run
   * - cells added, removed, moved, resized (bound 0)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - sign-off ``goals``, ``frozen`` (base layers)
   * - nets rerouted (bound 170)
     - 26
     - 26
     - sign-off ``goals``
   * - ``hrdata[0]`` setup at SS, 1.2 to 1.3
     - +484.1 to +406.2 ps
     - +460.5 to +403.3 ps
     - metal-only stage
   * - ``hrdata[0]`` hold at FF, 1.2 to 1.3
     - +48.0 to +71.4 ps
     - +41.0 to +57.3 ps
     - metal-only stage
   * - ``hrdata[4]`` setup at SS, 1.2 to 1.3
     - +601.8 to +540.7 ps
     - +625.1 to +540.1 ps
     - metal-only stage
   * - ``hrdata[4]`` hold at FF, 1.2 to 1.3
     - +65.0 to +79.4 ps
     - +62.7 to +84.1 ps
     - metal-only stage
   * - block setup at SS, hold at FF
     - +53.8 ps, +8.3 ps (as 1.2)
     - +49.1 ps, +9.3 ps (as 1.2)
     - sign-off ``slack``

Unchanged for integration
~~~~~~~~~~~~~~~~~~~~~~~~~

* Ports, pin positions and pin layers. The LEF abstracts of both revisions
  are byte for byte those of releases 1.2, 1.1 and 1.0 in ``views/reva`` and
  ``views/revb``, and the sign-off ``rebuilt`` check proved the abstracts
  rebuilt from the metal-only layouts equal to them.
* The cells, their places and orientations, the taps and fillers, the
  outlines (246.24 x 124.20 um and 246.24 x 112.32 um) and the utilization
  (46.35% and 51.12%).
* The register map except ``ID`` and ``STATUS`` bit 4, the clocks, resets,
  modes, port budgets and constraints.
* The latency of 74 cycles from the first tower to the last jet word, and 25
  cycles a crossing. No register was added or used.
* The scan chains: eight chains of 2,094 flip-flops with two lockup latches,
  flop for flop those of release 1.2. The D logic of ``hrdata[0]`` and
  ``hrdata[4]`` is new, so test patterns must be generated again from the
  release 1.3 netlist.
* The supply pins and the power grid.

The view check of the metal-only layouts (``make metal-check-views``) found
all 16 rows of each revision within 0.5 ps of the flat block, against a
tolerance of 5 ps, and both abstracts equal to the routed DEF. The new terms
lie behind ``haddr``, so the setup of the AHB-Lite inputs at SS fell from
1426.3 to 1392.9 ps (A) and from 1426.4 to 1353.6 ps (B), at a 4 ns clock.
Every other port group is within 0.2 ps of release 1.2's, and the hold of the
AHB-Lite inputs at FF is unchanged at 16.5 ps (A) and 14.7 ps (B) in the
view check's convention (``runs/release_1_2.rst``, AHB-Lite input hold,
gives the reason for the gap to 20 ps).

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - revision A
     - revision B
   * - ``make signoff`` from a clean checkout at ``d0a8a7b`` (69 minutes
       on 8 threads of a 15-core machine)
     - ``SIGNOFF PASS``, 31 passed, record 22 of 22
     - ``SIGNOFF PASS``, 31 passed, record 22 of 22
   * - ``signoff run --release`` on the same build
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 31 passed
   * - ``signoff run`` on the metal-only layouts with ``--record``, before
       the clean checkout (``signoff/jet_finder_metal.toml``,
       ``signoff/jet_finder_metal_revb.toml``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
   * - own checks on the same layouts
     - floorplan and pins against release 1.0, scan flush, clock report,
       SLVT share, view check, GDS layers against release 1.2, and the
       failing copies of each: all pass
     - all pass
   * - four-state reset check on the 1.3 sources
     - pass, and the copy without reset fails
     - the same sources

Each metal-only configuration holds its layout to its own release 1.2
layout (base layers, ports, pins, pin order and outline) and bounds the
edit. Revision B's logic is held to revision A's metal-only layout by
``signoff/jet_finder_metal_revb_logic.toml``, run with ``--only frozen``.

Release 1.2's own sign-off stayed reproducible at ``d0a8a7b``. ``make
signoff-1.2``, run after the release 1.3 sign-off in the same clone, rebuilt
release 1.2's views and exited 0 in 3,692 s on 8 threads, with ``SIGNOFF
PASS`` on both ECO layouts (31 checks each, record 22 of 22), the logic
check of B against A and every own check of release 1.2 passing.

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every figure that involves the register files rests on their typical-only
  views and is an estimate, as in release 1.2.
* Hold at FF has +8.3 ps (A) and +9.3 ps (B) of margin, unchanged.
* The sign-off ``rtl`` check rests 91 of 52,307 compare points on random
  cycles, none in the fabric registers, ``drc`` runs on sampled windows, and
  ``lvs`` traces metal to cell pins without a device-level deck.
* The top-level bench cannot give a crossing with exactly 128 drops, so
  ``drops_last`` bit 7 is checked by the unit bench of the register block
  alone.

Release 1.2
-----------

Release 1.2 delivers ``jet_finder`` in the same two revisions as release
1.1, with the Et fields of the jet word rounded to nearest instead of
truncated, and with spare cells for later fixes in the metal layers. It is
made as an ECO on the routed layouts of release 1.1, not as a rebuild. The
ECO stage (``flow/functional_eco.tcl``) replaces the logic in front of the 26
changed registers in each revision's own database, moves and resizes no
release 1.1 cell, and places the spare cells in free sites. The frozen RTL,
scripts and constraints of release 1.1 stay as they are, and the changes to
the RTL, model and tests were patches in ``eco/`` at ``d99e88c``.

Release 1.2 is built by ``make signoff`` from a clean checkout of ``d99e88c``,
which took 60 minutes (3,577 s) on 8 threads of a 15-core machine and exited
0. It builds release 1.1, applies the ECO to both revisions, builds their
views, runs the sign-off command on both ECO layouts and on revision B's logic
against revision A's, and then our own checks. At that commit ``make
signoff-1.1`` keeps release 1.1's own sign-off, and ``make release`` and
``make release-1.1`` run the same with the release bars. The figures below
come from the sign-off runs of both ECO layouts (8 threads) and from our own
checks on the same layouts (``runs/signoff.rst``, Release 1.2).

What changed
~~~~~~~~~~~~

* The jet word. The long field is min(4095, (L + r) >> S) and the short
  field min(4095, (H + r) >> S), with r = 2^(S-1) for S from 1 to 15 and
  r = 0 for S = 0 (``doc/interface.rst``, Data formats). A field therefore
  reads release 1.1's value or one count more, by bit S-1 of the box sum,
  and a field at 4095 stays there. At S = 0 nothing changes. The fields of
  release 1.1 read low by (2^S - 1)/2 counts of the box sum on average
  (3.5 at the reset value S = 3), and those of release 1.2 read high by 1/2
  count at every S from 1 to 15. A merger or trigger sum that corrected for
  the truncation should drop that correction.
* ``ID`` reads 0x4A460002 (release 1.1 0x4A460001). Software that checks
  the version field must accept 2.
* The timing models, rebuilt from the ECO layouts and committed in
  ``views/release_1_2/reva`` and ``views/release_1_2/revb`` at ``d99e88c``.
  They have the pins, arcs and timing types of release 1.1's models with new
  figures.
* Spare cells. Each revision carries 50 clusters of 13 spare gates and one
  tie cell, 700 cells in all, under the same names in both revisions
  (``eco/spare_cells.csv``). Every spare input is tied, every output is open
  and the spare flops are on no chain. How to use them is in
  ``doc/integration.rst`` (Spare cells).
* The cells. The ECO removed 202 cells on revision A and 201 on B, and added
  1,038 and 1,039 (334 of new logic, 4 and 5 repair buffers, 700 spare and
  tie cells). The routed layouts now place 67,477 cells (A) and 66,820 (B).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, 1.1 to 1.2
     - revision B, 1.1 to 1.2
     - run
   * - utilization (cells, taps and macros over the core)
     - 46.04% to 46.35%
     - 50.77% to 51.12%
     - final summary of the flow, ``func`` mode
   * - placed cells
     - 66,641 to 67,477
     - 65,982 to 66,820
     - final summary of the flow, ``func`` mode
   * - SLVT share
     - 6.7% to 6.6%
     - 7.6% to 7.5%
     - ``make vt-share``
   * - jet word formatting cone, setup at SS
     - +219.4 ps to +95.5 ps
     - +205.0 ps to +83.0 ps
     - functional ECO report
   * - cells moved, resized (sign-off ``goals``, bound 0)
     - 0, 0
     - 0, 0
     - sign-off runs of the ECO layouts

Unchanged for integration
~~~~~~~~~~~~~~~~~~~~~~~~~

* Ports, pin positions and pin layers. The LEF abstracts of both revisions
  are byte for byte those of release 1.1, which are those of release 1.0, so
  ``views/reva`` and ``views/revb`` keep them. The sign-off ``rebuilt``
  check proved the abstracts rebuilt from the ECO layouts equal to them, and
  ``make check-layout`` found the die, all 208 signal pins and both supply
  pins of each ECO layout equal to release 1.0's pin reference.
* Outlines: 246.24 x 124.20 um (A) and 246.24 x 112.32 um (B).
* The register map except ``ID``, the clocks, resets, modes, port budgets and
  constraints.
* The latency of 74 cycles from the first tower to the last jet word, and 25
  cycles a crossing. No register was added.
* The scan chains: eight chains of 2,094 flip-flops with two lockup latches,
  flop for flop those of release 1.1. The logic in front of the 26 changed
  registers is new, so test patterns must be generated again from the release 1.2
  netlist.
* The supply pins and the power grid.

The view check of the ECO layouts (``make eco-check-views``) found all 16
rows of each revision within 0.5 ps of the flat block, against a tolerance
of 5 ps, and both abstracts equal to the routed DEF. Worst slack of each port
group (ps):

.. list-table::
   :header-rows: 1

   * - port group
     - check
     - A, flat block
     - A, model
     - B, flat block
     - B, model
   * - tower inputs
     - setup at SS
     - 277.3
     - 277.4
     - 278.7
     - 278.7
   * - jet outputs
     - setup at SS
     - 208.3
     - 208.0
     - 206.6
     - 206.3
   * - AHB-Lite inputs
     - setup at SS
     - 1426.3
     - 1426.2
     - 1426.4
     - 1426.3
   * - AHB-Lite outputs
     - setup at SS
     - 1963.4
     - 1963.3
     - 1934.6
     - 1935.1
   * - tower inputs
     - hold at FF
     - 32.4
     - 32.4
     - 37.7
     - 37.6
   * - jet outputs
     - hold at FF
     - 40.2
     - 40.1
     - 44.6
     - 44.6
   * - AHB-Lite inputs
     - hold at FF
     - 16.5
     - 16.5
     - 14.7
     - 14.7
   * - AHB-Lite outputs
     - hold at FF
     - 73.7
     - 73.7
     - 66.1
     - 66.1

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - revision A
     - revision B
   * - ``make signoff`` from a clean checkout at ``d99e88c`` (60 minutes on
       8 threads of a 15-core machine)
     - ``SIGNOFF PASS``, 31 passed, record 22 of 22
     - ``SIGNOFF PASS``, 31 passed, record 22 of 22
   * - ``signoff run --release`` on the same build
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 31 passed
   * - ``signoff run`` on the ECO layouts with ``--record``, before the clean
       checkout (``signoff/jet_finder_eco.toml``,
       ``signoff/jet_finder_eco_revb.toml``)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
   * - own checks on the same layouts
     - floorplan and pins against release 1.0, scan flush, clock report,
       SLVT share, view check, and the failing copies of each: all pass
     - all pass
   * - four-state reset check on the patched sources
     - pass, and the copy without reset fails
     - the same sources

The record check has 22 items: the 20 figures of each configuration in
``runs/signoff.csv`` and two items of its own, that every measured figure is
listed and every listed figure measured. This table first said "record 20
of 20", which counted the figures, where the run's log of ``d99e88c``
printed "22 of 22 items passed" on both revisions.

Each ECO configuration holds its layout to its own release 1.1 layout
(placement, pins, pin order, outline and ports, with the removed cells as
the exception) and bounds the edit. Revision B's logic is held to revision
A's ECO layout by ``signoff/jet_finder_eco_revb_logic.toml``, run with
``--only frozen``, which passed on the delivered ECO layouts (5 of 5 items,
``runs/signoff.rst``, Release 1.2).

Workload
~~~~~~~~

In the sign-off runs of the ECO layouts the RTL of release 1.2 and both
routed netlists give release 1.1's figures on the sustained workload: no
overflow crossing, no dropped share, 74 cycles from the first tower to the
last jet word and 25 cycles a crossing. The power over the steady window is
133.1 mW on revision A and 133.6 mW on revision B, of which 104.1 mW is in
the register files (an estimate). Every bench run passes on the patched RTL
and on both routed netlists, and the jets run checks the rounding at S = 0,
1, 3 and 15 (``doc/verification.rst``, Release 1.2).

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every figure that involves the register files rests on their typical-only
  views, derated to the planned 400 ps read at SS, and is an estimate.
* Hold at FF has +8.3 ps (A) and +9.3 ps (B) of margin in the sign-off
  runs. A chip's flat timing usually reads hold a few picoseconds worse than
  the block alone.
* The sign-off ``rtl`` check rests 81 of 52,307 compare points on random
  cycles, ``drc`` runs on 65 of 325 windows (A) and 60 of 300 (B), and ``lvs``
  traces metal to cell pins without a device-level deck.
* A timer that reads the inputs of a gate on one net as switching together
  was not run on the layouts of release 1.1 or 1.2.

Release 1.1
-----------

Release 1.1 delivers ``jet_finder`` in the same two revisions as release 1.0,
revision A with the planned floorplan and revision B with the north strip
ceded to the neighbour, now with a share path in which a crossing within the
rate drops nothing. It is built from commit ``987cf34``, whose ``make
signoff`` from a clean checkout rebuilt every view of both revisions and
signed both off. Its layouts, netlists, GDS and timing models are byte for
byte those built at ``15ab033``, so the figures below, from the sign-off runs
of both revisions on the layouts of ``15ab033`` and our own checks on them,
are also those of the clean-checkout run, whose figures lines are equal.
The commits after ``15ab033`` change comments, tests and documents, and the
synthesized netlist comes out byte for byte the same (``runs/release_1_1.rst``).

What changed
~~~~~~~~~~~~

* The share path, in ``share_xbar`` and ``share_queue``. Every share is
  written into its bank's queue in its arrival cycle, each bank has one queue
  of 24 shares, and the tower queues and held shares of release 1.0 are gone.
  Review finding W2, a crossing within the rate that drops a share, is closed
  at its cause. The drop count also counts a share refused by a full queue. In
  a crossing over the rate a bank sums the first shares that it receives in
  write order, so such a crossing can give other jets than in release 1.0 with
  the same drop count (``doc/interface.rst``, Share path rules).
* The netlist. It has 57,235 cells and 16,752 flip-flops after synthesis,
  against 61,440 and 19,536. The routed layouts place 66,641 cells (A) and
  65,982 (B), against 71,608 and 71,367, at 46.04% and 50.77% utilization,
  against 49.62% and 54.97%.
* Scan. The eight chains hold 2,094 flip-flops each, against 2,442, with two
  lockup latches instead of four. Chains 1 and 2 no longer hold fabric
  flip-flops. Test patterns must be generated again.
* The flow. Hold repair and the ECO give the functional ports 20 ps of hold
  margin beyond the constraints, because a port's clock skew to the mean
  arrival moves once the tree is routed. The ECO also buffers each hold delay
  cell that drives past the 320 ps slew limit once routed.
* The timing models, rebuilt from the new layouts. They have the same pins
  and arcs with new figures, except that ``scan_in[1]`` and ``scan_in[2]`` are
  now checked against ``clk`` instead of ``hclk``. ``scan_out[7]`` is driven
  by the register of ``jet_data[2]``, which the models state with a
  ``same_signal`` attribute.

Unchanged for integration
~~~~~~~~~~~~~~~~~~~~~~~~~

* Ports, pin positions and pin layers of both revisions. The LEF abstracts are
  byte for byte those of release 1.0 (``git diff 1cdf741 --
  views/*/jet_finder.lef`` is empty), and ``make check-layout`` finds the die
  and all 208 signal pins and both supply pins of each routed layout equal to
  release 1.0's pin reference (``views/README.rst``, Pin reference).
* Outlines: 246.24 x 124.20 um (A) and 246.24 x 112.32 um (B). Revision B
  keeps release 1.0's 408 rows, so its utilization is now well under 55%.
* The register map, including the ``ID`` value, the clocks, resets, modes,
  port budgets and constraints.
* The latency of 74 cycles from the first tower to the last jet word, and 25
  cycles a crossing.
* The supply pins and the power grid.

The timing models changed with the layouts. The view check compares them
with the flat routed block under the block's port budgets. On the layouts
built at ``15ab033`` all 16 rows of each revision agree within 0.5 ps,
against a tolerance of 5 ps. Worst slack of each port group (ps):

.. list-table::
   :header-rows: 1

   * - port group
     - check
     - A, flat block
     - A, model
     - B, flat block
     - B, model
   * - tower inputs
     - setup at SS
     - 277.4
     - 277.4
     - 278.8
     - 278.8
   * - jet outputs
     - setup at SS
     - 208.7
     - 208.3
     - 211.7
     - 211.3
   * - AHB-Lite inputs
     - setup at SS
     - 1405.4
     - 1405.4
     - 1413.6
     - 1413.4
   * - AHB-Lite outputs
     - setup at SS
     - 1963.5
     - 1963.4
     - 1938.6
     - 1939.0
   * - tower inputs
     - hold at FF
     - 32.3
     - 32.3
     - 37.8
     - 37.6
   * - jet outputs
     - hold at FF
     - 40.5
     - 40.4
     - 44.5
     - 44.5
   * - AHB-Lite inputs
     - hold at FF
     - 16.7
     - 16.7
     - 15.1
     - 15.1
   * - AHB-Lite outputs
     - hold at FF
     - 69.6
     - 69.7
     - 61.4
     - 61.4

In release 1.0 the AHB-Lite inputs had +4.0 ps of hold at FF on revision A in
its sign-off run.

The commits after ``987cf34`` change documents, ``runs/`` and the settings of
the equivalence job that CI runs (an x of the RTL counts as a don't-care,
``tools/README.rst``), none of which is an input of ``make signoff``.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - revision A
     - revision B
   * - ``make signoff`` from a clean checkout at ``987cf34`` (52 minutes on
       8 threads of a 15-core machine)
     - ``SIGNOFF PASS``, 30 passed, record 22 of 22
     - ``SIGNOFF PASS``, 31 passed, record 22 of 22
   * - own checks in the same ``make signoff``
     - floorplan and pins against release 1.0, scan flush, clock report,
       SLVT share, view check, reset check, and the failing copies of each:
       all pass
     - all pass
   * - ``signoff run --release`` on the build of that run
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
   * - ``signoff run`` on the layouts built at ``15ab033``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - own checks on the same layouts
     - floorplan and pins against release 1.0, scan flush, clock report, SLVT
       share, view check: all pass
     - all pass

Revision B's configuration adds the ``frozen`` check, which passed with no
change of ports, logic, pins or pin order against revision A. The runs at
``15ab033`` wrote their figures into ``runs/signoff.csv``. The failing copies
of the view check and the four-state reset check were not run on those
layouts.

Workload
~~~~~~~~

In the sign-off runs at ``15ab033`` the RTL and both routed netlists give the
same figures on the sustained workload: no overflow crossing, no dropped
share, 74 cycles from the first tower to the last jet word and 25 cycles a
crossing. The power over the steady window is 133.1 mW on revision A and
133.6 mW on revision B, of which 104.1 mW is in the register files (an
estimate). Every bench run, ``within_rate`` among them, passes on the RTL and
on both routed netlists.

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every figure that involves the register files rests on their typical-only
  views, derated to the planned 400 ps read at SS, and is an estimate.
* Hold at FF has +8.3 ps (A) and +9.3 ps (B) of margin, on scan paths inside
  the block. A chip's flat timing usually reads hold a few picoseconds worse
  than the block alone.
* The placed design has 66,641 cells on revision A against the planned
  50,000.
* A timer that reads the inputs of a gate on one net as switching together
  found revision A's AHB-Lite inputs 15.8 ps slower at SS on release 1.0's
  layouts. This was not measured again on release 1.1's.
* The sign-off ``rtl`` check rests 90 of 52,307 compare points on random
  cycles, ``drc`` runs on 65 of 325 windows (A) and 60 of 300 (B), and ``lvs``
  traces metal to cell pins without a device-level deck.

Release 1.0
-----------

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
~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~

On the sustained workload (400 back-to-back crossings of the irregular
forward geometry, both links full), the RTL and both routed netlists give the
same figures in the sign-off runs: no overflow crossing, no dropped share,
74 cycles from the first tower to the last jet word (budget 80) and 25 cycles
a crossing. The power over the workload's steady window is 132.6 mW on
revision A and 133.3 mW on revision B, of which 104.1 mW is in the register
files (an estimate).

Open
~~~~

* The held share can still cost a group a cycle, when it takes a bank that the
  next group needs while that group names another bank twice. A crossing
  within the rate can then drop a share (``doc/interface.rst``, Share path
  rules). The workload drops nothing, and the workload's generator at other
  seeds dropped in 7 of 25,200 crossings (``runs/queue_model.rst``).
  Release 1.1 closes this item.

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
