Release 1.1: share path without head-of-line blocking
=====================================================

Release 1.0 could drop a share in a crossing within the rate (review finding
W2). Each link issued only from its oldest tower group and its held share, so
a bank with a free entry could wait behind another bank's conflict: a held
share for bank 1, then a tower for banks 0, 1 and 0, left two shares in the
group and delayed every later group of the link by a cycle. A late bank with
no spare cycle then lost its last share in the bank flush of cycle 31. The
share path was not work-conserving per bank, and the requirements allow drops
only in a crossing that overruns its 25 cycles.

Release 1.1 writes every share into its bank's queue in its arrival cycle.
The tower queues and held shares are gone, and each bank has one queue of 24
shares, written through six interleaved write columns (``doc/plan.rst``,
Share queue). The rule, with the argument that a crossing within the rate
drops nothing, is in the interface specification, section Share path rules.
The ports, the register map, the service window, the latency of 74 cycles,
the outlines and the pins are those of release 1.0.

Failing runs on release 1.0
---------------------------

The cases came first and were run on release 1.0's RTL and model before the
RTL changed:

* Bench run ``within_rate`` (``f0de96e``), with release 1.0's model for the
  expected jets, on release 1.0's RTL
  (``signoff run signoff/jet_finder.toml --only design,bench``)::

      FAIL  bench   15 of 16 items passed
        fail run/test=within_rate: BENCH FAIL within_rate: 11 crossings within the rate dropped 64 shares

  The 11 crossings are the 7 of the workload generator at seeds 12, 21 and 29
  (one share each), the W2 case (1), the case that defeats a crossbar
  issuing from the two oldest groups (2), and the S3 pattern alone and after
  an overflowing crossing (27 each).
* Model self-test with the W2, S2, S3 and S4 checks (``020bf07``) on release
  1.0's model: ``44 checks, 5 failed``.
* Rate study, release 1.0's rule on the workload generator at 1,015 seeds
  (406,000 crossings): 109 crossings within the rate drop shares
  (``runs/queue_model.rst``, Release 1.1).
* With release 1.1's cases, ``overflow`` fails on release 1.0's RTL in jet
  words of the two S4 crossings (``BENCH FAIL overflow: crossing 8 jet word
  0: expected 10721390, seen 30b09584``).

Trial synthesis
---------------

The crossbar was synthesized alone (``share_xbar``, SPLITS = 3, slow corner,
998 ps with 30 ps of uncertainty and 60 ps input delay from the share
registers) from release 1.0's RTL and from the new one, before the rest of
the change. The synthesis script takes ``top=share_xbar sdc=FILE``; the
constraints file of the trial was a scratch file of five lines.

.. list-table::
   :header-rows: 1

   * - crossbar alone
     - release 1.0
     - release 1.1
   * - cells
     - 22,583
     - 18,433
   * - flops
     - 9,371
     - 6,587
   * - clock gates
     - 178
     - 202
   * - cell area (um2)
     - 4,289.2
     - 3,397.1
   * - worst slack at synthesis (ps)
     - -20.3
     - -115.4

The estimate of the review (about 17,000 cells against 21,000) held. The
first version of the new queue missed by 183.7 ps at synthesis, through the
write ranks, an adder of the accepted writes and the tail update. The room
for writes and the candidate tail and count values now come from the
registers alone, and the number of accepted writes selects among them, which
brought the trial to -115.4 ps. A slack this negative at synthesis is usual
in this flow: the whole design of release 1.0 synthesized at -322.9 ps on the
tower queue and closed with +45.0 ps at sign-off. The trial placement was of
the whole design, because the crossbar's paths start in the split units'
share registers and end next to the banks. At global route revision A had
+39.1 ps of setup at SS (release 1.0: +23.2 ps), 0 overflow, 66,548 cells and
46.02% utilization (release 1.0: 71,608 cells, 49.62% at its final stage).

Area and timing
---------------

Whole design, release 1.0 from the sign-off at ``2ea1a5e``, release 1.1 from
the sign-off runs of the layouts built at ``15ab033`` (``signoff run
--record``, ``SIGNOFF PASS`` with 29 and 30 checks passed). Cells and
utilization are the flow's final summaries.

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - synthesized cells
     - 61,440
     - 57,235
     - 61,440
     - 57,235
   * - synthesized flops
     - 19,536
     - 16,752
     - 19,536
     - 16,752
   * - placed cells
     - 71,608
     - 66,641
     - 71,367
     - 65,982
   * - utilization
     - 49.62%
     - 46.04%
     - 54.97%
     - 50.77%
   * - cell area, sign-off (um2)
     - 12,546.4
     - 11,479
     - 12,554.6
     - 11,426
   * - setup slack at SS, sign-off (ps)
     - +45.0
     - +53.8
     - +53.9
     - +49.1
   * - hold slack at FF, sign-off (ps)
     - +4.0
     - +8.3
     - +8.5
     - +9.3
   * - power, sign-off (mW, estimate)
     - 132.6
     - 133.1
     - 133.3
     - 133.6

The crossbar paths in the final layouts (``runs/final_paths.rst``): the share
registers to the crossbar's registers have +100.2 ps (A) and +122.3 ps (B),
both ending in the drop count, and the bank queues' own paths +126.7 ps and
+89.6 ps. Release 1.0's tower queue to bank queue paths had +115.3 ps and
+111.4 ps. The bank read-add-select loop, whose RTL did not change, has
+64.3 ps (A) and +49.0 ps (B) against +57.2 ps and +59.7 ps. Its logic is
the same, so the change on B comes from placement.

Port hold
---------

Release 1.0's revision A had +4.0 ps of hold at FF on an AHB-Lite data input
whose minimum input delay is 0. Part of the freed area now pays for port hold
margin. Hold repair sees the functional ports' minimum delays 20 ps early,
and the ECO on the routed layout does the same with extracted parasitics,
because a port's clock skew to the mean arrival moves once the tree is
routed (one of revision B's hwdata paths left repair with 28.6 ps and ended
at 8.6 ps before the ECO judged ports too). The cost was 90 hold buffers in
repair and 5 in the ECO on revision A, and 27 in the ECO on revision B,
0.02 points of utilization. The view check's flat figures at FF:

.. list-table::
   :header-rows: 1

   * - port group, hold at FF
     - A
     - B
   * - tower inputs
     - +32.3 ps
     - +37.6 ps
   * - jet outputs
     - +40.5 ps
     - +44.5 ps
   * - AHB-Lite inputs
     - +16.7 ps
     - +15.1 ps
   * - AHB-Lite outputs
     - +69.6 ps
     - +61.4 ps

The AHB-Lite inputs read 3 to 5 ps under the 20 ps that the ECO aimed at.
The ECO judged them before its own wires were routed and extracted, and we
did not trace the difference further. Revision A's worst hold at sign-off is
now +8.3 ps at FF on a scan path between two entries of a bank queue, in all
three modes, and no longer on a port.

The ECO also buffers a hold delay cell that drives past the 320 ps slew limit
once routed. The first sign-off timing runs of the new layouts failed
``electrical`` on 3 pins of revision A and 47 of revision B, delay cells on
the table write data, which runs from the fabric registers near the north
edge to both table register files in the west band. The ECO now buffers them
(2 nets on A, 43 on B, every one a table write data net), and the final
reports show no slew violation.

Drops
-----

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0
     - release 1.1
   * - ``within_rate``, 11 crossings within the rate that release 1.0 drops in
     - 64 shares dropped
     - 0
   * - workload generator at 1,015 seeds, crossings within the rate
     - 109 crossings drop
     - 0
   * - search aimed at the rule, 400,000 cases at SPLITS 3 and 4
     - not run on release 1.0's rule in full (20,000 cases: 16,414 and
       19,067 crossings within the rate drop)
     - 0
   * - sustained workload (bench figure ``bench_dropped_shares``)
     - 0
     - 0

In a crossing over the rate a bank now sums the first shares it received in
write order. The drop count equals release 1.0's in the runs above, but the
jets of an S4 crossing differ in 5 of its 6 words.

Not checked
-----------

* Which shares a full queue refuses cannot be seen at the ports: a queue
  never serves a share deeper than position 21 at SPLITS = 3 (22 at 4) within
  its window, so a refused share would have been flushed anyway. The crossbar
  unit bench found this through an equivalent mutant, and the rule keeps the
  refusal as written because the drop count is defined by it.
* The mutant check leaves survivor 0 of the draw, ``tail_column[0]`` stuck at
  1 in the column-rank compare of column 1, which is equivalent
  (``1 >= tail`` equals ``1 >= (tail | 1)``). Survivor 96, the next tail
  after exactly three writes to bank 1, got a better test: 48 burst crossings
  in ``within_rate`` (``c851ecb``) catch it.
* The equivalence job of CI gave no answer on the new netlist with an x of
  the RTL held strict, because the queues' 3-bit column has two unused codes
  at which the RTL reads x. It now takes an RTL x as a don't-care
  (``tools/README.rst``, Equivalence) and proves the placed netlist equal.
