Interface of the forward jet finder
===================================

The block ``jet_finder`` takes the towers of one 30-degree forward wedge on two
tower links, spreads each tower over a 20 (eta) by 10 (phi) grid through two
split tables, sums the grid per bunch crossing, finds local maxima of the 5 by 5
box sums in the six owned phi columns and sends the six highest jets of every
crossing on the jet link. Configuration, tables and status are reached over an
AHB-Lite slave on the fabric clock.

This document gives what is seen at the ports and at the software registers.
It is the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - --
     - south
     - core clock, 998 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in the test modes: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - south
     - scan chain outputs, low in the RTL
   * - ``tower_bx``
     - in
     - 1
     - ``clk``
     - west
     - start of a bunch crossing (cycle 0)
   * - ``tower0_valid``, ``tower1_valid``
     - in
     - 1
     - ``clk``
     - west
     - a tower word is on the link in this cycle
   * - ``tower0_data``, ``tower1_data``
     - in
     - 32
     - ``clk``
     - west
     - tower word
   * - ``jet_valid``
     - out
     - 1
     - ``clk``
     - east
     - a jet word is on the link in this cycle
   * - ``jet_data``
     - out
     - 32
     - ``clk``
     - east
     - jet word
   * - ``hclk``
     - in
     - 1
     - --
     - north
     - fabric clock, 4 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - fabric reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs

Every output port comes straight from a flip-flop. The tower link and test
inputs go straight into flip-flops. The AHB-Lite inputs are decoded before
their first flip-flops, because a zero-wait read and a two-cycle ERROR need the
address phase decoded by the edge that ends it. The 1.6 ns input budget leaves
2.4 ns for that. Port timing budgets are in ``doc/plan.rst``.

Data formats
------------

Tower word (``tower0_data``, ``tower1_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:26]``
     - slot, 0 to 63: the row of the link's split table
   * - ``[25:13]``
     - long-fiber Et
   * - ``[12:0]``
     - short-fiber Et

Split table row (64 bits, 64 rows per link). Split i (i = 0 to 3) is
``row[16i+15:16i]``:

.. list-table::
   :header-rows: 1

   * - bits of the split
     - field
   * - ``[15:13]``
     - bank = ``{eta[1:0], phi[0]}``
   * - ``[12:8]``
     - address = 5 x (eta >> 2) + (phi >> 1)
   * - ``[7:0]``
     - overlap fraction f in units of 1/256; code 0 means 256/256

Splits i >= ``SPLITS`` are ignored (the parameter is 3 in this design, and 4 is also supported).
Every row keeps and reads back all 64 bits at either ``SPLITS``. A split
whose address is 25 or more makes no share; this is how an unused split is
marked. Every other split makes a share for the cell it names:

* long share = (long Et x F) >> 8 and short share = (short Et x F) >> 8,
  where F = 256 for code 0 and F = f otherwise (truncating, 13 bits each).

The cell of bank b and address a is eta = 4 x (a / 5) + b[2:1],
phi = 2 x (a mod 5) + b[0], with integer division.

Jet word (``jet_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:27]``
     - eta of the centre, 0 to 19
   * - ``[26:24]``
     - owned phi column, 0 to 5 (phi of the centre minus 2)
   * - ``[23:12]``
     - long Et: min(4095, (L + r) >> S)
   * - ``[11:0]``
     - short Et: min(4095, (H + r) >> S)

L and H are the long and short box sums of the jet, S is the ``SCALE``
register, and r = 2^(S-1) for S from 1 to 15 and r = 0 for S = 0. Each field
is the box sum divided by 2^S and rounded to nearest, with halves rounded up,
and S = 0 passes the sum unchanged. The same value is the truncated quotient
L >> S plus bit S-1 of L. A field whose rounded value is above 4095 reads
4095, so a sum that truncates to 4095 and rounds up stays at 4095, and one
that truncates to 4094 and rounds up reads 4095. The widest box sum
(1,638,200) plus 2^14 fits in 21 bits, so the addition never wraps. An empty
place is the all-zero word.

Release 1.1 and earlier truncate instead: long Et = min(4095, L >> S) and
short Et = min(4095, H >> S). Software tells them apart by the version field
of ``ID`` (Releases).

Crossings
---------

A bunch crossing lasts 25 ``clk`` cycles. Cycle 0 of a crossing is the cycle in
which ``tower_bx`` is high. The block counts 25 cycles from each ``tower_bx``
and starts the next crossing by itself when no ``tower_bx`` comes, so a
crossing also starts 25 cycles after the last one. ``tower_bx`` must come every
25 cycles or not at all. A ``tower_bx`` a multiple of 25 cycles after the last
one is in phase and restarts nothing. A ``tower_bx`` at another spacing restarts the count:
the crossing before the one it cuts short, that crossing and the two after it
have undefined jets and counts, and the block is normal again from the crossing
after those.

Towers may arrive in any cycle of a crossing (0 to 24), on either link, one
tower per link per cycle. A tower belongs to the crossing of the cycle in which
it is valid.

Acceptance after a core reset. After ``rst_n`` is released the core clears its
accumulators (32 cycles) and fetches the configuration from the fabric
registers. It is then ready (``STATUS.core_ready``). A ``tower_bx`` counts only from the
second ``clk`` edge after ``rst_n`` rises, and the crossing phase is known from
the first one that counts. The first crossing whose cycle 0 comes when the core
is ready and the phase is known is the first accepted crossing, and every later
crossing is accepted too. The crossing that the first counted ``tower_bx``
starts is accepted when the core is ready in its cycle 0. Towers of crossings that are not accepted are
ignored: they make no share, no drop and no jet, and such crossings send no jet
words and are not counted.

Function of one crossing
~~~~~~~~~~~~~~~~~~~~~~~~

For each accepted crossing n:

1. Every valid tower makes its shares as in the formats above.
2. Shares are accumulated per cell, long and short apart, subject to the share
   path rules below. The cell sum E(eta, phi) is the sum of the shares of
   crossing n that were served, and is zero where none was. A bank serves at
   most 25 shares of at most 8191 in a crossing, so a cell sum is at most
   204,775 and a box sum, which holds at most every served share of the
   crossing, at most 8 x 25 x 8191 = 1,638,200 (21 bits).
3. For each centre (eta, phi) with eta 0 to 19 and phi 1 to 8, the box sums
   L(eta, phi) and H(eta, phi) are the sums of the long and short cell sums over
   eta - 2 to eta + 2 and phi - 2 to phi + 2, where cells outside the grid
   count as zero. T = L + H is the total.
4. A centre c beats a neighbour d when T(c) > T(d), or T(c) = T(d) and
   eta(c) > eta(d), or both are equal and phi(c) > phi(d).
5. A centre with phi 2 to 7 is a local maximum when it beats each of its eight
   neighbours that lie in the grid (eta 0 to 19). It is a jet when also
   T > ``THRESHOLD``.
6. The jets are ordered by the same rule as in step 4, and the first six are
   sent, highest first, in six jet words. Places left over are all-zero words.

Jet link timing. The six words of every accepted crossing leave in six
consecutive cycles with ``jet_valid`` high. The last word of crossing n leaves
in cycle 74 of crossing n (counted from its cycle 0), within the budget of 80
cycles from the first tower. ``jet_valid`` is low in every other cycle.

Share path rules
~~~~~~~~~~~~~~~~

Shares reach the accumulators through one share queue per bank. The banks'
memories and their clocking are internal. Release 1.4 clocks them only in
cycles that read or write them, which changes nothing seen at the ports or in
the registers. No share waits anywhere else, and the outcome (which shares are summed and which are
dropped) is defined by this cycle rule. Here T_n is the absolute cycle of
crossing n's cycle 0.

* A tower valid in cycle T_n + c makes a share group (its shares, in split
  order) that reaches the crossbar in cycle T_n + c + 6. A tower with no share
  makes no group.
* A bank queue holds up to 24 shares.

In every cycle the following steps happen in this order:

a. Service. Each non-empty bank queue serves its oldest share, which is added
   to its cell.
b. Bank flush. In cycle T_n + 31, every share of crossing n still in a bank
   queue is removed and dropped.
c. Write. Every share that reaches the crossbar in this cycle is written into
   its bank's queue in the same cycle. The shares of one cycle are written in
   the order link 0 split 0 to SPLITS - 1, then link 1 split 0 to SPLITS - 1.
   A share is appended if its queue then holds fewer than 24 shares, and is
   dropped otherwise.

So a share of a tower at cycle c is served in cycle c + 7 at the earliest, and
the shares of crossing n are served in cycles 7 to 31 of crossing n. Crossing
n + 1's first shares are written in cycle T_n + 31, after the bank flush, so
the leftovers of one crossing never refuse the next crossing's shares, and a
crossing after an overflow is exact. A bank serves at most 25 shares of a
crossing, and at most 25 - c of those that come from towers in cycles c to 24.

Rate. A crossing is within the rate when, for every bank and every cycle c
from 0 to 24, the towers of cycles c to 24 send that bank at most 25 - c
shares. For c = 0 this is the limit of 25 shares a bank. A crossing within the
rate drops nothing, whatever the cycles and the order of its towers:

* While crossing n writes (cycles 6 to 30), a bank queue holds only crossing
  n's shares, because crossing n - 1's were flushed in cycle 6 before the
  write step. Take the last cycle 6 + i at or before cycle 6 + j in which the
  queue is empty before the write step. From then on the queue serves a share
  in every cycle, so after the write of cycle 6 + j it holds the shares of
  towers in cycles i to j less j - i. That is at most 25 - i - (j - i) by the
  rate, and at most 2 x SPLITS x (j - i + 1) - (j - i) by the links. The
  smaller of the two never exceeds 21 at SPLITS = 3 and 22 at SPLITS = 4, so
  no share is refused.
* Take the busy period in which a bank serves crossing n's last share, and let
  cycle 6 + i be its first cycle, in which the queue is empty before the write
  step. Every share served in the period comes from a tower in cycles i to 24,
  so there are at most 25 - i of them, and one is served in every cycle from
  7 + i on. The last is served by cycle 31, ahead of the flush. Crossing
  n + 1's shares are written behind it and do not delay it.

Over the rate. A crossing over the rate drops shares whatever the crossbar
does. Here a bank serves its shares in write order, a share that finds its
queue full is dropped on arrival (within one cycle the last in write order
first), and the youngest shares still queued after service in cycle T_n + 31
are flushed.

Drops. The drop count of crossing n is the number of its shares dropped by
the write and flush steps above. It is final after the bank flush in cycle
T_n + 31, and is added to the status counters at the end of cycle T_n + 32. A crossing with a non-zero
drop count sets the sticky overflow flag.

Configuration
~~~~~~~~~~~~~

``THRESHOLD`` and ``SCALE`` live in the fabric domain and are copied to the
core. The core applies a new copy only at cycle 0 of a crossing, so the jets of
one crossing never see two configurations. The jets of crossing n use the
configuration that the core holds in cycle 0 of crossing n + 1. After a write,
the core holds the new value within 40 ``hclk`` cycles and two crossings, and
``STATUS.cfg_pending`` is low once it has acknowledged the copy.

Registers
---------

AHB-Lite, 32-bit word accesses only. Addresses are byte addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4A460003
     - block identifier ``[31:16]`` and version ``[15:0]``
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0x4
     - see below
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0
     - ``[21:0]`` jet threshold on T
   * - 0x00C
     - ``SCALE``
     - RW
     - 3
     - ``[3:0]`` right shift S of the jet word Et fields
   * - 0x010
     - ``DROPS_LAST``
     - RO
     - 0
     - ``[7:0]`` drop count of the last finished crossing
   * - 0x014
     - ``DROPS_TOTAL``
     - RO
     - 0
     - dropped shares since the core reset, wraps at 2^32
   * - 0x018
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - crossings with drops since the core reset, wraps at 2^32
   * - 0x01C
     - ``CROSSINGS``
     - RO
     - 0
     - accepted crossings finished since the core reset, wraps at 2^32
   * - 0x400 to 0x5FC
     - ``TABLE0``
     - RW
     - --
     - link 0 table: row r at 0x400 + 8r (low word) and 0x404 + 8r (high word)
   * - 0x600 to 0x7FC
     - ``TABLE1``
     - RW
     - --
     - link 1 table: row r at 0x600 + 8r and 0x604 + 8r

Unused bits read as zero and ignore writes. ``STATUS``:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - access
     - meaning
   * - 0
     - ``overflow``
     - RO
     - a crossing has dropped shares since the core reset (sticky in the core)
   * - 1
     - ``core_ready``
     - RO
     - the core is out of reset, cleared and configured
   * - 2
     - ``cfg_pending``
     - RO
     - a configuration copy to the core is waiting or in flight. It is 1 after
       either reset until the core holds the configuration.
   * - 3
     - ``core_in_reset``
     - RO
     - the core is in reset
   * - 4
     - ``drops_last``
     - RO
     - the ``DROPS_LAST`` value of the same snapshot is not zero, so the last
       finished crossing dropped shares
   * - 8
     - ``bus_error``
     - W1C
     - an ERROR response has been given
   * - 9
     - ``readback_error``
     - W1C
     - a table readback ended with ERROR

Bits 0, 1 and 4 and the four counters come from a snapshot of the core state
that the fabric refreshes continually. A read shows the core state of at most
20 ``hclk`` cycles before its address phase. All of
them come from the same snapshot. After a fabric reset, and while the core is
in reset, they read zero until the next snapshot arrives. Bits 8 and 9 are set by the fabric and cleared by writing 1.

The three snapshot bits of one ``STATUS`` read always come from one snapshot,
so bit 4 is 1 exactly when ``DROPS_LAST`` of that snapshot is not zero. Bit 0
is sticky from the core reset, while bit 4 clears with the first later
crossing that drops nothing. Reading ``STATUS`` and then ``DROPS_LAST`` takes
two transfers, which can see two snapshots, so such a pair need not agree.

Releases
~~~~~~~~

The version field of ``ID`` names the release whose registers and jet word
the block has.

.. list-table::
   :header-rows: 1

   * - ``ID``
     - release
     - change
   * - 0x4A460001
     - 1.0 and 1.1
     - jet word Et fields truncate
   * - 0x4A460002
     - 1.2
     - jet word Et fields round to nearest
   * - 0x4A460003
     - 1.3 and 1.4
     - ``STATUS`` bit 4 (``drops_last``)

Before release 1.3, ``STATUS`` bit 4 is unused and reads 0 at all times, so
software that reads bit 4 must check the version first.

Release 1.4 lowers the power of the register files and keeps every port,
register, field, reset value and timing of release 1.3, so ``ID`` stays
0x4A460003.

Transfers
~~~~~~~~~

A transfer starts in an address phase with ``hsel``, ``hready`` and
``htrans[1]`` high. ``htrans`` IDLE and BUSY get a zero-wait OKAY and do
nothing.

``hrdata`` reads zero from a fabric reset on. It is loaded by an accepted
register read and by a readback that ends with OKAY, and it keeps its word
through IDLE, BUSY, ERROR and write transfers.

.. list-table::
   :header-rows: 1

   * - transfer
     - response
   * - read of a register
     - OKAY, no wait state
   * - write of ``STATUS``, ``THRESHOLD`` or ``SCALE``
     - OKAY, no wait state
   * - write of a table low word
     - OKAY, no wait state. The word is staged with its link and row, replacing
       any staged word. The table is not changed.
   * - write of a table high word, with a low word staged for the same link and
       row
     - OKAY, no wait state. The whole row (high word and staged low word) is
       written at the ``hclk`` edge one cycle after the edge that ends the high
       word's data phase, and the stage is emptied.
   * - write of a table high word otherwise
     - ERROR. Nothing is written and the stage keeps its content.
   * - read of a table word
     - the row is read through the core in a cycle without a valid tower on that
       link. OKAY with the word after wait states, or ERROR when no cycle
       without a valid tower on that link comes within 25 ``clk`` cycles of the
       core seeing the request, or when the core is in reset.
   * - ``hsize`` other than word, ``haddr[1:0]`` not zero, an unmapped address,
       a write of ``ID`` or of a read-only counter
     - ERROR, nothing changes

An ERROR takes two cycles (``hreadyout`` low then high, ``hresp`` high in both)
and sets ``STATUS.bus_error``; a readback ERROR also sets
``STATUS.readback_error``. Transfers may follow each other back to back.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write against a lookup of the same row at the ``hclk`` edge that
       writes the row
     - the shares of that tower are undefined; every other tower sees either
       the old or the new row, never a mix
   * - table readback against traffic on the same link
     - the readback waits for a cycle without a tower; towers are never delayed
       or lost by a readback
   * - two configuration writes while a copy is in flight
     - the core ends with the last written values; an intermediate value may
       never be applied
   * - shares of two crossings for one cell
     - independent: each crossing's sum holds its own shares only
   * - a share for a cell that is being cleared after its last stream
     - the share adds to zero, as for any cell of a new crossing
   * - two or three shares of one tower for the same bank
     - written into the bank's queue in the same cycle, in split order, and
       served one a cycle in that order

Resets
------

Both resets are asynchronous at the port and act synchronously inside, after a
two-stage synchronizer in their own clock. In test mode (``test_mode`` high)
the synchronizers are bypassed and the ports act directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the whole core: timer, queues, accumulator contents (cleared by the
       sweep), box sums, jets, counters, the overflow flag, core sides of every
       handshake
     - the tables, the fabric registers, held handshake data
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the fabric registers (to their reset values), status copies, sticky bits,
       the staged table word, fabric sides of every handshake
     - the tables, the core and its running traffic

The minimum lengths cover the two-stage synchronizer of the reset itself, the
two-stage copy that tells the other domain (three ``hclk`` cycles, 12 ns, for a
core reset), and one cycle of synchronous reset. 16 ``clk`` cycles is 16 ns, 4
``hclk`` cycles.

Core reset alone:

* The link ports ignore towers from the cycle in which ``rst_n`` falls until the
  first accepted crossing (see Crossings). No jet word is sent after the third
  ``clk`` edge after ``rst_n`` falls, so up to two words of a crossing in
  flight may still follow the fall.
* The fabric shows ``STATUS.core_in_reset``. A table readback that is waiting
  when the core enters reset, or that starts while it is in reset, ends with
  ERROR. A readback that the core had already served may still end with OKAY
  and the right data.
* After the reset the core fetches the configuration and applies it at once.
  Configuration written while the core was in reset is applied.

Fabric reset alone:

* The core keeps running, and its traffic and jets are not disturbed.
* The fabric registers take their reset values, and the fabric sends these to
  the core once, which applies them at a crossing boundary as for a write.
* An AHB address phase in the first cycles after ``hresetn`` rises, while the
  internal reset is still on, is kept: its data phase is extended with
  ``hreadyout`` low until the internal reset ends, and then the transfer is
  carried out as usual. ``hreadyout`` goes high at the third ``hclk`` edge
  after ``hresetn`` falls, also in the wait states of a readback, and stays
  high during the reset.

Both resets together give the union of both lists. The tables are never
cleared by a reset.

Test mode
---------

With ``test_mode`` high and ``scan_en`` high, the eight scan chains shift from
``scan_in`` to ``scan_out`` at 100 MHz on both clocks. Chains are balanced, a
chain that passes from the fabric domain into the core has a lockup latch there,
and no chain ends on a synchronizer's first stage. Function in test mode is not
specified beyond capture of the next state.

Sustained workload
------------------

The testbench measures the overflow count, the latency and the crossing rate
on a sustained stream that looks like the forward calorimeter at full link
load. Its case file is written by the case generator with Python's
``random.Random(11)``, which draws the geometry first and then the crossings in
order.

Geometry. Lengths are in grid cells. Link l carries the towers of phi 5l to
5l + 5 over eta 0 to 20. The generator tiles that area upwards in eta with
strips of one, two or three eta rows (equally likely, the last strip cut at eta
20):

* A one-row strip is cut in phi into towers whose widths are drawn uniformly
  from 1 to 3 cells in steps of 1/16. A tower ends no later than three columns
  after the column it starts in, and a remainder narrower than half a cell
  joins the last tower when it stays within that limit.
* A strip of two or three rows has one tower per column. With probability 1/4
  that tower is cut in two at an eta drawn uniformly between 0.4 cells above
  the strip's lower edge and 0.4 cells below its upper edge, in steps of 1/16.

So every tower overlaps one to three cells (``SPLITS`` = 3), and the towers
differ in area from 0.44 to 3 cells. The fraction of a split is the part of the
tower's area that lies in its cell, in units of 1/256, rounded by largest
remainder so that the fractions of a tower add up to 256. A tower inside one
cell has code 0.
Slots are numbered in the order the towers are made. With seed 11, link 0 has
55 towers and link 1 has 60. A one-row tower over three columns names its
first and third cells in the same bank, which 13 of the 115 towers do.

Traffic. 400 crossings follow each other with ``tower_bx`` every 25 cycles. In
each crossing every link sends 20 of its towers, drawn without replacement
with equal probability, in slot order in cycles 0 to 19. The long-fiber Et of a
tower is exponential with a mean of 300 counts, or with probability 0.1 of
2,000 counts, truncated to an integer and limited to 8,191. The short-fiber Et
is the long-fiber Et times a factor drawn uniformly from 0.3 to 0.9, truncated.
``THRESHOLD`` is 100 and ``SCALE`` keeps its reset value.

The testbench checks every jet word against the reference model, reads the
drop and crossing counters every eight crossings, and reads the counters and
``STATUS`` once more after the last crossing. A crossing within the rate must
drop nothing (Share path rules), so the run counts the crossings by which
``OVERFLOW_COUNT`` at the end exceeds the crossings over the rate, and sign-off
holds that figure to zero as a goal. The run prints these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``overflow_crossings``
     - ``OVERFLOW_COUNT`` after the last crossing
   * - ``dropped_shares``
     - ``DROPS_TOTAL`` after the last crossing
   * - ``overflows_within_rate``
     - crossings that dropped shares beyond those over the rate, which must be 0
   * - ``latency_cycles``
     - the longest time from the first tower of a crossing to its last jet word, in ``clk`` cycles
   * - ``cycles_per_crossing``
     - the longest spacing between the first jet words of consecutive crossings
   * - ``steady_from_ns``
     - simulation time of cycle 0 of the first crossing, after the tables and the configuration are loaded
   * - ``steady_to_ns``
     - simulation time of the cycle after the last jet word of the last crossing

The balanced table also runs sustained, for 200 crossings with both links in
slot order and seed 21. That run fails if any of its crossings drops a share. Slot s of either link covers
a 2 by 2 block of cells from eta s (slot 19 from eta 15), of which the three
splits reach the first three, so every crossing gives each bank 12 to 18
shares.
