Forward jet finder: implementation plan
=======================================

The forward jet finder finds jets in one 30-degree forward wedge of the Level-1
calorimeter trigger. Six identical instances cover half of one forward end, so
we design one block, ``jet_finder``, in ASAP7 at 1.002 GHz (998 ps). Each bunch
crossing lasts 25 core cycles. In that time two tower links bring up to 40
towers, each tower is split over up to four cells of a 20 (eta) by 10 (phi)
grid, and the grid is summed, searched for local maxima and reduced to the six
highest jets. The ports, formats and register map are in ``doc/interface.rst``.

The block is one flat level. Revision A and revision B are two layouts of the
same frozen netlist.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_timer``
     - ``bx_timer``
     - crossing cycle and epoch, acceptance, accumulator sweep, stream schedule
   * - ``u_split0``, ``u_split1``
     - ``split_unit``
     - input register, table lookup (``u_table``), 2 x SPLITS multipliers, share register, readback port
   * - ``u_xbar``
     - ``share_xbar``
     - crossbar that writes every share into its bank's queue on arrival, share queue per bank, window flush, drop count
   * - ``u_bank0`` to ``u_bank7``
     - ``accum_bank``
     - read-modify-write of the active set (``u_set0``, ``u_set1``) with forwarding, stream read and scrub of the idle set
   * - ``u_box``
     - ``box_sum``
     - 5 x 5 sums per depth over the streamed grid
   * - ``u_max``
     - ``local_max``
     - local maximum and threshold in the six owned columns
   * - ``u_select``
     - ``jet_select``
     - top six, jet word format, jet link
   * - ``u_regs``
     - ``ahb_regs``
     - AHB-Lite slave, registers, staged table writes, configuration copy, status snapshot, readback handshake
   * - ``u_core_reset``, ``u_fabric_reset``
     - ``reset_sync``
     - reset synchronizers with test bypass

Wrappers hold everything that is not plain logic: ``table_ram``
(fakeregfile_64x64), ``bank_ram`` (fakeregfile_32x46), ``clock_gate`` (ICG
cell, test enable on ``scan_en``), ``sync_cell`` (two-flop synchronizer) and
``reset_sync``. The macro instance inside each RAM wrapper is ``u_mem``, so the
18 macros are ``u_split<l>/u_table/u_mem`` and ``u_bank<k>/u_set<s>/u_mem``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - write clock
     - read clock
   * - ``table_ram``
     - fakeregfile_64x64
     - 2
     - ``hclk`` (whole rows)
     - ``clk``
   * - ``bank_ram``
     - fakeregfile_32x46
     - 16
     - ``clk``
     - ``clk``

The macros are 1R1W register files with a registered read: the address and
``ren_in`` are sampled at a rising ``rclk`` and the word appears at
``rdata_out`` after the clock-to-output delay of that edge. A write samples
``waddr_in``, ``wdata_in`` and ``wmask_in`` at a rising ``wclk`` and changes
only the bits whose mask bit is 1. A read at the edge that writes the same word
returns the old word, so the logic forwards in-flight writes. Our behavioral
models (``rtl/models``) follow these rules; the kit's own models have other
ports and OR the written data into the array.

From release 1.4 each macro clock pin has a clock gate of its own inside the
wrapper. ``rclk`` is enabled by the read enable and ``wclk`` by the write
enable of the same edge, and the test enable of every gate is ``scan_en``. A
stopped ``rclk`` holds ``rdata_out`` as a low ``ren_in`` does, so the logic
sees no new word in a cycle without a read. The two gates of a bank file
may differ by their skew, so nothing may depend on the word that a read
returns when a write of the same word comes at the same edge. The
forwarding already takes the in-flight write in that case.

The views are typical only (218 ps clock to output at TT). We plan the SS read
at 400 ps, so every constraint file derates the macros' late cell delay by
400 / 218, and logic after an SRAM output is limited to the add-and-forward step
of the bank. Table reads are registered before any logic.

Crossing timeline
-----------------

Cycle numbers count from cycle 0 of a crossing, the cycle of ``tower_bx`` at
the port. "Holds in cycle k" means that a register's output carries the value
during cycle k.

.. list-table::
   :header-rows: 1

   * - step
     - register holds the tower's data in cycle
   * - input register (``u_split<l>``), ``tower_bx`` register (``u_timer``)
     - 1
   * - table address to the SRAM (``rclk`` edge at the end of cycle 1)
     - 1
   * - SRAM output, row register
     - 2, 3
   * - multiply, two stages
     - 4, 5
   * - share register (group ready for the crossbar)
     - 6
   * - bank share queue (written by the crossbar at the end of cycle 6)
     - 7
   * - bank share register (served at the end of cycle 7), SRAM read address
     - 8
   * - accumulate window: bank share registers of crossing n
     - 8 to 32
   * - stream read of the idle set, tile a (a = 0 to 24)
     - 33 + a
   * - stream tile a at the ``box_sum`` input
     - 35 + a (35 to 59)
   * - pair, horizontal and vertical sums, total T (last band)
     - 60 to 64
   * - neighbour compares, candidate slots
     - 65
   * - merge into the sorted top-six list
     - 66
   * - list held, copied to the send buffer
     - 67, 68
   * - six jet words at the output register
     - 69 to 74

The last jet of a crossing leaves in cycle 74, six cycles inside the budget of
80.

In the share path rule of ``doc/interface.rst``, a group reaches the
crossbar in cycle c + 6 from the share register, and each of its shares is
written into its bank's queue at the end of that cycle. It is "served" in
cycle c + 7 at the earliest, when the bank queue head moves into the bank
share register. Crossing n's shares still queued after the service of its
cycle 31 are flushed, because they can no longer be served in the window. The
next crossing's first group is written in that same cycle and finds the
space free.

Share queue
~~~~~~~~~~~

Each bank queue holds 24 shares in 2 x SPLITS write columns, six columns of
four rows at SPLITS = 3. Position p of the queue lies in column p mod 6, so
the writes of one cycle, which go to consecutive positions from the tail,
always land in different columns:

* The crossbar ranks the lanes of one cycle (link 0 splits 0 to 2, then link
  1 splits 0 to 2). A lane's rank is the number of earlier lanes that name the
  same bank, and it is shared by all eight queues.
* Column c of bank k takes the lane that names bank k with rank (c - tail) mod
  6. Each column has one 6:1 select, and each entry is written through its
  own clock gate, so no stored share sits behind a wide multiplexer.
* Writes of rank below the room (24 less the shares left after service) are
  taken. The number taken selects the next tail and count among values
  prepared from the registers, which keeps the ranks off the pointer update.
* An entry keeps the epoch's low bit. The crossbar holds the epoch of each
  parity, and the bank share register takes the full epoch from it, because a
  queue never holds shares of two crossings of one parity.

Sets and epochs
~~~~~~~~~~~~~~~

Each bank has two sets. The epoch of a crossing is its accepted-crossing count
modulo 16 and the set is the epoch's low bit. The tower takes its epoch in the
input register and the epoch travels with its shares. A bank word is
``{tag[3:0], long[20:0], short[20:0]}``. A read whose tag differs from the
share's epoch (or, in the stream, from the streamed crossing's epoch) counts as
zero.

* Window of crossing n: bank share registers in cycles 8 to 32, SRAM reads in
  the same cycles, writes of the sums up to two cycles later (cycles 10 to 34).
* Stream of crossing n: reads of address a in cycle 33 + a. The last writes of
  the window land in cycles 33 and 34 and the stream takes them by forwarding.
* Scrub: the stream rewrites a word it read two cycles later (35 + a) with
  zero Et and tag n. Up to release 1.3 every word is scrubbed. From release
  1.4 a word is scrubbed only when it can hold Et: the word read has a
  non-zero Et field, whatever its tag, or a window write of crossing n was
  forwarded into the stream read. A word with zero Et reads as zero under
  any tag, so it is left as it is (Release 1.4).
* The window of crossing n + 2 (same set) reads from cycle 58 of crossing n,
  while the scrubs of addresses 23 and 24 land in cycles 58 and 59. A window
  read that misses a scrub of its set and address, in the cycle of the read or
  the next, takes the word as zero, whatever its tag. A stream cut short by a
  ``tower_bx`` leaves words with Et under any tag, the epoch of crossing n + 2
  included, so the tag alone does not clear them. The window's own first
  write comes no earlier than cycle 60.
* After a core reset the timer sweeps all 32 words of every bank: set 0 to tag
  15 and set 1 to tag 14, which neither set uses first, with zero Et. It takes
  32 cycles.

Add first, select late
~~~~~~~~~~~~~~~~~~~~~~

The add-and-forward step must fit in one cycle, because the next share to the
same cell can arrive in the next cycle. Selecting before adding does not fit:
SRAM read (400 ps planned at SS), tag compare, forward select and a 21-bit add
are about 596 ps of logic in LVT against 543 ps left after the read. So the
bank adds the share to the raw SRAM sums and, in parallel, to the newest
in-flight write for the same set and address, and then selects among SRAM plus
share, forwarded plus share and the share alone. Forwarding matches on set and
address. The path is about 394 ps in LVT.

Unit boundaries
---------------

All signals are in ``clk`` unless marked. ``rst`` is the synchronized core
reset, active high and synchronous. Cycle numbers are those of the timeline.

``bx_timer``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``tower_bx``
     - in
     - port; registered first thing
   * - ``cfg_ready``
     - in
     - the first configuration after reset has been applied
   * - ``in_cyc[4:0]``, ``in_epoch[3:0]``, ``in_accept``
     - out
     - for the port cycle whose values the input registers hold now: its
       crossing cycle, its crossing's epoch, and whether that crossing is
       accepted
   * - ``cfg_apply``
     - out
     - one cycle per crossing, when ``in_cyc`` is 0: the core may apply a new
       configuration copy
   * - ``flush``, ``flush_epoch[3:0]``
     - out
     - cycle 30 of an accepted crossing, and its epoch;
       ``share_xbar`` derives the bank flush of cycle 31 from it
   * - ``sweep_we``, ``sweep_addr[4:0]``
     - out
     - the reset sweep, 32 cycles after the reset
   * - ``stream_rd``, ``stream_addr[4:0]``, ``stream_epoch[3:0]``
     - out
     - stream read of address a of an accepted crossing in cycle 33 + a
   * - ``tile_valid``, ``tile[4:0]``, ``tile_epoch[3:0]``
     - out
     - the same, delayed to cycle 35 + a, beside the banks' stream outputs
   * - ``ready``
     - out
     - sweep done and ``cfg_ready``

``split_unit`` (parameter ``SPLITS``)

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``tower_valid``, ``tower_data[31:0]``
     - in
     - port, into the input register
   * - ``in_epoch[3:0]``, ``in_accept``
     - in
     - from the timer, for the input register
   * - ``hclk``, ``tbl_we``, ``tbl_waddr[5:0]``, ``tbl_wdata[63:0]``
     - in
     - table write port, ``hclk`` domain
   * - ``rb_req``, ``rb_row[5:0]``
     - in
     - readback request (held until ``rb_done``)
   * - ``rb_done``, ``rb_data[63:0]``
     - out
     - one cycle; the row read in the first cycle whose input register holds no
       valid tower, data valid with ``rb_done``
   * - ``grp_valid``, ``grp_epoch[3:0]``
     - out
     - share register, cycle 6: a group with at least one share
   * - ``share_valid[SPLITS-1:0]``, ``share_bank[i][2:0]``, ``share_addr[i][4:0]``, ``share_long[i][12:0]``, ``share_short[i][12:0]``
     - out
     - the shares of the group

``share_xbar`` (parameter ``SPLITS``)

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - link 0 and link 1 share groups
     - in
     - as ``split_unit`` gives them, prefixed ``l0_`` and ``l1_``
   * - ``flush``, ``flush_epoch[3:0]``
     - in
     - from the timer
   * - ``bank_valid[7:0]``, ``bank_addr[k][4:0]``, ``bank_epoch[k][3:0]``, ``bank_long[k][12:0]``, ``bank_short[k][12:0]``
     - out
     - bank share registers, cycles 8 to 32
   * - ``drop_valid``, ``drop_count[7:0]``
     - out
     - cycle 32, after the bank flush: the drop count of the flushed crossing

``accum_bank``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``share_valid``, ``share_addr[4:0]``, ``share_epoch[3:0]``, ``share_long[12:0]``, ``share_short[12:0]``
     - in
     - this bank's share register from ``share_xbar``
   * - ``sweep_we``, ``sweep_addr[4:0]``
     - in
     - from the timer
   * - ``stream_rd``, ``stream_addr[4:0]``, ``stream_epoch[3:0]``
     - in
     - from the timer
   * - ``stream_long[20:0]``, ``stream_short[20:0]``
     - out
     - cycle 35 + a: the sums of address a of the streamed crossing (zero where
       the tag differs)

``box_sum``, ``local_max``, ``jet_select``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``tile_valid``, ``tile[4:0]``, ``tile_epoch[3:0]``
     - in (``box_sum``)
     - from the timer, cycle 35 + a
   * - ``cell_long[k][20:0]``, ``cell_short[k][20:0]``, k = 0 to 7
     - in (``box_sum``)
     - bank k's stream output: eta = 4 x (a / 5) + k[2:1], phi = 2 x (a mod 5) + k[0]
   * - ``cfg_threshold[21:0]``, ``cfg_scale[3:0]``
     - in
     - the core's configuration; each crossing latches it with its first tile
   * - ``jet_valid``, ``jet_data[31:0]``
     - out (``jet_select``)
     - output register at the port, cycles 69 to 74

Between ``box_sum``, ``local_max`` and ``jet_select``, each row band is handled
as it completes, five cycles apart, so only the last band sets the latency.
Centre columns come in pairs (2p + 1, 2p + 2, p = 0 to 3).

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``box_valid``, ``box_band[2:0]``, ``box_pair[1:0]``, ``box_epoch[3:0]``
     - the ``box_sum`` output register holds centre columns 2p + 1 and 2p + 2 of
       band B, for eta 4B - 2 to 4B + 3
   * - ``box_long``, ``box_short``, ``box_total``
     - L, H and T of those centres (rows 4 and 5 are final only in band 4)
   * - ``box_threshold``, ``box_scale``
     - the crossing's configuration, latched with its first tile
   * - ``peak_valid``, ``peak_last``, ``peak_epoch[3:0]``
     - a decision of ``local_max`` (20 per crossing), the last one, and the
       crossing; ``jet_select`` starts a new list when the epoch changes
   * - ``peak_found[3:0]``, ``peak_total``, ``peak_long``, ``peak_short``, ``peak_eta``, ``peak_phi``
     - up to four local maxima per decision, with their sums, eta and owned
       column; empty slots are zero

Eta 0 can never be a local maximum, because the box of eta 1 contains it and
wins the tie, so band 0 decides nothing.

``ahb_regs``

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - AHB-Lite ports
     - in, out
     - ``hclk`` domain
   * - ``hrst``
     - in
     - synchronized fabric reset, ``hclk``, active high
   * - ``rst``
     - in
     - synchronized core reset
   * - ``cfg_apply``
     - in
     - from the timer
   * - ``cfg_ready``, ``cfg_threshold[21:0]``, ``cfg_scale[3:0]``
     - out
     - core copy of the configuration
   * - ``core_ready``, ``drop_valid``, ``drop_count[7:0]``
     - in
     - for the status counters (the counters live in the core side of
       ``ahb_regs``)
   * - ``rb0_req``, ``rb1_req``, ``rb_row[5:0]``, ``rb0_done``, ``rb1_done``, ``rb0_data[63:0]``, ``rb1_data[63:0]``
     - in, out
     - core side of the readback handshake, to the split units
   * - ``tbl_we[1:0]``, ``tbl_waddr[5:0]``, ``tbl_wdata[63:0]``
     - out
     - ``hclk`` domain, to the tables

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift, capture
     - domain
   * - ``clk``
     - ``clk``
     - 998 ps
     - 10 ns
     - core
   * - ``hclk``
     - ``hclk``
     - 4 ns
     - 10 ns
     - fabric, asynchronous to ``clk``

Each reset is synchronized in its own domain by two flops, and every other flop
uses synchronous reset, because the ASAP7 scan flop has no asynchronous reset.
Each domain also synchronizes the other domain's reset state. Only the request
and acknowledge flops of a handshake are reset. The data it carries is held
without reset, so a reset under a raised acknowledge cannot change it.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - configuration, fabric to core
     - held registers qualified by a four-phase request and acknowledge. The
       fabric starts a copy after each write, after its own reset, and whenever
       the core signals that it needs one (after a core reset). The core applies
       the first copy after its reset at once and later copies at
       ``cfg_apply``.
   * - status, core to fabric
     - held snapshot with a four-phase handshake, repeated continually
   * - table readback
     - request with link and row, answered with the 64-bit row and a timeout
       flag by four-phase handshake. The core gives up after 25 cycles.
   * - table content
     - the two-clock SRAM itself; the whole row is written at one ``hclk``
       edge
   * - resets
     - two-flop synchronizers, and a synchronized copy of the other domain's
       reset state

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 998 ps, ``hclk`` 4 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 1
     - 0
     - both 10 ns

Full scan in eight balanced chains, stitched by location after the first
global placement of revision A. Revision B takes revision A's chains flop for
flop, so that its netlist stays the frozen one. Clock gates are ICG cells
whose test enable is ``scan_en``.
In test mode the reset synchronizers are bypassed.

Sizes and margins
-----------------

* Share: a 13-bit Et times a fraction of at most 256/256, shifted right by 8,
  so 13 bits.
* Cell sum: a bank serves at most 25 shares of a crossing, so a cell holds at
  most 25 x 8,191 = 204,775 (18 bits). The bank word keeps 21 bits per depth,
  as the box sums need them.
* Box sum: at most every served share of a crossing, 8 x 25 x 8,191 =
  1,638,200, so 21 bits per depth and 22 bits for the total T and the
  threshold.
* Drop count: at most 2 links x 25 towers x 4 shares = 200 per crossing, so 8
  bits.
* Bank queue: within the rate a bank queue holds at most 21 shares at
  SPLITS = 3 (towers in cycles 0 to 3 that name one bank three times on both
  links: 24 shares in, 3 served), and 22 at SPLITS = 4. The queue is 24 deep,
  a multiple of both lane counts (``doc/interface.rst``, Share path rules).
* Latency: 74 cycles from cycle 0 to the last jet word, against 80.
* Setup margin on SRAM paths: the macros' late delay is raised to the planned
  400 ps read at SS in every constraint file, 182 ps more than the typical
  view's 218 ps.

Outline
-------

Revision A's core is a 2:1 rectangle at the specified 50% utilization of the
routed layout, counting standard cells, taps, spare cells and macros over
the core area. Release 2.0 sized it from the routed occupancy of the last
routed layout of the same netlist, release 1.4's revision A, which occupied
46.3887% of its 244.08 x 122.04 um core, 13,818.0 um2:

* core area = occupancy / 0.50, width twice the height
* rows = ceil(sqrt(core area / 2) / 0.27) = ceil(435.4) = 436. Ten sites are
  exactly two rows, so whole rows give an exact 2:1 core.
* die = core plus the 1.08 um margin on every side

The core is 235.44 x 117.72 um and the die 237.60 x 119.88 um
(28,483.5 um2). Revision B keeps revision A's core origin and width and gives
up a full-width north strip. Release 2.0 gave it revision A's rows times
revision A's routed utilization over 0.55, rounded up:
ceil(436 x 0.497574 / 0.55) = ceil(394.4) = 395 rows, a core of
235.44 x 106.65 um and a die of 237.60 x 108.81 um (25,853.3 um2). The strip
is the other 41 rows, 11.07 um or 9.4% of revision A's core height.

Chip integration holds these dies and every pin of release 2.0, so the rows
are fixed in ``flow/settings.tcl`` (``core_rows``) and a later netlist is
held to the targets by the utilization check below. The layout's occupancy
moves with every new netlist and placement, because repair, hold buffers and
the clock tree depend on them.

The die goals follow from the rows. The locked goal is at most 28,750 um2,
the die of 438 rows of revision A (238.68 x 120.42 um, 28,742 um2), which
leaves room for 1.2% more occupancy than release 1.4's before the goal
fails. Revision B's own configuration holds its die to that of
ceil(436 x 0.50 / 0.55) = 397 rows on revision A's width,
237.60 x (397 x 0.27 + 2.16) um = 25,981.6 um2, so the goal is at most
25,982 um2 (``signoff/jet_finder_revb.toml``).

Utilization check
~~~~~~~~~~~~~~~~~

The project's floorplan check (``scripts/check_floorplan.py``) holds each
revision's utilization to its target. The routed layout (``make
check-layout``) must lie at most at the target and no more than half a point
below it:

.. list-table::
   :header-rows: 1

   * - revision
     - target
     - routed utilization required
   * - A
     - 50%
     - 49.50% to 50.00%
   * - B
     - 55%
     - 54.50% to 55.00%

The placed layout (``make check-floorplan``) is held only to the target,
because repair, hold buffers and the tree are still to come.

The figures below are those of the final layouts of release 2.1 in the
working build: core and die from their DEF, routed utilization, cells and
SLVT share from the flow's final summary of the ``func`` mode. The
utilization check (``scripts/check_floorplan.py --routed`` on each final DEF)
passed on both, with ``PASS utilization: 49.61% routed, 49.50% to the planned
50.00% required`` on revision A and 54.71% against 54.50% to 55.00% on
revision B.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - core (um)
     - 235.44 x 117.72 (436 rows)
     - 235.44 x 106.65 (395 rows)
   * - die (um)
     - 237.60 x 119.88 (28,483.5 um2)
     - 237.60 x 108.81 (25,853.3 um2)
   * - routed utilization (cells, taps and macros over the core)
     - 49.61% (release 2.0: 49.76%)
     - 54.71% (release 2.0: 54.90%)
   * - cells (SLVT share)
     - 66,629 (7.6%)
     - 66,599 (5.3%)

Earlier outlines
~~~~~~~~~~~~~~~~

Releases 1.0 to 1.4 kept the outline that was frozen with the RTL. It was
sized from the synthesized cell area times a growth factor of 1.27, taken
from the first routed run (finding R12 in ``doc/design_review.rst``), which
gave revision A 452 rows (244.08 x 122.04 um). Revision B's rows were
452 x 0.4962 / 0.55 = 407.8, so 408 rows (110.16 um). Release 1.0 filled
these cores to 49.62% and 54.97%. The bank queues of release 1.1 took about
4,200 cells out, and release 1.4 filled only 46.39% and 51.28%. Release 2.0
replaces that outline (Release 2.0, below).

RTL freeze
----------

The RTL is frozen at the commit that adds this section, after the first
whole sign-off runs of both revisions. The last change before the freeze
built the reset bypass of ``reset_sync`` from kit cells, because the crossing
check of the first run found the fabric reset port reaching fabric flops in
func mode. From here on an RTL change needs a reason from a report, a review
or a failing test.

One change followed the freeze. The sustained workload (400 crossings with
towers over up to three cells) dropped one share in 3 crossings that no bank
overran. A one-row tower over three columns names one bank twice and held its
link's tower queue for a cycle, and the late bank then lost its last share in
the bank flush. Each link's tower queue now has a held share register
(finding W1 in ``doc/design_review.rst``). The netlist of both revisions is
synthesized from the RTL with this change, and the freeze holds again from the
commit that records it here.

Release 1.1 changed the share path after release 1.0 was signed off. The
held share still let a crossing within the rate drop a share (finding W2):
a link issued only from its oldest group and its held share, so a bank with a
free entry could wait behind another bank's conflict. The workload's
generator at other seeds dropped shares in 7 of 25,200 crossings within the
rate, and the review of the change added cases S1 to S4. Every share is now
written into its bank's queue on arrival, and the tower queues and held
shares are gone (``runs/release_1_1.rst``). The change stays inside
``share_xbar`` and ``share_queue``. The ports, the register map, the service
window, the latency of 74 cycles and both outlines are those of release 1.0.
The freeze holds again from the commit that records it here.

Release 1.2
-----------

Release 1.2 is made on the routed and signed-off databases of release 1.1,
as the last change that may touch the base layers before tapeout. It carries
one functional change, rounding of the jet word's Et fields, and the spare
cells that later metal-only changes will use. The frozen design (1.1's RTL,
scripts and constraints) stays as it is, so make still rebuilds release 1.1
byte for byte. The RTL, model and test changes are patches in ``eco/`` that
make applies to a copy under ``build/eco/source``, at release 1.2's commit.

Rounding
~~~~~~~~

The fields were L >> S and H >> S, which drops the S low bits of the box
sum. Over box sums whose low bits are evenly spread, truncation reads low by
(2^S - 1)/2 counts of the box sum on average, 3.5 counts at the reset value
S = 3. A sum of jet Et over the jets of all wedges (the trigger's HT) adds
that bias once per jet, so the six jets of one wedge read 21 counts low at
S = 3.

Rounding to nearest with halves up gives (L + r) >> S with r = 2^(S-1) for
S from 1 to 15 and r = 0 for S = 0. Of the 2^S residues, the lower half
rounds down by 0 to 2^(S-1) - 1 counts and the upper half up by 2^(S-1) to 1
count, so the mean error is +1/2 count for every S from 1 to 15, against
-(2^S - 1)/2 for truncation. S = 0 stays exact.

The widest box sum is 1,638,200, and 1,638,200 + 2^14 = 1,654,584 is below
2^21, so a 21-bit sum never wraps. The RTL forms the same value as the
truncated quotient L >> S plus bit S-1 of L: a 16-to-1 select of the round
bit and an increment for each field. Whenever a bit is shifted out the
quotient is below 2^20, so the increment cannot carry out of 21 bits
either. The saturation to 4095 follows the increment, so a field that
truncates to 4095 and rounds up stays at 4095, and one that truncates to
4094 and rounds up reads 4095. The ``ID`` version field moves from 1 to 2.
Nothing else at the ports changes, and no register is added, so the latency
(last jet word in cycle 74) and the scan chains are release 1.1's.

The edit
~~~~~~~~

Two cones change. The jet word's formatting cone runs from ``jet_select``'s
send registers (``send_long``, ``send_short``, ``send_scale``) to the D pins
of ``jet_data[23:0]`` on ``clk``. Synthesis folded the ``ID`` constant into
the D logic of ``hrdata[0]`` and ``hrdata[1]`` on ``hclk``, so there is no tie
cell to swap, and those two cones are the second site.

The new logic of both sites is synthesized alone, in its unit (``jet_select``
and ``ahb_regs``), and the fan-in cones of the changed registers are cut out
of the unit netlists at their register boundary. The ECO stage finds the old
cones by query in each revision's own database, because the two revisions'
release 1.1 netlists differ by repair buffers and sizes. The cells that feed
nothing but the changed registers are removed, the new cells go to free
sites next to their cone with every release 1.1 cell locked, and only the
touched nets are rerouted. Timing is repaired by sizing and buffering on
those nets alone, with hold and slew judged as in release 1.1's timing ECO.

The estimate was 150 to 250 cells for the jet word and a few for the two
read-data bits. The cut cones hold 245 and 89 cells. The read-data cone is
larger than its change because the cut repeats the address decode that the
other 30 read-data bits share.

Spare cells
~~~~~~~~~~~

Release 1.2 is the last change to the base layers, so its ECO stage also
places spare cells for later fixes in the metal layers alone. The spares form
clusters on one grid over the standard-cell area of each revision. Both
revisions get the same clusters under the same names, and none of them moves
a release 1.1 cell. The map is ``eco/spare_cells.csv``, written by
``scripts/spare_map.py`` from the two release 1.1 layouts. From release 2.0
the map holds only each cluster's place on the grid, and each layout sets
its own target points at its place stage (Release 2.0, Floorplan).

Mix
^^^

We size the spares from the change that release 1.2 makes. The rounding
change is about 150 to 250 cells in the formatting cone of the jet word plus
the two ``hrdata`` bits: for each Et field a 16:1 select of the round bit, a
21-bit increment and a saturation at 4095. A later fix of logic like this
(a wrong round bit, one saturation, one read-data bit) is a few tens of
gates at one site, made of the same functions. One cluster therefore holds:

.. list-table::
   :header-rows: 1

   * - cells
     - cell
     - serves
   * - 2
     - NAND2x1
     - general logic, carry terms
   * - 2
     - NOR2x1
     - general logic, zero and saturation tests
   * - 2
     - INVx1
     - polarity, the multiplexer select
   * - 1 each
     - AOI22x1, OAI22x1
     - select and merge terms
   * - 1
     - XOR2x1
     - one bit of an increment or a compare
   * - 2
     - BUFx2
     - a longer reach, or a hold delay
   * - 1
     - AO22x1
     - 2:1 multiplexer with one inverter on the select
   * - 1
     - SDFHx1
     - one register bit
   * - 1
     - TIELOx1
     - ties every input of the cluster

The kit has no MUX2 cell, so AO22 takes that place. Every cell is RVT and
none is one of the weak ``*xp*`` cells that the flow does not use. A cluster
is 13 spare gates and one tie cell, 1.59 um2 of cell area.

Count and pitch
^^^^^^^^^^^^^^^

The plan asks for about 1% of the placed cells. Revision A has 66,641, so 1%
is 666 cells or 47.6 clusters. We use one pitch in x and y on revision A's
2:1 core, which gives 5 rows of 10 clusters:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - core (um)
     - 244.08 x 122.04
     - 244.08 x 110.16
   * - clusters
     - 50 (10 x 5)
     - 50 (10 x 5)
   * - spare cells
     - 700 (650 gates, 50 tie cells)
     - 700
   * - share of placed cells
     - 1.05% of 66,641
     - 1.06% of 65,982
   * - pitch (um)
     - 24.41 x 24.41
     - 24.41 x 22.03
   * - cell area added
     - 79.5 um2
     - 79.5 um2
   * - utilization, 1.1 and with spares
     - 46.0% and 46.3%
     - 50.8% and 51.1%

With this pitch every site of the core is within about 12 um in x and in y of
a grid point. An edit site then has four clusters around it, with 52
spare gates and 4 flops, which is about a quarter of the rounding change.
The formatting cone near the east edge has the ten clusters of columns 8 and
9 within one pitch.

Grid rule
^^^^^^^^^

The rule is the same for both revisions and uses each revision's own core
(x1, y1, width W, height H):

- Cluster ``rJcI`` (row J from 0 to 4, column I from 0 to 9) is centred at
  x1 + (I + 0.5) W / 10, y1 + (J + 0.5) H / 5.
- Its footprint is 5.4 um wide and four rows high. It must lie on rows,
  outside every macro with its 2 um halo, outside every placement blockage,
  and at least 4.32 um from every core edge, where the pins and their port
  buffers sit.
- A footprint that breaks this moves to the nearest footprint that keeps it,
  by the distance between the centres, site by site and row by row.

Revision B keeps revision A's macros and is lower, so its rows 1 and 3 meet
other macros than revision A's. 13 clusters move on each revision, by 0.5 to
10.9 um. The cells of a cluster are dealt over its four rows with one cell
width between them, and the ECO stage legalizes them into free sites with
every release 1.1 cell locked.

Cells are named ``spare_rJcI_ROLE`` (``nand0``, ``nand1``, ``nor0``,
``nor1``, ``inv0``, ``inv1``, ``aoi22``, ``oai22``, ``xor``, ``buf0``,
``buf1``, ``mux``, ``flop``). The tie cell is ``spare_rJcI_tie`` and drives
``spare_rJcI_tie_net``, which reaches every input of the cluster, the flop's
CLK, D, SE and SI included. Every output is left open. The flops are on no
scan chain, and the project's scan and floorplan checks count them on a line
of their own.

Trial of one cluster
^^^^^^^^^^^^^^^^^^^^

Before the map was made, one cluster with its flop was added to a copy of
revision A's release 1.1 database, legalized with every other instance
locked, and only its tie net was routed. No release 1.1 cell moved and no
release 1.1 net changed. The layout was then run through the sign-off
structure, equivalence and timing checks (``--only structure,equiv,timing``),
with an ``[[allow]]`` of ``constant_output`` on ``spare_*``:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - on the spare cells
   * - structure
     - FAIL, 6 of 7
     - 0 unlisted constant outputs, and the ``[[allow]]`` failed as a name
       that matches no finding
   * - structure, without the ``[[allow]]``
     - PASS, 7 of 7
     - nothing
   * - equiv
     - PASS, 6 of 6
     - 16,752 of 16,752 registers proved, the spare flop not among them
   * - timing (parasitics, electrical, corners, slack, clocks, sdc,
       constrained, exceptions)
     - PASS
     - 0 register clock pins without a clock, 0 unconstrained endpoints,
       0 registers clocked in no mode, setup +53.8 ps and hold +8.3 ps as in
       release 1.1

The command raises nothing on a spare whose outputs are open, although the
review expected a ``constant_output`` finding (E2). Its output
drives no net, so it is no constant output. The tied flop drives nothing, and
the checks count exactly what they count on release 1.1 (16,752 registers
compared, 16,772 clock pins in the tree) and find no register without a
clock. The flop therefore stays in the mix. Because a name under ``[[allow]]`` that matches nothing
fails the structure check, the release 1.2 configurations carry no
``[[allow]]`` for the spares. The project's own scan chain script and
floorplan check failed on the trial layout before they learned to count
``spare_*`` flops apart (1 scan flop on no chain, and a flop not clocked from
``clk`` or ``hclk``), and they pass on it now.

Whole map
^^^^^^^^^

The same steps on copies of both revisions with the whole map gave:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - spare and tie cells placed
     - 700
     - 700
   * - largest move in legalization
     - 2.5 um
     - 2.6 um
   * - release 1.1 cells moved
     - 0
     - 0
   * - release 1.1 nets with new wires (connections unchanged)
     - 56
     - 85
   * - router violations
     - 0
     - 0
   * - floorplan check
     - pass, 50 spare flops with a tied clock, 46.3%
     - pass, 50 spare flops with a tied clock, 51.1%

The router moves some neighbouring wires to fit the 50 tie nets, so the
targets for rerouted nets below allow for neighbours. On revision A the whole map also passed structure,
equivalence and timing without any ``[[allow]]`` (setup +53.8 ps, hold
+8.3 ps).

Targets of the edit
~~~~~~~~~~~~~~~~~~~

Each revision's release 1.2 configuration holds its ECO layout to its own
release 1.1 layout and bounds the edit with figures of the change:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells moved, cells resized
     - 0
     - no release 1.1 cell may move or change size
   * - cells removed
     - 250
     - the truncating cone of 24 bits (a 16-to-1 select and a saturation
       term per bit, about 170 cells), its repair buffers, and the few
       read-data cells that only ``hrdata[1:0]`` use
   * - cells added
     - 1,100
     - 400 cells of new logic and repair (the two cut cones hold 334) and
       the 700 spare and tie cells
   * - nets rerouted
     - 1,200
     - the edit touches about 570 nets (the new logic's nets, the register
       and port nets it reads, the D nets of the 26 changed registers and
       the 50 tie nets), and the router lays some neighbours again to make
       room, so twice that

Budget
~~~~~~

Both revisions stay on release 1.0's outlines and pins. The utilization of
cells, taps and macros over the core rises from 46.04% to 46.35% on A and from
50.77% to 51.12% on B, against 50% and 55%. The LEF abstracts come out byte
for byte as release 1.1's, and the timing models are rebuilt.

Release 1.3
-----------

Release 1.3 is the first metal-only change. It is made on the routed and
signed-off release 1.2 database of each revision with the spare cells that
release 1.2 placed. Every cell keeps its master, place and orientation, and
the taps and fillers stay, so only the metal and via masks are made again.
The patches of 1.3 are in ``eco/release_1_3/``, where release 1.2's rules do
not read them. Make applies release 1.2's patches and then 1.3's to a second
copy under ``build/metal/source``, which has its own synthesis, so release
1.1 and release 1.2 still rebuild byte for byte. These folders and rules are
those of release 1.3's commit. Release 1.4 folded the patches into the
sources.

The change
~~~~~~~~~~

``STATUS`` gains bit 4, ``drops_last``: 1 when the ``DROPS_LAST`` value of the
same snapshot is not zero. Bit 0 is sticky from the core reset, and reading
``STATUS`` and then ``DROPS_LAST`` takes two transfers that can see two
snapshots. Bit 4 gives ``overflow``, ``core_ready`` and ``drops_last`` of one
snapshot in one read. The bit is ``snap_valid & (snap_drops_last != 0)``, so
like bits 0 and 1 it reads zero after a fabric reset and while the core is
in reset, until the next snapshot. ``ID`` moves to 0x4A460003, which changes
bit 0 only. Ports, the jet word, latency and scan chains are release 1.2's.

Edit sites
~~~~~~~~~~

Both sites are read-data registers on ``hclk``, whose D logic synthesis
built from the register constants and selects. ``hrdata`` is reset by the
fabric reset, loaded with ``read_value`` by an accepted register read,
loaded with the table word at the end of a readback, and held otherwise.
An OR term on D must therefore act only when the RTL loads ``read_value``.
With ``load_read`` the register-read load (not in fabric reset, an accepted
transfer, a register read) and ``phase_addr`` the address of the transfer in
its address phase (``haddr``, or ``held_addr`` for a transfer held through a
fabric reset):

- ``hrdata[0]`` gets ``load_read & (phase_addr[4:2] == 0)``
- ``hrdata[4]`` gets ``load_read & (phase_addr[4:2] == 1) & snap_valid &
  (snap_drops_last != 0)``

The old value of both bits is 0 in exactly those cycles (``ID`` bit 0 of
version 2, ``STATUS`` bit 4 of release 1.2), so OR-ing the terms on D gives
the new function. A select taken from ``held_addr`` alone would be one
transfer late, since ``held_addr`` loads at the same edge as ``hrdata``.

``scripts/metal_sites.py`` finds the nets by their function. It simulates
the revision's release 1.2 netlist on random words with register outputs,
ports and the fabric reset cut, and compares every net in the fan-in of
the 32 read-data registers with these functions written from the RTL. The
bus inputs are biased towards word reads of the first 32 bytes, so that
about 500 of 16,384 words are register reads. Both revisions have:

.. list-table::
   :header-rows: 1

   * - function
     - net (A and B)
     - driver
   * - not (``load_read`` and ``phase_addr[4:2] == 0``)
     - ``_059046_``
     - OR4x1 ``_099331_``
   * - not (``load_read`` and ``phase_addr[4:2] == 1``)
     - ``_059039_``
     - OR2x2 ``_099324_``
   * - not ``snap_valid``
     - ``_016682_``
     - the register's QN
   * - not ``snap_drops_last[i]``
     - ``_015854_`` to ``_015861_``
     - the registers' QN

No net holds the OR of ``snap_drops_last``, so the spares build it. The
random words only nominate nets. The sign-off equivalence check of the
metal-only netlist against the 1.3 RTL decides.

The spares have only tie-low cells, and a spare that drives a constant into
the logic would be a constant output. No constant source is built: an OAI22
used as a NAND2 takes each input on both pins of its pair, an AOI22 used as
a NOR2 likewise, and the AO22 that merges the old D takes it on both A pins.
The edit (``eco/release_1_3/edit.csv``) is eleven gates:

.. list-table::
   :header-rows: 1

   * - site
     - gates
     - function
   * - ``hrdata[0]``
     - INV, NAND2
     - ``D = NAND(NOT old, _059046_)`` = old OR (load and select 0)
   * - ``hrdata[4]``
     - 5 NAND2, 3 NOR2, AO22
     - any drop from four NAND2 and two NOR2 on the QN nets and a NAND2,
       the read and valid term from a NOR2, and ``D = AO22(old, old,
       term, any)``

``scripts/spare_use.py`` gives each gate the nearest spare of its kind, by
the distance from the cluster to the gate's register summed over both
revisions, so that both revisions use the same spare names. The ``hrdata[0]``
gates come from cluster r4c1 and the ``hrdata[4]`` gates from r3c1 and
r4c1, 4 to 23 um from their registers.

Targets of the edit
~~~~~~~~~~~~~~~~~~~

Each revision's release 1.3 configuration holds its layout to its own
release 1.2 layout (base layers, ports, pins, pin order and outline) and
bounds the edit:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells added, removed, moved, resized
     - 0
     - a metal-only change
   * - nets rerouted
     - 170
     - the edit touches 26 nets (11 new, the 11 nets that the spares read,
       the two old D nets and the two tie nets). In release 1.2 the spare
       map's tie nets, reconnections inside a cluster like these, moved 2.1
       (A) and 2.7 (B) neighbouring nets each. Twice the larger ratio gives
       26 x (1 + 2 x 2.7) = 166.

Timing at 4 ns is not at risk: the nearest clusters are 4 to 23 um from the
registers, and the edit only adds delay to cones with +48 and +41 ps of
hold at FF. Utilization does not change. The LEF abstracts stay release
1.1's, and the timing models are rebuilt.

Release 1.4
-----------

Release 1.4 is a new base-layer release of both revisions that lowers the
power. Ports, registers, ``ID`` (0x4A460003), the jet word, the latency of 74
cycles, the outline and every pin stay release 1.3's. The patches of
releases 1.2 and 1.3 are folded into ``rtl/``, ``model/``, ``tb/`` and
``tests/``, and each earlier release is rebuilt from its own commit
(``doc/release.rst``).

Reason
~~~~~~

Release 1.3's sign-off charges about 104 of its 133 mW to the 18 register
files, and about 93 mW of that to their clock pins. The kit's views charge
every edge at ``rclk`` and ``wclk`` whatever the enables hold, and every file
pin sees every edge. A bank file reads in about 35 of its 50 cycles and
writes in about as many, because each stream reads and scrubs all 25 words.
A table reads in 20 of 25 cycles and is written only by software. The
figures, the enable counts of the workload and the prediction are in
``runs/power_recovery.rst``.

File clock gates
~~~~~~~~~~~~~~~~

``bank_ram`` and ``table_ram`` put a ``clock_gate`` on each macro clock pin
(Memories). Each gate is one ICG with its enable from the port enable, which
comes from registers through one or two gates and has most of the cycle.
The change adds 36 gates.

The clock tree holds the file pins at the depth of the registers, so the
gates must not add a stage below it. The layout takes the gates off the
clock nets before the tree is built and then hangs each one on the parent
net of a leaf near its file's clock pin, where a leaf buffer would hang.
The leaves sit at two depths of the tree, so of the leaves within 20 um of
the nearest one the gate takes the parent that the clock reaches first. Each gate stands beside its pin, found by query, and is sized up
(ICGx8DC, 35 ps into the 25 fF pin at SS) so that the pin keeps release
1.3's arrival and its slew stays under the 60 ps of sign-off at TT. From
release 2.0 the gate may also take the parent's own parent, and the choice
counts each net's wire to the pin (Release 2.0, Clock tree). Its enable is
timed against the gate's own clock pin, one stage earlier in the tree. The bank loop, from a file's read word to the write registers, must
see the file clock no later against its capture registers than in release
1.3, and the file inputs must meet hold at FF. The clock report lists each
file pin with its arrival, its slew and the spread between a bank file's
two pins.

Scrub rule
~~~~~~~~~~

Rewriting a word with zero Et changes nothing that can be read, so the
stream skips it. A word is scrubbed when the word read has a non-zero Et
field, whatever its tag, or when a window write of the streamed crossing was
forwarded into the fetch. In the second case the file still holds the stale
word, and the write lands after the read. The zero test is an OR over the 42
Et bits of the fetched word, ahead of the ``scrub_valid`` register, so no
register is added and the timeline and chains stay.

A scrub on a tag match alone would not do. A ``tower_bx`` at another spacing
can cut crossing a's stream short, or let it overlap the next window of the
same set, where share reads and window writes take the ports. A word then
keeps tag a and its Et. Release 1.3 clears it at the next stream of the set,
because every stream scrubs every word, and the Et rule keeps that: the word
has Et, so the next stream clears it. Under a tag rule it would stay until
the epoch came round to a again sixteen crossings later, and the old sum
would return as a jet of a crossing that the interface calls normal.

The cases that cover the rule run in the bank's unit bench: a word written
once and not again for sixteen crossings of its set reads zero, also when
its last write was in flight at the stream read, and also after a
``tower_bx`` that restarts a crossing in each of its 25 cycles. Mutants
that never scrub, that scrub on a tag match and that ignore the forwarded
write must each fail. On the workload the rule takes the scrub writes from
25 a crossing to about 10.

Same-edge rule
~~~~~~~~~~~~~~

With a gate on each pin, a read and a write of one word at one edge can
see either word. The locked testbench must pass unchanged with the file
models switched to return the new word at such an edge. If it did not, both
pins of a file would take one gate.

Spare cells
~~~~~~~~~~~

The spare map of release 1.2 (``eco/spare_cells.csv``, 700 spare and tie
cells in 50 clusters) goes in at its target points in both revisions after
placement and before the clock tree, with the same names and mix, so that
release 1.4 can take a metal-only change.

Targets
~~~~~~~

Every target of the requirements holds as before on both revisions. On top
of them the project sets ``power_mw`` to at most 100 mW on each revision, on
the sustained workload's steady window, against a prediction of about 92 mW
(A) and 93 mW (B). Utilization stays under 50% (A) and 55% (B); the change
adds 36 gates and a few cells of scrub logic.

Release 2.0
-----------

Release 2.0 lays out both revisions again on the outline that the specified
utilization gives. The RTL, the netlist and the testbench are release 1.4's.
The synthesized netlist is byte for byte that of a clean build of release
1.4's commit ``3d3de42`` (compared with ``cmp``). Ports, registers, ``ID``
(0x4A460003), the function and the latency of 74 cycles stay release 1.4's.
The die and every pin position change, so release 2.0 is a new major
release for chip integration. Release 1.4 stays the release for a chip that
keeps release 1.0's outline, and it is rebuilt from its own commit.

Reason
~~~~~~

The requirements fix the outline as a 2:1 rectangle at 50% utilization, and
revision B's north strip at the height that brings it to 55%. Release 1.0's
outline met both at RTL freeze (49.62% and 54.97% routed). Release 1.1
removed about 4,200 cells, and releases 1.1 to 1.4 kept release 1.0's outline
and pins, so release 1.4 fills only 46.39% of revision A's core and 51.28% of
revision B's. Revision A's die is 30,583 um2, where 50% asks for about
28,400 um2.

Outline
~~~~~~~

The outline is derived as in Outline above, from release 1.4's routed
occupancy of 13,818 um2:

.. list-table::
   :header-rows: 1

   * - item
     - A, 1.4
     - A, 2.0
     - B, 1.4
     - B, 2.0
   * - rows
     - 452
     - 436
     - 408
     - 395
   * - core (um)
     - 244.08 x 122.04
     - 235.44 x 117.72
     - 244.08 x 110.16
     - 235.44 x 106.65
   * - die (um)
     - 246.24 x 124.20
     - 237.60 x 119.88
     - 246.24 x 112.32
     - 237.60 x 108.81
   * - die area (um2)
     - 30,583
     - 28,483
     - 27,658
     - 25,853
   * - routed utilization
     - 46.39%
     - 49.76%
     - 51.28%
     - 54.90%
   * - cells
     - 67,539
     - 67,339
     - 66,962
     - 67,565

The locked die goal becomes at most 28,750 um2 and revision B's own goal at
most 25,982 um2, both derived under Outline.

Pins
~~~~

Every port stays on its edge and in release 1.0's order along it. The pins
are placed again on the new edges by the rules of ``flow/floorplan.tcl``,
which take their spacing from the outline:

* west: the 67 tower link pins, link 0 beside table 0 and link 1 beside
  table 1, between 2 um above the core's south edge and 2 um below 85% of its
  height, 1.39 to 1.44 um apart
* east: the 33 jet link pins between 15% and 70% of the core height
* north: the 88 AHB-Lite pins over the middle half of the width, inputs west
  of ``hclk`` and outputs east
* south: each scan chain's two pins in its eighth of the width, and
  ``scan_en``, ``test_mode``, ``clk`` and ``rst_n`` in the middle

The west, east and south pins lie within the lower 85% of revision A's core,
and revision B's strip takes only the top 9.4%, so revision B keeps all 120
of them exactly. Revision B puts the AHB-Lite pins on its own north edge in
the same order, and its sign-off configuration still holds its ports, logic,
pins and pin order to revision A's.

The pin check holds each layout to the exact pin table of release 2.0
(``views/release_2_0_pins.csv``), which ``scripts/pin_reference.py`` writes
from the committed abstracts of release 2.0. It holds the die and every
pin's direction, layer and shape in DEF units. Two comparisons are added to
it. The order of the pins along each edge must be release 1.0's
(``views/release_1_0_pins.csv``), and revision B's west, east and south pins
must be where revision A has them, with its north pins in revision A's
order. ``make check-layout-fails`` spoils three copies of each routed layout:
``tower0_data[5]`` moved by one M4 track (0.048 um), ``jet_data[0]`` put on
M6, and ``tower0_data[5]`` swapped with ``tower0_data[6]``. Each copy must
fail, and the failing lines must name the pin. The swapped copy must fail
both the table and the order comparison.

On the final layouts of the working build every edge of both revisions is in
release 1.0's order (67 west, 88 north, 33 east and 20 south pins), and
revision B keeps revision A's 120 west, east and south pins and the order of
its 88 north pins (``scripts/check_floorplan.py`` with ``--order-pins
views/release_1_0_pins.csv --routed`` on each final DEF).

Floorplan
~~~~~~~~~

The arrangement is release 1.4's. The tables stand in the west band, the
eight slices in two rows of four with the crossbar channel between the rows,
box sum, local maximum and jet select in the east band, and ``ahb_regs``
below the north strip. No macro lies in the top 15% of revision A's core.
Macro places, the strap pitch of the power grid, the spare grid and the pin
spacing are derived from the outline by the scripts and are not copied from
release 1.4's coordinates. The slice pitch becomes 31.78 um (32.95 um in
release 1.4) and the gap for the bank logic 15.30 um (16.47 um). The grid
keeps its strap pitches, so the smaller core has 21 ``VDD`` and 22 ``VSS``
M9 straps, one of each fewer than release 1.4.

The spare map keeps its 50 clusters on a 10 x 5 grid, their names and their
mix on both revisions. ``eco/spare_cells.csv`` now holds only each cell's
cluster, grid row and column, master and tie, written by
``scripts/spare_map.py map``. The target points are set at the place stage,
after global placement and before detailed placement and the clock tree:
the stage writes the placed floor as DEF, and ``scripts/spare_map.py place``
puts each cluster on that core's own rows by the grid rule of release 1.2.
Revision B's clusters therefore sit on revision B's rows. A map with
coordinates would have to be written again for every outline.

Clock tree
~~~~~~~~~~

Each register file gate is still placed beside its file's pin outside the
halo, as in release 1.4, but it may now hang one level higher in the tree.
Every leaf whose driver lies no more than 40 um farther from the file pin
than the nearest one offers two nets, its parent net and that parent's own
parent net. The gate takes the net whose clock arrival plus 0.4 ps for each
um of wire from the net's driver to the file pin is least
(``file_gate_reach`` and ``file_gate_wire_delay`` in ``flow/settings.tcl``).
The gate and the file pin take longer than a leaf buffer and its registers,
so a gate on the leaves' parent level lands its file late even with a short
wire.

The first layout round of release 2.0 scored only the leaves' parents in
this way. It left the worst file pin 57.3 ps (A) and 53.9 ps (B) after its
capture registers, with 9 of 18 (A) and 8 of 18 (B) files later than in
release 1.4. These gates were tried:

.. list-table::
   :header-rows: 1

   * - gate
     - worst file pin lag
     - result
   * - beside the pin, earliest leaf parent (first routed run)
     - 70.1 ps (A)
     - parent up to 68 um from the pin, 25 ps of wire delay and a 100 ps
       slew at the gate
   * - beside the parent's driver
     - not timed
     - file pin slew over 60 ps at TT, the clock report failed
   * - halfway between the driver and the pin
     - 72.9 ps (A)
     - later than the first run
   * - beside the pin, leaf parent by arrival plus wire (first round)
     - 57.3 ps (A), 53.9 ps (B)
     - 9 and 8 files later than in release 1.4
   * - the same, with the leaf parent's parent allowed
     - 34.0 ps (A), 34.6 ps (B)
     - no file later than in release 1.4, kept
   * - the same, with the upper net's wire capped at 40 um
     - 58.5 ps (A), 68.7 ps (B)
     - 2 files of B later than in release 1.4, bank loop of B +41.9 ps,
       dropped

On the final layouts the worst file pin follows its capture registers by
34.0 ps (A) and 34.6 ps (B), against 64.7 and 62.2 ps in release 1.4
(``scripts/file_paths.tcl`` at SS). No file lags more than its own release
1.4 figure on either revision, and one file of each revision is now
clocked ahead of its capture registers (``u_bank7.u_set1`` by 8.5 ps on A,
``u_bank3.u_set1`` by 2.4 ps on B). The worst bank loop setup is +69.9 ps
(A) and +80.8 ps (B), against +65.2 and +53.3 ps, and the file inputs hold
at FF with +17.7 and +19.5 ps, against +17.0 and +18.5 ps.

The cost is a later and wider ``clk`` tree. A gate on an upper net loads
that net and makes the subtrees below it later. On revision B, for example,
``clkbuf_3_2__f_clk`` drives 12 loads of 78.5 fF with a 97 ps slew. The
skew counts every sink, and the earliest sink is now a file pin on both
revisions.

.. list-table:: ``clk`` tree in ``func`` at SS, flow's clock report
   :header-rows: 1

   * - figure
     - A, first round
     - A, 2.0
     - B, first round
     - B, 2.0
   * - insertion (ps)
     - 206.0 to 238.0
     - 192.9 to 256.3
     - 212.3 to 242.2
     - 206.5 to 282.6
   * - skew (ps)
     - 32.0
     - 63.4
     - 29.9
     - 76.2

Both stay inside the limits of 350 ps insertion and 80 ps skew, but
revision B keeps only 3.8 ps of skew margin. Its latest sink is
``u_bank6.written_long[3]``, and revision A's a crossbar queue register. At
TT the skew is 42.2 ps (A) and 64.4 ps (B), and the file pins' slew is at
most 24.1 ps against the 60 ps limit.

Hazards
~~~~~~~

* The core loses 7% of its area with the same cells, so the routing demand
  per track rises by about as much. The crossbar channel between the bank
  rows and the gaps beside the macros are read first at global route, and
  detailed routing starts only with no overflow. Release 1.0 routed and
  closed this arrangement at 49.6% and 55.0% with 71,600 cells.
* Hold at FF is already thin on revision B (+6.1 ps in release 1.4, from
  ``scan_in[4]`` to its first flop), and shorter wires can thin it further.
  ``make mode-reports`` therefore times setup at SS and hold at FF in every
  mode from the globally routed database of each run.
* The scan chains are stitched again from the new placement, so test
  patterns are generated again.

Both revisions route with no overflow. The first routes overflowed 3,877
tracks on revision A and 4,850 on revision B, and the router's iterations
cleared them. Revision A's tightest gcell asks for 117% of what detailed
routing can fill and 0.4% of its die lies above 100%, against 114% and 0.8%
on revision B. Outside the register files no gcell reaches 90%, and the
crossbar channel and the gaps beside the macros stay at 30% to 60%:

.. list-table:: Gcell usage outside the register files at global route
   :header-rows: 1

   * - figure
     - A, 1.4
     - A, 2.0
     - B, 1.4
     - B, 2.0
   * - mean
     - 32.3%
     - 34.3%
     - 37.3%
     - 39.0%
   * - highest
     - 81.9%
     - 82.2%
     - 85.9%
     - 84.9%
   * - gcells at 70% and over
     - 149
     - 141
     - 480
     - 428
   * - gcells at 80% and over
     - 2
     - 2
     - 26
     - 15

The busiest gcells outside the files lie at (68.40, 31.35) um on revision A
and (100.89, 42.18) um on revision B. The wirelength at global route is
657,635 um on revision A and 735,266 um on revision B.

.. list-table:: Slack from the globally routed database (ps), ``make
   mode-reports``, and for release 1.4 the same script on its databases
   :header-rows: 1

   * - check
     - A, 1.4
     - A, 2.0
     - B, 1.4
     - B, 2.0
   * - ``func`` setup at SS
     - +18.3
     - +27.7
     - +15.9
     - +33.3
   * - ``func`` hold at FF
     - +8.5
     - +9.1
     - +8.9
     - +9.7
   * - ``shift`` and ``capture`` hold at FF
     - +8.0
     - +7.9
     - +5.7
     - +7.9

Setup in ``shift`` and ``capture`` has over 4.8 ns on both revisions of
release 2.0 (+4829.3 ps on A, +4825.0 ps on B). The final layouts read
+40.7 ps of setup at SS and +9.1 ps of hold at FF on revision A, and +41.2
and +9.5 ps on revision B (``func``, the flow's final reports).

Sign-off
~~~~~~~~

Both revisions must reach SIGNOFF PASS at the locked limits from a clean
checkout, with the power goal of at most 100 mW kept, the bank loop and the
file-input hold met, ``clk`` insertion at most 350 ps and skew at most 80 ps
at SS, and SLVT at most 28% of the cells. The sign-off goal
``die_area_um2`` holds revision A to 28,750 um2 and revision B to
25,982 um2. The hand-off views are built from the new layouts, and the pin
table of release 2.0 is written from their committed abstracts.

Release 2.1
-----------

Release 2.1 mends three defects of the RTL and times hold between ``clk``
and ``hclk`` in test mode, on release 2.0's dies and pins. Ports, registers,
``ID``, the jet word and the latency stay release 2.0's.

* Bank. A window read that misses a scrub of its set and address takes the
  word as zero (Sets and epochs, above).
* Readback. The core waits to count 26 before a readback times out, so every
  one of the 25 cycles after it takes the request can serve it
  (``doc/interface.rst``, Transfers).
* AHB-Lite slave. During the internal fabric reset the next state depends on
  no state bit, so the state is known after the reset from any start value,
  in a gate-level simulation too. A transfer taken during the reset's last
  cycles is still held and carried out.
* Constraints. The tester pulses ``clk`` and ``hclk`` together, so in
  ``shift`` and ``capture`` every crossing is a same-edge path with a hold
  check, and only ``func`` keeps the hold waiver. The flow variant times the
  same hold at the common edge of its func periods, except through the
  lockup latches, which pass their bit half a test period after it.

The layouts keep 436 and 395 rows. Repair pays for the crossings' hold with
delay cells, so the utilization check decides whether the new netlist fits
the 50% and 55% targets on those rows. Sign-off is as for release 2.0, with
hold met at FF in every mode.
