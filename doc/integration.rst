Integration notes
=================

``jet_finder`` is the forward jet finder of the Level-1 calorimeter trigger
ASIC, a hard block in ASAP7 with a 998 ps core clock (``clk``) and a 4 ns
fabric clock (``hclk``). The ASIC carries six instances of it, one for each
30-degree forward wedge, and the six together cover half of one forward end.
Each instance takes the towers of its wedge from the abutting deserializer on
its west edge and sends the six highest jets of every bunch crossing from its
east edge to the merger across the die. It is configured over AHB-Lite on its
north edge. The core clock, the core reset and the test ports enter on the
south edge. Ports, formats, registers and behaviour are specified in
``doc/interface.rst``.

The six instances are identical and take the same views. The ``ID`` register
reads 0x4A460002 in every instance of release 1.2, so software tells the
wedges apart by their bus addresses only.

Every figure below names the run that made it. Figures that rest on the
register files' typical-only views are estimates (see Estimates).

Revisions
---------

We deliver two layouts of one frozen netlist, held to the same limits.
Revision A has the floorplan that the block was planned with. Revision B is
the late floorplan revision for the grown north neighbour, whose floorplan
still awaits the chip lead's approval. Revision A therefore ships without the
change. Use revision A unless that floorplan is approved, and revision B once
it is.

Revision B cedes a full-width strip at the north edge to the neighbour. The
strip is 11.88 um high (44 rows), which brought release 1.0's routed
utilization to 54.97%, within the 55% of the specification. Release 1.1 keeps
both outlines of release 1.0, so its smaller netlist routes at 50.77% in
revision B. No macro lies in the strip, and no macro moves. The AHB-Lite pins
follow the north edge down in the same order and at the same x positions. The west, east and south pins keep exactly the
positions of revision A, so the tower links, the jet link, the test ports and
the core clock connect in the same places in both revisions, and an instance
can change revision without moving its links. Revision B also keeps revision
A's logic and scan chains flop for flop, so both revisions take the same test
patterns.

Release 1.2 is release 1.1's two layouts with a functional ECO. The jet
word's Et fields round to nearest, ``ID`` reads 0x4A460002, and both
revisions carry the same 50 clusters of spare cells (see Spare cells). The
ECO moved and resized no release 1.1 cell, and the die and every pin of both
revisions are still those of release 1.0 (``doc/release.rst``, Release 1.2).

Release 1.3 is release 1.2's two layouts with a metal-only change:
``STATUS`` gains bit 4 (``drops_last``) and ``ID`` reads 0x4A460003. Eleven
spare gates were connected in the metal layers, and every cell, tap and
filler stayed where release 1.2 put it, so only the metal and via masks
change (``doc/release.rst``, Release 1.3).

The table gives release 1.3's figures, each with the run that made it. They
come from the clean-checkout ``make signoff`` at ``d0a8a7b``: the sign-off
runs of both metal-only layouts (``signoff/jet_finder_metal.toml`` and
``signoff/jet_finder_metal_revb.toml``) and our own checks on the same
layouts. Figures in the later sections that name the layouts built at commit
``15ab033`` are release 1.1's, measured before the ECO.

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 28

   * - item
     - revision A
     - revision B
     - run
   * - die (um)
     - 246.24 x 124.20
     - 246.24 x 112.32
     - routed DEF of each revision (pin tables below)
   * - core (um)
     - 244.08 x 122.04 (452 rows)
     - 244.08 x 110.16 (408 rows)
     - routed DEF of each revision (``doc/plan.rst``, Outline)
   * - utilization (cells, taps and macros over the core)
     - 46.35% (46.04% in release 1.1)
     - 51.12% (50.77%)
     - final summary of the flow on the ECO layouts, ``func`` mode; no cell
       changed in release 1.3
   * - placed cells
     - 67,477, of them 700 spare and tie cells (11 spare gates in use)
     - 66,820, of them 700 spare and tie cells (11 spare gates in use)
     - final summary of the flow on the ECO layouts, functional ECO report,
       ``eco/release_1_3/spare_use.csv``
   * - setup slack, worst over modes and corners
     - +53.8 ps
     - +49.1 ps
     - sign-off runs of the metal-only layouts
   * - hold slack, worst over modes and corners
     - +8.3 ps
     - +9.3 ps
     - sign-off runs of the metal-only layouts
   * - ``hrdata[0]``, ``hrdata[4]`` at 4 ns: setup at SS, hold at FF
     - +406.2, +71.4 ps; +540.7, +79.4 ps
     - +403.3, +57.3 ps; +540.1, +84.1 ps
     - metal-only stage report
   * - jet word formatting cone, setup at SS
     - +95.5 ps (+219.4 ps in release 1.1)
     - +83.0 ps (+205.0 ps)
     - functional ECO report
   * - AHB-Lite input hold at FF, flat block
     - +16.5 ps (+16.7 ps in release 1.1)
     - +14.7 ps (+15.1 ps)
     - ``make metal-check-views``
   * - sustained workload, 400 crossings
     - 0 crossings with an overflow, 0 dropped shares, 25 cycles per crossing
     - the same
     - ``workload`` run of the testbench in the sign-off runs of the
       metal-only layouts
   * - latency, first tower to last jet
     - 74 cycles
     - 74 cycles
     - every testbench run in the sign-off runs of the metal-only layouts
   * - verdict
     - ``SIGNOFF PASS jet_finder_metal-reva: 31 passed; not applicable:
       antenna, levels, faults``
     - ``SIGNOFF PASS jet_finder_metal-revb: 31 passed; not applicable:
       antenna, levels, faults``
     - sign-off runs of the metal-only layouts (``runs/signoff.rst``,
       Release 1.3)
   * - edit against the revision's own release 1.2 layout
     - 0 cells added, removed, moved or resized, base layers unchanged, 26
       nets rerouted
     - the same, 26 nets rerouted
     - sign-off ``frozen`` and ``goals`` of the same runs
   * - GDS layers that differ from release 1.2's
     - M2 to M7, V1 to V6
     - M2 to M6, V1 to V5
     - ``make metal-gds-layers``
   * - release 1.2's edit against release 1.1
     - 0 cells moved, 0 resized, 202 removed, 1,038 added, 829 nets
       rerouted
     - 0 cells moved, 0 resized, 201 removed, 1,039 added, 860 nets
       rerouted
     - sign-off runs of the ECO layouts (``runs/signoff.rst``, Release 1.2)
   * - ports, logic and pins against revision A
     - reference
     - ``frozen`` check of ``signoff/jet_finder_metal_revb_logic.toml`` passed
       on the metal-only layouts, 5 of 5 items
     - ``signoff run ... --only frozen`` (``runs/signoff.rst``, Release 1.3)
   * - west, east and south pins, macros
     - reference
     - 120 of 120 pins identical, 88 north pins in order, 0 of 18 macros
       moved
     - ``make check-layout VARIANT=revb`` on the metal-only layouts
   * - die and pins against release 1.0
     - die, 208 of 208 signal pins and both supply pins equal
     - the same
     - ``make check-layout`` on the metal-only layouts

Each metal-only configuration holds its layout to its own release 1.2
layout (base layers, ports, pins, pin order and outline) and bounds the edit
(no cell added, removed, moved or resized, at most 170 nets rerouted).
Revision B's logic is held to revision A's metal-only layout by a
configuration of its own (``signoff/jet_finder_metal_revb_logic.toml``, run
with ``--only frozen``). The figures of both runs are in
``runs/signoff.csv``.

Views
-----

``make handoff`` builds the views of a revision from its routed layout into
``build/handoff/REVISION/`` (``reva`` or ``revb``), and ``make eco-handoff``
builds those of release 1.2 from the ECO layouts into
``build/eco/handoff/REVISION/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``jet_finder.gds``
     - layout. The 18 register files are empty cells, because the kit has no
       layout for them.
   * - ``jet_finder.v``
     - routed netlist, without supply pins
   * - ``jet_finder_pg.v``
     - routed netlist with the supply pins ``VDD`` and ``VSS``
   * - ``jet_finder_SS.spef``, ``jet_finder_FF.spef``
     - extracted parasitics at the slow and fast corners
   * - ``jet_finder.lef``
     - abstract: outline, pins and obstructions
   * - ``jet_finder_SS.lib``, ``jet_finder_TT.lib``, ``jet_finder_FF.lib``
     - timing model of the ``func`` mode
   * - ``jet_finder_func.sdc``, ``jet_finder_shift.sdc``,
       ``jet_finder_capture.sdc``
     - constraints of each mode, standalone

The chip reads the committed views without building the block:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - revision A
     - revision B
   * - LEF abstract (releases 1.0, 1.1 and 1.2)
     - ``views/reva/jet_finder.lef``
     - ``views/revb/jet_finder.lef``
   * - timing models of release 1.2
     - ``views/release_1_2/reva/``
     - ``views/release_1_2/revb/``
   * - timing models of release 1.1
     - ``views/reva/``
     - ``views/revb/``

The abstracts rebuilt from the ECO layouts are byte for byte those of
release 1.1, which are those of release 1.0, so the abstracts stay where
they were. The timing models of release 1.2 have the pins, arcs and timing
types of release 1.1's, with new figures. The ``rebuilt`` check of the
sign-off runs of the ECO layouts found the committed abstracts and release
1.2 models equal to those rebuilt from the ECO layouts.

``make eco-check-views`` compares the abstract with the routed DEF and the
timing model with the flat block, timed under the block's port budgets, on
the ECO layouts (``make check-views`` does the same on release 1.1's). Both
checks pass on both revisions, with every timing row within 0.5 ps of the
flat block against a tolerance of 5 ps, and ``make eco-check-views-fails``
caught the shifted arc and the moved pin on both.

.. list-table:: Setup slack of the AHB-Lite inputs (ps), ``make
   eco-check-views`` on the ECO layouts
   :header-rows: 1

   * - revision
     - corner
     - flat block
     - model
     - difference
   * - A
     - SS
     - 1426.3
     - 1426.2
     - -0.1
   * - A
     - FF
     - 1905.1
     - 1905.2
     - 0.1
   * - B
     - SS
     - 1426.4
     - 1426.3
     - -0.1
   * - B
     - FF
     - 1910.0
     - 1909.9
     - -0.1

The models time the inputs of a gate one at a time, as the sign-off timer
does. Where one signal drives two inputs of a gate (``AO32x1`` with B1 and B2
on one net, on the ``hsel`` and ``haddr`` paths), a timer that reads them as
switching together is slower. Read that way, revision A's AHB-Lite inputs had
15.8 ps less setup slack at SS on the layouts of release 1.0, against 1.4 ns
of slack. We did not measure it again on the layouts of release 1.1 or 1.2.

The timing model covers the ``func`` mode only. The chip times the shift and
capture modes on the routed netlist with its parasitics and the SDC of the
mode. The register files in the netlist are the kit's ``fakeregfile_64x64``
(``u_split<l>/u_table/u_mem``) and ``fakeregfile_32x46``
(``u_bank<k>/u_set<s>/u_mem``), whose own LEF and Liberty come from the ASAP7
platform.

Port timing
-----------

The budgets of the tower links, the jet link and AHB-Lite are the
specification's, those of the test ports are ours, and the SDC of every mode
holds them all. Each budget is the delay outside the block, counted from the
mean clock arrival at the block's registers (see Clocks), and every minimum
delay is 0. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - ports
     - clock
     - budget outside the block
   * - ``tower_bx``, ``tower0_valid``, ``tower0_data``, ``tower1_valid``,
       ``tower1_data``
     - ``clk``
     - input delay 450 ps
   * - ``jet_valid``, ``jet_data``
     - ``clk``
     - output delay 500 ps
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``hclk``
     - input delay 1.6 ns
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - output delay 1.6 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` (``scan_in`` and ``scan_out`` also ``hclk``)
     - a fifth of the ``clk`` period: 199.6 ps in ``func``, 2 ns in shift and
       capture
   * - ``rst_n``, ``hresetn``
     - asynchronous in ``func``, ``clk`` and ``hclk`` in test mode
     - 2 ns in shift and capture
   * - ``test_mode``
     - static
     - none, set before the clocks start

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges. The supply pins ``VDD`` and ``VSS`` are the M9 straps of the
block's grid (see Power). The tables give the centre of each pin in um from
the lower left corner of the die, along its edge (y on the west and east
edges, x on the north and south edges). Slots count the pins of an edge from
south to north or from west to east. Bits of a bus in consecutive slots on one
layer are grouped, and the range names the bit in the first slot, then the
bit in the last slot.

The pins of both revisions are exactly those of release 1.0.
``make check-layout`` compares each routed DEF in DEF units with the die and
pins of release 1.0 in ``views/release_1_0_pins.csv``, which
``scripts/pin_reference.py`` wrote from release 1.0's LEF abstracts, and found
every pin equal in direction, layer and shape on the layouts built at
``15ab033``.

The tables are generated from the routed DEF of each revision by
``scripts/pin_tables.py``, which stops on any pin that it cannot read or
place on exactly one edge. After a new layout they are written again with::

    python3 scripts/pin_tables.py build/layout/reva/final.def --output doc/pins_reva.rst
    python3 scripts/pin_tables.py build/layout/revb/final.def --output doc/pins_revb.rst

Revision A
~~~~~~~~~~

.. include:: pins_reva.rst

Revision B
~~~~~~~~~~

.. include:: pins_revb.rst

Clocks
------

``clk`` enters near the middle of the south edge and ``hclk`` near the middle
of the north edge, and each has one tree inside the block. The 18 register
files have no tree of their own. Their clock pins hang on the register tree,
each on its own copy of the nearest leaf driver, so they are clocked with the
flip-flops around them. A tree of their own would clock them well ahead of
the flip-flops and cost hold buffers on every register file input. The bank register files read and write on ``clk``, and the
tables read on ``clk`` and write on ``hclk``. In both revisions the latest
``clk`` sink at every corner is a clock pin of a bank register file (bank 0 in
A, bank 1 in B), and the latest ``hclk`` sink is the write clock pin of the
link 0 table.

The specification limits the core tree to 350 ps of insertion delay and 80 ps
of skew at every corner, so that the chip can balance each wedge with its
siblings and the merger. Because the port budgets count from the mean arrival,
the chip balances its ``clk`` at the six instances and the merger to the mean
column below. The two revisions have trees of their own, so an instance is
balanced to the revision that it carries.

Insertion delay is the midpoint of the early and late arrival at each sink,
which takes the 5% OCV derates back out, and skew is the latest sink minus the
earliest. The routed figures use extracted parasitics in the ``func`` mode.
The shift and capture modes give the same figures at each corner.

.. list-table:: ``clk`` insertion delay (ps), clock reports of the routed
   layouts built at ``15ab033`` (``make clock-report``)
   :header-rows: 1

   * - revision
     - corner
     - earliest
     - mean
     - latest
     - skew
   * - A
     - SS
     - 230.3
     - 242.0
     - 266.9
     - 36.6
   * - A
     - TT
     - 175.0
     - 183.4
     - 201.8
     - 26.8
   * - A
     - FF
     - 142.9
     - 151.0
     - 166.4
     - 23.5
   * - B
     - SS
     - 222.2
     - 234.8
     - 265.2
     - 43.0
   * - B
     - TT
     - 163.3
     - 173.7
     - 198.0
     - 34.7
   * - B
     - FF
     - 128.6
     - 140.2
     - 161.3
     - 32.8

.. list-table:: ``hclk`` insertion delay (ps), clock reports of the routed
   layouts built at ``15ab033`` (``make clock-report``)
   :header-rows: 1

   * - revision
     - corner
     - earliest
     - mean
     - latest
     - skew
   * - A
     - SS
     - 140.0
     - 146.1
     - 166.5
     - 26.5
   * - A
     - TT
     - 107.9
     - 111.9
     - 128.4
     - 20.5
   * - A
     - FF
     - 89.7
     - 92.9
     - 107.1
     - 17.3
   * - B
     - SS
     - 136.1
     - 150.0
     - 164.0
     - 27.9
   * - B
     - TT
     - 104.1
     - 114.7
     - 127.4
     - 23.3
   * - B
     - FF
     - 86.6
     - 95.0
     - 106.9
     - 20.3

The sign-off runs at ``15ab033`` measured their own clock figures: a mean
``clk`` latency at SS of 241 ps in revision A and 233 ps in revision B,
register skew of 24.9 ps and 27.7 ps, and at most 10.8 ps (A) and 7.2 ps (B)
of skew between the 113 ``clk`` port registers of the ``func`` mode, both at
SS, where 49.9 ps is allowed. The worst clock slew at TT was 25.4 ps and
25.6 ps, against a limit of 60 ps.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

The hold margin at FF is thin inside the block. Both sign-off runs at
``15ab033`` find their worst hold slack over modes and corners at FF, on a
scan path, in all three modes. In revision A it is +8.3 ps between two
entries of a bank queue (``u_xbar.g_bank[7].u_queue.g_row[3].g_column[1].stored[29]``
to the scan input of ``u_xbar.g_bank[7].u_queue.g_row[2].g_column[1].stored[29]``).
In revision B it is +9.3 ps between two box-sum registers
(``u_box.row_sum[320]`` to the scan input of ``u_box.row_sum[154]``).

The ports have more. Hold repair and the ECO give the functional ports 20 ps
of hold margin beyond the constraints (``runs/release_1_1.rst``, Port hold).
The view check times the flat routed block under the block's port budgets,
with a minimum delay of 0 from the mean clock arrival and the input driver
named under Port timing:

.. list-table:: Worst hold slack at FF of each port group (ps), flat block in
   ``make check-views`` on the layouts built at ``15ab033``
   :header-rows: 1

   * - port group
     - revision A
     - revision B
     - worst port (A, B)
   * - tower inputs
     - +32.3
     - +37.8
     - ``tower_bx``, ``tower_bx``
   * - jet outputs
     - +40.5
     - +44.5
     - ``jet_data[11]``, ``jet_data[25]``
   * - AHB-Lite inputs
     - +16.7
     - +15.1
     - ``hwdata[30]``, ``hwdata[31]``
   * - AHB-Lite outputs
     - +69.6
     - +61.4
     - ``hreadyout``, ``hreadyout``

In release 1.0 revision A had +4.0 ps on an AHB-Lite data input. The
AHB-Lite inputs still come out 3 to 5 ps under the 20 ps that the ECO aimed
at. The ECO judged them before its own wires were routed and extracted, and
the difference was not traced further.

The chip's flat timing is typically a few ps worse for hold than the block
alone, so margins of this size can be used up at the chip level. The chip
should time hold at FF on the flat netlist with the block's SPEF, not on the
model alone, and keep the minimum delay outside the block at 0 or more from
the mean clock arrival on the AHB-Lite inputs and on the tower inputs.

Resets
------

Both resets are active low and asynchronous at the port. Inside, each is
synchronized by two flip-flops in its own clock and then acts synchronously,
so the chip may assert and release them at any time. What each reset clears
and keeps is specified in ``doc/interface.rst`` (Resets). No reset clears the
split tables.

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - minimum length
   * - ``rst_n``
     - core (``clk``)
     - 16 ``clk`` cycles (16 ns)
   * - ``hresetn``
     - fabric (``hclk``)
     - 4 ``hclk`` cycles (16 ns)

After power-up, software brings an instance into service in this order:

#. Run both clocks, hold ``rst_n`` and ``hresetn`` low for at least their
   minimum lengths, and release them in either order.
#. Write both split tables over AHB-Lite, row by row, the low word first. The
   high word writes the whole row at once. The tables hold no defined content
   until they are written.
#. Write ``THRESHOLD`` and ``SCALE``.
#. Poll ``STATUS`` until ``core_ready`` is 1 and ``cfg_pending`` is 0.
#. Send ``tower_bx`` every 25 ``clk`` cycles. The first crossing that starts
   while the core is ready, once a ``tower_bx`` has been seen since the reset,
   is the first accepted crossing (``doc/interface.rst``, Crossings). Its jets
   are the first to leave.

Configuration written while the core is in reset is applied when the core
comes out of it. After a core reset alone, the core fetches the configuration
from the fabric registers by itself, so software only waits for
``core_ready``. After a fabric reset alone, ``THRESHOLD`` and ``SCALE`` return
to their reset values, which the core takes at the next crossing boundary, so
software writes them again. The tables and the running traffic are not
disturbed by it.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``hclk``
   * - ``func``
     - 0
     - 0
     - 998 ps
     - 4 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
   * - ``capture``
     - 1
     - 0
     - 10 ns
     - 10 ns

``test_mode`` is static and is set before the clocks start. ``scan_en`` is
also the test enable of every clock gate, so every gate is open during shift.
In test mode the reset synchronizers are bypassed by a gate built from kit
cells, and ``rst_n`` and ``hresetn`` reset their domains directly. The tester
therefore controls reset during capture, and drives both reset ports like the
scan ports.

Every flip-flop is on one of eight scan chains. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, which lie in the n-th eighth of the south
edge. Revision A's flip-flops are cut by x into eight groups of equal count,
and chain n holds the n-th group from the west. Revision B keeps revision A's
chains flop for flop, so both revisions have the same chains and take the
same patterns. A chain that holds fabric flip-flops starts with them and
passes into the core flip-flops through one lockup latch
(``DLLx1_ASAP7_75t_R``, on ``hclk``). No chain ends on the first stage of a
synchronizer. The tester pulses ``clk`` and ``hclk`` together. The latch holds
the last fabric bit while ``hclk`` is high, so the two clock edges may be up
to half a period apart. The latch adds no shift cycle, so a chain shifts in as
many cycles as it has flip-flops.

.. list-table:: Scan chains of the routed layouts, the same in both revisions
   (``make check-layout`` on the layouts built at ``15ab033``)
   :header-rows: 1

   * - chain
     - flip-flops
     - ``hclk`` flip-flops
     - lockup latches
   * - 0
     - 2,094
     - 354
     - 1
   * - 1
     - 2,094
     - 0
     - 0
   * - 2
     - 2,094
     - 0
     - 0
   * - 3
     - 2,094
     - 0
     - 0
   * - 4
     - 2,094
     - 3
     - 1
   * - 5
     - 2,094
     - 0
     - 0
   * - 6
     - 2,094
     - 0
     - 0
   * - 7
     - 2,094
     - 0
     - 0
   * - all
     - 16,752
     - 357
     - 2

``make scan-flush`` shifts a random sequence through every chain of the routed
netlist and compares each ``scan_out`` with its ``scan_in``. It passed on the
routed netlists of both revisions built at ``15ab033`` (``SCAN FLUSH PASS: 8
chains``). The chains of release 1.0 were 2,442 flip-flops long, with four
lockup latches, so test patterns of release 1.0 do not apply.

Power
-----

The supply pins are the block's M9 straps, vertical, 1.6 um wide, every
10.8 um, over the full core height. ``VDD`` has 22 straps and ``VSS`` 23 in
both revisions (tables under Pins). The chip's grid connects to every strap
from above. The block's drop below assumes ideal supplies at all of them.

The specification allows a static IR drop of 2% on each rail, from the chip's
supply to the cells. The drops of the chip's grid and of the block's grid add,
so the 2% is shared out between the two levels, and the chip's grid may drop
only what the block leaves. The sign-off check gives the drop as a share of
the 0.70 V supply, so 2% is 14.0 mV.

.. list-table:: Static IR drop on the workload, ``ir`` check of the sign-off
   runs at ``15ab033``
   :header-rows: 1

   * - revision
     - block, ``VDD``
     - block, ``VSS``
     - left for the chip's grid, ``VDD``
     - left for the chip's grid, ``VSS``
   * - A
     - 0.65% (4.54 mV)
     - 0.76% (5.31 mV)
     - 1.35% (9.5 mV)
     - 1.24% (8.7 mV)
   * - B
     - 0.65% (4.54 mV)
     - 0.76% (5.32 mV)
     - 1.35% (9.5 mV)
     - 1.24% (8.7 mV)

The block's drop is an estimate, because it takes the specification's
0.5 mW for each bank register file and 0.3 mW for each table. The chip should
therefore not plan to use all of what is left.

The power is taken on the sustained workload of 400 crossings (the
testbench's ``workload`` run, ``func`` mode, TT corner), with the activity of
its steady window from 1,027 to 11,057 ns, after the tables and the
configuration are loaded. One instance draws 133.1 mW in revision A and
133.6 mW in revision B, of which 104.1 mW is charged to the register files by
their typical views (``power`` check of the sign-off runs at ``15ab033``).
The six instances draw about 0.80 W, an estimate like the figures it comes
from.

Routing over the block
----------------------

Signals are routed on M1 to M7 only. The sign-off runs at ``15ab033``
measured no wire above M7 in either revision, and ``make check-layout`` found
no pin or net above M7 on the same layouts. The block's grid
uses M1 and M2 rails, M5 and M6 straps, sparse vertical M7 straps that join
M6 to M8, horizontal M8 straps and vertical M9 straps, all over the whole
core (``flow/pdn.tcl``). The upper straps come in pairs, ``VSS`` then ``VDD``
going north or east, as the routed DEF of each revision shows.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first pair, ``VSS`` and ``VDD`` (um)
     - straps of each net, A and B
   * - M7
     - vertical
     - 0.544
     - 5.4
     - x = 3.780 and 4.868
     - 45 and 45
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - y = 5.080 and 8.280
     - 11 and 10
   * - M9
     - vertical
     - 1.6
     - 10.8
     - x = 7.080 and 10.280
     - 23 ``VSS`` and 22 ``VDD`` in both

The chip must not route over the block on M1 to M7. On M8 and M9 each pair of
straps covers 4.8 um of every 10.8 um pitch, which leaves a channel of 6.0 um
between one pair and the next. Chip signals may cross the block on M8 (east to
west) and M9 (north to south) only in these channels, at the kit's spacing
from the straps and where the abstract leaves them open. A chip supply strap
that crosses the block on M8 or M9 must lie on the block's straps of the same
net.

Spare cells
-----------

Release 1.2 is the last change to the base layers, so both revisions carry
spare cells for later fixes made in the metal and via layers alone. There
are 50 clusters on one 10 by 5 grid over each revision's core, with the same
names in both revisions. A cluster holds 13 spare gates and one tie cell, all
RVT:

.. list-table::
   :header-rows: 1

   * - instances
     - cell
     - use
   * - ``nand0``, ``nand1``
     - ``NAND2x1``
     - two-input NAND, or an inverter with both inputs joined
   * - ``nor0``, ``nor1``
     - ``NOR2x1``
     - two-input NOR
   * - ``inv0``, ``inv1``
     - ``INVx1``
     - inverter, or the select inverter of the multiplexer
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - and-or and or-and with inverted output
   * - ``xor``
     - ``XOR2x1``
     - one bit of an increment or a compare
   * - ``buf0``, ``buf1``
     - ``BUFx2``
     - a longer reach, or a hold delay
   * - ``mux``
     - ``AO22x1``
     - 2:1 multiplexer with ``inv0`` or ``inv1`` on the select, since the
       kit has no MUX2
   * - ``flop``
     - ``SDFHx1``
     - one register bit
   * - ``tie``
     - ``TIELOx1``
     - drives the cluster's tie net

A cell is named ``spare_rJcI_ROLE`` and the tie net ``spare_rJcI_tie_net``,
with row J from 0 (south) to 4 and column I from 0 (west) to 9.
``eco/spare_cells.csv`` lists every cell with its cluster and its target
point on each revision. The placed position is a few sites away and is read
from the layout.

In the release 1.2 layouts every spare input, the flop's CLK, D, SE and SI
included, is on its cluster's tie net, and every output is open. Release 1.3
uses eleven of the spare gates (see Spares used by release 1.3), and every
other spare is as release 1.2 left it. The spare
flops are on no scan chain. The spare gates, tie cells and tie nets are
dont_touch in the database, so that timing repair leaves them alone. The
flops are not, because a dont_touch flop stops the clock tree builder. Our
floorplan check and clock report count the 50 spare flops on a line of their
own, and the floorplan check passes only while each has a tied clock and sits
on no chain (``PASS spare flops: 50 spare flops, 50 with a tied clock, 0 on a
chain`` on both ECO layouts).

A metal-only change that uses a spare should:

* take the cluster nearest to the edit site, from the map's target points
  or a query of the placed ``spare_*`` cells;
* clear dont_touch on the cells and the tie net that it changes, because the
  database refuses to reconnect a dont_touch instance;
* move each used input from the tie net to its new net and connect the
  output to its loads. The clusters have only tie-low cells, so an input
  left tied holds a 0. That suits ``NOR2`` and a pair of ``AOI22`` or
  ``AO22``. A ``NAND2`` used for one signal takes it on both inputs. An
  ``OAI22`` input left over joins the live input of its pair, because a
  whole pair on tie-low makes the cell a constant 1. No spare may be used
  to make a constant 1 for another gate, since it would be a driven
  constant in the logic;
* keep the tie cell while any input of its cluster is still tied;
* for the flop, move CLK from the tie net to a leaf of the ``clk`` or
  ``hclk`` tree and D to its data, and keep SE and SI tied. The flop is then
  off the chains, so the change either stitches a chain through it or
  renames it, because the floorplan check holds every ``spare_*`` flop to a
  tied clock;
* remove and route again the wires of the touched nets only, and hold the
  layout to the release 1.2 database with the sign-off ``[frozen]`` kind
  ``base_layers``.

A spare gate that is used keeps its name and is no longer constant, while
the map still lists it, so each change records the spares that it took.

Spares used by release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 took eleven gates from clusters r4c1 and r3c1, the nearest to
``hrdata[0]`` and ``hrdata[4]``, under the same names on both revisions.
``eco/release_1_3/spare_use.csv`` lists each gate with its pins and nets, and
``eco/release_1_3/spare_left.csv`` the spares of each kind that are left. Both
tables are written by ``scripts/spare_use.py``. No flop, buffer or tie cell
was used, and no input of a used gate is left on a tie net: the two OAI22
cells serve as NAND2 and the AOI22 as a NOR2 with each input on both pins
of its pair, and the AO22 takes the old D on both A pins.

.. list-table::
   :header-rows: 1

   * - cell
     - placed
     - used by 1.3
     - left
   * - ``NAND2x1``
     - 100
     - 4
     - 96
   * - ``NOR2x1``
     - 100
     - 2
     - 98
   * - ``INVx1``
     - 100
     - 1
     - 99
   * - ``AOI22x1``
     - 50
     - 1
     - 49
   * - ``OAI22x1``
     - 50
     - 2
     - 48
   * - ``AO22x1``
     - 50
     - 1
     - 49
   * - ``XOR2x1``, ``BUFx2``, ``SDFHx1``
     - 50, 100, 50
     - 0
     - all

Estimates
---------

The 18 register files come with typical-only views (218 ps clock to output at
TT), which every corner uses. Every constraint file raises their late cell
delay to the 400 ps read that we plan at SS (a derate of 400 / 218) and lowers
their early delay by 10%, and sign-off times them so. These figures rest on
the views and are estimates:

* the setup and hold slack of every path that starts or ends at a register
  file, the bank's add-and-forward loop and the table reads among them. The
  worst slacks under Revisions lie in the box sums and the bank queues and do
  not involve the register files, but the bank loop follows with +64.3 ps (A)
  and +49.0 ps (B) at SS in the final path reports of the layouts built at
  ``15ab033``
* the clock insertion delay and skew at the register files' clock pins, whose
  loads come from the typical view
* the power on the workload, of which the register files are most, and the
  static IR drop
* DRC and LVS, which take the register files as black boxes with only their
  LEF pins, and the GDS, in which they are empty cells

When views of the register files at each corner are available, these figures
must be measured again.
