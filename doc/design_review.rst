Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. A second reading of the plan
against the requirements added cases C1 to C6. Every case below held for the
plan and the plan was changed. No requirement was eased.

The last column names the bench run (``+test=NAME`` of ``tb/jet_finder_tb.sv``)
or the run record that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Per-lane queues with a round-robin arbiter per bank: with a balanced
       table and both links sending towers in the same eta order, two lanes ask
       for the same bank every cycle and 28 of 160 shares are lost in every
       crossing.
     - high
     - Shares are queued by bank. The crossbar writes each share into its
       bank's queue (one write port per link) and each bank serves its own
       queue every cycle.
     - ``runs/queue_model.rst``; ``balanced``, ``random_order``
   * - R2
     - The epoch was taken at ``tower_bx``, but window n reads into crossing
       n+1, so a cell hit at cycle 20 and again at cycle 27 lost a share and
       the stream read under the wrong epoch.
     - high
     - Each tower takes its crossing's epoch in the input register and the
       epoch travels with its shares. The set is the epoch's low bit and the
       stream uses the streamed crossing's epoch.
     - ``queues``
   * - R3
     - "Beats all eight neighbours" had no tie rule, so a tower spread evenly
       over four cells (sixteen equal box sums) made no jet.
     - high
     - Strict order: greater sum, then greater eta, then greater phi. Each
       group of equal sums has exactly one maximum.
     - ``jets``
   * - R4
     - Box sums sized for the stream rate left the last rows for the next pass,
       so the last jet left at cycle 79 and two crossings met in jet select.
     - medium
     - ``box_sum`` and ``local_max`` finish the last rows in the crossing's own
       pass, and each candidate carries its crossing.
     - ``jets``; ``FIGURE latency_cycles`` in every run
   * - R5
     - With ``hresetn`` released first, a threshold written during the core
       reset was lost: the core ran with its reset value while the register read
       back the written one.
     - high
     - The fabric registers are the master copy. After its reset the core asks
       for a copy, holds the request until served and applies it at once, and
       takes no tower until then. A fabric reset sends its reset values once.
     - ``core_reset``, ``fabric_reset``
   * - R6
     - A crossing with all shares aimed at one bank filled the queues, and its
       leftovers blocked the next, normal crossing.
     - high
     - Queue entries carry their crossing. At the end of a window the
       crossing's leftovers are flushed at once and counted as its drops.
     - ``overflow``
   * - R7
     - Table readback waited for a cycle without a tower. With a tower in every
       cycle, ``hreadyout`` stayed low for ever.
     - medium
     - The core gives up after 25 core cycles and the transfer ends with ERROR
       and a sticky status bit.
     - ``readback``
   * - R8
     - A core reset just after the readback acknowledge cleared the held row,
       and the fabric returned zero with OKAY. The same held for the status
       snapshot and the configuration copy.
     - medium
     - Only the request and acknowledge flops of a handshake are reset. The
       carried data has no reset, and the core serves a still-raised request
       again after its reset.
     - ``resets``
   * - R9
     - Rows written as two masked halves let many crossings read a row that
       mixed old and new splits.
     - medium
     - ``ahb_regs`` stages the low word and writes the whole row with the high
       word. A high word with no staged low word gets ERROR.
     - ``ahb``
   * - R10
     - The bank loop (SRAM read, tag compare, forward select, 21-bit add) was
       about 596 ps of logic in LVT against 543 ps left after a 400 ps read.
     - high
     - Add first, select late: the share is added to the SRAM sums and to the
       forwarded word in parallel, and the late select chooses. About 394 ps.
     - placed timing at SS, ``runs/trial_netlist.rst`` (bank loop +17.7 ps)
   * - R11
     - M6 and M8 both run horizontally, so the upper grid was not connected,
       and stacked vias would have blocked M7.
     - high
     - Sparse vertical M7 straps join M6 to M8 and leave M7 to signals between
       them.
     - ``flow/pdn.tcl``; grid and ir checks at sign-off
   * - R12
     - An outline sized from the synthesized area lands at 53 to 59% after
       scan, hold buffers, the tree and repair, and revision B then at 58 to
       65%.
     - high
     - The first floorplan is sized from 1.2 x the synthesized area and
       confirmed on the first routed run. Revision B's strip follows revision
       A's measured utilization. West, east and south pins lie in the lower 85%
       of the height and no macro in the top 15%.
     - ``scripts/check_floorplan.py`` on the placed layout,
       ``runs/trial_netlist.rst``
   * - C1
     - Back-to-back towers that each name one bank twice overran the single
       tower hold of a link, and the lost towers were not counted.
     - high
     - Each link has a tower queue of 20 groups. Its leftovers are flushed in
       cycle 30 of the crossing and the bank queues' in cycle 31, and every
       share lost there counts as dropped. Release 1.1 writes every share into
       its bank queue on arrival, with no tower queue, and keeps the bank
       flush of cycle 31 and the count.
     - ``queues``
   * - C2
     - Eight-deep bank queues dropped 5 shares of a crossing whose 24 shares
       for one bank arrived two per cycle in cycles 0 to 11, which fits the
       25-cycle window.
     - high
     - Bank queues are 16 deep (the worst backlog of 25 shares arriving two a
       cycle is 13). In release 1.1 they are 24 deep, since up to six shares
       can arrive in a cycle (S1, S3).
     - ``queues``; ``runs/queue_model.rst``
   * - C3
     - An AHB write in the first cycle after ``hresetn`` rose got OKAY while
       the synchronized reset still held the address-phase flops, so it was
       lost.
     - medium
     - The address phase is captured in flops without the synchronized reset,
       and ``hreadyout`` stays low in its data phase until the internal reset
       ends. The transfer is then carried out.
     - ``fabric_reset``
   * - C4
     - After a core reset in traffic, towers were taken from the middle of a
       crossing, and jets of half a crossing went out as a normal crossing.
     - high
     - Towers are accepted only from the first crossing that starts after the
       sweep and the configuration load are done. Earlier crossings send no
       jets.
     - ``core_reset``
   * - C5
     - Timing used the 218 ps typical read derated by 10%, not the planned
       400 ps at SS, so a bank path with zero slack would miss by 160 ps.
     - medium
     - Every constraint file, the sign-off one included, derates the macros'
       late cell delay by 400 / 218, so the planned read is in every timing
       run.
     - sign-off slack on both layouts
   * - C6
     - The 8-bit fraction stopped at 255/256, so a tower inside one cell lost
       Et, and a rounded 256 became 0, which made no share.
     - medium
     - Fraction code 0 means 256/256. Unused splits are marked by an address of
       25 or more.
     - ``jets``

Found after RTL freeze
----------------------

The sustained workload of irregular towers found W1, which the review and
the queue model had missed. Its fix, the held share, changed the share path
rule and the RTL after the freeze, so the changed rule was reviewed again by
working cases through it (W2, W3), with the reference model and the generator
of the sustained workload at other seeds.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - run
   * - W1
     - A one-row tower over three columns names one bank twice, so its group
       holds the link's tower queue for a cycle. With four such towers on a
       link the last group issues in cycle 29, and when both links end in the
       same bank that bank cannot serve its late shares before the bank flush
       in cycle 31. Three of 400 crossings drop one share each with no bank
       over 25 shares.
     - high
     - Each link has a held share register. A group left with one pending
       share leaves the tower queue, and that share issues first in the next
       cycle while the next group takes the other banks. The workload drops
       nothing.
     - ``workload``, ``queues``, crossbar unit bench
   * - W2
     - The held share can still stall a group. A held share for bank 1, then a
       tower for banks 0, 1 and 0, leaves two shares in the group, and every
       later group of the link issues a cycle late. With a late bank that has
       no spare cycle (9 shares from towers in cycles 16 to 19) one share is
       dropped in a crossing within the rate. The workload's generator at 63
       seeds (25,200 crossings) gives 7 such crossings, none at the seed of the
       sustained workload.
     - medium
     - Closed in release 1.1 at its cause: every share is written into its
       bank's queue on arrival, with no tower queue and no held share (below).
       A crossbar that issues from the two oldest groups was rejected, since a
       hand-made case defeats it too.
     - ``within_rate`` (the W2 case, the 7 crossings regenerated from their
       seeds, the two-group case), model study at 1,015 seeds
   * - W3
     - The rate counted only a bank's shares. A bank with 25 shares, the first
       from a tower in cycle 1, can serve only 24 of them in cycles 8 to 31,
       and 35 crossings of the 25,200 drop shares this way whatever the
       crossbar does.
     - medium
     - The rate now also bounds the shares from towers in cycles c to 24 to
       25 - c a bank. The workload's figure ``overflows_within_rate`` counts
       against this definition.
     - ``workload`` (sign-off goal ``bench_overflows_within_rate``)

Release 1.1 share path
----------------------

The change that closes W2 was reviewed before its RTL, given the
requirements, the plan with its release 1.1 section and the released design.
The first draft left the structure open between a per-bank pick over each
link's stored shares and bank queues with several write ports, and kept
release 1.0's rules over the rate. Each case below held and the plan was
changed. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - run
   * - S1
     - Neither named structure fits the outline. Revision B had about 8 um2
       to spare. A per-bank oldest-first pick needs a 75:1 multiplexer of 31
       bits per bank and link (about 30,000 cells), and naive six-port bank
       queues 21 deep with a 6:1 select on every entry bit about 29,000,
       against about 21,000 for release 1.0's queues.
     - high
     - Bank queues of 24 entries written on arrival through six interleaved
       write columns, one 6:1 select a column bit, no link storage. The trial
       synthesis gave 18,433 cells against 22,583 for the crossbar, and
       revision B routes at 50.76%.
     - trial synthesis and placement in ``runs/release_1_1.rst``,
       ``check-layout`` on both revisions
   * - S2
     - Per-bank selection cannot be pipelined. A cycle-24 share for a bank
       with no spare cycle must enter its queue in cycle 30 and be served in
       cycle 31; a registered grant serves it after the flush, and moving the
       flushes a cycle later wipes the next crossing's cycle-0 shares.
     - high
     - No selection: shares enter their bank queue in their arrival cycle.
     - ``within_rate`` (bank 3 one share from every cycle 0 to 24, three
       crossings back to back), model self-test, crossbar unit bench, both
       routed netlists in the sign-off's gate-level runs
   * - S3
     - Storage freed in order overflows within the rate. Both links send
       cycle 0 to 3 towers naming bank 0 three times (24 shares) and link 1
       one-share towers to banks 1 to 7 in cycles 4 to 23; an in-order store
       of 20 groups refuses the cycle-23 group.
     - medium
     - No link storage. The rule states "no refusal at arrival within the
       rate" as a premise, which the depth of 24 meets (largest backlog 21 at
       SPLITS = 3), and crossing n's leftovers leave before crossing n + 1's
       first shares are written.
     - ``within_rate`` (the pattern alone and after an overflowing crossing),
       model self-test and study, crossbar unit bench
   * - S4
     - Crossings over the rate cannot keep release 1.0's rules. With link 0
       sending three shares to bank 0 in cycles 0 to 9 and link 1 ten
       one-share towers to bank 0, both rules drop 15 shares but sum
       different ones.
     - medium
     - The share path rules of release 1.1 state the write order within a
       cycle and between the links, where a share over the rate is dropped
       and the flush. The model, the unit bench and the overflow case follow
       them.
     - ``overflow`` (S4 crossing, jets differ from release 1.0's in 10
       words), model self-test, crossbar unit bench


Release 1.2 ECO and spare cells
-------------------------------

The ECO and the spare cells of release 1.2 were reviewed before any layout
work, given the requirements, the plan with its release 1.2 section and the
released design. The review checked the rounding rule and found it sound (the
round-bit form equals (L + r) >> S, S = 0 truncates, S = 15 fits 21 bits, a
field at 4095 stays there, an empty place still formats to zero). Each case
below held and the plan was changed. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - run
   * - E1
     - A spare scan flop with tied D, SI, SE and clock sits on no chain. The
       project's scan chain script exits 1 on a flop on no chain, the
       floorplan check fails scan coverage and flop clocks, and the sign-off
       command may take an unclocked register as an unconstrained endpoint.
     - high
     - The scan chain script, the floorplan check and the clock report count
       ``spare_*`` flops on a line of their own, and still fail on an
       ordinary flop left off a chain. One cluster went through the sign-off
       structure, equivalence and timing checks first: no unconstrained
       endpoint, no unclocked register and no unmatched register, so the mix
       keeps its flop.
     - one-cluster trial (``doc/plan.rst``, Spare cells), ``scan-flush`` and
       ``check-layout`` on both ECO layouts, the spoiled chain copy
   * - E2
     - Every spare gate's output is constant by construction, and replaced
       cells left tied off keep their release 1.1 names, so the structure
       check could fail ``constant_output``.
     - medium
     - Replaced cells are removed, not left as dead logic. The trial showed
       that the structure check finds no constant output on a spare whose
       output drives no net, and an ``[[allow]]`` that matches nothing fails
       that check, so the configurations carry none.
     - sign-off ``structure`` on both ECO layouts
   * - E3
     - The two revisions' release 1.1 netlists differ by repair buffers and
       sizes, so one list of removed cells fails B's exception or leaves B's
       buffers dangling. A spare grid derived from each die gives B other
       names, and B's only ``[frozen]`` table, now against its own release
       1.1 layout, no longer holds B's logic to A's.
     - medium
     - Each cone is found by query in each revision's database (202 cells
       removed on A, 201 on B), and each revision has its own generated
       exception. One grid rule gives both revisions the same 50 clusters
       under the same names. B's logic is held to A's ECO layout by the
       command's ``[frozen]`` logic check in a configuration of its own.
     - both ``[frozen]`` comparisons of revision B (placement against its
       release 1.1 layout, logic against A's ECO layout)
   * - E4
     - ``ID`` is no tie cell. The constant is folded into the D logic of
       ``hrdata[0]`` and ``hrdata[1]``, so an edit confined to the jet word
       leaves ``ID`` at 0x4A460001 and equivalence with the patched RTL
       fails on ``hrdata[1:0]``.
     - medium
     - Two edit sites: the jet word's formatting cone on ``clk`` and the
       ``hrdata[1:0]`` cones on ``hclk``.
     - sign-off ``equiv`` and ``rtl`` on both ECO layouts, the ``ahb`` run
       reading the new ``ID``

Release 1.3 metal-only change
-----------------------------

The metal-only change of release 1.3 was reviewed before its layout work,
given the requirements, the plan with its release 1.3 section and the
release 1.2 design. The review found the ``ID`` change confined to bit 0, the
OR on D of the right polarity, the snapshot coherence claim and the timing
at 4 ns sound. Each case below held and the plan was changed. No requirement
was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - run
   * - M1
     - ``hrdata`` is reset, loaded by a register read, loaded by a readback
       and held otherwise, so an OR of the plain select on D also acts in
       the other cycles: ``hresetn`` low with ``haddr`` at 0x000, a
       ``THRESHOLD`` read and then an IDLE cycle at 0x000, a byte read of
       0x000 that gets ERROR, a readback that ends while an ``ID`` read
       waits. Bit 4 without ``snap_valid`` reads a stale count after a
       fabric reset.
     - high
     - The OR terms carry the register-read load and the select of
       ``phase_addr``, and bit 4 also ``snap_valid``. The load and select
       nets are found by their function (``scripts/metal_sites.py``).
     - bench runs ``ahb``, ``fabric_reset`` and ``overflow`` on the patched
       RTL, and sign-off ``equiv`` and ``gatesim`` on both metal-only layouts
   * - M2
     - No registered read address: a select from ``held_addr`` is one
       transfer late, and one from the ``haddr`` pins misses the transfer
       held through a fabric reset.
     - high
     - The selects come from the net whose function is the read load with
       ``phase_addr[4:2]`` (``haddr``, or ``held_addr`` while a held
       transfer is released).
     - bench runs ``ahb`` (``STATUS``, ``ID``, ``THRESHOLD`` back to back)
       and ``fabric_reset`` (an ``ID`` read held through a fabric reset), own
       mutants of both wrong selects
   * - M3
     - 1.3's patches among 1.2's would change release 1.2's copy, so the
       whole 1.2 build would run again and mix the releases.
     - high
     - 1.3's patches live in ``eco/release_1_3/`` and go on top of 1.2's in
       a second copy with its own synthesis. The metal-only stage reads the
       release 1.2 layout, and ``make signoff-1.2`` keeps 1.2's sign-off.
       This held until release 1.4, which folds both patches into the
       sources and rebuilds each earlier release from its own commit
       (``doc/release.rst``, Rebuilding earlier releases).
     - ``make signoff`` from a clean checkout of ``d0a8a7b``, with release
       1.1 and 1.2 rebuilt byte for byte
   * - M4
     - The spares have only tie-low cells, so a spare used to give a 1 is a
       driven constant, and an OAI22 with a whole pair on tie-low is itself
       a constant 1.
     - medium
     - No constant source: every input of a used spare carries a signal,
       an OAI22 and an AOI22 take each input on both pins of a pair, and
       the AO22 takes the old D on both A pins.
     - sign-off ``structure`` on both metal-only layouts with no new
       allowance
   * - M5
     - A rerouted-net bound of 1.5 times the touched nets, taken from 1.2's
       whole ECO, is too tight for reconnections inside a cluster.
     - medium
     - The bound is derived before the run from the 26 touched nets and the
       in-cluster ratio of 2.7 neighbours a net, doubled: 170.
     - sign-off ``goals`` on both revisions

Release 1.4 power recovery
--------------------------

The gated register file clocks and the Et scrub rule of release 1.4 were
reviewed before their RTL and layout work, given the requirements, the plan
with its release 1.4 section and the release 1.3 design. The review found the
power arithmetic sound (2.69 mW for each file clock pin, about 104 mW in the
files, a prediction of about 92 mW on A and 93 mW on B), and also the
forwarding of writes that land at the stream read's edge or the next, the
sweep after a core reset, the gate enables from registers, a stopped clock
holding the read word, the gates open in scan shift and the utilization.
Each case below held and the plan was changed. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - run
   * - P1
     - The tree gives each file its own copy of the nearest leaf buffer, so
       the file pins sit at register depth, and the bank loop from a file's
       read word to the write registers has +49 ps at SS on revision B with
       the file clock 57 ps after the capture register. A gate of the
       smallest size on the 25 fF file pin adds about 170 ps at SS with a
       330 to 380 ps edge (the plan's estimate): the loop falls to about -135 ps, the insertion,
       skew and clock slew limits break, and the file inputs (about 15 ps of
       hold at FF) lose their hold. The tree script also stops on a file pin
       that is not on a clock port net, as every gated pin will be.
     - high
     - Each gate is taken off the clock net before the tree is built and
       then hung on the parent net of a leaf near its file's pin, the
       earliest parent within 20 um beyond the nearest leaf. It is an
       ICGx8DC placed beside the pin, so the pin keeps release 1.3's arrival
       and its slew stays within the limit. The file clock is no later
       against the bank's capture registers than in release 1.3.
     - ``runs/power_recovery.rst`` (Release 1.4 as laid out): one-gate
       delays at SS (ICGx1 140.8 ps, ICGx8DC 34.6 ps on 25 fF); file clock
       against the capture registers and the bank loop at SS, file-input
       hold at FF, before and after, on both revisions; the file pins of
       ``make clock-report``; sign-off ``slack`` and ``clocks`` on both
       revisions in the clean-checkout ``make signoff`` of ``3d3de42``
   * - P2
     - A scrub on a tag match alone loses release 1.3's recovery. Crossing a
       writes word w of one set. A ``tower_bx`` at another spacing cuts a's
       stream short, or lets it overlap the next window of the same set,
       where share reads and window writes take the ports, so w keeps tag a
       with non-zero Et. Release 1.3 clears w at the next stream of its set.
       Under a tag rule w is never scrubbed, and sixteen crossings later the
       old sum returns as a jet of a crossing that the interface calls
       normal.
     - high
     - A streamed word is scrubbed when the word read has a non-zero Et
       field, whatever its tag, or when a window write of the streamed
       crossing was forwarded into the fetch. The zero test is an OR over
       the 42 Et bits before the ``scrub_valid`` register.
     - bank unit bench ``bank_restart`` (a ``tower_bx`` that restarts a
       crossing in each of its cycles 1 to 24, words in flight at their
       stream read, a core reset in a stream; ``make units``, also in the
       clean-checkout ``make signoff`` of ``3d3de42``); mutants that
       never scrub, scrub on a tag match or ignore the forwarded write, all
       caught (``make mutants-release_1_4``, ``doc/verification.rst``,
       Release 1.4)

The review left three points unchecked. The tree step never sees a gated net
with one sink, because the gates leave the clock nets before the tree is
built. The sign-off ``crossings`` check passed on revision A, with a note that
it cannot see inside the table file, which takes two clocks. The sign-off
mutant draw on logic whose only effect is power gave survivor 14, the table's
read enable stuck at 1 at the file, which changes nothing that can be read
(``doc/verification.rst``, Release 1.4).

Release 2.0 outline
-------------------

The new outline of release 2.0 was reviewed before its layout work, given
the requirements, the plan with its release 2.0 section and the release 1.4
design. The review worked through the outline in rows and sites, the locked
die goal, revision B's rows, the pins on each edge, the macro channels, the
power grid, the clock tree and the pin check. It found sound the occupancy of
release 1.4 (46.39% of 29,787.5 um2, 13,818 um2), the exact 2:1 core of whole
rows, the pins of each edge (67 west at about 1.4 um within the lower 85%,
33 east, 88 north, 20 south), the macro channels, the strap pitches on the
row and site grid, the spare cluster count, and the routing demand per core
area against release 1.0's, which closed. Each case below held and the plan
was changed. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix
     - run
   * - O1
     - A core of 435 rows (234.90 x 117.45 um) holds release 1.4's
       13,818 um2 at 50.09%. The utilization check
       passes only at or below the target, so ``make check-layout`` fails
       on the routed layout. The plan's "within half a point" did not say
       on which side, and revision B's rows would follow from the wrong
       figure.
     - medium
     - Rows are rounded up, as the floorplan script does: 436 rows,
       235.44 x 117.72 um, 49.86%. The routed layout of revision A must end
       at most at 50% and within half a point below it, and revision B at
       most at 55% and within half a point below.
     - the utilization check of ``make check-layout`` on both routed
       layouts in the clean-checkout ``make signoff``
   * - O2
     - A locked die goal of 28,500 um2 admits at most 436 rows (28,483 um2),
       so occupancy could grow only 0.29% over release 1.4's. A first routed
       run that asks for 437 or 438 rows (28,613 or 28,742 um2) would fail a
       limit that may not be relaxed.
     - high
     - The locked goal is the die of 438 rows, at most 28,750 um2, which
       leaves 1.2% of occupancy growth at 50%.
     - sign-off ``goals`` (``die_area_um2``) on both revisions
   * - O3
     - A fixed goal of 26,000 um2 for revision B fails inside revision A's
       allowed band. With revision A at 435 rows and 50.38%, revision B
       gets 399 rows and a die of 26,051 um2.
     - medium
     - Revision B's goal is the die of ceil(rows_A x 0.50 / 0.55) rows for
       revision A's final rows, 397 rows and 25,982 um2 when revision A has
       436, with the derivation beside the goal.
     - sign-off ``goals`` (``die_area_um2``) on revision B
   * - O4
     - A pin check that compares only the order along each edge with
       release 1.0 passes the copy with ``tower0_data[5]`` moved by one
       track (0.048 um against a pitch of about 1.4 um) and names no pin in
       the copy with ``jet_data[0]`` on M6, so ``make check-layout-fails``
       no longer fails where it must.
     - medium
     - The reference is an exact pin table of release 2.0 (die, and every
       pin's position, layer and shape), written from the committed
       abstracts of release 2.0. The order against release 1.0 and revision
       B's kept pins against revision A's are comparisons added to it.
     - ``make check-layout`` and ``make check-layout-fails`` on both
       revisions

The review left congestion, setup and hold at FF on the new placement (the
``scan_in[4]`` path among them), the file clocks against release 1.4, the
power after the shrink, DRC and the ECO tools on the new outline unchecked.
Global routing, the mode reports and the register file paths of the routed
runs have since covered the first three (``doc/plan.rst``, Release 2.0). The
file clocks led to a change: the first routed run left a file pin 70.1 ps
after its bank registers on revision A, and the clock tree now weighs each
candidate net's wire to the file pin and may take the leaf parent's own
parent. Power and DRC were covered by the sign-off runs of both revisions
(92.06 and 92.54 mW, no DRC marker outside the stock rules). The ECO tools
are left to the first change made on the new outline.

The clean-checkout ``make signoff`` of ``a8746ba`` ran the check of each row
and passed: the utilization check at 49.76% and 54.90% (O1), ``goals`` with
28,483 um2 against 28,750 on revision A and 25,853 um2 against 28,750 and
25,982 on revision B (O2, O3), and ``make check-layout`` and ``make
check-layout-fails`` on both revisions, whose three spoiled copies each
failed and named their pins (O4).
