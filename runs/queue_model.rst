Queue cycle model
=================

Shares reach the banks through one tower queue per link and one share queue
per bank, under the cycle rule in *Interface of the forward jet finder*, section
*Share path rules*. Before writing the RTL we ran that rule as a cycle model
(``SharePath`` in ``model/jet_model.py``) to size both queues and to check
review finding R1, which replaced per-lane queues with queues by bank.
Release 1.1 replaced this rule, and its study is the last section. The
sections before it record release 1.0.

Commands, Python 3.11 with the standard library only, one thread, under a
second each::

    python3 model/jet_model.py --selftest
    python3 model/queue_study.py

The self-test gave ``31 checks, 0 failed``. Every expectation in it was worked
out by hand from the rule.

Traffic
-------

* Balanced table: 40 towers of four splits on two links, each tower a 2 by 2
  block of cells, so every bank gets 20 shares per crossing. Towers are sent in
  cycles 0 to 19.
* Same eta order: both links send their towers sorted by eta in the same
  cycles, so split i of both links names the same bank in every cycle.
* Random order: each link sends its 20 towers in its own random order, a new
  order in every crossing, seeds 1 to 5.
* Overflow: all 160 shares of a crossing to cell (0, 0) of bank 0, followed by
  balanced crossings.
* Hot bank: 24 single-share towers to bank 0, one per link per cycle for 12
  cycles. This is the fastest fill that stays within the rate.
* Per-lane round robin: one queue per link and split (8 lanes of 16), and each
  bank picks round robin among the lanes whose head share is for it. A share
  enters its lane in tower cycle + 6, so the first service comes in cycle + 7
  as in the bank queue design.

Every row runs four crossings, except the hot bank rows, which run one.

Results
-------

Drops and the largest queue occupancy are given per crossing. Occupancy is
sampled at the end of each cycle and belongs to the crossing whose shares are
served in that cycle (its cycles 7 to 31).

::

    case                                          queues             drops      bank queue  tower queue
    balanced, same eta order                      bank 16, tower 20  0 0 0 0    3 3 3 3     1 1 1 1
    balanced, random order, seed 1                bank 16, tower 20  0 0 0 0    5 3 4 5     1 1 1 1
    balanced, random order, seed 2                bank 16, tower 20  0 0 0 0    5 3 5 3     1 1 1 1
    balanced, random order, seed 3                bank 16, tower 20  0 0 0 0    4 4 5 4     1 1 1 1
    balanced, random order, seed 4                bank 16, tower 20  0 0 0 0    4 4 3 3     1 1 1 1
    balanced, random order, seed 5                bank 16, tower 20  0 0 0 0    5 4 4 3     1 1 1 1
    160 shares to bank 0, then balanced           bank 16, tower 20  135 0 0 0  16 3 3 3    16 1 1 1
    160 shares to bank 0, then balanced           bank 16, tower 16  135 0 0 0  16 3 3 3    16 1 1 1
    160 shares to bank 0, then balanced           bank 16, tower 12  135 0 0 0  16 3 3 3    12 1 1 1
    link 0 to bank 0 in 25 cycles, then balanced  bank 16, tower 20  75 0 0 0   2 3 3 3     19 1 1 1
    link 0 to bank 0 in 25 cycles, then balanced  bank 16, tower 21  75 0 0 0   2 3 3 3     19 1 1 1
    per-lane round robin, same eta order          lane 16            4 4 4 4    6 6 6 6     -
    per-lane round robin, random order, seed 1    lane 16            24 0 8 4   7 5 6 6     -
    per-lane round robin, random order, seed 2    lane 16            8 0 4 0    6 5 7 5     -
    per-lane round robin, random order, seed 3    lane 16            0 0 12 0   6 5 8 7     -
    per-lane round robin, random order, seed 4    lane 16            8 0 0 8    5 5 3 6     -
    per-lane round robin, random order, seed 5    lane 16            0 0 0 0    5 6 5 5     -
    24 shares to bank 0 in 12 cycles              bank 8, tower 20   5          8           1
    24 shares to bank 0 in 12 cycles              bank 12, tower 20  1          12          1
    24 shares to bank 0 in 12 cycles              bank 16, tower 20  0          13          1

For the per-lane rows the bank queue column gives the deepest lane. A tower
queue occupancy of 1 is the group that arrived in that cycle, which the RTL
holds in its share register.

.. list-table:: Balanced table, drops per crossing
   :header-rows: 1

   * - tower order
     - per-lane round robin
     - queues by bank
   * - same eta order
     - 4 in every crossing
     - 0
   * - random, 5 seeds x 4 crossings
     - 0 to 24, 76 of 3,200 shares
     - 0

Decision
--------

* Queue by bank, as review finding R1 asks. Per-lane queues lose shares on a
  balanced table in both orders, and queues by bank lose none.
* Bank queue depth 16. The hot bank case peaks at 13 entries and drops
  nothing. At depth 12 it drops 1 share and at depth 8 it drops 5, which is
  also the hand count in the self-test. Balanced traffic never goes above 5.
* Tower queue depth 20. Balanced traffic keeps one group, and the deepest
  backlog within the rate that we found is 5 groups (four towers that each name
  one bank twice, then 16 ordinary towers, in the self-test). After either
  overflow case the next crossings are exact at every depth tried.

Note that R1 counts 28 of 160 shares lost for per-lane queues in the same eta
order. Our model loses 4, because after the first conflicts the lanes of the two
links fall out of step and stop asking for the same bank in every cycle. The
loss depends on the table layout and on the arbiter, and the conclusion is the
same.

Flush of the leftovers
----------------------

The first version of the rule flushed crossing n in its cycle 32, after the
next crossing had used cycles 30 and 31. Leftovers of an overflowing crossing
could then still refuse the next crossing's first towers: a tower queue full of
old groups dropped the next crossing's tower of cycle 1 (4 shares), and a bank
queue full of old shares in cycle 31 dropped a new share issued then, at any
depth. Both broke review finding R6, which wants the crossings after an
overflow exact.

A share of crossing n issued in cycle 31 can no longer be served in its window,
and neither can a group still queued after the crossbar step of cycle 30. So
the rule now flushes the tower queues in cycle 30 after the crossbar step and
the bank queues in cycle 31 after service. Crossing n's own drop count is the
same as before, and the next crossing is never refused by old entries. With
the new rule the self-test's leftover cases give 0 drops in the next crossing
(they gave 1 before), and the rows above show the next crossings exact after
both overflow cases.

The unit bench of the crossbar later replayed six random runs (SPLITS 3 and
4, 120 crossings each) through ``SharePath``, and all 720 drop counts matched
the RTL. With the revised flush a tower queue never holds more than 19 groups
in one window, so the full-queue drop of the arrival step cannot be reached at
regular crossing spacing.

The per-lane lane depth (16) and its entry cycle are our choices, since R1
does not give them.

Held share and the rate at other seeds
--------------------------------------

The sustained workload (Interface of the forward jet finder, section
*Sustained workload*) dropped one share in 3 of its 400 crossings although no
bank had more than 25 shares (review finding W1). Each link now has a held
share: a group left with one pending share leaves the tower queue, and the
share issues first in the next cycle. The model and the RTL follow the new
rule, and the workload drops nothing. We then ran the generator of that
workload's towers and traffic at seeds 1 to 64 (400 crossings each), and
counted the crossings that drop shares with the held share and with a
crossbar that issues from the two oldest groups of a link::

    python3 model/jet_model.py --selftest
    python3 model/queue_study.py
    python3 model/rate_study.py

The self-test gave ``36 checks, 0 failed``. In ``queue_study.py`` only the
tower queue column of the two flooding rows moved, from 16 to 15, because a
group that names one bank four times now leaves a cycle earlier. The rate
study (8 processes, 3 s) gave::

    seed  over the rate  within, held share  within, two groups
       1              1                   0                   0
       4  more than 64 towers on a link, not run
      10              1                   0                   0
      12              0                   1                   0
      21              0                   1                   0
      29             30                   5                   0
      40              1                   0                   0
      47              1                   0                   0
      50              1                   0                   0
    63 seeds, 25200 crossings: 35 over the rate, 7 within the rate that drop with the held share, 0 with two groups

Counting only a bank's shares called all 42 of these crossings within the
rate. Most of them are not: a bank whose shares come late cannot serve them
in its window whatever the crossbar does. The rate now also limits the shares
from towers in cycles c to 24 to 25 - c a bank (review finding W3), and every
crossing over the rate in this table drops shares in both crossbars.

The 7 crossings left drop with the held share because the held share took a
bank that the next group also names while that group names another bank
twice, so the group stayed a cycle (review finding W2). The two-group crossbar
avoids all 7 but puts the second group's data, read from the 18-entry buffer,
on the issue path, and a hand-made case (twelve towers for banks X, Y and X on
each link, then a late tower for bank 4 on both) still drops a share with it.
We kept the held share and list W2 as open.

Release 1.1: bank queues written on arrival
-------------------------------------------

Release 1.1 removes the cause of review finding W2. Every share is written
into its bank's queue in the cycle in which its group reaches the crossbar
(tower cycle + 6), link 0 before link 1 and each in split order, and a share
that finds 24 shares in its queue is dropped. Each queue serves its oldest
share in every cycle, and crossing n's shares still queued after the service
of cycle T_n + 31 are flushed before the writes of that cycle (*Interface of
the forward jet finder*, section *Share path rules*). ``SharePath`` follows
this rule. The tower queues, the held shares and the tower flush are gone from
the model.

Self-test
~~~~~~~~~

We first added the review's cases W2, S2, S3 and S4 to the self-test, with
results worked by hand from the new rule, and ran them on the 1.0 model. Five
of their eight checks failed (``44 checks, 5 failed``):

.. list-table::
   :header-rows: 1

   * - check
     - by hand, 1.1 rule
     - 1.0 model
   * - W2: banks 1, 2, 1 then 0, 1, 0 on link 0, bank 4 with no spare cycle
       from cycle 23
     - 0 drops, 32 served
     - 1 drop, 31 served
   * - S2: a cycle-24 tower to bank 3, which has no spare cycle, three
       crossings back to back
     - 0 drops and 29 served in each
     - 1 drop and 28 served in each, the cycle-24 share lost
   * - S3: cycles 0 to 3 name bank 0 three times on both links, banks 1 to 6
       at their limit from cycle 4
     - 0 drops, 150 served, bank queue 21
     - 42 drops, 108 served, bank queue 13
   * - S3 after an overflow of 120 shares to bank 0
     - overflow 95 drops, 25 served, bank queue 24, then as alone
     - overflow bank queue 16, then 42 drops
   * - S4: 40 shares to bank 0 from cycles 0 to 9
     - 15 drops, 25 served, towers 0 to 5 of both links and split 0 of link
       0's tower 6 summed
     - 15 drops, 25 served, link 1's ten towers and link 0's first five
       summed

After the rewrite the self-test gave ``44 checks, 0 failed``. Five older
checks had expectations of the 1.0 rule:

* The 160-share overflow peaked at 16 shares with 15 groups in a tower queue.
  It now peaks at 24 shares, with the same 135 drops.
* The tower queue depth check became a bank queue depth check of a tower that
  names one bank four times (peak 13, one drop at depth 12).
* Both leftover checks read the next crossing's bank queue (one share) in
  place of a tower queue.
* The 24-share hot bank case runs at depth 24 instead of 16 (peak 13).
* The late tower check keeps its counts, which now come from the bank flush.

To see that the self-test catches a wrong rule, we ran it on seven copies of
the model in the build folder, each with one change. Every copy failed:

.. list-table::
   :header-rows: 1

   * - change to the rule
     - checks failed of 44
   * - bank queue of 23
     - 3
   * - flush in cycle 32
     - 9
   * - flush in cycle 30
     - 14
   * - link 1 written before link 0
     - 1
   * - groups written a cycle late
     - 15
   * - newest share served first
     - 3
   * - oldest share dropped when the queue is full
     - 2

Study
~~~~~

Commands, Python 3.11.7, the study on 8 processes::

    python3 model/jet_model.py --selftest
    python3 model/queue_study.py
    python3 model/rate_study.py

``rate_study.py`` runs the sustained workload's generator at seeds 1 to 1020
(400 crossings each) and then a search of 200,000 cases at each of SPLITS 3
and 4. A case is three crossings back to back on tables that lean on three
banks, so that towers name one bank two or three times. Each crossing starts
with an optional burst of towers that name one bank SPLITS times, is filled
tower by tower as far as the rate allows, in rising, falling or random cycle
order and with both links in step or not, and is then left within the rate,
pushed just over it or flooded. Every crossing is checked:

* within the rate: no drop, every share summed, and no bank queue above 21
  shares (22 at SPLITS 4), the largest backlog of the argument in the
  interface
* over the rate: at least one drop, and the rate function agrees with the
  generator's own count
* after a crossing that dropped: the same sums, drops and queue occupancy as
  the same crossing alone

A failing crossing is printed with its towers, and the study then exits with
1. The run took 251 s and printed::

    workload: seeds 1 to 1020, 1015 run, 5 skipped with more than 64 towers on a link
    workload: 406000 crossings, 405847 within the rate, 153 over it, 153 right after one that dropped
    workload: largest bank queue within the rate 9 of 21 (seed 298 crossing 203), over the rate 10
    workload: 0 failures, 33 s
    search, SPLITS 3: 200000 cases tried, 3 crossings back to back in each
    search, SPLITS 3: 600000 crossings, 272347 within the rate, 327653 over it, 229316 right after one that dropped
    search, SPLITS 3: largest bank queue within the rate 21 of 21 (case 9 (SPLITS 3) crossing 1), over the rate 24
    search, SPLITS 3: 224892 crossings with a bank with no spare cycle (within the rate)
    search, SPLITS 3: 194845 crossings with a bank with no spare cycle from cycle 16 or later
    search, SPLITS 3: 247845 crossings with a tower in cycle 24
    search, SPLITS 3: 588727 crossings with a tower naming one bank three or more times
    search, SPLITS 3: 599983 crossings with a tower naming one bank twice
    search, SPLITS 3: 235098 crossings with both links in step
    search, SPLITS 3: 0 failures, 130 s
    search, SPLITS 4: 200000 cases tried, 3 crossings back to back in each
    search, SPLITS 4: 600000 crossings, 269110 within the rate, 330890 over it, 231629 right after one that dropped
    search, SPLITS 4: largest bank queue within the rate 22 of 22 (case 6 (SPLITS 4) crossing 2), over the rate 24
    search, SPLITS 4: 226054 crossings with a bank with no spare cycle (within the rate)
    search, SPLITS 4: 182168 crossings with a bank with no spare cycle from cycle 16 or later
    search, SPLITS 4: 212507 crossings with a tower in cycle 24
    search, SPLITS 4: 593431 crossings with a tower naming one bank three or more times
    search, SPLITS 4: 599992 crossings with a tower naming one bank twice
    search, SPLITS 4: 232534 crossings with both links in step
    search, SPLITS 4: 0 failures, 88 s
    no failures
    251.23 s elapsed, 1543.14 s user

No crossing failed. The largest backlog within the rate is exactly the bound
of the argument at both SPLITS values (both links naming one bank SPLITS times
in their first cycles), and over the rate the queues fill to 24. On the
workload a bank queue holds at most 9 shares.

.. list-table:: Crossings within the rate that drop shares
   :header-rows: 1

   * - run
     - release 1.0 rule
     - release 1.1 rule
   * - workload, seeds 1 to 1020 (406,000 crossings, 405,847 within the rate)
     - 109 in 65 seeds (108 drop one share, one drops two)
     - 0
   * - search, SPLITS 3
     - 16,414 of 27,097 (20,000 cases)
     - 0 of 272,347 (200,000 cases)
   * - search, SPLITS 4
     - 19,067 of 26,804 (20,000 cases)
     - 0 of 269,110 (200,000 cases)
   * - largest bank queue within the rate, workload and search
     - 8 and 13
     - 9 and 21 (22 at SPLITS 4)

The 1.0 column is the same study run on a copy of release 1.0's model at its
16-deep bank queues. That run also found crossings after an overflow that
differ from themselves alone, but only in the occupancy figure, which the 1.0
model assigned to crossings by their service window.

The study fails where it should. ``--bank-depth 21`` passes at SPLITS 3 and
fails at SPLITS 4 (6,317 failures in 20,000 cases), and ``--bank-depth 20``
fails at both (3,266 and 6,356). On copies of the model (100 seeds and 3,000
cases each), a flush in cycle 32 gave crossings over the rate that drop
nothing and crossings after an overflow that differ from themselves alone, a
flush in cycle 30 gave drops within the rate, and a rate function that allows
one share more disagreed with the generator's count. Changes that only alter
which shares of an overflowing crossing are summed (link 1 written first,
newest share served first, oldest share dropped) pass the study, because it
does not check that choice. The self-test's S4 check fails on all three.

``queue_study.py`` now runs the bank queues at 24 and has no tower queue
column. The balanced and per-lane rows are unchanged, both flooding cases
peak at 24 shares and lose 135 and 75 shares with the next crossings exact,
and the hot bank case drops 5, 1 and 0 shares at depths 8, 12 and 24.

The study checks the model against the rule, not the RTL. The crossbar's unit
bench and the top-level testbench compare the RTL with this model, and they
see only the crossings they replay.
