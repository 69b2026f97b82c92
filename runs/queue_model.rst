Queue cycle model
=================

Shares reach the banks through one tower queue per link and one share queue
per bank, under the cycle rule in *Interface of the forward jet finder*, section
*Share path rules*. Before writing the RTL we ran that rule as a cycle model
(``SharePath`` in ``model/jet_model.py``) to size both queues and to check
review finding R1, which replaced per-lane queues with queues by bank.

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
