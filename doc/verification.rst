Verification
============

The top-level testbench ``tb/jet_finder_tb.sv`` drives the block through its
ports only. It reads one case file per run from ``tests/cases``, which
``tests/make_cases.py`` writes from the reference model ``model/jet_model.py``.
A case file holds the tower patterns of every crossing, the split tables, an
AHB-Lite program (writes, reads, polls, resets) and the expected results. The
bench plays the towers and the program on their own clocks and checks:

* every jet word of every accepted crossing against the model, and
  ``jet_valid`` only in the six jet cycles of a crossing
* where a configuration write may or may not have been applied yet, that the
  jets match one of the allowed configurations and never an older one than
  already seen
* acceptance after each core reset: no jets before the core can be ready, and
  jets from every crossing once one has been accepted
* every AHB-Lite response, its wait states and its read data, and the status
  counters against the model's drop counts
* that no crossing within the rate drops a share (see Rate check). In
  ``balanced`` and ``overflow``, ``OVERFLOW_COUNT`` after the last crossing may
  not exceed the number of crossings over the rate. In ``workload`` the
  excess is printed as ``FIGURE overflows_within_rate``, which a sign-off goal
  holds to 0, so the run itself goes on to its other checks
* ``FIGURE latency_cycles`` in every run, and ``FIGURE cycles_per_crossing``,
  ``FIGURE overflow_crossings``, ``FIGURE dropped_shares``, ``FIGURE
  overflows_within_rate`` and the power window (``FIGURE steady_from_ns``,
  ``FIGURE steady_to_ns``) in ``workload``

A run ends with ``BENCH PASS`` when nothing failed.

Runs
----

The runs are listed in ``tb/runs.txt`` and in ``design.json``. The eleven
runs of release 1.0 passed on the RTL, and on the synthesized and the routed
netlist from three random start states and from all ones, in the sign-off runs
of both revisions made by ``make signoff`` from a clean checkout at
``7a5869e`` (``bench`` 15 of 15 items and ``gatesim`` 22 of 22 items in either
run). The eleven RTL runs took 0.61 s and 0.49 s of simulation in the runs of
revisions A and B (``rtl_simulation_s``). Revision A's report was read for
these figures before a later run emptied its folder, and its log shows the same
verdicts, workload figures and mutant survivors. Release 1.1 added
``within_rate`` and the S4 crossings of ``overflow`` (see Rate check).

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - run
     - what it covers
     - review findings
   * - ``workload``
     - The sustained workload of the interface specification: 400 back-to-back
       crossings of the forward geometry (55 and 60 towers of one to three
       cells), 20 towers per link in every crossing, falling Et spectrum.
       Counters every eight crossings, the workload figures with
       ``overflows_within_rate`` (0, see Rate check) and the power window.
     -
   * - ``balanced``
     - 200 back-to-back crossings of the balanced table, both links in the same
       eta order. Counters every eight crossings and the rate check.
     - R1
   * - ``random_order``
     - Each link in its own random order per crossing, some crossings with 12
       towers, and crossings started by the block without ``tower_bx``.
     - R1
   * - ``overflow``
     - Crossings with every share aimed at bank 3 between normal ones. The S4
       crossing, once after a normal crossing and once right after one aimed
       at bank 3, each followed by a normal crossing: link 0 sends towers in
       cycles 0 to 9 that name bank 0 in three cells, link 1 ten one-share
       towers to a fourth cell of bank 0 (40 shares, 15 dropped). The drop
       count and overflow state are read in every crossing, and the rate check
       follows the last one.
     - R6, S4
   * - ``queues``
     - The limits of the bank queues (table below): deep backlogs that are
       all served, towers that name one bank two or three times, floods that
       fill a queue to 24 so that shares are refused at the write and
       flushed, shares left to the bank flush in cycle 31 while the next
       crossing writes into the same banks, and late towers followed by early
       ones for the same cells while the scrub lands. Counters every third
       crossing.
     - R2, R6, C1, C2, W1
   * - ``jets``
     - Isolated towers, towers at the grid and owned-column edges, equal totals
       ordered by eta and phi, saturation, unused splits, fraction codes 0, 1 and 255. Four
       equal cells made by two towers (three cells and one), alone, across
       both owned-column edges, across a band edge and at eta 0 and 19. Jets in
       eta 17 to 19 in consecutive crossings. Threshold and scale changes under
       traffic. Totals T equal to the threshold and one above it, for
       thresholds 0x155555, 0x0AAAAA and 0x200080, which set and clear every
       threshold bit between them.
     - R3, R4, C6
   * - ``ahb``
     - Reset values, unused bits, back-to-back transfers, every ERROR case,
       IDLE, BUSY and SEQ, an address phase held by another slave, staged table
       writes with traffic on the old row, high words without a staged low
       word, two configuration writes during one copy.
     - R9
   * - ``readback``
     - Readback timeout with a tower in every cycle, readback during a core
       reset, and link 1 readbacks from the release of a core reset on and
       right after both resets.
     - R7
   * - ``core_reset``
     - Core resets at the minimum length with a threshold written during the
       reset, a long reset with fabric traffic, a release three cycles into a
       crossing, a reset while jets leave. Resets that cut the first and the
       second accepted crossing after a reset once its shares are written, with
       the empty crossings of the same epochs after the next reset checked.
     - R5, C4
   * - ``fabric_reset``
     - An address phase in the first cycles after the fabric reset ends, and a
       fabric reset in each ``hclk`` cycle of a configuration copy, a readback
       and the status snapshot, under traffic.
     - R5, R8, C3
   * - ``resets``
     - Both resets together, each released first, configuration written while
       the core is in reset, and a core reset in each 1 ns step of a
       configuration copy and a readback. Random start state.
     - R5, R8
   * - ``within_rate``
     - Crossings within the rate that release 1.0's share path drops: seven of
       the workload's generator at other seeds with their own tables, the W2
       case, a case that defeats a crossbar issuing from the two oldest
       groups, a bank without a spare cycle in three back-to-back crossings,
       and bank 0 named three times by both links in cycles 0 to 3 with the
       other banks at the rate, alone and after an overflow. Bursts of 1 to 6
       shares into one bank in one cycle, in every bank and at every tail
       column of its queue (48 crossings, see Mutation). Counters after each
       case and the rate check.
     - W2, S2, S3

The crossings of ``queues`` were written for the tower queues and held shares
of release 1.0 and are kept as they were. Under the share path rules of
release 1.1 they load the bank queues as in the table below, with balanced
crossings between them (3 shares deep at most, no drop). The bench checks the
jets of every crossing against the model and reads the drop counters every
third crossing. The case generator stops with an error unless the model
drops nothing in every row with 0 below and exactly 3 shares at the window
end. The figures are the model's, from the case generator at ``fcc3d01``, and
we split the drops into refused and flushed shares with a scratch copy of
``SharePath`` that counts the two kinds.

.. list-table::
   :header-rows: 1
   :widths: 52 12 20 16

   * - crossing
     - shares
     - dropped (refused, flushed)
     - deepest bank queue
   * - 24 shares for bank 5, two a cycle in cycles 0 to 11 (C2)
     - 24
     - 0
     - 13
   * - four towers on link 0 that name bank 4 twice, then 16 ordinary towers
     - 60
     - 0
     - 5
   * - late towers followed by early ones for the same cells, four crossings
     - 118, 118, 118, 6
     - 0
     - 3
   * - one cell of bank 0 from both links in cycles 20, 22 and 24, over the
       rate (two shares from cycle 24)
     - 6
     - 1 (0, 1)
     - 2
   * - link 0 names bank 2 three times in every cycle 0 to 24, link 1 sends
       13 one-share towers to other banks
     - 88
     - 50 (27, 23)
     - 24
   * - twelve towers a link in cycles 0 to 11 that name one bank twice
       (bank 2 on link 0, bank 7 on link 1), all served
     - 72
     - 0
     - 13
   * - sixteen towers a link in cycles 0 to 15 that name the same banks three
       times
     - 96
     - 46 (18, 28)
     - 24
   * - 40 shares for bank 5, two a cycle in cycles 0 to 19
     - 40
     - 15 (0, 15)
     - 21
   * - towers in cycles 23 and 24 that each name one bank twice (banks 0, 1
       and 0, then 2, 3 and 2 on link 0, banks 5, 4 and 5 twice on link 1).
       The flush in cycle 31 takes one share of bank 2 and two of bank 5
     - 12
     - 3 (0, 3)
     - 3
   * - the same rows as the tower of cycle 24 in cycle 0 of the next
       crossing, written in the flush cycle into the flushed banks
     - 6
     - 0
     - 2
   * - one-row towers over three columns on both links in cycles 0 to 19,
       each naming one bank twice (the towers of W1)
     - 120
     - 0
     - 2

The run's 115 drops in 5 crossings and its deepest queue match the summary
line that the generator prints for it::

    queues: 40 crossings, 246 ops, 115 drops in 5 crossings, bank queue 24

On the RTL of release 1.1 (commit ``be249e6``), with every case regenerated
from the model of release 1.1, all twelve runs pass::

    python3 tests/make_cases.py
    signoff run signoff/jet_finder.toml --only design,bench -j 4 --out build/cases11/bench11

    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        16 of 16 items passed, 33 s

The twelve runs took 0.45 s of simulation (``rtl_simulation_s``), and the
bench check took 33 s with its build. With the 48 burst crossings that
``c851ecb`` added to ``within_rate`` they took 0.50 s in the mutant check
with the bursts (see Mutation). The workload figures are unchanged: no
drops, 74 cycles of latency and 25 cycles a crossing. At ``fcc3d01``, whose
RTL, bench and cases are those of ``c634404``, we ran the same check again in
a clean export and then the coverage check::

    signoff run signoff/jet_finder.toml --only design,bench -j 4 --out build/verif_doc/bench
    signoff run signoff/jet_finder.toml --only coverage -j 4 --out build/verif_doc/coverage

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 12 s
    PASS  coverage     3 of 3 items passed, 14 s

The sign-off runs of both revisions on the layouts of ``15ab033``
(``runs/signoff.rst``) passed all twelve runs on the RTL (``bench`` 16 of 16
items) and on the synthesized and routed netlists from three random start
states and from all ones (``gatesim`` 24 of 24 items on either revision).
They used the cases from before ``c851ecb``, so their ``within_rate`` had no
burst crossings, and their mutant counts are those before the bursts (see
Mutation). The first whole runs with the bursts are those of ``make signoff``
from a clean checkout of ``987cf34``: ``bench`` 16 of 16 and ``gatesim`` 24
of 24 items on both revisions, and mutants 27 of 30 and 19 of 20 caught,
with survivors 0, 14, 28 and 93 (96 caught by ``within_rate``).

Drops within the rate in ``workload`` would not fail the run but the sign-off
goal ``bench_overflows_within_rate``, so coverage, mutants and power are still
judged on passing runs. Coverage of the RTL, against at least 90% each, in
release 1.0's sign-off runs of both revisions at ``7a5869e`` and in the
coverage check of release 1.1 at ``fcc3d01``:

.. list-table::
   :header-rows: 1

   * - measure
     - release 1.0
     - release 1.1
   * - lines
     - 99.79% (951 of 953)
     - 99.79% (930 of 932)
   * - branches
     - 98.68% (300 of 304)
     - 98.96% (285 of 288)

In both releases the two lines not covered are the hold state of
``regs_fabric`` under the fabric reset (``S_HOLD``). The three branches that
release 1.1 leaves uncovered lie on the same two lines. Release 1.0 also left
the wrap of a tower queue's buffer head to entry 0 uncovered, and release 1.1
has no tower queue.

Workload figures
----------------

On the RTL of release 1.1 the bench check at ``fcc3d01`` (see Runs) recorded
these figures of ``workload``::

    figures: bench_overflow_crossings=0 bench_overflows_within_rate=0 bench_dropped_shares=0
      bench_latency_cycles=74 bench_cycles_per_crossing=25 bench_steady_from_ns=1027
      bench_steady_to_ns=11057

They are the figures of release 1.0, which its sign-off runs at ``7a5869e``
also measured on both netlists. The netlist figures of release 1.1 come with
its sign-off run. ``scripts/bench_figures.py`` collects the FIGURE lines of
``workload`` on the RTL and on both netlists from a sign-off output folder. On
the folder of release 1.0's revision B run at ``7a5869e`` it prints::

    figure                   rtl  synth seed1  synth seed2  synth seed3  synth ones  final seed1  final seed2  final seed3  final ones
    overflow_crossings         0            0            0            0           0            0            0            0           0
    dropped_shares             0            0            0            0           0            0            0            0           0
    latency_cycles            74           74           74           74          74           74           74           74          74
    cycles_per_crossing       25           25           25           25          25           25           25           25          25
    overflows_within_rate      0            0            0            0           0            0            0            0           0
    steady_from_ns          1027         1027         1027         1027        1027         1027         1027         1027        1027
    steady_to_ns           11057        11057        11057        11057       11057        11057        11057        11057       11057
    bench                   PASS         PASS         PASS         PASS        PASS         PASS         PASS         PASS        PASS
    bench_figures: test=workload agrees in 9 logs

Revision A's folder of the same run was overwritten before the script was run
on it, so its nine logs were not compared. The figures that its run recorded
are the same::

    figures: bench_overflow_crossings=0 bench_overflows_within_rate=0 bench_dropped_shares=0
      bench_latency_cycles=74 bench_cycles_per_crossing=25 bench_steady_from_ns=1027
      bench_steady_to_ns=11057 ...

In the same runs ``balanced`` passes in all nine logs of revision B's folder,
with 74 cycles of latency, and revision A's ``gatesim`` check passed it from
every start state. The table below holds for release 1.0 on the RTL and both
netlists and for release 1.1 on the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``overflow_crossings``
     - 0 of 400
     - 0 (no crossing is over the rate)
   * - ``overflows_within_rate``
     - 0
     - 0 (sign-off goal, passed in both runs of release 1.0)
   * - ``dropped_shares``
     - 0
     -
   * - ``latency_cycles``
     - 74
     - 80
   * - ``cycles_per_crossing``
     - 25
     - 25
   * - ``steady_from_ns``, ``steady_to_ns``
     - 1027, 11057
     -

The case generator reports the stream's load. In a clean export of
``fcc3d01``, where it rewrote the committed case files unchanged, it printed::

    python3 tests/make_cases.py workload balanced

    workload: 415 crossings, 541 ops, 0 drops in 0 crossings, bank queue 6
    workload: most shares per bank in a crossing [19, 17, 14, 19, 16, 19, 18, 21], 0 crossings over the rate
    balanced: 215 crossings, 241 ops, 0 drops in 0 crossings, bank queue 3
    balanced: most shares per bank in a crossing [14, 16, 16, 14, 18, 12, 17, 13], 0 crossings over the rate

The lists give the most shares that each of banks 0 to 7 gets in any
crossing. Every crossing of ``balanced`` sends the same slots in the same
cycles, so there they are the load of each crossing. No crossing of either
run is over the rate or drops a share. Every share now enters its bank queue
on arrival, and on the workload the deepest bank queue holds 6 shares, where
the model of release 1.0 reached 5 shares in a bank queue and 3 groups in a
tower queue.

Rate check
~~~~~~~~~~

The interface specification (Share path rules) defines the rate by the window
that is left to each bank. A crossing is within the rate when, for every bank
and every cycle c from 0 to 24, the towers of cycles c to 24 send that bank at
most 25 - c shares. A crossing within the rate must drop nothing, for towers
in any cycles 0 to 24. Release 1.1 meets this by writing every share into its
bank queue in its arrival cycle, with no tower queue and no held share.

Release 1.0 missed the rule twice, and the two findings explain the runs that
check it. Both are closed by the share path of release 1.1:

* W1 was found at ``e0c7cc7``, where the workload dropped one share in each
  of 3 crossings within the rate. One-row towers over three columns named one bank
  twice and held their link's tower queue for a cycle each, so the last shares
  of both links reached one bank too late for the bank flush. The held share
  (commit ``1f476fc``) removed these drops. ``workload`` is still the stream
  that found them, and ``queues`` keeps a crossing of such towers.
* W2 remained with the held share, which could still take a bank that the
  next group also named while that group named another bank twice. The link
  then issued every later group a cycle late. The workload's generator dropped a share this way
  in 7 of 25,200 crossings at 63 seeds. ``within_rate`` replays them.

The case generator applies this definition with the reference model and sets
record word 15 of every crossing that is over the rate. After the last
crossing of ``workload``, ``balanced`` and ``overflow`` the bench counts the
flagged crossings and compares them with ``OVERFLOW_COUNT``, and their model
drop counts with ``DROPS_TOTAL``. An excess fails ``balanced`` and
``overflow`` at the end of the run, and in ``workload`` it is the figure
``overflows_within_rate``. The rate check of ``overflow`` came with commit
``5b2182b``. It is the run in which the flags matter, because its six
crossings over the rate (four aimed at bank 3 and the two S4 crossings) drop
shares. With word 15 cleared in a scratch copy of its case file, the bench
fails as it must on the RTL of release 1.1::

    BENCH FAIL overflow: 6 crossings within the rate dropped 410 shares (core cycle 1195, step 1, time 1193109)

The crossings aimed at bank 3 have the same jets under the share path rules
of releases 1.0 and 1.1. The S4 crossing does not (review finding S4). Its 40
shares go to bank 0 in cycles 0 to 9, three a cycle from link 0 in three cells
and one from link 1 in a fourth. Release 1.0 sums link 1's ten towers and link
0's first five. Release 1.1 writes every share on arrival, link 0 first, so
the full queue keeps towers 0 to 5 of both links and split 0 of link 0's tower
6. Both drop 15 shares. The towers that both rules sum carry 600 and 300 (long
and short Et), those that only one rule sums carry 4000 and 2000, and link 0's
towers 7 to 9, which neither sums, carry 8000 and 8000, so every jet moves.
We built the case once more with the model of release 1.0
(``model/jet_model.py`` of ``1cdf741`` in a scratch folder). Of the 38
crossings, only the two S4 crossings differ, in 5 of their 6 jet words each
(10 words in the run), and no drop count differs:

.. list-table::
   :header-rows: 1

   * - rule
     - jet words 0 to 5 of either S4 crossing
   * - release 1.0
     - ``30b09584 10b09584 349924c9 901770bb 501770bb 00000000``
   * - release 1.1
     - ``10721390 3052d296 9036b1b5 5036b1b5 341c20e1 00000000``

In release 1.0's sign-off runs at ``7a5869e`` the goals passed on both
revisions (4 of 4 items on revision A, 5 of 5 on revision B), and revision B's
report gives ``bench_overflows_within_rate`` as "0 (at most 0)". On release
1.1 the goals check has not been run yet. Its bench check at ``fcc3d01`` gives
the figure as 0 (Workload figures).

Run ``within_rate`` holds crossings that are within the rate and that a share
path can drop when shares wait behind other banks' conflicts. These are the 7
crossings of the rate study (Queue cycle model, section "Held share and the
rate at other seeds"), drawn again from the workload's generator at seeds 12,
21 and 29 and played with their own seed's tables, which are loaded over
AHB-Lite between them. It also holds the W2 case of the review table, the
hand-made case that defeats a crossbar issuing from the two oldest groups, a
bank with no spare cycle that takes a share from the tower of cycle 24 in
three back-to-back crossings (S2), and both links naming bank 0 three times in
cycles 0 to 3 with banks 1 to 7 loaded to the rate (S3), alone and right after
a crossing of 150 shares to bank 0. Since ``c851ecb`` the run also holds 48
burst crossings, which write 1 to 6 shares into one bank in one cycle at every
tail column of its queue (see Mutation). They are within the rate, run back to
back as one case, and aim at the bank queue's tail pointer rather than at
shares that wait. Each case is followed by quiet crossings and then by reads
of ``OVERFLOW_COUNT`` and ``DROPS_TOTAL``, which the generator places where no
crossing with towers is being counted. The bench prints a ``RATE MISS`` line
for each read that finds new drops within the rate, and fails at the end of
the run. The runs on the RTL of release 1.0 below were made before the burst
crossings, and the bursts were not run on it. On the RTL of release 1.0
(commit ``685a80e``) the run fails as intended. Its jets and counters agree
with the model of release 1.0, the S2 crossings drop nothing, and the other 11
crossings drop 64 shares::

    BENCH FAIL within_rate: 11 crossings within the rate dropped 64 shares (core cycle 5545, step 16, time 5534409)

On the RTL of release 1.1 the run passes (see Runs). We also ran the cases of
release 1.1 once on the RTL of release 1.0, from a scratch copy of its
``rtl/`` at ``1cdf741``::

    verilator --binary --timing -Wno-fatal -j 4 --top-module jet_finder_tb -Mdir build/cases11/obj10 \
        build/cases11/rtl10/rtl/*.sv build/cases11/rtl10/rtl/models/*.v tb/models/*.v tb/jet_finder_tb.sv
    build/cases11/obj10/Vjet_finder_tb +test=overflow +period_ns=0.998

Ten runs pass. ``overflow`` fails on the jets of both S4 crossings, whose first
words are release 1.0's, while its drop counts and rate check agree.
``within_rate`` fails on drops within the rate in the W2 case (crossing 3),
the two-oldest-groups case (8) and the S3 case alone (20), with the jets and
counter reads of those crossings. It then stops at the bench's limit of 10
errors, before the later cases::

    BENCH FAIL overflow: crossing 8 jet word 0: expected 10721390, seen 30b09584 (core cycle 624, step 0, time 623251)
    BENCH FAIL overflow: crossing 15 jet word 0: expected 10721390, seen 30b09584 (core cycle 799, step 0, time 797901)
    BENCH FAIL overflow: 2 errors

    RATE MISS crossing 3: 1 more crossings within the rate dropped shares (OVERFLOW_COUNT 1, 0 crossings over the rate)
    RATE MISS crossing 3: 1 more shares dropped within the rate (DROPS_TOTAL 1, 0 from crossings over the rate)
    RATE MISS crossing 8: 1 more crossings within the rate dropped shares (OVERFLOW_COUNT 2, 0 crossings over the rate)
    RATE MISS crossing 8: 2 more shares dropped within the rate (DROPS_TOTAL 3, 0 from crossings over the rate)
    RATE MISS crossing 20: 1 more crossings within the rate dropped shares (OVERFLOW_COUNT 3, 0 crossings over the rate)
    BENCH FAIL within_rate: 11 errors

Crossbar unit bench
-------------------

``tb/unit/share_xbar_tb.sv`` drives ``share_xbar`` alone and checks it
against its own cycle model of the share path rule (interface specification,
Share path rules). The model has one queue of 24 shares per bank. In each
cycle every non-empty queue serves its oldest share, the queues drop crossing
n's leftovers in its cycle 31, and the shares at the crossbar input are
appended in the order link 0 split 0 to SPLITS - 1, then link 1, or refused
when their queue is full. The bench drives the timer's flush in cycle 30, as
the timer does. One seed plays 370 crossings in two runs of 190 and 180, and
a core reset cuts the first run in cycle 13 of its next crossing. Inputs that
carry no share are random: the epoch of a link without a group, the bank,
address and Et of an invalid split, and the flush epoch outside the flush.

In every cycle the bench compares valid, epoch, address, long and short Et of
all eight bank outputs, and ``drop_valid``, with the model, and it compares
every drop count. Two further checks do not rest on the model:

* A crossing within the rate must drop nothing. The bench applies the rate
  definition to the shares that it sent.
* A crossing of a kind with fixed banks must drop the number of shares in the
  table below, in the model and in the RTL. We counted these by hand from the
  rule, and the reference model's ``SharePath`` gives the same figures for one
  crossing of each kind at 16 crossing numbers, alone and after a flood of
  one bank.

The random kinds of release 1.0 remain (random, heavy, hot banks, towers that
name one bank two or three times, balanced tables in the same and in shuffled
eta order, late towers, and link 1 stopping early while link 0 floods a bank).
The kinds with fixed banks are:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - kind
     - traffic
     - drops (SPLITS 3, 4)
   * - one bank
     - every tower of both links names one bank with every split
     - 125, 175
   * - link flood
     - the same on link 0 alone
     - 50, 75
   * - bank fill
     - link 0 in cycles 0 to 19 and link 1 in cycles 0 to 5, one bank
     - 53, 79
   * - all lanes
     - in every cycle every lane names one bank, bank n + 3c, so each bank
       takes a burst of 2 x SPLITS every eight cycles and the last bursts
       overrun the window
     - 15, 28
   * - full refusal
     - every lane names one bank in cycles 0 to 5, 7, 10, 14 and 19, so the
       full queue takes 1 to 5 of a cycle's writes and refuses the last ranked
     - 35, 55
   * - wrap
     - one bank takes 6 shares in each of cycles 0 to 2, then 5 in every fifth
       cycle, with the queue between 15 and 20 deep. The bursts move the tail
       by five positions, so they start in every column and cross position 23
     - 18, 18
   * - window end
     - towers in cycles 23 and 24 that name one bank twice
     - 3, 3
   * - backlog (S3)
     - both links name the bank that the crossing before flooded three times
       in cycles 0 to 3 (24 shares, a backlog of 21), then every other lane
       sends one share a cycle to its own bank, which loads six (SPLITS 3) or
       seven banks exactly to the rate
     - 0, 0
   * - no spare cycle (S2)
     - bank 3 takes every lane in cycle 0 and one share a cycle from cycle
       2 x SPLITS to 24, so it serves in every cycle 7 to 31, the cycle 24
       share in cycle 31. Eight such crossings run back to back
     - 0, 0
   * - follow
     - the bank that the crossing before flooded, with every lane in cycles 0
       and 1, which reach the crossbar in the flush cycle
     - 0, 0
   * - one-row towers, balanced
     - towers over three columns, and the balanced table with both links in
       the same order or with each link on its own banks
     - 0, 0

Flooding crossings are followed by follow or backlog crossings, so that the
next crossing's first writes meet a full queue in its flush cycle. A run fails
unless its traffic reached all of the following: refused and flushed shares,
writes of one cycle that take 1 to 5 places of a full queue and refuse the
rest, a cycle in which one bank takes every lane, writes that cross the last
column and position 23, flush cycles whose writes would have been refused
without the flush, a cycle 24 share served in cycle 31, a backlog of 21 within
the rate, four crossings within the rate after one that dropped, and every
kind.

The shares that a queue can still serve in their window set how deep it can be
seen to be. A share written in cycle 6 + j has at most 2 x SPLITS x (j + 1) -
j - 1 shares ahead of it and must be served by cycle 31. So no share deeper
than position 21 (22 at SPLITS 4) is ever served. The outputs of a 24-deep
queue are therefore those of a 21-deep (22-deep) one, and a share refused by a
full queue cannot be told apart from one flushed later. We confirmed this with
the bench. With its model's depth set to 21 or 22 (22 at SPLITS 4) it passes
seeds 1 to 3 against the RTL, and with 20 (21 at SPLITS 4) it fails all of
them.

Results on the RTL of commit ``be249e6``, seeds 1 to 6 at SPLITS 3 and 4: all
twelve runs pass, and each checks the drop counts of all 370 crossings. No run
took more than 0.1 s.

.. list-table::
   :header-rows: 1

   * - figure, seed 1
     - SPLITS 3
     - SPLITS 4
   * - crossings within the rate (all with no drop), seeds 1 to 6
     - 152 to 165
     - 144 to 158
   * - shares served, refused, flushed
     - 32,101, 3,843, 3,766
     - 39,422, 6,846, 5,355
   * - cycles whose writes cross the last column, position 23
     - 2,153, 516
     - 2,146, 717
   * - cycles with every lane on one bank
     - 895
     - 731
   * - cycles that take 1, 2, 3, 4, 5 places and refuse the rest
     - 1,087, 37, 40, 52, 14
     - 1,396, 54, 60, 35, 16
   * - flush cycles with writes to the flushed queue, of them needing the
       flush for room
     - 186, 33
     - 308, 50
   * - cycle 24 shares served in cycle 31
     - 556
     - 575
   * - crossings within the rate after one that dropped
     - 54
     - 58

Mutants of the crossbar
~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/share_xbar_mutants.tsv`` lists one-line changes of
``share_queue`` and of the new parts of ``share_xbar``, each with the line
as it stands and the line that replaces it. ``scripts/xbar_mutants.py`` copies
the crossbar and the bench into a folder of its own for each mutant, applies
the change there and never to ``rtl/``, builds the bench at SPLITS 3 and 4 and
runs seeds 1 to 3 at each width. A mutant is caught when a run ends with the
bench's FAIL line. The script first requires the unchanged crossbar to pass.
It exits 1 when a mutant survives, when a listed line is not found exactly once,
or when a build or a run ends without a verdict.

.. list-table::
   :header-rows: 1

   * - group
     - mutants
     - caught
   * - write rank
     - idle lanes counted, lane 0 not counted
     - 2 of 2
   * - column select
     - rank taken as the column, tail column given the next row's rank
     - 2 of 2
   * - column row
     - no wrap to row 0, no next row
     - 2 of 2
   * - room and refusal
     - room one too large, no room from the flush, one extra column written
     - 3 of 3
   * - accepted count
     - never all lanes, flush ignored
     - 2 of 2
   * - pointer wrap
     - tail column late, tail row early, head column early, head row without
       wrap
     - 4 of 4
   * - head advance
     - head moves with the queue empty
     - 1 of 1
   * - flush
     - head kept, count kept, queue flush in cycle 30
     - 3 of 3
   * - parity epoch
     - parity 0's epoch for every share, link 0's epoch stored, epoch loaded
       from link 0 only, link 1's shares given link 0's parity
     - 4 of 4
   * - drop count
     - inverted flush parity, shares served of either parity, both parities
       cleared, count taken before the flush cycle
     - 4 of 4

All 27 are caught. The runs of seeds 1 to 3 catch each of them at both widths,
except the two row mutants without wrap (``column_row_no_wrap``,
``head_row_no_wrap``), which only SPLITS 4 catches. At SPLITS 3 the queue has
four rows, so a 2-bit row pointer wraps by itself. The queue flush in cycle 30
(``flush_in_cycle_30``) is the S2 case: it drops the last share of the
no-spare-cycle crossings, which are within the rate.

The first list also held the room computed before the service
(``room_before_service``), which survived. It is the queue one entry
shallower, which the depth argument above shows cannot be seen, so we replaced
it with the room one too large. With a scratch list that held only that
change, the script printed::

    room_before_service  survived  -               -
    caught 0 of 1

and exited 1.

Mutation
--------

The sign-off mutation run draws 30 mutants over all modules and 20 more in
control logic. The draw is made on the RTL, so release 1.1 has its own mutant
numbers (as in ``mutants/mutants.csv`` of the sign-off output). Release 1.0's
counts are from the sign-off runs of both revisions at ``7a5869e``. For
release 1.1 we ran the check on its RTL (``be249e6``), first with the cases
as they were and then with the burst crossings below added to
``within_rate``, each time with the command below and its own output folder.
The RTL was the same, so both runs drew the same mutants::

    signoff run signoff/jet_finder.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants11/function

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.0
     - release 1.1, before the bursts
     - release 1.1, with the bursts
     - required
   * - all modules
     - 28 of 30 (survivors 15, 29)
     - 27 of 30 (survivors 0, 14, 28)
     - 27 of 30 (survivors 0, 14, 28)
     - 26
   * - control logic
     - 19 of 20 (survivor 95)
     - 18 of 20 (survivors 93, 96)
     - 19 of 20 (survivor 93)
     - 14

In each release one drawn mutant was proved to change no output and was
replaced. In release 1.0 it was a ``buffer_tail`` compare in
``tower_queue``, a module that release 1.1 removed. In release 1.1 it is 98,
the last-row compare of the head row in bank 2 stuck at 0, which changes
nothing because the 2-bit row pointer wraps from row 3 to row 0 by itself.

Survivors 14, 28 and 93 of release 1.1 make the same changes as 15, 29 and 95
of release 1.0. None of them changes behaviour that can be seen at the ports:

* 14, ``read_enable`` of the link 1 table stuck at 1. The row register takes
  the table output in every cycle, and each use of it (a lookup or a readback)
  takes the word read at the edge before, which was enabled. An extra read only
  changes the output after the row register has taken it, so it costs power
  and nothing else.
* 28, the sweep of set 1 in bank 1 writes the scrub word. Its tag is the last
  streamed epoch instead of 14, and its Et is zero like the sweep word. A word
  with zero Et adds nothing whether its tag matches or not, so no sum changes.
* 93, reset value of the link 1 readback request inverted. The request is high
  during the core reset and in the first cycle after it, so the split unit reads
  row 0 and reports it two cycles later. The core's request synchronizer is held
  in the same reset, so the earliest real request is taken at that same edge,
  when the core is not yet waiting for a row. The link 1 readbacks from the
  release on in ``readback`` end as without the mutant.

Survivor 0 is equivalent, although the check could not prove it in its time
and so lists it as a survivor. It sets bit 0 of the tail column to 1 in
``c >= int'(tail_column)`` (``share_queue``, line 82) in bank 3, and only the
compare of column 1 takes that bit, which becomes
``1 >= {tail_column[2:1], 1}``. For tail columns 0 and 1 both forms are true.
For 2 to 7, bits 2 and 1 are not both zero, so the tail column is at least 2
and the forced value at least 3, and both forms are false. The compare is the
same for all eight values of the 3-bit tail column, so no test can catch the
mutant.

Survivor 96 inverted ``int'(tail_column) + m >= LANES`` (``share_queue``, line
139) for m = 3 in bank 1, the next tail after exactly three writes into bank 1
in one cycle. The tail then moves to a wrong column or row, the later shares
of that crossing are written there, and the head serves other entries in their
place. No run wrote three shares into bank 1 in one cycle with more writes of
the same crossing after them. The case generator now adds 48 burst crossings
to ``within_rate``:

* Each crossing writes only into one bank, in cycles 0 to 6. It writes 1 to
  6 shares in cycles 0 to 5, in an order rotated by the bank number, and 2
  in cycle 6. Link 0's tower names the bank up to three times and link 1's
  tower gives the rest.
* Six rounds of one crossing per bank run back to back. A crossing writes 23
  shares, so the bank's tail column moves back by one from each round to the
  next, and every count meets every tail column once with later writes behind
  it, whatever column the earlier cases left. Rotating the counts from round to
  round cannot do this, because they add up to 21, which is 3 modulo 6. The
  generator stops with an error if a pair of count and column is missing.
* Every share of a crossing lies in the 5 x 5 box around eta 10 + bank / 2 and
  phi 2 + bank % 2, and every tower has its own Et (200 to 2799 long, 100 to
  2799 short), so a share served from a wrong entry moves the sum of the
  crossing's highest jet. Box sums stay below the saturation of the jet word.
* The crossings are within the rate. The deepest queue holds 17 shares, the
  last share is served in cycle 29 and the model drops nothing, which the
  generator also checks.

With the bursts the check catches 96 in ``within_rate``, in the crossings of
bank 1 in rounds 1, 3 and 5, and every run still passes without a mutant. No
new survivor appeared, and every other mutant kept its verdict::

    BENCH FAIL within_rate: crossing 32 jet word 0: expected 516f76fa, seen 517b1711 (core cycle 1474, step 5, time 1471551)
    BENCH FAIL within_rate: crossing 48 jet word 0: expected 5161f87b, seen 5157484e (core cycle 1874, step 5, time 1870751)
    BENCH FAIL within_rate: crossing 64 jet word 0: expected 5182a7a6, seen 5187d85c (core cycle 2274, step 5, time 2269951)

We also checked the whole family of this mutant with a scratch copy of the RTL,
in which plusargs invert the condition for one count m in one bank. Before the
bursts 19 of the 48 pairs of bank and count survived all twelve runs, among
them m = 5 in every bank. With the bursts ``within_rate`` catches all 48.
Narrower versions that invert it at one tail column only are caught in 202 of
288 cases. Where the column plus m is 6 or 7, the wrong tail is column 6 or 7
of the same row. The next writes then land where the right tail would put
them, except a sixth write from column 7, and the error shows only once a
flush moves the head there, so 80 of these 88 versions survive. The other 6
survivors first act on the last write of a crossing, where a wrong tail only
moves the start of the queue after the flush.

Three survivors of a run before ``e0c7cc7`` were caught by new stimulus, and
the runs at ``7a5869e`` drew them again. The spurious write after reset in
bank 4 (92) keeps the sweep from address 0 of the set it writes, and the reset
that cuts the first accepted crossing in ``core_reset`` leaves a cell there
that the next crossing of epoch 0 reads. The threshold totals in ``jets``
catch the stuck threshold bit (24). We also checked them with each of the 44
single stuck bits of the threshold register in ``local_max`` forced in a copy
of the RTL, and ``jets`` failed on every one. The third, entry 7 of the link 1
tower queue (105), was caught by the twelve towers in ``queues`` that name
one bank twice. That entry is gone in release 1.1, where the crossbar's own
mutants (Mutants of the crossbar) cover the bank queues.

Running
-------

Regenerate the case files after any change to the generator or the model::

    python3 tests/make_cases.py

The bench and the mutation run are part of sign-off::

    signoff run signoff/jet_finder.toml --only design,bench,mutants,coverage

The FIGURE lines of the workload run on the RTL and on both netlists, from a
sign-off output folder that holds the gate-level runs (exit 1 when a log or a
line is missing or a value differs)::

    python3 scripts/bench_figures.py build/signoff/jet_finder-reva

The crossbar unit bench, from the repository root (``-GSPLITS=4`` for the
other width)::

    verilator --binary --timing -Wno-fatal -j 4 --top-module share_xbar_tb -GSPLITS=3 \
        -Mdir build/unit11/xbar3 tb/unit/share_xbar_tb.sv rtl/share_xbar.sv rtl/share_queue.sv \
        rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v
    build/unit11/xbar3/Vshare_xbar_tb +seed=1

Its mutants, in ``build/unit11/mutants`` (two jobs of two build threads, 10
minutes; ``--only NAME`` for single mutants, exit 1 when one survives)::

    python3 scripts/xbar_mutants.py

One run by hand, from the repository root::

    verilator --binary --timing -Wno-fatal -j 2 --top-module jet_finder_tb -Mdir build/bench/obj \
        rtl/*.sv rtl/models/*.v tb/models/*.v tb/jet_finder_tb.sv
    build/bench/obj/Vjet_finder_tb +test=jets +period_ns=0.998

Release 1.2
-----------

Release 1.2 rounds the Et fields of the jet word to nearest, with halves
rounded up and the rounded value saturating at 4095, and moves the version
field of ``ID`` to 2 (interface specification, sections Data formats and
Registers). The bench, cases and model of release 1.1 stay as they are. The
files, targets and configurations named in this section are those of the
release commit ``d99e88c``, except where a command is given for the head, and
release 1.4 folds the patches into the sources. ``eco/model.patch`` and
``eco/tests.patch`` change the copy that ``make eco-source`` builds under
``build/eco/source``, beside the RTL patch:

* The model forms each field as min(4095, (box + r) >> S) and holds
  ``ID_VALUE`` (0x4A460002), which the case generator uses for every ``ID``
  read. Its self-test checks S = 0, halves and one below them at S = 1, 3 and
  15, 4095 reached from a truncated 4095 and 4094, and the widest box sum of
  the specification at S = 0 and 15. All 53 checks pass. With the fields
  truncated again 11 of them fail, and with the saturation dropped 7 fail.
* The bench reads its cases from the folder that ``+cases=`` names, and from
  ``tests/cases/`` without it, so the copy's runs read the copy's cases.
* Every case of the copy takes its jets from the patched model, so all twelve
  runs check the rounding on their own traffic. ``jets`` also gets the
  rounding crossings below, and ``ahb`` reads 0x4A460002.
* The unit benches of the jet path and of the register block expect the
  rounded fields and the new ID. The jet path bench adds one crossing with
  fields that truncate to 4095 and 4094 and round up, and fails unless some
  field was rounded up, which we saw fail with that count forced to 0.

Rounding crossings
~~~~~~~~~~~~~~~~~~

The rounding crossings put their towers on the eight cells of ``BLOCK``, so
the jet at eta 6, phi 4 carries exactly the chosen box sums. Three-cell
towers with fraction code 0 add three times their Et, and a one-cell tower
sent first makes up the sums modulo 3. The generator runs each crossing
through the model and stops with an error unless the box sums come out exact
and nothing is dropped.

``SCALE`` is written under traffic four times, to 3, 0, 1 and 15, with
``THRESHOLD`` 0. In the ten crossings after each write either scale may
still apply, and the bench accepts the old or the new jets but never the old
after the new. The crossings of that scale then repeat with the new scale
alone, which the generator checks for each of them. They are crossings
128 to 183 of ``jets``, 16 of them with one configuration:

.. list-table::
   :header-rows: 1

   * - S
     - long box
     - short box
     - fields
     - case
   * - 3
     - 8,004
     - 5,603
     - 1001, 700
     - half a step above rounds up, one below rounds down
   * - 3
     - 7,203
     - 4,804
     - 900, 601
     - the same on the other field
   * - 3
     - 4
     - 3
     - 1, 0
     - half of the first step
   * - 3
     - 32,764
     - 32,756
     - 4095, 4095
     - truncates to 4095 and rounds up, truncates to 4094 and rounds up
   * - 3
     - 32,755
     - 32,767
     - 4094, 4095
     - truncates to 4094 and rounds down, 4095 with the round bit set
   * - 0
     - 1,001
     - 4,095
     - 1001, 4095
     - the sum unchanged
   * - 0
     - 4,096
     - 3
     - 4095, 3
     - saturation
   * - 0
     - 1,228,650
     - 1,228,650
     - 4095, 4095
     - widest box
   * - 1
     - 2,469
     - 1,554
     - 1235, 777
     - half rounds up, whole step unchanged
   * - 1
     - 1,110
     - 667
     - 555, 334
     - the same on the other field
   * - 1
     - 8,191
     - 8,189
     - 4095, 4095
     - truncates to 4095 and rounds up, truncates to 4094 and rounds up
   * - 1
     - 8,188
     - 8,191
     - 4094, 4095
     - 4094 with no round bit
   * - 15
     - 1,196,032
     - 671,743
     - 37, 20
     - half rounds up, one below rounds down
   * - 15
     - 180,223
     - 16,384
     - 5, 1
     - one below rounds down, half of the first step
   * - 15
     - 1,228,650
     - 1,228,650
     - 37, 37
     - widest box
   * - 15
     - 1,228,650
     - 16,383
     - 37, 0
     - widest box against one below the first half

The widest box sum of the specification (1,638,200) is 200 shares of 8191,
25 in each bank. With three splits a tower, one crossing brings at most 50
towers and 150 shares, so the widest box that this design can make is
150 x 8191 = 1,228,650. Its round bit at S = 15 is 0, and the crossing of
1,196,032 gives the rounding up near it. The model checks 1,638,200 itself.

Runs
~~~~

On the copy built from ``520a91c``, all twelve runs pass::

    make eco-source
    signoff run signoff/jet_finder_eco.toml --only design,bench -j 4 --out build/eco_verif/bench12

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 16 s

The twelve runs took 0.51 s of simulation (``rtl_simulation_s``), and the
workload figures are those of release 1.1 (no drops, 74 cycles of latency,
25 cycles a crossing, power window 1,027 to 11,057 ns). ``jets`` now checks
218 jet groups.

Each release fails on the other's cases. We ran the sign-off bench check
with scratch configurations and design files under ``build/eco_verif/cross``
(not committed), which differ from the copy's only in the RTL files: the
cases and bench of release 1.2 on the RTL of release 1.1
(``cases12_rtl11``), and the committed bench and ``tests/cases`` on the
patched RTL (``cases11_rtl12``)::

    signoff run build/eco_verif/cross/cases12_rtl11.toml --only design,bench -j 4 --out build/eco_verif/cross/cases12_rtl11
    signoff run build/eco_verif/cross/cases11_rtl12.toml --only design,bench -j 4 --out build/eco_verif/cross/cases11_rtl12

Both fail all twelve runs (``bench`` 0 of 12 items). Every run but ``ahb``
first fails at a jet word of its first crossings with a field one apart, and
``ahb`` fails at its first ``ID`` read. Some of the first lines, release
1.2's cases on release 1.1's RTL::

    BENCH FAIL workload: crossing 3 jet word 0: expected 2d30613d, seen 2d30513c (core cycle 1099, step 0, time 1097301)
    BENCH FAIL jets: crossing 4 jet word 0: expected 5417705e, seen 5417705d (core cycle 949, step 0, time 947601)
    BENCH FAIL ahb: read 000 (op 101): read 4a460001, expected 4a460002 under ffffffff (core cycle 515, step 1, time 513900)
    BENCH FAIL within_rate: crossing 3 jet word 1: expected 107d35b8, seen 107d25b8 (core cycle 750, step 0, time 748999)

and release 1.1's cases on the patched RTL::

    BENCH FAIL workload: crossing 3 jet word 0: expected 2d30513c, seen 2d30613d (core cycle 1099, step 0, time 1097301)
    BENCH FAIL jets: crossing 4 jet word 0: expected 5417705d, seen 5417705e (core cycle 949, step 0, time 947601)
    BENCH FAIL ahb: read 000 (op 101): read 4a460002, expected 4a460001 under ffffffff (core cycle 515, step 1, time 513900)
    BENCH FAIL within_rate: crossing 3 jet word 1: expected 107d25b8, seen 107d35b8 (core cycle 750, step 0, time 748999)

A run stops after ten errors, so these runs end before the rounding
crossings of ``jets``. To see those fail on their own we built a scratch
``jets`` case that holds only the rounding crossings (under
``build/eco_verif/rounding_only``) and ran it on the bench built for
``cases12_rtl11``. It fails in ten of its crossings 3 to 14, for example::

    BENCH FAIL jets: crossing 3 jet word 0: expected 323e92bc, seen 323e82bc (core cycle 924, step 0, time 922651)
    BENCH FAIL jets: crossing 6 jet word 0: expected 32ffffff, seen 32fffffe (core cycle 999, step 0, time 997501)

Coverage and mutation
~~~~~~~~~~~~~~~~~~~~~

The function checks on the same copy::

    signoff run signoff/jet_finder_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco_verif/function

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  coverage     3 of 3 items passed, 12 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  mutants      2 of 2 items passed, 145 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - lines
     - 99.79% (930 of 932)
     - 99.786% (934 of 936)
   * - branches
     - 98.96% (285 of 288)
     - 98.958% (285 of 288)
   * - mutants, all modules
     - 27 of 30 (survivors 0, 14, 28)
     - 27 of 30 (survivors 0, 14, 28)
   * - mutants, control logic
     - 19 of 20 (survivor 93)
     - 19 of 20 (survivor 93)

The new lines of the rounding function are covered. The two lines
not covered are still the hold state of ``regs_fabric`` under the fabric
reset, and the survivors and the proved mutant (98) are those of release 1.1,
for the reasons given under Mutation. Drawn mutant 2 falls in the new logic
(bit 1 of the scale stuck at 0 in the round bit index) and is caught by
``random_order``.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

``eco/mutants.tsv`` (``tests/mutants/release_1_2.tsv`` since release 1.4)
lists one-line changes of the rounding function and the jet word in the
patched ``jet_select`` and of ``ID_VALUE`` in the patched ``regs_fabric``,
each with the runs that should catch it. ``scripts/eco_mutants.py`` copies the
RTL of the patched copy into a folder of its own for each mutant, applies the
change there, builds the bench with the options of the sign-off bench check
and runs the listed runs on the copy's cases. It first requires the unchanged
copy to pass them, and exits 1 when a mutant survives or a run ends without a
verdict. At ``d99e88c`` it ran as::

    make eco-source
    python3 scripts/eco_mutants.py

At the head the patches are folded, and the list runs on the working tree
with ``make mutants-release_1_2``. Its four ``ID`` mutants then find no line,
because release 1.3 moved ``ID`` on (Release 1.4, Mutants of the change).

.. list-table::
   :header-rows: 1

   * - group
     - mutants
     - caught
   * - round bit
     - bit S taken, bit S - 2 taken, bit 0 of the quotient taken, any bit
       below S set (rounding up instead of to nearest)
     - 4 of 4 in ``jets``
   * - scale guard
     - increment at every S from 1 (r = 2^S), increment at S = 0 too,
       no rounding at S = 1
     - 3 of 3 in ``jets``
   * - increment
     - no increment (truncation), increment of the unshifted sum
     - 2 of 2 in ``jets``
   * - saturation
     - none, tested before the increment, bit 12 left out of the test
     - 3 of 3 in ``jets``
   * - one field
     - round bit cleared in the long or the short sum only
     - 2 of 2 in ``jets``
   * - ``ID``
     - version 1, version bits 0, 1 and 2 inverted
     - 4 of 4 in ``ahb``

All 18 are caught (``caught 18 of 18``). We also ran the 14 rounding
mutants' benches on the scratch case that holds only the rounding crossings,
and each of them fails there as well. The saturation tested before the
increment is the one that only the rounding crossings catch, at the box that
truncates to 4095 and rounds up::

    BENCH FAIL jets: crossing 131 jet word 0: expected 00000000, seen 32000fff (core cycle 4124, step 0, time 4116251)

The first list also held the scale guard removed
(``round_up = value[shift - 4'd1];``), which survived. With a scratch list
that held only that change the script printed ``caught 0 of 1`` and exited 1.
This mutant is equivalent, so we left it out of the list. At S = 0 the 4-bit
index 0 - 1 wraps to 15, so the mutant adds bit 15 of the sum. A sum with
bit 15 set is at least 32,768 and saturates either way. The one value for
which the increment could carry out of 21 bits is 2^21 - 1, far above the
widest box sum. For S from 1 to 15 the guard is true, and the line is the
same as before.

Unit benches
~~~~~~~~~~~~

We ran the two unit benches that check the Et fields or ``ID``, from the
repository root, on the RTL and benches of the copy (the other unit benches
cover files that the patches leave as they are):

.. code-block:: sh

    S=build/eco/source
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module jets_tb \
        --timescale 1ns/1ps --unroll-count 4 -Mdir build/eco_verif/unit/jets12 \
        $S/rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v $S/rtl/box_sum.sv \
        $S/rtl/local_max.sv $S/rtl/jet_select.sv $S/tb/unit/jets_tb.sv
    build/eco_verif/unit/jets12/Vjets_tb
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        -Wno-LATCH -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module ahb_regs_tb -Mdir build/eco_verif/unit/ahb12 \
        tb/models/*.v $S/rtl/clock_gate.sv $S/rtl/sync_cell.sv $S/rtl/reset_sync.sv \
        $S/rtl/regs_fabric.sv $S/rtl/regs_core.sv $S/rtl/ahb_regs.sv $S/tb/unit/ahb_regs_tb.sv
    build/eco_verif/unit/ahb12/Vahb_regs_tb

The register bench was also built with ``--x-assign unique --x-initial
unique`` and run from random start states with seeds 1 to 4.

.. list-table::
   :header-rows: 1

   * - bench
     - patched bench, patched RTL
     - patched bench, RTL of release 1.1
     - bench of release 1.1, patched RTL
   * - ``jets_tb``
     - PASS, 357 words with the round bit of the long sum set
     - 445 errors, ``word 0 is 1007d03e, expected 1007d03f``
     - 443 errors, ``word 0 is 1007d03f, expected 1007d03e``
   * - ``ahb_regs_tb``
     - PASSED, and from random starts with seeds 1 to 4
     - 25 errors, ``read ID: ID 4a460001``
     - 25 errors, ``read ID: ID 4a460002``

Not run
~~~~~~~

* Gate-level runs, equivalence and every layout check of release 1.2: the
  ECO netlists and layouts do not exist yet.
* Box sums above 1,228,650, which this design cannot make. The model alone
  checks the specification's widest sum.
* The unit benches of the crossbar, the banks, the split unit and the
  crossing timer, whose RTL the patches do not change.

Release 1.3
-----------

Release 1.3 adds ``STATUS`` bit 4, ``drops_last``, which is 1 when
``DROPS_LAST`` of the same snapshot is not zero, and moves ``ID`` to
0x4A460003 (interface specification, sections Registers, Releases and
Transfers). It is a metal-only change on the spare cells (plan, Release 1.3).
The files, targets and configurations named in this section are those of
the release commit ``d0a8a7b``, except where a command is given for the head.
``eco/release_1_3/model.patch`` and ``eco/release_1_3/tests.patch`` go on top
of release 1.2's patches in the copy that ``make metal-source`` builds under
``build/metal/source``, beside the RTL patch:

* The model holds ``ID_VALUE`` (0x4A460003) and forms the ``STATUS`` word
  from one snapshot, with bits 0, 1 and 4 at zero when there is no snapshot
  since the fabric reset or the core is in reset. The self-test group
  ``status word`` checks a drop count with each of its eight bits set alone,
  no drops with and without ``core_ready``, a count of 255, no snapshot, a
  core in reset (0x0C), the sticky bits and ``ID``. The self-test
  (``python3 build/metal/source/model/jet_model.py --selftest``) gives
  ``60 checks, 0 failed``. A scratch copy that tests the count against 0x7E
  fails ``status word: drops in the last crossing`` (``60 checks, 1 failed``).
* The case generator checks bit 4 in every ``STATUS`` read where the drop
  count of the snapshot is settled, and a settled read can be asked to check
  the whole word, with bit 0 also taken from the crossings. It keeps the word
  that ``hrdata`` holds, so IDLE, BUSY and ERROR transfers can be checked
  against it, and a fabric reset can park ``haddr`` at a chosen address until
  the next transfer.
* The top bench drives the parked address, fails when ``hrdata`` is not 0
  from the fourth ``hclk`` of every fabric reset on, and compares ``hrdata``
  of IDLE, BUSY and ERROR transfers with the held word.
* The register unit bench expects the new ``ID``, compares bit 4 in every
  settled ``STATUS`` read and adds its own test of bit 4, held read data and
  both resets (Unit bench below).

Status cases
~~~~~~~~~~~~

The new cases sit in four runs. Besides bit 4 itself, they cover every cycle
in which an OR term on the D pins of ``hrdata[0]`` and ``hrdata[4]`` could act
wrongly: a fabric reset, a transfer that loads nothing, a readback that ends
next to a register read, and a select taken one transfer late or from the
wrong address:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checked
   * - ``overflow``
     - six crossings that each drop exactly 1 share, then six without drops,
       and the same for 2, 4, 8, 16, 32 and 64 shares
     - whole ``STATUS`` (0x00000013, then 0x00000003) and ``DROPS_LAST``
       after each group
   * - ``overflow``
     - 16 crossings that drop 64 shares, then ``STATUS``, ``ID`` and
       ``THRESHOLD`` back to back
     - whole words, bit 4 set in ``STATUS`` only
   * - ``overflow``
     - IDLE and BUSY at 0x004 and a byte and a halfword read of 0x004
       (ERROR) after a ``THRESHOLD`` read of 0, then a ``SCALE`` read and a
       word read of 0x006 (ERROR)
     - ``hrdata`` holds 0, then 3, while bit 4 is set
   * - ``overflow``
     - a table readback that ends while a ``STATUS`` read waits
     - the table word with bits 0 and 4 clear, then the whole ``STATUS``
   * - ``ahb``
     - a ``THRESHOLD`` read, then IDLE and BUSY at 0x000, a byte read of
       0x000 and a word read of 0x001 (ERROR)
     - ``hrdata`` holds 0x2AA
   * - ``ahb``
     - ``STATUS``, ``ID``, ``THRESHOLD``, ``ID``, ``THRESHOLD`` back to back
     - each read takes its own address
   * - ``ahb``
     - a table readback that ends while an ``ID`` read waits
     - the table word, then 0x4A460003
   * - ``core_reset``
     - eight crossings that drop shares, and a core reset that falls once
       the last count is final
     - ``STATUS`` exactly 0x0000000C and ``DROPS_LAST`` 0 during the reset,
       whole ``STATUS`` with bit 4 clear once the core is ready
   * - ``fabric_reset``
     - a fabric reset with ``haddr`` parked at 0x000, then an IDLE transfer
     - ``hrdata`` 0 through the reset and after it
   * - ``fabric_reset``
     - an ``ID`` read as the first transfer after a fabric reset, which the
       fabric takes from ``held_addr``, then ``THRESHOLD`` and ``ID``
     - 0x4A460003, 0 and 0x4A460003
   * - ``fabric_reset``
     - 20 crossings that drop shares, and a fabric reset between them
     - whole ``STATUS`` with bit 4 set before, exactly 0x00000004 as the
       first read after the reset, bit 4 set again once the snapshot is back

Over the twelve cases, 68 ``STATUS`` reads go through the generator's status
read (46 in release 1.2), as counted from the generator's own list in a
scratch script. 66 of them check bit 4, 34 as whole words and 32
with the other core bits masked. The other 2 fall close to a reset in
``core_reset`` and ``fabric_reset``, where the snapshot may or may not be
back, so they leave bit 4 out of the mask. Release 1.2's cases held 13 whole
``STATUS`` words of this kind. Two more whole words come on top, during the
core reset (0x0000000C) and as the first read after the fabric reset
(0x00000004).

Drop counts near a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator's ``killed()`` became ``counted()``. The old rule treated every
crossing whose last jet cycle came after a core reset fell as cut, and so
not counted. The drop count of a crossing is final a few cycles after its
flush (cycle 32), so a core reset that falls later than 8 cycles after the
flush (cycle 40 of the crossing) leaves the drops counted, although the jets
are cut. The
reset in ``core_reset`` that follows crossings with drops needs this rule.
The cases of release 1.1 and 1.2 do not depend on it: we ran both generators
with the new rule into a scratch folder, and all twelve case files of each
came out byte for byte as committed.

Runs
~~~~

On the copy built from the committed patches, all twelve runs pass::

    make metal-source
    signoff run signoff/jet_finder_metal.toml --only lock,design,bench -j 4 --out build/r13_bench/bench
    signoff run signoff/jet_finder_metal.toml --only coverage -j 4 --out build/r13_bench/coverage
    signoff run signoff/jet_finder_metal.toml --only mutants -j 4 --out build/r13_bench/mutants

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  bench        16 of 16 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 185 s

The workload figures are those of release 1.2 (no drops, 74 cycles of
latency, 25 cycles a crossing, power window 1,027 to 11,057 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - lines
     - 99.786% (934 of 936)
     - 99.786% (934 of 936)
   * - branches
     - 98.958% (285 of 288)
     - 98.958% (285 of 288)
   * - mutants, all modules
     - 27 of 30 (survivors 0, 14, 28)
     - 27 of 30 (survivors 0, 14, 28)
   * - mutants, control logic
     - 19 of 20 (survivor 93)
     - 19 of 20 (survivor 93)

The lines not covered are still 211 and 212 of ``regs_fabric``, the hold
state under the fabric reset. The survivors lie in ``share_queue``,
``table_ram``, ``accum_bank`` and ``regs_core``, outside the change, and are
those of release 1.2 (Mutation).

Each release fails on the other's cases. As for release 1.2, we ran the
sign-off bench check with scratch configurations and design files outside
the repository that differ from the copy's only in the RTL files
(``cross_rtl12`` holds release 1.3's cases and bench with release 1.2's RTL,
``cross_rtl13`` the reverse)::

    signoff run build/r13_bench/cross_rtl12.toml --only lock,design,bench -j 4 --out build/r13_bench/cross12
    signoff run build/r13_bench/cross_rtl13.toml --only lock,design,bench -j 4 --out build/r13_bench/cross13

Release 1.3's cases on release 1.2's RTL give ``bench`` 12 of 16 items and
``SIGNOFF FAIL``::

    BENCH FAIL overflow: read 004 (op 159): read 00000003, expected 00000013 under ffffffff (core cycle 1177, step 1, time 1174600)
    BENCH FAIL ahb: read 000 (op 101): read 4a460002, expected 4a460003 under ffffffff (core cycle 515, step 1, time 513900)
    BENCH FAIL core_reset: read 000 (op 118): read 4a460002, expected 4a460003 under ffffffff (core cycle 1238, step 2, time 1235700)
    BENCH FAIL fabric_reset: read 000 (op 308): read 4a460002, expected 4a460003 under ffffffff (core cycle 4975, step 15, time 4964900)

Release 1.2's cases on release 1.3's RTL give ``bench`` 14 of 16 items and
``SIGNOFF FAIL``::

    BENCH FAIL ahb: read 000 (op 101): read 4a460003, expected 4a460002 under ffffffff (core cycle 515, step 1, time 513900)
    BENCH FAIL core_reset: read 000 (op 118): read 4a460003, expected 4a460002 under ffffffff (core cycle 1238, step 2, time 1235700)

Every failure of that run is an ``ID`` read (3 in ``ahb``, 1 in
``core_reset``). Release 1.2's status reads expect bit 4 at 0, and they pass,
so none of them falls after a crossing with drops.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

``eco/release_1_3/mutants.tsv`` (``tests/mutants/release_1_3.tsv`` since
release 1.4) lists one-line changes of ``regs_fabric`` in the copy, each with
the runs that should catch it. ``scripts/eco_mutants.py`` takes the list and
the copy as options. At the head, where the patches are folded, the copy is
the working tree::

    python3 scripts/eco_mutants.py --list tests/mutants/release_1_3.tsv --source . \
        --out build/r13_bench/own_mutants --jobs 2 --threads 2

or ``make mutants-release_1_3``. At ``d0a8a7b`` the list was
``eco/release_1_3/mutants.tsv`` and the source ``build/metal/source``, after
``make metal-source``.

.. list-table::
   :header-rows: 1

   * - group
     - mutants
     - caught
   * - ``ID``
     - version 2, version bit 1 or bit 2 inverted
     - 3 of 3 in ``ahb``
   * - snapshot valid
     - bit 4 without ``snap_valid``
     - 1 of 1 in ``core_reset`` and ``fabric_reset``
   * - drop count
     - bits 0 to 6 of ``snap_drops_last`` each left out of the OR
     - 7 of 7 in ``overflow``
   * - bit 4 function
     - stuck at 0, stuck at 1 (``snap_valid`` alone), taken from the
       overflow flag, taken from drop bit 0 alone
     - 4 of 4 in ``overflow``
   * - place
     - moved to bit 5, added to ``ID``, added to ``THRESHOLD``
     - 3 of 3 in ``overflow``
   * - select
     - bit 4 selected from ``held_addr`` (one transfer late), ``ID`` bit 0
       from ``held_addr``, ``THRESHOLD`` bit 0 set after an ``ID`` read,
       ``ID`` bit 0 from ``haddr`` alone
     - 4 of 4 in ``overflow``, ``ahb`` and ``fabric_reset``
   * - load
     - the fabric reset loads bit 0 when ``haddr`` is 0x000, a readback gains
       bit 0 or bit 4, the held word gains bit 0 or bit 4
     - 5 of 5 in ``ahb``, ``overflow`` and ``fabric_reset``

All 27 are caught (``caught 27 of 27``), in 3 min 18 s. Some of the first
lines::

    BENCH FAIL core_reset: read 004 (op 160): read 0000001c, expected 0000000c under ffffffff (core cycle 3210, step 9, time 3203700)
    BENCH FAIL fabric_reset: read 004 (op 327): read 00000014, expected 00000004 under ffffffff (core cycle 5484, step 16, time 5472900)
    BENCH FAIL fabric_reset: read 000 (op 317): read 4a460002, expected 4a460003 under ffffffff (core cycle 5051, step 15, time 5040900)
    BENCH FAIL fabric_reset: hrdata 00000001 during the fabric reset, expected 00000000 (core cycle 3079, step 8, time 3072900)
    BENCH FAIL overflow: read 004 (op 211) with htrans 0: hrdata 00000010, expected the held word 00000000 (core cycle 3289, step 8, time 3282600)

The first two are bit 4 without ``snap_valid``, during a core reset and as
the first read after a fabric reset. The others are ``ID`` bit 0 from
``haddr`` alone, the reset load and the held word that gains bit 4.

Release 1.2's own list still passed on its copy at ``d0a8a7b``::

    python3 scripts/eco_mutants.py --out build/r13_bench/eco12_mutants

    caught 18 of 18

Drop bit 7 is the one mutant of the OR that the top bench cannot catch. It
needs a crossing that drops exactly 128 shares, or at least a count with only
bit 7 set among the bits that matter. With three splits a tower a crossing
brings at most 150 shares, of which 25 are served by a bank, so at most 125
shares drop in one crossing and bit 7 of the count is never set. The mutant
is equivalent at the top level, so it is not in the list. Only the unit
bench catches it (below).

Unit bench
~~~~~~~~~~

The register unit bench gets a test of its own for bit 4. It forces one
crossing with each of the counts 1, 2, 4 ... 128 and reads ``STATUS`` after
it, with bit 4 set, then a crossing without drops and bit 4 clear. It reads
``STATUS``, ``ID``, ``THRESHOLD``, ``STATUS``, ``DROPS_LAST``, ``ID`` and
``SCALE`` back to back, checks that ``hrdata`` keeps its word through IDLE,
BUSY and ERROR transfers at the ``ID`` and ``STATUS`` addresses, ends a
readback while an ``ID`` or a ``STATUS`` read waits, holds a ``STATUS`` read
through a fabric reset (exactly 0x00000004), parks ``haddr`` at 0x000 through
a fabric reset, and reads ``STATUS`` during a core reset that follows drops
(0x0C with the sticky bits). It also fails when ``hrdata`` is not 0 from the
fourth ``hclk`` of every fabric reset on. It was built as under Release 1.2,
on the RTL and bench of the copy:

.. code-block:: sh

    S=build/metal/source
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        -Wno-LATCH -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module ahb_regs_tb -Mdir build/r13_bench/unit13 \
        tb/models/*.v $S/rtl/clock_gate.sv $S/rtl/sync_cell.sv $S/rtl/reset_sync.sv \
        $S/rtl/regs_fabric.sv $S/rtl/regs_core.sv $S/rtl/ahb_regs.sv $S/tb/unit/ahb_regs_tb.sv
    build/r13_bench/unit13/Vahb_regs_tb

It was also built with ``--x-assign unique --x-initial unique`` and run from
random start states with seeds 1 to 4.

.. list-table::
   :header-rows: 1

   * - bench
     - patched bench, patched RTL
     - patched bench, RTL of release 1.2
     - bench of release 1.2, patched RTL
   * - ``ahb_regs_tb``
     - PASSED, 59,717 checks, and from random starts with seeds 1 to 4
     - 41 errors, ``read ID: ID 4a460002``
     - 31 errors, ``read ID: ID 4a460003``

With a scratch script that builds the bench on a copy of the RTL for each
mutant, the bench fails on each of the 27 mutants of the list and on drop
bit 7 left out::

    FAIL 49693.770 ns: STATUS 00000003 after 128 drops

The unit bench of the jet path is not run again, since the patches of 1.3
do not change its RTL.

Gate level
~~~~~~~~~~

The sign-off run of revision A's metal-only layout
(``signoff run signoff/jet_finder_metal.toml``) passed every check of the
function on the patched RTL and on both netlists:

.. list-table::
   :header-rows: 1

   * - check
     - items
     - what passed
   * - ``gatesim``
     - 24 of 24
     - the twelve runs on the synthesised and on the final netlist, each from
       seeds 1 to 3 and from all ones
   * - ``equiv``
     - 6 of 6
     - 67 outputs, 16,752 register next states and 1,984 macro inputs proved
       equal to the synthesised netlist (``scan_en`` = 0)
   * - ``rtl``
     - 7 of 7
     - the same against the RTL, with 91 of 52,307 compare points resting on
       64 random runs of 20,000 cycles
   * - ``bench``
     - 16 of 16
     - the twelve runs on the RTL
   * - ``coverage``
     - 3 of 3
     - 99.786% of lines, 98.958% of branches
   * - ``mutants``
     - 2 of 2
     - 27 of 30 and 19 of 20

The nets that the edit reads were nominated by random simulation of the
release 1.2 netlist (``scripts/metal_sites.py``), which cannot prove a net
right. The sign-off equivalence check decided it: every register's next
state of the metal-only netlist, ``hrdata[0]`` and ``hrdata[4]`` among them,
was proved equal to the synthesised netlist of the patched RTL. That run's
verdict was still ``FAIL``, on ``record`` alone (``runs/signoff.csv has no
row for jet_finder_metal-reva``), because the run was not yet recorded.

Revision B: see the sign-off record.

Not run
~~~~~~~

* Drop bit 7 left out of the OR at the top level, which no crossing of this
  design can show. The unit bench alone catches it.
* The gate-level figures of revision B (see the sign-off record).
* The unit benches whose RTL the patches do not change.

Release 1.4
-----------

Release 1.4 gates each register file clock pin with the read or write enable
of the same edge and scrubs a streamed word only when its Et field is not
zero or a window write was forwarded into the fetch (plan, Release 1.4).
Nothing changes at the ports, so the top-level bench, the case generator and
the cases of release 1.3 stay as they are, and ``signoff lock`` holds them
so. The patches of releases 1.2 and 1.3 were folded into ``rtl/``,
``model/``, ``tb/`` and ``tests/`` first (834342c), and the folded sources
equal release 1.3's patched copy file for file. The new cases are in the unit
benches, and the top bench runs once more on file models that return the
new word when a read and a write of one word meet at one edge.

Scrub rule
~~~~~~~~~~

``tb/unit/bank_restart_tb.sv`` runs the crossing timer with one bank, with
each share arriving 8 cycles after its tower. It checks every crossing that
the interface calls normal (outputs, tile and timing), and after each whole
stream it checks that no word of the set holds Et unless the next window of
the set wrote it.

.. list-table::
   :header-rows: 1

   * - case
     - what it does
     - seen
   * - restart in cycle k, k = 1 to 24
     - a ``tower_bx`` at another spacing cuts crossing X, so the stream of
       X-1 is lost or overlaps the next window of its set, and X's own
       stream too; X-1 and X each write up to 6 words once, and nothing
       writes them again for 32 crossings (16 of each set)
     - every restart cycle left 2 to 10 quiet words holding Et under their
       writer's tag for a later stream to clear
   * - ``tower_bx`` in phase
     - ``tower_bx`` withheld for one crossing and sent again in phase, which
       restarts nothing
     - passes
   * - write in flight
     - four normal cases put a word's last write in flight at its stream
       read (offsets 31 and 32, addresses 0 and 1)
     - passes
   * - core reset in a stream
     - a core reset in the stream of an epoch-0 crossing
     - 19 words held Et at the release, and the sweep cleared them

Every case passes, with 79,818 checks. Quiet words were read 4,538 times and
always read zero. The file-word check ran 1,061 times in ``bank_restart_tb``
and 112 times in ``accum_bank_tb``.

``tb/unit/ram_gates_tb.sv`` checks both file wrappers: each gated clock pin
against its enable and ``test_en``, and the read word at writes of the same
edge.

Same-edge run
~~~~~~~~~~~~~

``tb/variants/`` holds copies of the two file models that return the new
word when a read and a write of one word meet at one edge. ``make
same-edge-bench`` runs the locked bench under the sign-off bench check with
them, then repeats each run with the models' report on to count the
meetings. ``lock``, ``design`` and ``bench`` pass, 16 of 16 items, and every
run ends ``BENCH PASS``. The bank model returned the new word 6,757 times over
11 runs (none in ``readback``). The table model never did, because the edges
of ``clk`` at 0.998 ns and ``hclk`` at 4 ns never meet in the locked bench.
``ram_gates_tb`` on the same models meets 784 times with the new word
expected, and fails with the normal expectation
(``unit-ram-gates-old-fails``), so the models really differ. The file read
word at a same-edge write can therefore be either, and both pins of a file
keep their own gate.

The same target in the clean-checkout ``make signoff`` of ``3d3de42`` passed
again, 16 of 16 items with every run ``BENCH PASS``, and counted 6,758 bank
and 0 table meetings:

============  ========  ==========  ============  ====  ========  ======
ahb           balanced  core_reset  fabric_reset  jets  overflow  queues
============  ========  ==========  ============  ====  ========  ======
69            600       254         609           3321  625       161
============  ========  ==========  ============  ====  ========  ======

============  ========  ======  ===========  ========
random_order  readback  resets  within_rate  workload
============  ========  ======  ===========  ========
51            0         509     138          421
============  ========  ======  ===========  ========

The earlier count of 6,757 is recorded only as a total, so the run that
differs by one meeting is not known.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

``tests/mutants/release_1_4.tsv`` lists 24 one-line changes with the runs
that should catch each, and names the expected survivors with their reasons.
``make mutants-release_1_4`` runs it on the working tree and ends with
``caught 19 of 24``.

.. list-table::
   :header-rows: 1

   * - group
     - mutants
     - caught
   * - scrub rule
     - never scrub, scrub on a tag match, on a tag match or a forward, on Et
       under a tag match, the forwarded write ignored (either or both
       forwards), Et test of the long or the short field only, scrub outside
       the stream
     - 10 of 10 in ``bank_restart``, ``bank_restart_outputs`` and
       ``accum_bank``
   * - file clock gates
     - read and write gate swapped, each gate always open, the table's write
       gate on ``clk``, ``test_en`` tied low in ``clock_gate``
     - 9 of 9 in ``ram_gates``
   * - listed survivors
     - Et test without bit 41, scrub every word, bank read gate always open
       seen by the top and bank benches, table ``test_en`` tied low in
       ``split_unit``, forwarded write ignored seen at the outputs only
     - 0 of 5

The survivors have their reasons in the list. Bit 41 is bit 20 of the long
sum, which stays below 2^20, because a crossing adds at most 25 shares of
8191 to a word. Scrubbing every word is release 1.3's rule and an open read
gate costs power only, so neither changes what can be read, and
``ram_gates`` catches the open read gate. No bench raises ``scan_en`` with
the tables in place, and ``ram_gates`` drives the wrapper's ``test_en``
itself. The ignored forward survives at the stream outputs because the next
stream of the set clears the word, and the file-word check catches it. The
three mutants of the review (never scrub, scrub on a tag match, forward
ignored) each fail a case.

At the head, release 1.3's list catches 27 of 27 on the folded sources
(``make mutants-release_1_3``). Release 1.2's list catches its 14
``jet_select`` mutants, and its four ``ID`` mutants report ``line found 0
times``, because they look for the 0x4A460002 of release 1.2. They are left
as they were, and release 1.3's list covers ``ID``.

Runs
~~~~

::

    make units
    make mutants-release_1_4
    make same-edge-bench
    make xcheck xcheck-fails-unreset
    signoff run signoff/jet_finder.toml --only lock,design,bench,coverage -j 4 --out build/r14_tests/signoff_function
    signoff run signoff/jet_finder.toml --only mutants -j 4 --out build/r14_tests/signoff_mutants

``make units`` gave ``units: 14 passed, 0 failed``: ``accum_bank``,
``bank_restart``, ``ram_gates``, ``ahb_regs``, ``bx_timer``, ``jets``,
``share_xbar`` and ``split_unit`` with 3 and 4 splits, ``ram_gates`` on the
same-edge models, the run that must fail on them, and both bank benches on
the same-edge models. The clean-checkout ``make signoff`` of ``3d3de42`` gave
the same line. CI now runs ``make units`` too. The four-state reset
check passed on the release 1.4 RTL (``XCHECK PASS: control outputs known in
400 cycles after reset``), and its copy without resets failed as it must
(``XCHECK FAIL: 400 cycles with an unknown control output``). The sign-off
function checks passed (``bench`` 16 of 16 items, the workload figures of
release 1.3).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - lines
     - 99.786% (934 of 936)
     - 99.787% (937 of 939)
   * - branches
     - 98.958% (285 of 288)
     - 98.966% (287 of 290)
   * - mutants, all modules
     - 27 of 30 (survivors 0, 14, 28)
     - 26 of 30 (survivors 0, 14, 25, 28)
   * - mutants, control logic
     - 19 of 20 (survivor 93)
     - 19 of 20 (survivor 93)

The lines not covered are still 211 and 212 of ``regs_fabric``. Survivor 25
is new: ``fetch_hit_written`` inverted in the OR before ``scrub_valid``. It
is a weakness of the locked bench, which cannot see it for the same reason
as the ignored forward above, and the bank benches' file-word check catches
it. Survivor 14 is now the
table's read enable stuck at 1 at the file's ``ren_in``, which changes
nothing because the clock gate still follows the real enable. Survivors 0,
28 and 93 are those of release 1.3 (Mutation).

Gate level
~~~~~~~~~~

``make signoff NUM_THREADS=8`` from a clean checkout of ``3d3de42`` signed
off both revisions (``SIGNOFF PASS``, 30 and 31 checks passed) and passed
every check of the function on the release 1.4 RTL and both netlists of each
revision: ``gatesim`` 24 of 24, ``equiv`` 6 of 6, ``rtl`` 7 of 7 (94 of
52,343 compare points on random cycles), ``bench`` 16 of 16, ``coverage`` 3
of 3 and ``mutants`` 2 of 2, with the figures above. Revision B's ``frozen``
check held its ports, logic and pins to revision A's layout (5 of 5 items).
The working build's record runs had given the same verdicts and figures.

Not run
~~~~~~~

* Each unit bench ran on seed 1 only.
* ``split_unit_tb`` leaves the new ``scan_en`` port unconnected.
* No bench checks the power saving of the Et rule itself. The power check of
  sign-off measures it (``runs/power_recovery.rst``).
* ``bank_restart_tb`` models the crossbar at one share a cycle for each bank,
  with no queue backlog across a restart, and was not cross-checked against
  a restart at the top level.

Release 2.0
-----------

Release 2.0 changes the layout only. The RTL, the model, the benches and the
cases are release 1.4's, and the synthesized netlist is byte for byte release
1.4's, so the function is verified as in Release 1.4 above. The sign-off runs
of the 2.0 layouts repeat the function checks on the new netlists: ``bench``
16 of 16, ``gatesim`` on each revision's routed netlist, ``equiv`` and ``rtl`` against
the RTL, coverage 99.787% of lines and 98.966% of branches, and the mutant
draw 26 of 30 and 19 of 20 with release 1.4's survivors (0, 14, 25, 28 and
93) on both revisions (``runs/signoff.rst``, Release 2.0). The scan chains
were stitched again, and ``make scan-flush`` passed on both new netlists
while its copy with chain 3 cut failed.

Release 2.1
-----------

Release 2.1 mends three defects of the RTL. Each has a test in the
project's own benches that failed on the release 2.0 RTL or netlist and
passes on release 2.1 (``runs/release_2_1.rst``, The mends):

.. list-table::
   :header-rows: 1

   * - test
     - what it drives and checks
     - release 2.0
     - release 2.1
   * - ``accum_bank`` and ``accum_bank_new`` (bank unit bench, normal and
       same-edge models)
     - From crossing 120 on, crossing n writes one word of its set at
       address 23 or 24 under the epoch of crossing n + 2. Crossing
       n + 2's first share reads that word in its cycle 8 (address 23 or 24)
       or 9 (address 24) while crossing n streams and scrubs the set. The
       word before the read, the word written back and what crossing n + 2
       streams are checked: the share must add to zero. At least 8 cases of
       each kind.
     - 121 of 39,725 checks failed (40 on the same-edge models, where only
       address 24 in cycle 8 can fail)
     - 39,725 passed on both models
   * - ``readback_window3`` and ``readback_window4`` (top level, SPLITS 3
       and 4)
     - ``hclk`` exactly four ``clk`` periods. Both links carry a tower on a
       row without shares in every cycle, except one free cycle on the read
       link at request + G, G = 0 to 40, on each link. The OKAY positions
       with the right word must form one run of exactly 25, and every other
       G must end with ERROR and set ``bus_error`` and ``readback_error``.
     - OKAY for G = 6 to 28, 23 positions, on both links and both SPLITS
     - OKAY for G = 6 to 30, 25 positions
   * - ``make xcheck-netlist`` (four-state reset bench on the synthesized
       netlist)
     - Both resets released at their minimum lengths from an all-unknown
       start, then AHB-Lite reads and writes and towers for 1,000 ``clk``
       cycles. ``hreadyout``, ``hresp``, ``jet_valid`` and ``scan_out`` must
       be known in every cycle, ``hrdata`` in every read data phase and
       ``jet_data`` while ``jet_valid`` is high.
     - ``hreadyout`` unknown in 249 of 249 ``hclk`` cycles, ``hresp`` in
       247, ``hrdata`` in 55 of 56 read data cycles, ``jet_data`` in 180 of
       216 words
     - every output known, 25 transfers, 120 jet words with Et

The same reset bench on the RTL (``make xcheck``) passes on both releases,
because a four-state run of the RTL takes the else branch of an ``if`` on an
unknown. Its copy without resets (``make xcheck-fails-unreset``) still
fails.

The sign-off runs of the 2.1 working build repeat the function checks on
the new netlists: ``bench`` 16 of 16, ``gatesim`` 24 of 24 on each
revision's synthesized and routed netlists, ``equiv`` and ``rtl`` against the
RTL (95 of 52,367 compare points of revision A rest on random cycles), and
the mutant draw with release 1.4's survivors (0, 14, 25, 28 and 93).
Coverage is now 100% of lines (937 of 937) and of branches (288 of 288),
against 99.787% and 98.966% in release 2.0. The lines that the earlier
releases left uncovered lay in the hold state of ``regs_fabric`` under the
fabric reset (Runs, above), whose next-state logic the mend rewrote.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

``tests/mutants/release_2_1.tsv`` holds 24 one-line mutants of the three
mends, each with the runs that must catch it (``make
mutants-release_2_1``). The first run caught 18. Two of the survivors were
gaps of the benches: the hold flag stuck at 0, which drops an address phase
taken at the first ``hclk`` edge after ``hresetn`` rises, and the flag set
outside the reset, which holds ``hreadyout`` low after the third edge of a
fabric reset. The register block's unit bench now drives both cases from
the interface's wording and catches both mutants (64,223 checks, passing on
the RTL). The run then caught 20 of 24:

.. list-table::
   :header-rows: 1

   * - mend
     - mutants
     - caught
     - survivors and why
   * - scrub forwarding
     - 11
     - 9, by ``accum_bank`` and ``bank_restart``
     - the fetch and the scrub compare without the address. A window read
       meets the stream of its set only in cycles 8 and 9 of a normal
       crossing, where a word reads as zero by its tag unless it is a
       left-over word, so the wider compare changes only crossings that the
       interface calls undefined.
   * - readback window
     - 5
     - 5, by ``readback_window`` (23, 24 or 26 positions) and ``ahb_regs``
     - none
   * - fabric reset state
     - 8
     - 6, by ``ahb_regs``, ``fabric_reset``, ``resets`` and ``ahb``
     - two next-state forms that keep an unknown state unknown through the
       reset. No two-state run can see them. ``make xcheck`` catches the
       first on the RTL, and ``make xcheck-netlist`` the second on its
       synthesized netlist, where an ``if`` on an unknown does not take its
       else branch.

The top bench's runs ``readback``, ``ahb`` and ``resets`` catch none of the
readback mutants, since no case puts the only free cycle at the window's
edge. Every run used seed 1.
