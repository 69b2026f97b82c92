Release 1.2: rounded jet Et as an ECO, and spare cells
======================================================

Release 1.1 truncates the jet word's Et fields, which reads every jet low by
(2^S - 1)/2 counts of its box sum on average, 3.5 counts at the reset value
S = 3, and a sum over the jets of all wedges adds that bias once per jet.
Release 1.2 rounds to nearest, long Et = min(4095, (L + r) >> S) with
r = 2^(S-1) for S from 1 to 15 and r = 0 for S = 0, and the same for the short
field. ``ID`` reads 0x4A460002. The derivation is in ``doc/plan.rst``
(Release 1.2).

The change is made as an ECO on the routed and signed-off release 1.1
databases, not as a rebuild. The frozen RTL, scripts and constraints stay as
they are, the RTL, model and test changes are patches in ``eco/``, and the
functional ECO stage (``flow/functional_eco.tcl``) edits each revision's
routed release 1.1 layout. The same stage places the 700 spare and tie cells
of ``eco/spare_cells.csv``.

Failing cases each way
----------------------

The patched bench, cases and model were written from the specification and
run on both RTLs before any layout work (``doc/verification.rst``, Release
1.2). Both directions fail in every one of the twelve runs:

* the 1.2 cases on release 1.1's RTL (bench 0 of 12)::

    BENCH FAIL jets: crossing 4 jet word 0: expected 5417705e, seen 5417705d
    BENCH FAIL ahb: read 000 (op 101): read 4a460001, expected 4a460002
    BENCH FAIL workload: crossing 3 jet word 0: expected 2d30613d, seen 2d30513c

* release 1.1's cases on the patched RTL (bench 0 of 12), the first sign-off
  bench run of ``signoff/jet_finder_eco.toml``::

    BENCH FAIL jets: crossing 4 jet word 0: expected 5417705d, seen 5417705e
    BENCH FAIL ahb: read 000 (op 101): read 4a460002, expected 4a460001 under ffffffff

On the patched copy all twelve runs pass, coverage is 99.786% of lines and
98.958% of branches, the sign-off mutant draw catches 27 of 30 and 19 of 20,
and the change's own 18 mutants (``eco/mutants.tsv``) are all caught.

Edit sites and new logic
------------------------

The new logic was synthesized alone in its two units (``jet_select`` and
``ahb_regs``, ``constraints/eco_cones.sdc``), and ``scripts/eco_cone.py`` cut
the fan-in cones of ``jet_data[23:0]`` (245 cells) and ``hrdata[1:0]``
(89 cells) out of the unit netlists at their register boundary. The ECO stage
walks the old cones back from the same D pins in each revision's database
and removes the cells that feed nothing else.

.. list-table::
   :header-rows: 1

   * - figure (functional ECO stage)
     - revision A
     - revision B
   * - cells in the old cones
     - 334
     - 326
   * - of them removed (feeding only the changed registers)
     - 202
     - 201
   * - cells of new logic
     - 334
     - 334
   * - repair buffers on the touched nets
     - 4
     - 5
   * - hold buffers
     - 0
     - 0
   * - spare and tie cells
     - 700
     - 700
   * - release 1.1 cells moved or resized
     - 0
     - 0
   * - nets touched by the edit (wires removed and routed again)
     - 567
     - 570
   * - utilization (cells, taps and macros over the core)
     - 46.04% to 46.35%
     - 50.77% to 51.12%

The first cut, synthesized at the core clock with the repair aiming at the
flow's 10 ps setup margin, left the jet word at 48.7 ps (A) and 20.8 ps (B)
of setup slack at SS. Its increment came out as a ripple of AND3 gates behind
the scale register, which launches 253 ps into the cycle behind its clock
gate. A unit clock of 800 ps gave 321 cells and only 3.5 ps and 9.0 ps in the
layout, because the larger cone spread further. The stage now repairs the new
logic to 50 ps, the release 1.1 layouts' worst slack, by sizing on the
touched nets.

Formatting cone slack at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make final-paths`` on the release 1.1 layouts and on the ECO layouts,
group "jet word formatting" (``runs/final_paths.rst``):

.. list-table::
   :header-rows: 1

   * - layout
     - revision A
     - revision B
   * - release 1.1 (truncation)
     - +219.4 ps
     - +205.0 ps
   * - release 1.2 (rounding)
     - +95.5 ps
     - +83.0 ps

The worst path of both ECO layouts stays where it was in release 1.1.

Spare cells
-----------

Both revisions carry 50 clusters of 13 spare gates and a tie cell under the
same names, on one 10 x 5 grid of each revision's own core
(``doc/plan.rst``, Spare cells). One cluster with its scan flop went through
the sign-off structure, equivalence and timing checks first. The command
found no constant output on a spare whose outputs are open, no unclocked or
unconstrained register and no unmatched register, so the mix keeps its flop
and the configurations carry no ``[[allow]]`` for the spares (an allowance
that matches nothing fails the structure check).

The scan chain script, the floorplan check and the clock report count the
spare flops on a line of their own. Each still fails on an ordinary flop:

* a copy with one flop of chain 3 taken off the chain fails the scan chain
  script ("1 scan flops on no chain") and the floorplan check ("FAIL scan
  coverage: 1 scan flops on no chain");
* a copy of revision A's ECO layout with the clock pin of
  ``u_select.jet_data[0]`` disconnected fails the clock report
  ("FAIL 1 clock pins get no clock edge, first
  u_select.jet_data[0]$_DFF_P_/CLK") while it counts "spare flops with a
  tied clock: 50".

The first run of the stage with spares added them before the timing repair,
which then gave every tied input a tie cell of its own (1,104 extra cells).
The stage now adds them after the repair, and the tie cells and tie nets are
dont_touch in the database.

AHB-Lite input hold
-------------------

Release 1.1 left the AHB-Lite input hold at FF at +16.7 ps (A) and +15.1 ps
(B) in the view check's table, 3 to 5 ps under the 20 ps that the timing ECO
aimed at. We traced it step by step on the release 1.1 layouts, one setting
at a time, on the view check's worst ports (``hwdata[30]`` on A,
``hwdata[31]`` on B), hold at FF:

.. list-table::
   :header-rows: 1

   * - step
     - A
     - B
   * - timing ECO after its hold buffers, its own session (SS and FF, ports
       20 ps early), shift taken back out
     - +20.21
     - +20.94
   * - the ECO's wires routed and extracted
     - +20.18
     - +20.89
   * - FF alone, reference register chosen again
     - +19.97
     - +20.54
   * - input delay from the mean arrival instead of the reference register,
       driving cell kept
     - +27.46
     - +28.39
   * - ``set_driving_cell`` left out, as in the views' SDC
     - +16.70
     - +15.09
   * - the view check's flat run
     - +16.70
     - +15.09

Sign-off's own timing check (its ``sta.tsv`` of the release 1.1 runs) gives
+22.56 ps on ``hwdata[30]`` and +19.38 ps as the worst AHB-Lite input
(``hwdata[5]``) on A, and +21.80 ps on ``hwdata[31]`` on B.

The layout kept its margin: the ECO closed the ports at 20 ps by its own
reading, and sign-off times them at +19.4 and +21.8 ps. The 3 to 5 ps are
the view check's convention. Its SDC leaves out ``set_driving_cell``, which
takes 11.3 ps (A) and 13.8 ps (B) off the port's data path (the BUFx4 drive
and the slower first buffer behind it) but only 5.1 ps off the capture clock,
and counting the input delay from the mean arrival gives back 2.9 and 3.3 ps.
The release 1.2 edit does not change these paths: it adds no hold buffer, and
the read-data cone's hold at FF is +48.0 ps (A) and +41.0 ps (B).
