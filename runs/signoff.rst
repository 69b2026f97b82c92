Whole sign-off runs
===================

Release 2.1
-----------

Runs on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~

The final release 2.1 layouts of the working build were signed off by whole
runs with ``--record`` on 8 cores, one after the other, which wrote both
revisions' figures to ``runs/signoff.csv`` at ``1c620dc``::

    SIGNOFF PASS jet_finder-reva: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS jet_finder-revb: 30 passed; not applicable: antenna, levels, faults, record

Revision A::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  slack        54 of 54 items passed, 370 s
    PASS  rtl          7 of 7 items passed, 456 s
            note: not a full proof: 95 of 52367 compare points rest on 20000 random cycles (...)
    PASS  gatesim      24 of 24 items passed, 1204 s
    PASS  mutants      2 of 2 items passed, 1368 s
    PASS  power        4 of 4 items passed, 1527 s
    PASS  ir           2 of 2 items passed, 1948 s

The slack items in every mode include hold between ``clk`` and ``hclk`` in
``shift`` and ``capture``, which the constraints now time. The mutant draw
leaves the survivors of releases 1.4 and 2.0 (0, 14, 25, 28 and 93) on both
revisions, 26 of 30 and 19 of 20 caught. Coverage is 100% of lines (937)
and branches (288).

Clean checkout
~~~~~~~~~~~~~~

``git clone`` of ``2f59ee2`` into a fresh folder, with no ``build/`` folder
and no link, then ``make signoff NUM_THREADS=8``, exited 0 in 4,685 s (78
minutes) on 8 threads of a 15-core machine, which the mutant runs and a CI
run shared for part of the time. Both final DEFs and the synthesized netlist
are byte for byte those of the working build (equal md5 sums), and
``record`` found all 22 recorded figures of each revision equal. No locked
files lay beside the clone when revision A's run started, so its ``lock``
check had nothing to compare; ``signoff run signoff/jet_finder.toml --only
lock`` in the same clone, with them in place, then passed 3 of 3, and
revision B's run compared them. Its verdicts::

    == signoff run signoff/jet_finder.toml -j 8
    SIGNOFF PASS jet_finder-reva: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    == signoff run signoff/jet_finder_revb.toml -j 8
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels, faults
    PASS utilization: 49.61% routed, 49.50% to the planned 50.00% required
    check-layout-fails reva: tower0_data[5] moved by one track, jet_data[0] on M6 and tower0_data[5] swapped with tower0_data[6] were all caught
    SCAN FLUSH PASS: 8 chains
    scan-flush-broken: chain 3 cut and caught
    PASS SLVT share 7.6%, at most 28.0%
    PASS utilization: 54.71% routed, 54.50% to the planned 55.00% required
    check-layout-fails revb: tower0_data[5] moved by one track, jet_data[0] on M6 and tower0_data[5] swapped with tower0_data[6] were all caught
    SCAN FLUSH PASS: 8 chains
    PASS SLVT share 5.3%, at most 28.0%
    func_SS clk     16437      200.4      226.8      263.9       63.5
    func_SS clk     16437      184.2      226.3      258.8       74.5
    PASS timing: 16 of 16 rows within 5.0 ps
    XCHECK PASS: control outputs known in 1000 clk and 249 hclk cycles after reset
    XCHECK FAIL: 1554 checks found an unknown control output
    xcheck-netlist: build/synth/jet_finder.v
    XCHECK PASS: control outputs known in 1000 clk and 249 hclk cycles after reset
    units: 16 passed, 0 failed
    MAKE SIGNOFF EXIT 0 after 4685 s

``signoff run --release`` of each revision in the same clone, one after
the other, with the locked files beside it::

    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels, faults

The goals of revision B, from the ``make signoff`` run's ``report.json``: latency 74 (at
most 80), 25 cycles a crossing (at most 25), no overflow within the rate,
die 25,853 um2 (at most 28,750 and at most 25,982), power 92.711 mW (at most
100).

Release 2.0
-----------

Runs on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~

The final release 2.0 layouts of the working build (flow of ``0928523``,
revision B on 395 rows) were signed off by whole runs with ``--record`` on 8
cores, one after the other, which wrote both revisions' figures to
``runs/signoff.csv`` at ``a8746ba``::

    SIGNOFF PASS jet_finder-reva: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS jet_finder-revb: 30 passed; not applicable: antenna, levels, faults, record

Revision B::

    PASS  frozen       5 of 5 items passed, 137 s
    PASS  bench        16 of 16 items passed, 375 s
    PASS  slack        54 of 54 items passed, 427 s
    PASS  rtl          7 of 7 items passed, 463 s
            note: not a full proof: 84 of 52344 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 647 s
    PASS  power        4 of 4 items passed, 698 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 814 s
    PASS  clocks       24 of 24 items passed, 903 s
    PASS  goals        6 of 6 items passed, 0 s

The goals include the die: 28,483 um2 against 28,750 on revision A, and
25,853 um2 against 25,982 on revision B. The mutant draw leaves the
survivors of release 1.4 (0, 14, 25, 28 and 93) on both revisions.

Clean checkout
~~~~~~~~~~~~~~

``git clone`` of ``a8746ba`` into a fresh folder, with no ``build/`` folder
and no link, then ``make signoff NUM_THREADS=8``, exited 0 in 3,173 s (53
minutes) on 8 threads of a 15-core machine (20:31:13 to 21:24:06 UTC).
Release 1.4 took 61 minutes (3,658 s) the same way. Both final DEFs are byte
for byte those of the working build (equal md5 sums), the synthesized
netlist is byte for byte that of release 1.4's clean build of ``3d3de42``
(``cmp``), and ``record`` found all 22 recorded figures of each revision
equal. Its verdicts::

    == signoff run signoff/jet_finder.toml -j 8
    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna, levels, faults
    == signoff run signoff/jet_finder_revb.toml -j 8
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels, faults
    PASS utilization: 49.76% routed, 49.50% to the planned 50.00% required
    check-layout-fails reva: tower0_data[5] moved by one track, jet_data[0] on M6 and tower0_data[5] swapped with tower0_data[6] were all caught
    PASS utilization: 54.90% routed, 54.50% to the planned 55.00% required
    check-layout-fails revb: tower0_data[5] moved by one track, jet_data[0] on M6 and tower0_data[5] swapped with tower0_data[6] were all caught
    func_SS clk     16429      192.9      219.9      256.3       63.4
    func_SS clk     16429      206.5      243.2      282.6       76.2
    units: 14 passed, 0 failed
    rc=0 3173 s

The goals of revision B::

    PASS  goals        6 of 6 items passed, 0 s
    die_area_um2 25853 (at most 28750), die_area_um2 25853 (at most 25982), power_mw 92.539 (at most 100)

``signoff run --release`` of both revisions in the same clone, after the
``make signoff`` run::

    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels, faults


First layout round
~~~~~~~~~~~~~~~~~~

The first release 2.0 layouts put each register file gate on a leaf parent
(flow of ``94e0850``, revision B on 396 rows). Their working build passed
whole runs with ``--record`` (``SIGNOFF PASS jet_finder-reva: 29 passed``,
``SIGNOFF PASS jet_finder-revb: 30 passed``): 92.13 and 92.60 mW, setup
+47.5 and +51.6 ps, hold +8.8 and +7.5 ps, 49.86% and 54.84%, recorded at
``7328079``. ``git clone`` of ``7328079`` into a fresh folder, then ``make
signoff NUM_THREADS=8``, exited 0 in 3,324 s (55 minutes) on 8 threads of a
15-core machine, while other layout runs shared the machine::

    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels, faults
    check-layout-fails reva: tower0_data[5] moved by one track, jet_data[0] on M6 and tower0_data[5] swapped with tower0_data[6] were all caught
    check-layout-fails revb: ... were all caught
    units: 14 passed, 0 failed
    rc=0 3324 s

Those layouts left 9 files of revision A and 8 of revision B clocked later
against their capture registers than in release 1.4, so the clock tree was
changed and both revisions laid out again (``runs/release_2_0.rst``).

Release 1.4
-----------

Runs on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.4 layouts of the working build were signed off by whole runs
with ``--record``, 29 checks passed on revision A and 30 on revision B
(``record`` not applicable), which wrote both revisions' figures to
``runs/signoff.csv``. Revision A's first run, before the record, failed only
``record`` (``doc/release.rst``, Release 1.4).

Clean checkout
~~~~~~~~~~~~~~

``git clone`` of ``3d3de42`` into a fresh folder, with no ``build/`` folder
and no link, then ``make signoff NUM_THREADS=8``, exited 0 in 3,658 s (61
minutes) on 8 threads of a 15-core machine (14:04:39 to 15:05:37 UTC).
Release 1.3, reproduced at ``08f0d89``, took 74 minutes (4,414 s) the same
way. Both final DEFs are byte for byte those of the working build (equal md5
sums), and ``record`` found all 22 recorded figures of each revision equal.
Its verdicts::

    == signoff run signoff/jet_finder.toml -j 8
    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna, levels, faults
    == signoff run signoff/jet_finder_revb.toml -j 8
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels, faults
    ...
    rc=0 3658 s

Revision A::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  rtl          7 of 7 items passed, 454 s
            note: not a full proof: 94 of 52343 compare points rest on 20000 random cycles (...)
    PASS  power        4 of 4 items passed, 884 s
    PASS  gatesim      24 of 24 items passed, 972 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... wire_length_um=4.8367e+05 power_mw=92.252 period_ns=0.998 setup_slack_ns=0.045847 hold_slack_ns=0.008754 ...

Revision B::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 245 s
    PASS  power        4 of 4 items passed, 825 s
    PASS  gatesim      24 of 24 items passed, 914 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... wire_length_um=5.8544e+05 power_mw=92.529 period_ns=0.998 setup_slack_ns=0.050462 hold_slack_ns=0.006068 ...

The ``mutants`` check of both revisions left survivors 0, 14, 25, 28 and 93
(``doc/verification.rst``, Release 1.4).

Our own checks in the same run all passed, and each failing copy failed as it
must::

    check-layout-fails reva: tower0_data[5] moved by one track and jet_data[0] on M6 were both caught
    scan-flush-broken: chain 3 cut and caught
    PASS SLVT share 7.1%, at most 28.0%
    PASS SLVT share 6.1%, at most 28.0%
    PASS timing: 16 of 16 rows within 5.0 ps
    check-views-fails revb: the shifted arc and the moved pin were both caught
    XCHECK PASS: control outputs known in 400 cycles after reset
    XCHECK FAIL: 400 cycles with an unknown control output
    units: 14 passed, 0 failed
    run.test=jets: BENCH PASS, 3321 bank and 0 table meetings

Release runs
~~~~~~~~~~~~

``signoff run --release`` of both configurations in the same clone, one
after the other::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 249 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels, faults

The figures of both runs are those of the clean-checkout run above.

Release 1.3
-----------

Runs on the metal-only layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the sign-off command on the metal-only layouts of both revisions as
``make metal-layout`` built them, each as a whole run on 8 threads. The
first run of revision A passed every check but ``record``, which found no
row for the new configuration. The runs with ``--record``, revision B and
then revision A, were both signed off (30 checks each, ``record`` not
applicable) and wrote their figures to ``runs/signoff.csv``. Each
configuration holds its layout to its own release 1.2 layout with the
``[frozen]`` kind ``base_layers`` and bounds the edit (``doc/plan.rst``,
Release 1.3).

``make signoff NUM_THREADS=8`` from a fresh clone of ``d0a8a7b`` took 4,122 s
(69 minutes) on a 15-core machine and exited 0. Its release 1.1 layouts (DEF,
netlist, GDS and SPEF of both revisions), its release 1.2 ECO layouts and both
synthesized netlists are byte for byte those of release 1.2's clean-checkout
run at ``d99e88c``, and its metal-only layouts (DEF, netlist and GDS) byte for
byte those of the runs above. Its verdicts::

    == signoff run signoff/jet_finder_metal.toml -j 8
    SIGNOFF PASS jet_finder_metal-reva: 31 passed; not applicable: antenna, levels, faults
    == signoff run signoff/jet_finder_metal_revb.toml -j 8
    SIGNOFF PASS jet_finder_metal-revb: 31 passed; not applicable: antenna, levels, faults
    == signoff run signoff/jet_finder_metal_revb_logic.toml --only frozen -j 8
    SIGNOFF PARTIAL jet_finder_metal-revb-logic (not signed off): 1 passed; ...
    == make metal-own-checks VARIANT=reva
    == make metal-own-checks VARIANT=revb
    == make metal-check-views
    == make metal-check-views-fails
    == make metal-xcheck
    == make metal-gds-layers VARIANT=reva
    == make metal-gds-layers VARIANT=revb
    == make metal-gds-layers-fails VARIANT=reva
    EXIT 0 4122 s

Revision A::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  bench        16 of 16 items passed, 143 s
    PASS  frozen       5 of 5 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  rtl          7 of 7 items passed, 794 s
            note: not a full proof: 91 of 52307 compare points rest on 20000 random cycles (...)
    PASS  gatesim      24 of 24 items passed, 901 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Revision B::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

``goals`` read ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` as 0 and ``nets_rerouted`` as 26 on both revisions. The
figures lines are those of release 1.2 but for ``synth_cells``, which is
57,168 for the 1.3 RTL, and the wire length (505,045 um on A, 584,199 um on
B). The 91 compare points of ``rtl`` are in the box sums (71), the crossbar
(18) and the jet lists (2), none in the fabric registers. ``equiv`` proved
every register, ``hrdata`` among them.

Our own checks on the same layouts all passed, and each failing copy failed
as it must. The GDS comparison with release 1.2::

    PASS: differing layers, all allowed: M2.drawing (20/0), V1.drawing (21/0), ... M6.drawing (60/0), V6.drawing (65/0), M7.drawing (70/0)
    PASS: differing layers, all allowed: M2.drawing (20/0), V1.drawing (21/0), ... V5.drawing (55/0), M6.drawing (60/0)
    FAIL: layers outside the allowed set differ: well.drawing (1/0), well.pin (1/251), fin.drawing (2/0), ...
    metal-gds-layers-fails reva: spare_r2c5_nand0 moved by one site was caught

``signoff run --release`` of both configurations on the same build then
gave::

    SIGNOFF PASS jet_finder_metal-reva: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jet_finder_metal-revb: 31 passed; not applicable: antenna, levels, faults

``make signoff-1.2 NUM_THREADS=8`` in the same clone then signed off release
1.2 again, on the ECO layouts that the run had rebuilt, and exited 0 in 3,692
s::

    SIGNOFF PASS jet_finder_eco-reva: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jet_finder_eco-revb: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PARTIAL jet_finder_eco-revb-logic (not signed off): 1 passed; ...
    == make eco-own-checks VARIANT=reva
    == make eco-own-checks VARIANT=revb
    == make eco-check-views
    == make eco-check-views-fails
    == make eco-xcheck
    EXIT 0 3692 s

Release 1.2
-----------

Runs on the ECO layouts
~~~~~~~~~~~~~~~~~~~~~~~

We ran the sign-off command on the ECO layouts of both revisions as ``make
eco-layout`` built them, revision A (``signoff/jet_finder_eco.toml``) first
and then revision B (``signoff/jet_finder_eco_revb.toml``), each as a whole
run on 8 threads with ``--record``, and then our own checks on each layout.
Each configuration holds its ECO layout to its own release 1.1 layout and
bounds the edit (``doc/plan.rst``, Release 1.2). Both were signed off, and
``goals`` found every bound of the edit met. ``make signoff`` runs the same
configurations and checks from a clean checkout, after it has built release
1.1 and the ECO layouts.

``make signoff NUM_THREADS=8`` from a fresh clone of ``d99e88c`` took 3,577 s
(60 minutes) on a 15-core machine and exited 0. Its release 1.1 layouts (DEF,
netlist, GDS and SPEF of both revisions) and synthesized netlist are byte for
byte those of release 1.1's clean-checkout run at ``987cf34``, and its ECO
layouts byte for byte those of the runs below. Its verdicts::

    == signoff run signoff/jet_finder_eco.toml -j 8
    SIGNOFF PASS jet_finder_eco-reva: 31 passed; not applicable: antenna, levels, faults
    == signoff run signoff/jet_finder_eco_revb.toml -j 8
    SIGNOFF PASS jet_finder_eco-revb: 31 passed; not applicable: antenna, levels, faults
    == signoff run signoff/jet_finder_eco_revb_logic.toml --only frozen -j 8
    SIGNOFF PARTIAL jet_finder_eco-revb-logic (not signed off): 1 passed; ...
    == make eco-own-checks VARIANT=reva
    == make eco-own-checks VARIANT=revb
    == make eco-check-views
    == make eco-check-views-fails
    == make eco-xcheck
    real	59m37.121s

The record check of both runs found all 20 recorded figures equal to
``runs/signoff.csv``. Every own check passed and every failing copy failed as
it must. ``signoff run --release`` of both configurations on the same build
then gave::

    SIGNOFF PASS jet_finder_eco-reva: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jet_finder_eco-revb: 31 passed; not applicable: antenna, levels, faults

Revision A, 16 minutes::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 208 s
            note: placement: frozen.except allows 202 changes
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  rtl          7 of 7 items passed, 490 s
            note: not a full proof: 81 of 52307 compare points rest on 20000 random cycles (...)
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jet_finder_eco-reva: 30 passed; not applicable: antenna, levels, faults, record

Revision B, 15 minutes::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 187 s
            note: placement: frozen.except allows 201 changes
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jet_finder_eco-revb: 30 passed; not applicable: antenna, levels, faults, record

The figures lines, shortened::

    figures: ... synth_cells=57608 die_area_um2=30583 core_area_um2=29788 cell_area_um2=11571
      wire_length_um=5.0478e+05 power_mw=133.09 period_ns=0.998 setup_slack_ns=0.053805
      hold_slack_ns=0.008274 ...
    figures: ... synth_cells=57608 die_area_um2=27658 core_area_um2=26888 cell_area_um2=11518
      wire_length_um=5.8391e+05 power_mw=133.62 period_ns=0.998 setup_slack_ns=0.049139
      hold_slack_ns=0.009262 ...

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, hold slack (worst over modes and corners)
     - +53.8 ps, +8.3 ps
     - +49.1 ps, +9.3 ps
   * - clock latency, register skew, port skew
     - 241 ps, 25.2 ps, 14.2 ps
     - 233 ps, 27.6 ps, 14.4 ps
   * - clock slew at TT
     - 25.4 ps (limit 60)
     - 25.8 ps
   * - power on the workload's steady window, of it in the register files
     - 133.1 mW, 104.1 mW
     - 133.6 mW, 104.1 mW
   * - static IR drop
     - 0.76% (5.31 mV)
     - 0.76% (5.32 mV)
   * - placed cells, synthesized cells
     - 67,477, 57,608
     - 66,820, 57,608
   * - utilization, die area
     - 46.35%, 30,583 um2
     - 51.12%, 27,658 um2
   * - wire length
     - 504,777 um
     - 583,910 um
   * - cells moved, resized, removed, added; nets rerouted
     - 0, 0, 202, 1,038; 829
     - 0, 0, 201, 1,039; 860
   * - router violations, DRC markers outside the stock rules
     - 0, 0 (94,203 in the 14 stock rules)
     - 0, 0 (85,956 in the stock rules)
   * - lines, branches covered; mutants caught
     - 99.79%, 98.96%; 27 of 30 and 19 of 20
     - the same
   * - workload: latency, cycles a crossing, overflow crossings, dropped shares
     - 74, 25, 0, 0
     - 74, 25, 0, 0

The synthesized cell count is that of the whole patched design, which is
the reference of the ``equiv`` and ``rtl`` checks. The layouts are release
1.1's with the ECO, so their placed cells are 1.1's less the removed cells
plus the added ones. Against the bounds of the edit (0 moved or resized, at
most 250 removed, 1,100 added and 1,200 nets rerouted), the tightest is the
added cells, because the 700 spare and tie cells take most of it.

What the command left unchecked or estimated is as in release 1.1, except
that ``rtl`` now rests 81 of 52,307 compare points (box-sum column sums) on
20,000 random cycles. ``drc`` ran on 65 of 325 windows (revision A) and 60 of
300 (revision B).

Revision B's logic against revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/jet_finder_eco_revb_logic.toml`` holds revision B's ECO layout
to revision A's (ports, logic, pins and pin order, with the AHB-Lite pins of
the north edge excepted), run with ``--only frozen``. ``make signoff`` runs it
after the two configurations above. On the delivered ECO layouts, with their
spare cells, it passed::

    PASS  frozen       5 of 5 items passed, 119 s
            note: pins: frozen.except allows 88 changes
    SIGNOFF PARTIAL jet_finder_eco-revb-logic (not signed off): 1 passed; ...

The verdict is PARTIAL because the run holds this one check. ``make signoff``
fails the step unless the run exits 0, which a failed ``frozen`` check
prevents.

Own checks
~~~~~~~~~~

Our own checks passed on both ECO layouts (``make eco-own-checks``,
``eco-check-views`` and ``eco-xcheck``), and each failing copy failed::

    PASS utilization: 46.3%, at most the planned 50%                   (revision A)
    PASS utilization: 51.1%, at most the planned 55%                   (revision B)
    PASS spare flops: 50 spare flops, 50 with a tied clock, 0 on a chain  (both revisions)
    PASS release 1.0 kept pins: 120 of 120 west, east and south pins where revision A has them  (revision B)
    check-layout-fails reva: tower0_data[5] moved by one track and jet_data[0] on M6 were both caught
    check-layout-fails revb: tower0_data[5] moved by one track and jet_data[0] on M6 were both caught
    16752 scan flops on 8 chains
    50 spare flops (spare_*), kept off the chains
    SCAN FLUSH PASS: 8 chains                                          (both revisions)
    scan-flush-broken: chain 3 cut and caught                          (both revisions)
    spare flops with a tied clock: 50                                  (clock report, every mode and corner)
    FAIL clk insertion 266.9 ps over 200.0 ps                          (clock-report-fails, revision A)
    PASS SLVT share 6.6%, at most 28.0%                                (revision A)
    PASS SLVT share 7.5%, at most 28.0%                                (revision B)
    PASS timing: 16 of 16 rows within 5.0 ps                           (both revisions)
    check-views-fails reva: the shifted arc and the moved pin were both caught
    check-views-fails revb: the shifted arc and the moved pin were both caught
    XCHECK PASS: control outputs known in 400 cycles after reset
    XCHECK FAIL: 400 cycles with an unknown control output

The four-state reset check ran on the patched sources under
``build/eco/source``, and its last line is the copy without reset, which
must fail. The clock report of each ECO layout gives the same ``clk``
insertion and skew at SS as release 1.1's, 266.9 ps and 36.6 ps on revision
A and 265.2 ps and 43.0 ps on revision B.

Release 1.1
-----------

Runs on the layouts of ``15ab033``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the sign-off command on both revisions as the flow built them at
``15ab033``, revision A (``signoff/jet_finder.toml``) first and then
revision B (``signoff/jet_finder_revb.toml``), each with ``--record``, and
then the project's own checks on each layout. Each run took about 16
minutes. Both were signed off, and ``record`` wrote their 20 figures to
``runs/signoff.csv`` (committed at ``e787eaf``)::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jet_finder-reva: 29 passed; not applicable: frozen, antenna,
          levels, faults, record

    PASS  frozen       5 of 5 items passed, 227 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS jet_finder-revb: 30 passed; not applicable: antenna, levels,
          faults, record

The figures lines, shortened::

    figures: ... synth_cells=57235 die_area_um2=30583 core_area_um2=29788 cell_area_um2=11479
      wire_length_um=5.0216e+05 power_mw=133.09 period_ns=0.998 setup_slack_ns=0.053793
      hold_slack_ns=0.008274 ...
    figures: ... synth_cells=57235 die_area_um2=27658 core_area_um2=26888 cell_area_um2=11426
      wire_length_um=5.8109e+05 power_mw=133.61 period_ns=0.998 setup_slack_ns=0.049139
      hold_slack_ns=0.009255 ...

Both runs used the bench cases as they stood before ``c851ecb``, which
added 48 burst crossings to ``within_rate``. So ``bench`` and ``gatesim``
ran ``within_rate`` without the bursts, and ``mutants`` caught 27 of 30 over
all modules (survivors 0, 14 and 28) and 18 of 20 in control logic
(survivors 93 and 96, one more proved equivalent). With the bursts the same
draw gives 27 of 30 and 19 of 20, because ``within_rate`` then catches 96
(``doc/verification.rst``, Mutation). The clean-checkout run below is the
first whole run with the bursts.

The project's own checks on the same layouts passed on both revisions
(``make check-layout``, ``scan-flush``, ``clock-report``, ``vt-share`` and
``check-views``)::

    PASS utilization: 46.0%, at most the planned 50%           (revision A)
    PASS utilization: 50.8%, at most the planned 55%           (revision B)
    SCAN FLUSH PASS: 8 chains                                  (both revisions)
    PASS SLVT share 6.7%, at most 28.0%                        (revision A)
    PASS SLVT share 7.6%, at most 28.0%                        (revision B)
    PASS timing: 16 of 16 rows within 5.0 ps                   (both revisions)

``make check-layout-fails`` caught the pin moved by one track and the pin on
M6 on both revisions, ``make scan-flush-broken`` caught the cut chain 3, and
``make clock-report-fails`` failed on its lowered limits as it must
(``FAIL clk insertion 266.9 ps over 200.0 ps`` on revision A). The four-state
reset check (``make xcheck``) and ``make check-views-fails`` were not run on
these layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, hold slack (worst over modes and corners)
     - +53.8 ps, +8.3 ps
     - +49.1 ps, +9.3 ps
   * - clock latency, register skew, port skew
     - 241 ps, 24.9 ps, 14.2 ps
     - 233 ps, 27.7 ps, 14.4 ps
   * - clock slew at TT
     - 25.4 ps (limit 60)
     - 25.6 ps
   * - ``clk`` insertion and skew at SS (flow clock report)
     - 266.9 ps, 36.6 ps
     - 265.2 ps, 43.0 ps
   * - power on the workload's steady window, of it in the register files
     - 133.1 mW, 104.1 mW
     - 133.6 mW, 104.1 mW
   * - static IR drop
     - 0.76% (5.31 mV)
     - 0.76% (5.32 mV)
   * - placed cells, synthesized cells
     - 66,641, 57,235
     - 65,982, 57,235
   * - utilization, die area
     - 46.04%, 30,583 um2
     - 50.77%, 27,658 um2
   * - wire length
     - 502,160 um
     - 581,091 um
   * - router violations, DRC markers outside the stock rules
     - 0, 0 (93,939 in the 14 stock rules)
     - 0, 0 (85,851 in the stock rules)
   * - lines, branches covered; mutants caught
     - 99.79%, 98.96%; 27 of 30 and 18 of 20
     - the same
   * - bench items, gate-level items
     - 16 of 16, 24 of 24
     - the same
   * - workload: latency, cycles a crossing, overflow crossings, dropped shares
     - 74, 25, 0, 0
     - 74, 25, 0, 0

What the command left unchecked or estimated is as in release 1.0 (below),
except that ``rtl`` now rests 90 of 52,307 compare points (box-sum column
sums) on 20,000 random cycles, and ``drc`` ran on 65 of 325 windows
(revision A) and 60 of 300 (revision B).

Clean checkout
~~~~~~~~~~~~~~

We ran ``make signoff NUM_THREADS=8`` from a fresh clone of ``987cf34``, with
the burst crossings in ``within_rate``, on a 15-core machine. It took 3,119 s
and ended with exit 0. The layouts, netlists and GDS of both revisions are
byte for byte those built at ``15ab033``, and the figures lines equal those
of the runs above::

    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels, faults

``record`` found all 22 figures of each revision equal to ``runs/signoff.csv``.
The mutant check caught 27 of 30 and 19 of 20 on both revisions, with
survivors 0, 14, 28 and 93. Every own check passed, and each failing copy
failed::

    check-layout-fails reva: tower0_data[5] moved by one track and jet_data[0] on M6 were both caught
    SCAN FLUSH PASS: 8 chains
    scan-flush-broken: chain 3 cut and caught
    PASS SLVT share 6.7%, at most 28.0%
    PASS release 1.0 kept pins: 120 of 120 west, east and south pins where revision A has them
    PASS timing: 16 of 16 rows within 5.0 ps
    check-views-fails reva: the shifted arc and the moved pin were both caught
    XCHECK PASS: control outputs known in 400 cycles after reset
    XCHECK FAIL: 400 cycles with an unknown control output

The last line is ``make xcheck-fails-unreset``, the copy without reset,
which must fail. The lines of revision B's own checks are alike.

``signoff run --release`` on the same build, one revision after the other::

    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels, faults

Release 1.0
-----------

We ran ``make signoff NUM_THREADS=8`` from a fresh clone of commit
``2ea1a5e`` with an empty ``build/``. It synthesized the RTL, built both
revisions to GDS and their hand-off views, ran the sign-off command on
``signoff/jet_finder.toml`` (revision A) and ``signoff/jet_finder_revb.toml``
(revision B), one after the other, and then the project's own checks. It took
56 minutes of wall time (3,378 s). The commit differs from ``7a5869e``, the
last one signed off, only in how the hand-off timing models are written and in
the committed models and documents (``runs/closure.rst``, Hand-off view
check). Its layouts are byte for byte those of the run at ``7a5869e`` (final
DEF, netlist and GDS of both revisions).

The ``record`` check compared every figure with ``runs/signoff.csv``, which
the clean-checkout run at ``7a5869e`` wrote with ``--record``, and found all
22 equal on both revisions. The ``rebuilt`` check proved the committed LEF and
Liberty views equal to the rebuilt ones.

Verdicts
~~~~~~~~

Both revisions are signed off::

    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna,
          levels, faults
    PASS  frozen       5 of 5 items passed, 270 s
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels,
          faults

Every own check of the project then passed on both revisions, and
``make signoff`` ended with exit status 0::

    SCAN FLUSH PASS: 8 chains                                  (both revisions)
    PASS utilization: 49.6%, at most the planned 50%           (revision A)
    PASS utilization: 55.0%, at most the planned 55%           (revision B)
    PASS SLVT share 7.5%, at most 28.0%                        (revision A)
    PASS SLVT share 6.5%, at most 28.0%                        (revision B)
    PASS timing: 16 of 16 rows within 5.0 ps                   (revision A)
    PASS timing: 16 of 16 rows within 5.0 ps                   (revision B)
    XCHECK PASS: control outputs known in 400 cycles after reset

``make check-views-fails`` caught the shifted arc and the moved pin on both
revisions, ``make scan-flush-broken`` and ``make clock-report-fails`` failed
as they must, and ``make xcheck-fails-unreset`` saw the unknown outputs.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, hold slack (worst over modes and corners)
     - +45.0 ps, +4.0 ps
     - +53.9 ps, +8.5 ps
   * - clock latency, register skew, port skew
     - 241 ps, 28.1 ps, 14.5 ps
     - 236 ps, 27.2 ps, 9.8 ps
   * - clock slew at TT
     - 25.3 ps (limit 60)
     - 26.8 ps
   * - ``clk`` insertion and skew at SS (flow clock report)
     - 267.9 ps, 39.0 ps
     - 264.5 ps, 37.9 ps
   * - power on the workload's steady window, of it in the register files
     - 132.6 mW, 104.1 mW
     - 133.3 mW, 104.1 mW
   * - static IR drop
     - 0.76% (5.31 mV)
     - 0.76% (5.32 mV)
   * - placed cells, synthesized cells
     - 71,608, 61,440
     - 71,367, 61,440
   * - utilization, die area
     - 49.62%, 30,583 um2
     - 54.97%, 27,658 um2
   * - wire length
     - 485,348 um
     - 628,984 um
   * - router violations, DRC markers outside the stock rules
     - 0, 0 (93,942 in the 14 stock rules)
     - 0, 0 (89,281 in the stock rules)
   * - lines, branches covered; mutants caught
     - 99.79%, 98.68%; 28 of 30 and 19 of 20
     - the same
   * - workload: latency, cycles a crossing, overflow crossings, dropped shares
     - 74, 25, 0, 0
     - 74, 25, 0, 0

Revision B's frozen check compares it with revision A's routed layout: ports,
logic, the shapes of the 120 kept pins and the order of all pins, with the 88
AHB-Lite pins of the north edge excepted. Revision B's wire is longer because
its chains follow revision A's order (``runs/revision_b_frozen.rst``).

What the command left unchecked or estimated, as it printed:

* The register files have typical-only views; every path through them and
  their power are estimates.
* ``rtl`` rests 65 of 60,660 compare points (box-sum column sums) on 20,000
  random cycles instead of a proof.
* ``drc`` ran on 65 of the die's 325 windows (revision A) and 60 of 300
  (revision B).
* ``lvs`` traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck here.
* The crossing entry of the capture mode (reset bypass) is taken on its
  reason and not verified.

The hold margin at FF is thin on revision A (+4.0 ps). A chip's flat timing
usually reads hold a few picoseconds worse than the block alone.

Release runs
~~~~~~~~~~~~

Both configurations were then run with the release bars (``signoff run
CONFIG --release -j 8``) on the same build, one after the other, in 39
minutes (1,176 and 1,175 s). Nothing is open, and the ``record`` check again
found every figure equal::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jet_finder-reva: 30 passed; not applicable: frozen, antenna,
          levels, faults

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS jet_finder-revb: 31 passed; not applicable: antenna, levels,
          faults

Earlier whole runs
~~~~~~~~~~~~~~~~~~

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of ``7a5869e`` built the same layouts and gave ``SIGNOFF PASS`` on both
revisions (29 and 30 checks, ``record`` not applicable), and wrote
``runs/signoff.csv`` (committed at ``bad8718``). Its one failed own check was
``make check-views`` on revision A, whose models read 15.7 ps more setup than
the flat block on the AHB-Lite inputs at SS::

    SS     setup ahb_in     1432.0   1416.3  -15.7  FAIL      1416.6   -0.2  hsel, haddr[9]
    FAIL timing: 14 of 16 rows within 5.0 ps                   (revision A)

The release runs on that build at ``bad8718`` gave ``SIGNOFF PASS`` on both
(30 and 31 checks, ``record`` 22 of 22).

Runs before the held share
^^^^^^^^^^^^^^^^^^^^^^^^^^

The whole runs at ``e0c7cc7`` (layouts of ``07aec6e``) ended in
``SIGNOFF OPEN`` on both revisions: every check passed but ``goals``, whose
item ``bench_overflows_within_rate`` was 3 (three crossings of the workload
dropped a share within the rate), and the view check missed by 10.1 ps on
revision B. The held share mended the first (``runs/held_share.rst``). The
first whole run with it, in the working tree at ``5915604``, failed only the
die-area goals of both revisions, before the flow kept the frozen outline.

Earlier runs
^^^^^^^^^^^^

Both revisions first passed the whole command at ``308ede9``, on layouts with
chains stitched by location and logic rebuilt by setup repair, with the
verdicts ``SIGNOFF PASS jet_finder-reva`` and ``SIGNOFF PASS jet_finder-revb``
(29 checks each). That workload was 40 crossings of the balanced table. At
``a5297a0`` those layouts were rebuilt from a clean checkout byte for byte, and
revision A passed again. Holding revision B to revision A's netlist then
changed both layouts (``runs/revision_b_frozen.rst``), and the sustained
workload of 400 irregular crossings found the rate miss.
