Release 1.3: STATUS.drops_last as a metal-only change
=====================================================

Bit 0 of ``STATUS`` is sticky from the core reset, and a ``STATUS`` read
followed by a ``DROPS_LAST`` read can see two snapshots, so software could
not tell from one read whether drops are still happening. Release 1.3 adds
``STATUS`` bit 4, ``drops_last``, which is 1 when ``DROPS_LAST`` of the same
snapshot is not zero, and moves ``ID`` to 0x4A460003. The derivation is in
``doc/plan.rst`` (Release 1.3).

The change is the first metal-only one. It is made on each revision's routed
release 1.2 database with the spare cells that release 1.2 placed, by
``flow/metal_eco.tcl``. Every cell keeps its master, place and orientation,
and only the wires and vias of the touched nets change. The RTL, model and
test patches are in ``eco/release_1_3/`` and go on top of release 1.2's in a
second copy (``make metal-source``), so that release 1.1 and release 1.2
still rebuild byte for byte.

Failing cases each way
----------------------

The patched bench, cases and model were written from the specification and
run on both RTLs before the layout was signed off (``doc/verification.rst``,
Release 1.3):

* the 1.3 cases on release 1.2's RTL (bench 12 of 16 items)::

    BENCH FAIL overflow: read 004 (op 159): read 00000003, expected 00000013 under ffffffff
    BENCH FAIL ahb: read 000 (op 101): read 4a460002, expected 4a460003 under ffffffff
    BENCH FAIL core_reset: read 000 (op 118): read 4a460002, expected 4a460003 under ffffffff
    BENCH FAIL fabric_reset: read 000 (op 308): read 4a460002, expected 4a460003 under ffffffff

* release 1.2's cases on 1.3's RTL (bench 14 of 16 items)::

    BENCH FAIL ahb: read 000 (op 101): read 4a460003, expected 4a460002 under ffffffff
    BENCH FAIL core_reset: read 000 (op 118): read 4a460003, expected 4a460002 under ffffffff

On the patched copy all twelve runs pass, coverage is 99.786% of lines and
98.958% of branches (as release 1.2), the sign-off mutant draw catches 27 of
30 and 19 of 20, and the change's own 27 mutants are all caught.

Sites and spares
----------------

``scripts/metal_sites.py`` simulated each revision's release 1.2 netlist on
16,384 random words, with the bus inputs biased so that about 500 of them
are register reads, and compared every net in the fan-in of the 32 read-data
registers with the functions of the edit. Both revisions gave one net for
each function, with the same names: ``_059046_`` (not the read load with
``phase_addr[4:2] == 0``), ``_059039_`` (the same with 1), ``_016682_``
(``snap_valid``, inverted) and ``_015854_`` to ``_015861_`` (the drop count,
inverted). No net holds the OR of the drop count. Asked for one, the script
stopped::

    metal_sites: no net with the function drops_any (true) for any

``scripts/spare_use.py`` gave the eleven gates of ``eco/release_1_3/edit.csv``
to clusters r4c1 (``hrdata[0]``: ``inv0``, ``nand0``; ``hrdata[4]``:
``nand1``, ``oai22``) and r3c1 (``hrdata[4]``: ``nand0``, ``nand1``,
``oai22``, ``nor0``, ``nor1``, ``aoi22``, ``mux``), 4 to 23 um from their
registers, the same names on both revisions.

The stage
---------

``flow/metal_eco.tcl`` checks each net of the sites file in the database,
finds the D pins of ``hrdata[0]`` and ``hrdata[4]`` by query, clears
dont_touch on each used spare and its tie net, moves every used input from
the tie net to its signal, connects the outputs to 11 new nets and the D
pins to the new terms, and sets dont_touch again. It stops if a used input
is not on its tie net, if a used spare has an input left on a tie net, if a
new net lacks a driver or a load, or if any cell was added, changed or
moved. The 26 touched nets lose their wires (15 had any) and are routed
again between ``global_route -start_incremental`` and
``-end_incremental``. The run takes 11 to 13 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure (metal-only stage)
     - revision A
     - revision B
   * - spares used, new nets
     - 11, 11
     - 11, 11
   * - nets touched (rerouted)
     - 26
     - 26
   * - router violations after iteration 0, at the end
     - 2, 0
     - 1, 0
   * - ``hrdata[0]`` setup at SS, before and after
     - +484.1, +406.2 ps
     - +460.5, +403.3 ps
   * - ``hrdata[0]`` hold at FF, before and after
     - +48.0, +71.4 ps
     - +41.0, +57.3 ps
   * - ``hrdata[4]`` setup at SS, before and after
     - +601.8, +540.7 ps
     - +625.1, +540.1 ps
   * - ``hrdata[4]`` hold at FF, before and after
     - +65.0, +79.4 ps
     - +62.7, +84.1 ps

The slacks are the stage's own, from the release 1.2 SPEF before and the
stage's extraction after, with both corners loaded. ``hclk`` is 4 ns.

The new nets, at SS after extraction (slew at the driver, total
capacitance):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - A slew (ps), cap (fF)
     - B slew (ps), cap (fF)
   * - ``metal_id_data_n``
     - ``spare_r4c1_inv0``
     - 25.3, 1.02
     - 23.6, 1.11
   * - ``metal_id_data``
     - ``spare_r4c1_nand0``
     - 67.7, 2.55
     - 43.5, 1.14
   * - ``metal_drops_01``
     - ``spare_r3c1_nand0``
     - 44.2, 1.09
     - 47.5, 1.21
   * - ``metal_drops_23``
     - ``spare_r3c1_nand1``
     - 37.2, 1.01
     - 43.0, 1.03
   * - ``metal_drops_45``
     - ``spare_r3c1_oai22``
     - 53.2, 1.16
     - 55.2, 1.28
   * - ``metal_drops_67``
     - ``spare_r4c1_nand1``
     - 83.4, 4.04
     - 89.8, 4.78
   * - ``metal_drops_none_low``
     - ``spare_r3c1_nor0``
     - 105.3, 6.67
     - 99.5, 6.23
   * - ``metal_drops_none_high``
     - ``spare_r3c1_nor1``
     - 96.3, 5.70
     - 99.3, 5.88
   * - ``metal_drops_any``
     - ``spare_r4c1_oai22``
     - 80.4, 3.52
     - 80.8, 3.50
   * - ``metal_status_valid``
     - ``spare_r3c1_aoi22``
     - 54.4, 0.53
     - 58.1, 0.52
   * - ``metal_status_data``
     - ``spare_r3c1_mux``
     - 29.6, 1.35
     - 47.4, 2.62

The longest new nets run between the two clusters, which lie 12 to 20 um
apart. The stage's report of slew, capacitance and fanout violators at SS
is empty on both revisions.

First sign-off runs
-------------------

Before any whole run, ``--only frozen,goals,structure,equiv`` on revision A
passed ``structure`` (7 of 7), ``equiv`` (6 of 6) and ``frozen`` (5 of 5,
base layers unchanged), with ``nets_rerouted`` 26, against the bound of
170 derived in the plan. The router re-laid no neighbouring net. Revision
B gave the same with ``rebuilt`` (6 of 6: abstract, models and both spare
tables), and revision B's logic check against revision A's metal-only layout
passed (5 of 5). The first whole run on revision A passed 30 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row for the new
configuration yet.

Masks
-----

``scripts/gds_layers.py`` compared each revision's GDS with its release 1.2
GDS after flattening, layer by layer, with only the metal and via layers
allowed to differ. On revision B it passed with M2 to M6 and V1 to V5
differing, in 91 s. On revision A it passed with M2 to M7 and V1 to V6
differing. No base layer and neither M1 nor V0 differs on either revision,
so the masks to be made again are those of M2 to M7 and V1 to V6 (A) and M2
to M6 and V1 to V5 (B).
A copy of revision A's 1.3 GDS with ``spare_r2c5_nand0`` moved by one site
failed it on the base layers of that cell::

    FAIL: layers outside the allowed set differ: well.drawing (1/0), well.pin (1/251), fin.drawing (2/0),
      P_SUB.pin (3/251), Gate.drawing (7/0), GCut.drawing (10/0), Active.drawing (11/0), Nselect.drawing (12/0),
      Pselect.drawing (13/0), LIG.drawing (16/0), LISD.drawing (17/0), SDT.drawing (88/0), BOUNDARY.drawing (100/0)

Sign-off
--------

``make signoff NUM_THREADS=8`` from a clean checkout of ``d0a8a7b`` rebuilt
release 1.1 and release 1.2 byte for byte, made the same metal-only layouts
byte for byte, and gave ``SIGNOFF PASS`` on both (31 checks each, ``record``
22 of 22) with every own check passing, in 69 minutes
(``runs/signoff.rst``, Release 1.3).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - revision A, 1.2 to 1.3
     - revision B, 1.2 to 1.3
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (bound 170)
     - 26
     - 26
   * - setup at SS, hold at FF
     - +53.8, +8.3 ps, unchanged
     - +49.1, +9.3 ps, unchanged
   * - wire length
     - 504,777 to 505,045 um
     - 583,910 to 584,199 um
   * - AHB-Lite input setup at SS (view check)
     - 1426.3 to 1392.9 ps
     - 1426.4 to 1353.6 ps

Not run: a timer that reads the inputs of a gate on one net as switching
together (the OAI22, AOI22 and AO22 cells take one signal on two pins); the
top-level bench cannot reach a ``DROPS_LAST`` of exactly 128, so
``drops_last`` bit 7 rests on the register block's unit bench and on the
sign-off equivalence check.
