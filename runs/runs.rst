Runs
====

One line per layout run that decided something. Timing is at SS in the func
mode; WNS and TNS are setup, hold is the worst hold slack at FF. Area is the
standard-cell area without macros, after placement or routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``SPLITS = 4``, first grid
     - detailed placement
     - +13.4
     - 0
     - not run
     - not run
     - not run
     - 10,983 (synthesized)
     - ``trial_netlist.rst``
   * - ``SPLITS = 4``, ties split, denser M5 and M7 straps
     - detailed placement
     - +15.8
     - 0
     - not run
     - not run
     - not run
     - 11,317
     - ``trial_netlist.rst``
   * - ``SPLITS = 3``
     - detailed placement
     - -25.9
     - -51.9
     - not run
     - not run
     - not run
     - 11,838
     - ``trial_netlist.rst``
   * - A2, first routed
     - detailed route
     - +34.0
     - 0
     - +3.9
     - 0
     - 0
     - not recorded
     - ``first_routed.rst``
   * - A4, port buffers
     - final
     - +47.3
     - 0
     - +7.6
     - 0
     - 0
     - 12,590 (sign-off)
     - ``first_routed.rst``
   * - A5, kit-cell bypass, denser grid
     - final
     - +24.3
     - 0
     - +8.1
     - 0
     - 0
     - 12,561 with taps
     - ``first_routed.rst``
   * - B1
     - final
     - +40.8
     - 0
     - +5.9
     - 0
     - 0
     - 12,498 with taps
     - ``first_routed.rst``
   * - A5 and B1 rebuilt from a clean checkout at ``a5297a0``
     - final, sign-off of A
     - +30.9 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - byte-identical DEF, netlist and GDS
     - ``revision_b_frozen.rst``
   * - A6, chains and logic kept for revision B (``07aec6e``)
     - final, sign-off
     - +43.0 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 12,509 with taps
     - ``revision_b_frozen.rst``, ``signoff.rst``
   * - B2, revision A's chains and logic
     - final, sign-off
     - +57.9 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 12,488 with taps
     - ``revision_b_frozen.rst``, ``signoff.rst``
   * - B2 placed again after stitching (trial)
     - final
     - +29.3
     - 0
     - +0.7
     - 0
     - not run
     - not recorded
     - ``revision_b_frozen.rst``
   * - A6 with an ECO hold target of 15 ps (trial)
     - final
     - +36.2
     - 0
     - +10.7
     - 0
     - not run
     - not recorded
     - ``revision_b_frozen.rst``
   * - A7, held share, core from the synthesized area (``5915604``)
     - final, sign-off (die area over the goal)
     - +49.0 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 12,690 with taps
     - ``held_share.rst``
   * - B3, revision B of A7
     - final, sign-off (die area over the goal)
     - +23.8 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 12,655 with taps
     - ``held_share.rst``
   * - A8, frozen outline, shared mask ties, delay cells for hold, from a clean checkout (``7a5869e``, rebuilt byte for byte at ``2ea1a5e``)
     - final, sign-off
     - +45.0 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 12,546 with taps
     - ``held_share.rst``, ``signoff.rst``
   * - B4, revision B of A8
     - final, sign-off
     - +53.9 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 12,555 with taps
     - ``held_share.rst``, ``signoff.rst``
   * - Release 1.1 share path, first layout of revision A (trial)
     - global route
     - +39.1
     - 0
     - not recorded
     - 0
     - not run
     - not recorded (66,548 cells, 46.02%)
     - ``release_1_1.rst``
   * - A9, release 1.1 share path, port hold margin and slew ECO (``15ab033``)
     - final, sign-off
     - +53.8 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 11,479 with taps
     - ``release_1_1.rst``, ``signoff.rst``
   * - B5, revision B of A9
     - final, sign-off
     - +49.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 11,426 with taps
     - ``release_1_1.rst``, ``signoff.rst``
   * - Release 1.2 functional ECO on A9 (rounded jet Et, ``ID`` 0x4A460002, 700 spare and tie cells)
     - final, sign-off
     - +45.2, +53.8 (sign-off)
     - 0
     - +8.8, +8.3 (sign-off)
     - not reported (incremental global route)
     - 0
     - 11,571 with taps (sign-off)
     - ``release_1_2.rst``, ``signoff.rst``
   * - Release 1.2 functional ECO on B5
     - final, sign-off
     - +42.1, +49.1 (sign-off)
     - 0
     - +9.6, +9.3 (sign-off)
     - not reported (incremental global route)
     - 0
     - 11,518 with taps (sign-off)
     - ``release_1_2.rst``, ``signoff.rst``
   * - Release 1.3 metal-only change on A (``STATUS`` bit 4, ``ID`` 0x4A460003, 11 spares)
     - final, sign-off
     - +53.8 (sign-off)
     - 0
     - +8.3 (sign-off)
     - not reported (incremental global route)
     - 0
     - 11,571 with taps (sign-off), unchanged
     - ``release_1_3.rst``, ``signoff.rst``
   * - Release 1.3 metal-only change on B
     - final, sign-off
     - +49.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - not reported (incremental global route)
     - 0
     - 11,518 with taps (sign-off), unchanged
     - ``release_1_3.rst``, ``signoff.rst``
   * - Release 1.4 on A, first trial: ICGx5 file gates on the nearest leaf's
       parent (file clock up to 74.4 ps after its capture registers), routed
       repair at 0 ps, 67,625 cells, 9.1% SLVT
     - final
     - +74.1
     - 0
     - +9.5
     - not recorded
     - not recorded
     - not recorded
     - ``power_recovery.rst``
   * - Release 1.4 on A, second trial: ICGx8DC on the nearest leaf's parent
       (72.8 ps), worst setup in the box sums, 67,399 cells
     - final
     - +16.7
     - 0
     - +9.2
     - not recorded
     - not recorded
     - not recorded
     - ``power_recovery.rst``
   * - Release 1.4 on A, ICGx8DC on the earliest parent within 20 um (64.7 ps),
       routed repair at 0 ps, worst setup on a bank write loop, 67,539 cells
     - final
     - +22.1
     - 0
     - +9.5
     - not recorded
     - not recorded
     - not recorded
     - ``power_recovery.rst``
   * - Release 1.4 on A (``e791983``, working build), routed repair to 40 ps
     - final, sign-off
     - +40.0, +45.8 (sign-off)
     - 0
     - +9.5, +8.8 (sign-off)
     - 1 track
     - 0
     - 11,584 with taps (sign-off)
     - ``power_recovery.rst``, ``signoff.rst``
   * - Release 1.4 on B (``e791983``, working build)
     - final, sign-off
     - +40.5, +50.5 (sign-off)
     - 0
     - +7.8, +6.1 (sign-off)
     - 15 tracks
     - 0
     - 11,561 with taps (sign-off)
     - ``power_recovery.rst``, ``signoff.rst``
   * - Release 1.4 on A, spares joined to the supply nets at placement
       (``2fe4f69``), 4 threads against 8
     - final
     - final DEF and netlist byte for byte those of ``e791983``
     - the same
     - the same
     - the same
     - the same
     - the same
     - ``doc/release.rst`` (Release 1.4)
   * - Release 1.4 on A from a clean checkout of ``3d3de42`` (``make signoff
       NUM_THREADS=8``, both revisions in 3,658 s), final DEF byte for byte
       that of the working build
     - final, sign-off
     - +45.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - as the working build
     - 0
     - 11,584 with taps (sign-off)
     - ``signoff.rst``, ``doc/release.rst`` (Release 1.4)
   * - Release 1.4 on B from the same clean checkout, final DEF byte for byte
       that of the working build
     - final, sign-off
     - +50.5 (sign-off)
     - 0
     - +6.1 (sign-off)
     - as the working build
     - 0
     - 11,561 with taps (sign-off)
     - ``signoff.rst``, ``doc/release.rst`` (Release 1.4)
   * - Release 1.4 on A and B, ``signoff run --release`` in the same clone
     - sign-off
     - +45.8, +50.5
     - 0
     - +8.8, +6.1
     - as the clean build
     - 0
     - 11,584, 11,561
     - ``signoff.rst``
   * - Release 2.0, first routed run of A on the 436-row outline (file gates
       on the earliest leaf parent)
     - final
     - +41.2
     - 0
     - +6.8
     - 0
     - 0
     - 49.92% utilization, 67,814 cells
     - ``release_2_0.rst``
   * - Release 2.0, first routed run of B (396 rows)
     - final
     - +41.0
     - 0
     - +6.7
     - 0
     - 0
     - 54.89% utilization, 67,617 cells
     - ``release_2_0.rst``
   * - Release 2.0 trials on A: file gate beside its parent's driver, halfway,
       and at the pin with the parent chosen by arrival plus wire
     - final
     - +92.4, +44.4, +40.5
     - 0
     - +10.1, +9.3, +9.5
     - 0
     - 0
     - 49.91% utilization (first two)
     - ``release_2_0.rst``
   * - Release 2.0 on A, first round, working build (``94e0850`` flow),
       ``signoff run --record``
     - final, sign-off
     - +47.5 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 11,588 with taps (sign-off), 49.86% utilization
     - ``release_2_0.rst``, ``signoff.rst``
   * - Release 2.0 on B, first round (396 rows), working build, ``signoff
       run --record``
     - final, sign-off
     - +51.6 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 11,581 with taps (sign-off), 54.84% utilization
     - ``release_2_0.rst``, ``signoff.rst``
   * - Release 2.0 trial on A: the file gate may take its leaf parent's parent
     - final
     - +40.7
     - 0
     - +9.1
     - 0
     - 0
     - 49.76% utilization
     - ``release_2_0.rst``
   * - Release 2.0 trial on A and B: the same, the upper net's wire capped at
       40 um
     - final
     - +41.3, +39.2
     - 0
     - +9.0, +8.1
     - 0
     - 0
     - 49.78%, 54.87% utilization
     - ``release_2_0.rst``
   * - Release 2.0 on A, second round (``0928523`` flow), working build,
       ``signoff run --record``
     - final, sign-off
     - +45.6 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 11,560 (sign-off), 49.76% utilization
     - ``release_2_0.rst``, ``signoff.rst``
   * - Release 2.0 on B, second round (395 rows), working build, ``signoff run
       --record``
     - final, sign-off
     - +48.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 11,562 (sign-off), 54.90% utilization
     - ``release_2_0.rst``, ``signoff.rst``
   * - Release 2.0 on A and B from a clean checkout of ``a8746ba`` (``make
       signoff NUM_THREADS=8``, both revisions in 3,173 s), final DEFs byte
       for byte those of the working build
     - final, sign-off
     - +45.6, +48.7 (sign-off)
     - 0
     - +9.0, +9.2 (sign-off)
     - 0
     - 0
     - 11,560, 11,562 (sign-off)
     - ``signoff.rst``, ``doc/release.rst`` (Release 2.0)
   * - Release 2.1, round 1: mended netlist on release 2.0's flow, the new
       constraints; B's rows derived from A
     - final
     - +41.4, +40.1
     - 0
     - +8.1, +8.7
     - 0
     - 0
     - 49.92%, 54.60% utilization (B on 396 rows, pins moved)
     - ``release_2_1.rst``
   * - Release 2.1, round 2: rows fixed at 436 and 395, lockup latches left to
       the shift mode
     - final
     - +45.2, +40.7
     - 0
     - +8.5, +2.5
     - 0
     - 0
     - 49.89%, 55.02% utilization (B over its target)
     - ``release_2_1.rst``
   * - Release 2.1 trial on B: power and area recovery at global route
     - global route
     - +27.9
     - 0
     - +10.1
     - 0
     - not run
     - taken back by the router, no area saved
     - ``release_2_1.rst``
   * - Release 2.1 trial on B: hold repair at global route mends only the ends
       under the margin
     - global route
     - +27.8
     - 0
     - +10.0
     - 0
     - not run
     - 54.69% utilization
     - ``release_2_1.rst``
   * - Release 2.1, round 3: the same on both revisions
     - final, sign-off slack
     - +51.6, +52.3 (sign-off)
     - 0
     - +6.3, -0.2 (sign-off)
     - 0
     - 0
     - 49.60%, 54.70% utilization
     - ``release_2_1.rst``
   * - Release 2.1, round 4: ECO hold target 3 ps
     - final, sign-off slack
     - +51.6, +52.3 (sign-off)
     - 0
     - +6.3, +2.3 (sign-off)
     - 0
     - 0
     - 49.60%, 54.70% utilization
     - ``release_2_1.rst``
   * - Release 2.1, round 5: ECO hold target 8 ps, working build, ``signoff
       run --record``
     - final, sign-off
     - +51.6, +52.3 (sign-off)
     - 0
     - +6.3, +6.8 (sign-off)
     - 0
     - 0
     - 11,519, 11,513 (sign-off), 49.61%, 54.71% utilization
     - ``release_2_1.rst``, ``signoff.rst``
   * - Release 2.1 on A and B from a clean checkout of ``2f59ee2`` (``make
       signoff NUM_THREADS=8``, both revisions in 4,685 s), final DEFs byte
       for byte those of the working build
     - final, sign-off
     - +51.6, +52.3 (sign-off)
     - 0
     - +6.3, +6.8 (sign-off)
     - 0
     - 0
     - 11,519, 11,513 (sign-off)
     - ``signoff.rst``, ``doc/release.rst`` (Release 2.1)
