Closure by class
================

Revision A was first routed in run A2, and both revisions first passed the
whole sign-off command at commit ``308ede9`` (runs A5 and B1). This record
takes each class of failure met on that way, and those met after that first
pass: revision B held to revision A's logic, the drops within the rate on the
400-crossing workload, the die area after the fix of those drops, and the
check of the hand-off views. Both revisions were signed off at ``7a5869e``
with the view check failing on revision A, and again at ``2ea1a5e`` with
every own check passing (``runs/signoff.rst``).

Runs A1 to A5 and B1 are those of ``runs/first_routed.rst``. A2 to A4 were
flow states that no commit keeps, and the flow they led to was committed at
``075244a``. The sign-off runs at ``e0c7cc7`` are the whole runs of both
revisions on the layouts that the flow of ``07aec6e`` builds. They ended in
``SIGNOFF OPEN`` (28 and 29 checks passed, open: goals). The layouts of
``7a5869e`` carry the held share and were signed off from a clean checkout.
Figures are the flow's own (SS for setup, FF for hold, func mode) unless
marked as sign-off's.

.. list-table::
   :header-rows: 1

   * - class
     - found by
     - before
     - after
     - fixed at
   * - setup
     - placed timing of the trial netlist
     - -25.9 ps
     - +34.0 ps (A2), sign-off +45.0 ps (A) and +53.9 ps (B) at ``7a5869e``
     - ``075244a``
   * - hold
     - never failed
     - least +0.4 ps (A3)
     - sign-off +4.0 ps (A) and +8.5 ps (B) at ``7a5869e``
     - --
   * - utilization
     - first routed run
     - 52.11%
     - 49.62% (A), 54.97% (B) at ``7a5869e``
     - ``075244a``, ``82652ed``
   * - electrical (port buffers)
     - sign-off ``electrical``
     - 30 ports
     - pass
     - ``075244a``
   * - structure (lockup latches)
     - sign-off ``structure``
     - 5 latches
     - pass
     - ``9a65441``
   * - crossings (reset bypass)
     - sign-off ``crossings``
     - 2 of 4 items
     - pass
     - ``9a65441``, ``b578975``
   * - crossings (revision B chain end)
     - sign-off ``crossings``
     - one chain
     - pass
     - ``308ede9``
   * - static IR drop
     - sign-off ``ir``
     - 3.25%
     - 0.76% in both at ``7a5869e``
     - ``a6c61b1``
   * - record (stale pending row)
     - sign-off ``record``
     - 0 of 1 items
     - 19 of 19
     - ``7750c83``
   * - frozen logic of revision B
     - sign-off ``frozen``
     - 19,105 changes
     - 5 of 5 items at ``e0c7cc7``
     - ``07aec6e``
   * - drops within the rate
     - bench rate check, then sign-off goal
     - 3 crossings, ``workload`` failed
     - 0 at ``7a5869e``
     - ``1f476fc``
   * - die area after the held share
     - sign-off ``goals``
     - 30,851 um2 (A, limit 30,600), 27,913 um2 (B, limit 27,700)
     - 30,583 and 27,658 um2 at ``7a5869e``
     - ``82652ed``
   * - hand-off view check
     - ``make check-views``
     - model -10.1 ps against the flat block (B, limit 5 ps), -15.7 ps (A)
     - every row within 0.5 ps at ``2ea1a5e``
     - ``99974e2``

Setup
-----

No routed run has missed setup. The last failing figure was the placed trial
netlist with ``SPLITS = 3``, at ideal clocks (``runs/trial_netlist.rst``)::

    The worst placed path (SPLITS = 3) is inside the box sums, from a row sum
    register to a column sum register, -25.9 ps, with 5 failing endpoints and
    a TNS of -51.9 ps.

The record names the path and gives no further cause. From the clock tree on,
the flow repairs setup at SS with SLVT cells allowed there only
(``flow/repair.tcl``, ``flow/global_route.tcl``), and every routed run met
setup. Since ``07aec6e`` that repair no longer rebuilds logic (see Frozen
logic). The box-sum column adders are still revision A's worst group
(``runs/final_paths.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS
   * - trial netlist, placed (``d047192``, ``runs/trial_netlist.rst``)
     - -25.9 ps, TNS -51.9 ps
   * - A2, first routed
     - +34.0 ps
   * - A5 (``075244a``)
     - +24.3 ps
   * - sign-off at ``308ede9``, revision A / B
     - +30.9 / +50.1 ps
   * - ``make final-paths`` on the layouts of ``07aec6e``, A / B
     - +34.9 / +49.7 ps
   * - sign-off at ``e0c7cc7``, revision A / B (``runs/signoff.csv``)
     - +43.0 / +57.9 ps

Hold
----

No run has failed hold, at FF or elsewhere. The least margin on record is
+0.4 ps at FF in A3, for which the record gives no cause. The flow repairs
hold at SS and FF with a 10 ps margin, because the register files' fixed
50 ps hold binds at SS and the cells are fastest at FF. Before the first
route, A1 found the register file clock pins on shared leaves (100 fF on one
leaf, 70 ps of skew), and each register file got its own copy of the nearest
leaf driver (37.7 ps), so that it sits at the registers' depth of the tree.

.. list-table::
   :header-rows: 1

   * - run
     - hold at FF
   * - A2 / A3 / A4 / A5
     - +3.9 / +0.4 / +7.6 / +8.1 ps
   * - sign-off at ``308ede9``, revision A / B, worst over modes and corners
     - +5.5 / +8.2 ps
   * - ``make final-paths`` on the layouts of ``07aec6e``, A / B
     - +8.1 / +7.9 ps
   * - sign-off at ``e0c7cc7``, revision A / B, worst over modes and corners
     - +5.1 / +8.8 ps

The worst hold path of both sign-off runs at ``e0c7cc7`` runs at FF from an
AHB-Lite data input into the fabric registers (``hwdata[2]`` to
``u_regs.u_fabric.stage_data[2]`` on revision A). A trial ECO with a 15 ps
hold target raised revision A's flow figure only from +8.1 to +10.7 ps and
was not taken (``runs/revision_b_frozen.rst``).

Utilization
-----------

The first routed run (A2) reached 52.11% against the 50% of the outline. Its
routed cell area was 1.25 times the synthesized one (scan flops, hold
buffers, the clock tree and repair), against the 1.2 the first floorplan took.
The growth factor in ``flow/settings.tcl`` went from 1.2 to 1.27
(``075244a``), which sizes the outline from the routed area as review finding
R12 asks.

.. list-table::
   :header-rows: 1

   * - run
     - utilization, revision A / B
   * - A2
     - 52.11%
   * - A3 / A5
     - 49.75% / 49.67%
   * - sign-off at ``308ede9``
     - 49.67% / 54.79%
   * - ``make final`` at ``07aec6e`` (``final_func_summary.rpt``)
     - 49.50% / 54.86%
   * - sign-off at ``e0c7cc7``
     - 49.50% / 54.86%

Electrical: port buffers
------------------------

On the layout of A3 the sign-off ``electrical`` check found 30 AHB-Lite
ports meeting logic directly. Its report lines are not on record. The
AHB-Lite inputs are decoded before their first flip-flops, and the check
wants a buffer at every port that switches. Timing repair
(``flow/repair.tcl``, section PORT BUFFERS, ``075244a``) now puts a
``BUFx4_ASAP7_75t_R`` at the pin of every port whose net reaches logic, keeps
it out of later repair, and leaves the inside readers of an output ahead of
its buffer.

.. list-table::
   :header-rows: 1

   * - run
     - ports meeting logic
   * - A3
     - 30
   * - A4, first whole sign-off run
     - 0 (``electrical`` passed)
   * - ``final.def`` of revision A at ``308ede9`` and ``07aec6e``
     - 109 port buffers (counted)

Structure: lockup latches
-------------------------

The first whole sign-off run, on A4, reported::

    OPEN  structure    6 of 7 items passed
            fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_0 ...

The latches are the scan lockup latches (``DLLx1_ASAP7_75t_R``) that
``flow/scan_stitch.tcl`` puts where a chain passes from the ``hclk`` flops into
the ``clk`` flops, so they are meant. They were listed under ``[[allow]]``
with that reason (``9a65441``). The routed layouts at ``308ede9`` and
``07aec6e`` hold four of them (``scan_lockup_0``, 1, 2 and 4 in
``final.def``).

.. list-table::
   :header-rows: 1

   * - run
     - ``structure``
   * - A4
     - 6 of 7 items, 5 latches not listed
   * - whole runs at ``308ede9`` and ``e0c7cc7``, A and B
     - pass

Crossings: reset bypass
-----------------------

The same run reported::

    OPEN  crossings    2 of 4 items passed
            fail unlisted/func: 785 crossings with no [[crossing]] entry: hresetn (asynchronous)
            to u_regs.u_core.u_fabric_rst_sync.meta (clk), hresetn (asynchronous) to
            u_regs.u_fabric.write_threshold (hclk) ...

Most of the crossings only lacked their entries. One was a fault: the fabric
reset port reached fabric flops in func mode. Synthesis had folded the test
bypass mux of ``reset_sync`` into an OA222 with a consensus term, in which
``test_mode = 0`` no longer blocks the port structurally. The bypass is now an
inverter and an AOI22 instantiated from the kit in ``rtl/reset_sync.sv``,
which synthesis keeps, and the configuration lists the synchronizers, the
held data they qualify and the resets (``9a65441``). With the kit-cell bypass
the synchronized reset states no longer cross in capture mode, so that entry
was cut to the reset ports (``b578975``).

.. list-table::
   :header-rows: 1

   * - run
     - ``crossings``
   * - A4
     - 2 of 4 items, 785 unlisted crossings
   * - A5, rebuilt at ``b578975``
     - pass
   * - whole runs at ``308ede9`` and ``e0c7cc7``, A and B
     - pass

Crossings: end of a revision B chain
------------------------------------

The crossings check of revision B found ``u_fabric_reset.u_sync.meta`` as the
last ``hclk`` flop of chain 4, so that its output fed the lockup latch as well
as its second stage. Its report lines are not on record. The ``hclk`` part of
every chain now ends on a flop that is no synchronizer first stage
(``flow/scan_stitch.tcl``, ``308ede9``). Revision A's database rebuilt
identical, and revision B kept its timing (+41.5 ps setup at SS, +6.5 ps hold
at FF). Revision B's whole run at ``308ede9`` passed ``crossings``. Since
``07aec6e`` revision B takes revision A's chains, whose ends follow the same
rule, and its run at ``e0c7cc7`` passed ``crossings`` too.

Static IR drop
--------------

The first whole run reported::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.756 % (at most 2), 19.3 mV at u_bank2.u_set1.u_mem
            fail drop/VSS: 3.2477 % (at most 2), 22.7 mV at u_bank2.u_set1.u_mem

About 11 mV of the drop lay above the cells and about 10 mV between the M6
straps and the register files' M4 supply stripes. The M6 to M9 straps went to
half their pitch (M6 2.7 um, M7 5.4 um, M8 and M9 10.8 um) and the M5 straps
over the register files from 0.12 to 0.216 um (``flow/pdn.tcl``,
``a6c61b1``).

.. list-table::
   :header-rows: 1

   * - run
     - worst static drop (sign-off ``ir``)
   * - A4
     - VDD 2.756% (19.3 mV), VSS 3.2477% (22.7 mV)
   * - A5 (``a6c61b1``)
     - 0.76% (5.3 mV) at 131.6 mW
   * - revision B at ``308ede9``
     - 0.76% (5.3 mV) at 131.9 mW
   * - sign-off at ``e0c7cc7``, revision A / B
     - 0.76% (5.31 / 5.32 mV) at 133.7 / 134.3 mW

The power of the runs at ``e0c7cc7`` is taken over the steady window of the
400-crossing workload (1,027 to 11,057 ns), and the drop barely moved.

Record: stale pending row
-------------------------

With every other check passing, the first whole runs at ``308ede9`` still
ended in a failure::

    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row jet_finder:record: remove the row
    SIGNOFF FAIL jet_finder-reva (not signed off): 28 passed; failed: record;
          not applicable: frozen, antenna, rebuilt, levels, faults

The row ``jet_finder:record`` had stood since the first configuration, to
wait for ``runs/signoff.csv``, and the command fails a row under which nothing
fails. It was removed (``7750c83``) and both runs were repeated on the same
layouts.

.. list-table::
   :header-rows: 1

   * - run
     - ``record``
     - verdict
   * - whole runs at ``308ede9``, first
     - 0 of 1 items
     - ``SIGNOFF FAIL``, 28 passed
   * - the same layouts, repeated (``8d80a0f``, ``339424b``)
     - 19 of 19 items
     - ``SIGNOFF PASS``, 29 passed

Frozen logic of revision B
--------------------------

After the pass, revision B got a sign-off configuration of its own that holds
it to revision A's routed layout (``627fa54``). Its ``frozen`` check failed on
the layouts signed off at ``308ede9`` (``runs/revision_b_frozen.rst``)::

    FAIL  frozen       2 of 3 items passed, 149 s
            fail logic: 19105 changes: scan_lockup_0 (its cell or an input differs),
            scan_lockup_1 (its cell or an input differs), ...

and, with revision A's chains::

    fail logic: 9430 changes: u_bank2.write_long[19] (its logic differs from
    _068347_.Y on), ...

Each revision had stitched its chains from its own placement, and setup repair
had rebuilt different cones of logic in each. Revision B now stitches revision
A's chain order, and setup repair no longer rebuilds logic (``-skip_pin_swap``
in ``flow/repair.tcl`` and ``flow/global_route.tcl``), so both keep the
synthesized logic (``07aec6e``, ``63509ae``). Revision A then closed at
+34.9 ps setup and +8.1 ps hold at detailed route, against +24.3 and +8.1 ps
before.

.. list-table::
   :header-rows: 1

   * - run
     - ``frozen``
   * - layouts of ``308ede9``
     - 2 of 3 items, 19,105 logic changes
   * - revision A's chains, full setup repair
     - 9,430 logic changes
   * - both fixed (``07aec6e``)
     - 5 of 5 items
   * - sign-off of revision B at ``e0c7cc7``
     - 5 of 5 items, 0 changes (88 AHB-Lite pins excepted)

Both layouts changed with this fix, so both revisions were run through
sign-off again at ``e0c7cc7``. Revision B's run gave::

    PASS  frozen       5 of 5 items passed, 277 s
            note: pins: frozen.except allows 88 changes

Drops within the rate
---------------------

The sustained workload became 400 back-to-back crossings of an irregular
forward geometry (``doc/interface.rst``, Sustained workload), and the bench
checks that no crossing within the rate drops a share. Three crossings do,
one share each, although no bank gets more than 15 of their shares. At first
the run failed, and the sign-off checks that need every run to pass stopped
with it (``signoff run signoff/jet_finder.toml --only
lock,design,bench,coverage,mutants``)::

    FAIL  bench        14 of 15 items passed, 36 s
            fail run/test=workload: BENCH FAIL workload: 3 crossings dropped shares,
            but only 0 give a bank more than 25 shares (core cycle 11190, ...)
    ERROR coverage     1 of 2 items passed, 11 s
    ERROR mutants      0 of 1 items passed, 49 s

A one-row tower over three columns names one bank twice and holds its link's
tower queue for a cycle. Four such towers on a link push its last issue to
cycle 29, and the bank flush in cycle 31 drops the last share of the late bank
(``doc/verification.rst``, Drops within the rate). The RTL is frozen, so the
miss was not mended. The workload now prints the excess as
``overflows_within_rate``, and a sign-off goal holds it to 0 (``124d4bf``), so
coverage, mutants and power are judged again. The goal is open in both runs
at ``e0c7cc7``::

    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_overflows_within_rate: 3 (at most 0) [open: ...]

In the model, a tower that may issue both of its shares for one bank in one
cycle drops nothing in all 400 crossings, so the mend belongs in the
crossbar.

.. list-table::
   :header-rows: 1

   * - run
     - drops within the rate
     - verdict
   * - ``--only lock,design,bench,coverage,mutants``, rate check in the bench
     - 3 crossings, ``BENCH FAIL``
     - ``SIGNOFF FAIL``, failed: bench, coverage, mutants
   * - whole runs at ``e0c7cc7``, A and B
     - ``overflows_within_rate`` 3
     - ``SIGNOFF OPEN``, open: goals

The crossbar was mended after all (``1f476fc``): each link's tower queue got
a held share register, and a group left with one pending share leaves the
queue while that share issues first in the next cycle. The workload dropped
nothing on the RTL and on both netlists in the clean-checkout runs at
``7a5869e``::

    figures: bench_overflow_crossings=0 bench_overflows_within_rate=0 bench_dropped_shares=0
      bench_latency_cycles=74 bench_cycles_per_crossing=25 ...
    SIGNOFF PASS jet_finder-reva: 29 passed; ...

A second review of the changed rule found a case that the held share still
drops (W2, open, 7 of 25,200 crossings of the workload's generator at other
seeds) and a rate that ignored late towers (W3, now defined by the window),
in ``runs/queue_model.rst``.

Die area after the held share
-----------------------------

The first whole runs with the held share (``5915604``) failed only the die
area goals::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 30851 (at most 30600)
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 27913 (at most 27700)

The flow sized revision A's core from the synthesized area, which the held
share had raised by 91 um2. Revision A now keeps the 452 rows frozen with the
RTL, and the area came out of the layout: one tie cell for each eight write
mask bits of a register file and delay cells for hold repair
(``82652ed``, ``runs/held_share.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - die A / B (um2)
     - utilization A / B
     - verdict
   * - working tree at ``5915604``
     - 30,851 / 27,913
     - 49.66% / 54.83% (flow)
     - ``SIGNOFF FAIL``, failed: goals
   * - clean checkout at ``7a5869e``
     - 30,583 / 27,658
     - 49.62% / 54.97%
     - ``SIGNOFF PASS`` on both

Hand-off view check
-------------------

``make check-views`` times each revision's Liberty model in a small top and
the flat routed block under the same port budgets, and wants the worst slack
of each port group to agree within 5 ps. On the views of the layouts of
``07aec6e`` it fails on the setup of the AHB-Lite inputs alone (``timing.txt``
of the check, revision B)::

    SS     setup ahb_in     1347.2   1337.1  -10.1  FAIL      1337.1    0.0  haddr[7], haddr[7]
    FF     setup ahb_in     1885.3   1879.9   -5.3  FAIL      1879.9    0.0  haddr[7], haddr[7]
    FAIL timing: 14 of 16 rows within 5.0 ps

Revision A misses by 5.3 ps at SS and passes at FF (-2.9 ps). The router,
which writes the model, timed some complex gates slower than the sign-off
timer (``OA332x1``, B2 to Y, 91.9 against 82.3 ps), and the model agreed with
the router's own flat timing within 0.5 ps. We took this for a difference in
the timers' reading of state-dependent arcs, kept the tolerance, and listed
the check as an open miss. A model written by the sign-off timer was worse
(``views/README.rst``).

On the layouts of ``7a5869e`` the miss moved to revision A, and revision B
passes all 16 rows. The model again agrees with the router's flat timing
(``writer`` column) and not with the sign-off timer's::

    SS     setup ahb_in     1432.0   1416.3  -15.7  FAIL      1416.6   -0.2  hsel, haddr[9]
    FF     setup ahb_in     1906.8   1901.2   -5.5  FAIL      1901.2   -0.0  hsel, hsel
    FAIL timing: 14 of 16 rows within 5.0 ps

The worst path of the router's timer on revision A runs from ``haddr[9]``
into ``u_regs.u_fabric.state[1]``. Timed by both timers on the same netlist
and parasitics, it differs in two cells: ``AO32x1`` from B1 to Y, rising,
gives 78.0 ps in the router and 65.4 ps in the sign-off timer at the end of
the path, and 72.7 against 69.0 ps earlier on it.

The timers' delay calculation was not the cause. At the same input slew
(129.4 ps) and load (0.59 fF), both list the same arcs from B1 to Y, the
largest at 65.8 ps. The last cell has B1 and B2 on one net, and the router
times the inputs of a gate that carry one signal as switching together, by
default, where the sign-off timer takes them one at a time. With that
reading turned off in the router, the same arc reads 67.2 ps and the path's
slack rises from 1405.6 to 1422.9 ps. The hand-off sessions that write the
models, and the check's ``writer`` reading, now time the inputs one at a time
(``99974e2``). The layout steps keep the router's default.

.. list-table::
   :header-rows: 1

   * - layouts
     - AHB-Lite input setup, model against flat block, A SS / FF
     - B SS / FF
     - abstract check
   * - ``07aec6e``
     - -5.3 / -2.9 ps
     - -10.1 / -5.3 ps
     - pass
   * - ``5915604`` (working tree, held share)
     - every row within 5 ps
     - every row within 5 ps
     - pass
   * - ``7a5869e``
     - -15.7 / -5.5 ps
     - every row within 5 ps
     - pass
   * - ``7a5869e``, models written at ``2ea1a5e``
     - 0.0 / -0.0 ps
     - 0.0 / -0.0 ps
     - pass

With the new models every row of both revisions is within 0.5 ps, and the
check passes (``make check-views`` in the clean-checkout run at ``2ea1a5e``,
``runs/signoff.rst``)::

    SS     setup ahb_in     1432.0   1432.1    0.0  PASS      1432.1    0.0  hsel, hsel
    PASS timing: 16 of 16 rows within 5.0 ps

Not on record
-------------

The report lines of the electrical finding of A3 and of the revision B chain
end are not kept, nor any commit of runs A2 to A4. The figures of the
layouts of ``07aec6e`` come from their sign-off runs at ``e0c7cc7``, from the
flow's own reports and from ``make final-paths``, and those of ``7a5869e``
from the clean-checkout run and ``make final-paths`` on the same layouts.
