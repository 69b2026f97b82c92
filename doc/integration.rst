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
*Interface of the forward jet finder*.

The six instances are identical and take the same views. The ``ID`` register
reads 0x4A460003 in every instance of release 2.1, as in releases 1.3 to 2.0.
Software therefore cannot tell release 2.1 from release 2.0 by ``ID``, and it
tells the wedges apart by their bus addresses only.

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
strip is 11.07 um high (41 rows, 9.4% of revision A's core height), which
brings revision B's routed utilization to 54.71%, within the 55% of the
specification. No macro lies in the strip, and no macro moves. The AHB-Lite
pins follow the north edge down in the same order and at the same x
positions. The west, east and south pins keep exactly the positions of
revision A, so the tower links, the jet link, the test ports and the core
clock connect in the same places in both revisions, and an instance can
change revision without moving its links. Revision B also keeps revision A's
logic and scan chains flop for flop, so both revisions take the same test
patterns.

Release 2.1 against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 mends three faults of the release 2.0 RTL, times hold between
``clk`` and ``hclk`` in the test modes, and lays both revisions out again on
release 2.0's die and pins. The run record *Release 2.1: three RTL mends and
hold between the clocks in test mode* gives the layout rounds. The mends
change what the block does in these cases only:

* Bank scrub. A window read whose word is scrubbed in the read's cycle or the
  next now takes the word as zero. In release 2.0, after a stream cut short by
  an irregular ``tower_bx``, the next crossing on that set could add a
  left-over Et to its first shares.
* Table readback. A readback is now served whenever a cycle without a tower
  on its link comes within 25 ``clk`` cycles of the core seeing the request,
  as the interface specification states. Release 2.0 answered ERROR when the
  only such cycle was one of the last two.
* AHB-Lite slave. During the internal fabric reset the slave's next state
  depends on no state bit, so it leaves an unknown start state at once. The
  four-state reset bench kept ``hreadyout``, ``hresp``, ``hrdata`` and most
  ``jet_data`` words unknown on the release 2.0 synthesized netlist, and finds
  every control output known on release 2.1's. A chip that simulates the
  block's netlist in four states should therefore take release 2.1.

For the chip, release 2.1 changes:

* the timing models of both revisions (``views/reva/``, ``views/revb/``),
  built from the new layouts. ``scan_in[2]`` and ``scan_in[4]`` change clock
  (see Views).
* the netlist and every mask, because both revisions are synthesized, placed
  and routed anew
* the scan chains, stitched again from the new placement, so test patterns
  must be generated again (see Test)
* hold between ``clk`` and ``hclk``, now timed and met in shift and capture
  (see Test)
* the clock arrival. The mean ``clk`` arrival at SS is 226.8 ps on revision A
  and 226.3 ps on revision B, against 219.9 and 243.2 ps in release 2.0, so a
  chip tree balanced to release 2.0 must be balanced again (see Clocks).

The die, every pin position and the committed LEF abstracts are release
2.0's. So are the ports, the register map, ``ID``, the jet word and the
latency of 74 cycles. A chip that moves from release 1.4 also takes release
2.0's new die and pin positions (*Release notes*, Release 2.0). Release 1.4 stays the release for a chip that keeps
release 1.0's outline and pins, and it is rebuilt from its own commit
``3d3de42`` (*Release notes*, Rebuilding earlier releases).

The release 2.1 layouts read as below. Core, die, utilization and placed cells
come from the flow's final summary of the ``func`` mode and from the routed
DEF. Slack, workload, latency, power and verdict come from the sign-off runs
of the release 2.1 working build, whole runs with ``--record``. Pins and
macros come from ``scripts/check_floorplan.py`` on the final DEFs
(``--routed``, with the release 2.0 pin table and release 1.0's table for
the order, and revision A's DEF as the reference of revision B).

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 16 16

   * - item
     - revision A
     - revision B
     - release 2.0 (A, B)
     - run
   * - die (um)
     - 237.60 x 119.88
     - 237.60 x 108.81
     - the same
     - routed DEF
   * - core (um)
     - 235.44 x 117.72 (436 rows)
     - 235.44 x 106.65 (395 rows)
     - the same
     - routed DEF
   * - utilization (cells, taps and macros over the core)
     - 49.61%
     - 54.71%
     - 49.76%, 54.90%
     - final summary of the flow
   * - placed cells
     - 66,629, of them 700 spare and tie cells, none used
     - 66,599, of them the same 700 spare and tie cells, none used
     - 67,339, 67,565
     - final summary of the flow, routed netlist
   * - setup slack, worst over modes and corners
     - +51.6 ps
     - +52.3 ps
     - +45.6, +48.7 ps
     - sign-off runs
   * - hold slack, worst over modes and corners
     - +6.3 ps
     - +6.8 ps
     - +9.0, +9.2 ps
     - sign-off runs
   * - sustained workload, 400 crossings
     - 0 crossings with an overflow, 0 dropped shares, 25 cycles per crossing
     - the same
     - the same
     - ``workload`` run of the testbench
   * - latency, first tower to last jet
     - 74 cycles
     - 74 cycles
     - 74 cycles
     - every testbench run
   * - power on the workload's steady window
     - 92.3 mW
     - 92.7 mW
     - 92.1, 92.5 mW
     - sign-off ``power``
   * - verdict
     - ``SIGNOFF PASS jet_finder-reva: 29 passed; not applicable: frozen,
       antenna, levels, faults, record``
     - ``SIGNOFF PASS jet_finder-revb: 30 passed; not applicable: antenna,
       levels, faults, record``, with ``frozen`` 5 of 5 against revision A
     - the same counts
     - sign-off runs
   * - die and pins against release 2.0
     - die, 208 of 208 signal pins and 2 of 2 supply pins equal
     - the same
     - reference
     - floorplan check
   * - pin order along each edge against release 1.0
     - 67 west, 88 north, 33 east, 20 south pins in order
     - the same
     - the same
     - floorplan check
   * - west, east and south pins, macros
     - reference
     - 120 of 120 pins where revision A has them, 88 north pins in revision
       A's order, 0 of 18 macros moved
     - the same
     - floorplan check

The sign-off configurations are ``signoff/jet_finder.toml`` (revision A) and
``signoff/jet_finder_revb.toml`` (revision B). Revision B's configuration
also holds its ports, logic, pins and pin order to revision A's layout
(``[frozen]``). The figures above come from the release 2.1 working build,
not from a clean-checkout run.

Views
-----

``make handoff`` builds the views of a revision from its routed layout into
``build/handoff/REVISION/`` (``reva`` or ``revb``).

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
   * - LEF abstract of releases 2.0 and 2.1, timing models of release 2.1
     - ``views/reva/``
     - ``views/revb/``
   * - timing models of release 2.0
     - ``views/reva/`` at ``c1c8751``
     - ``views/revb/`` at ``c1c8751``
   * - LEF abstract of releases 1.0 to 1.4, timing models of release 1.4
     - ``views/reva/`` at ``3d3de42``
     - ``views/revb/`` at ``3d3de42``

The abstracts of release 2.0 carry the die and pin positions of both
releases. Their pin names, directions, layers and shapes are those of
releases 1.0 to 1.4.

The sign-off ``rebuilt`` check holds the committed abstracts and models to
those that ``make handoff`` builds from the routed layouts. It passed in the
sign-off runs of the release 2.1 working build, 4 of 4 files on each
revision, with each abstract equal byte for byte and no entry of a model
different. The timing models of release 2.1
have the 208 signal pins of release 2.0's models, with the same directions
and kinds of arc. Two scan inputs changed clock with the new chains:
``scan_in[2]`` is now checked against ``clk`` instead of ``hclk``, and
``scan_in[4]`` against ``hclk`` instead of ``clk``. So ``scan_in[0]``,
``scan_in[1]``, ``scan_in[3]`` and ``scan_in[4]`` are checked against
``hclk``, and ``scan_in[2]`` and ``scan_in[5]`` to ``scan_in[7]`` against
``clk``, in both revisions and at every corner. The models of earlier
releases are kept at their release commits (*Release notes*, Rebuilding
earlier releases).

``make check-views`` compares the abstract with the routed DEF and the
timing model with the flat block, timed under the block's port budgets, and
``make check-views-fails`` shows that it fails on a spoiled copy of each
(*Views for chip integration*). On the release 2.1 views of the working
build all 16 timing rows of each revision (setup and hold of four port
groups at SS and FF) agreed with the flat block within 0.6 ps on revision A
and 0.4 ps on revision B, against a tolerance of 5 ps (release 2.0: within
0.1 and 0.8 ps). Each abstract matched its routed DEF, with 210 pins of equal
layers and shapes. On both revisions the spoiled copies failed as they must.
A model with the ``jet_data[0]`` arc made 100 ps later fails the jet setup
row alone, and an abstract with ``tower0_data[5]`` moved by 0.5 um fails on
that pin alone.

The models time the inputs of a gate one at a time, as the sign-off timer
does. Where one signal drives two inputs of a gate (``AO32x1`` with B1 and B2
on one net, on the ``hsel`` and ``haddr`` paths), a timer that reads them as
switching together is slower. Read that way, revision A's AHB-Lite inputs had
15.8 ps less setup slack at SS on the layouts of release 1.0, against 1.4 ns
of slack. We did not measure it again on later layouts.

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
delay is 0. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF.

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

``make check-views`` times the flat routed block under these budgets. The
worst setup slack of each group at SS reads as below. Hold at FF is under
Hold at the fast corner.

.. list-table:: Worst setup slack at SS of each port group (ps), flat block in
   ``make check-views`` on the release 2.1 views of the working build
   :header-rows: 1

   * - port group
     - revision A
     - revision B
     - worst port (A, B)
     - release 2.0 (A, B)
   * - tower inputs
     - +281.9
     - +269.4
     - ``tower1_data[8]``, ``tower1_data[11]``
     - +278.1, +257.3
   * - jet outputs
     - +184.2
     - +192.5
     - ``jet_data[25]``, ``jet_data[23]``
     - +256.8, +190.4
   * - AHB-Lite inputs
     - +1435.0
     - +1421.7
     - ``haddr[3]``, ``haddr[3]``
     - +1395.6, +1353.0
   * - AHB-Lite outputs
     - +1901.2
     - +1898.9
     - ``hrdata[14]``, ``hrdata[12]``
     - +1916.3, +1871.6

Against release 2.0, revision A's jet outputs lost 72.6 ps and its AHB-Lite
outputs 15.1 ps. Every other group gained between 2.1 and 68.7 ps. Every
group still meets its budget with more than 180 ps to spare.

The budgets themselves are unchanged. They count from the mean clock
arrival, which moves with every new tree, so the chip meets them from the
release 2.1 mean of the revision that it carries. Inside the block the
``clk`` port registers lie up to 13.9 ps (A) and 15.6 ps (B) from that
mean at SS (see Clocks). An input whose register is clocked ahead of the mean
loses that much slack, and an output whose register is clocked after it
loses as much.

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

Release 2.1 keeps every pin of release 2.0. Release 2.0 moved every pin
against releases 1.0 to 1.4. Each pin stayed on its edge and layer, with its
shape, and in the same order along the edge, and the pins sit a little
closer: 1.39 to 1.44 um apart within a tower link bus on the west edge (1.49
to 1.54 um before), 1.30 to 1.34 um within an AHB-Lite bus on the north edge
(1.34 to 1.39 um) and 1.92 to 1.97 um within the jet bus on the east edge
(2.02 to 2.06 um). Revision B keeps revision A's west, east and south pins
exactly.

The exact table of the die and pins of both revisions is
``views/release_2_0_pins.csv``, which ``scripts/pin_reference.py`` writes
from the committed abstracts of release 2.0 (*Views for chip integration*).
The floorplan check (``scripts/check_floorplan.py``, which ``make
check-layout`` runs) compares each routed DEF with it in DEF units, and the
order of the pins along each edge with release 1.0's table
(``views/release_1_0_pins.csv``). On the final layouts of the release 2.1
working build the die, all 208 signal pins and both supply pins of each
revision equal the table, and every edge keeps release 1.0's order.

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
files have no tree of their own. Each file clock pin has a clock gate of its
own, an ICGx8DC placed beside the pin. The gate hangs on the parent net of a
leaf near the file, where a leaf buffer would hang, or one level higher, on
that net's own parent. It takes whichever net reaches it first, counting
0.4 ps for each um of wire from the net's driver to the pin, so that the
file is clocked close to the flip-flops that capture its read data. The bank
register files read and write on ``clk``, and the tables read on ``clk`` and
write on ``hclk``.

In release 2.1 the earliest ``clk`` sink at SS is a file clock pin on both
revisions (``u_bank7.u_set1`` in A, ``u_bank0.u_set0`` in B). The latest is a
flip-flop, ``u_box.in_cell[3]`` in A and ``u_max.peak_threshold[13]`` in B.
A gate on an upper net loads that net and makes the subtrees below it later,
which widens the ``clk`` tree. The earliest ``hclk`` sink at SS is the write
clock pin of the link 1 table in A and a scan lockup latch in B, and the
latest is a fabric register in both.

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

.. list-table:: ``clk`` insertion delay (ps), clock reports of the release 2.1
   layouts of the working build (``make clock-report``)
   :header-rows: 1

   * - revision
     - corner
     - earliest
     - mean
     - latest
     - skew
   * - A
     - SS
     - 200.4
     - 226.8
     - 263.9
     - 63.5
   * - A
     - TT
     - 149.8
     - 167.9
     - 200.4
     - 50.6
   * - A
     - FF
     - 122.5
     - 136.0
     - 167.1
     - 44.6
   * - B
     - SS
     - 184.2
     - 226.3
     - 258.8
     - 74.5
   * - B
     - TT
     - 136.0
     - 168.5
     - 196.0
     - 60.1
   * - B
     - FF
     - 109.1
     - 137.4
     - 163.3
     - 54.2

.. list-table:: ``hclk`` insertion delay (ps), clock reports of the release 2.1
   layouts of the working build (``make clock-report``)
   :header-rows: 1

   * - revision
     - corner
     - earliest
     - mean
     - latest
     - skew
   * - A
     - SS
     - 143.5
     - 157.8
     - 162.9
     - 19.4
   * - A
     - TT
     - 108.5
     - 121.3
     - 126.2
     - 17.7
   * - A
     - FF
     - 89.0
     - 101.7
     - 106.3
     - 17.3
   * - B
     - SS
     - 133.7
     - 148.1
     - 158.7
     - 25.0
   * - B
     - TT
     - 101.4
     - 113.1
     - 122.5
     - 21.1
   * - B
     - FF
     - 83.8
     - 94.5
     - 103.2
     - 19.3

At SS the ``clk`` insertion delay runs from 200.4 to 263.9 ps on revision A
and from 184.2 to 258.8 ps on revision B, well inside the 350 ps limit. The
skew is 63.5 ps (A) and 74.5 ps (B) against the 80 ps limit, so revision B
keeps 5.5 ps of skew margin. Release 2.0 had 192.9 to 256.3 ps with 63.4 ps
of skew (A) and 206.5 to 282.6 ps with 76.2 ps (B). The mean ``clk`` arrival
at SS is 226.8 ps on revision A and 226.3 ps on revision B, against 219.9 and
243.2 ps in release 2.0, and the mean ``hclk`` arrival is 157.8 and 148.1 ps,
against 148.2 and 166.9 ps. A chip that was balanced to release 2.0 must
therefore be balanced again, and the port budgets follow the new means (see
Port timing).

The sign-off runs of the release 2.1 working build measured their own clock
figures. On revision A they give a mean ``clk`` latency at SS of 225.8 ps and
a register skew of 50.1 ps. The ``clk`` port registers of the ``func`` mode
lie within 13.9 ps of their mean arrival at SS, where 49.9 ps is allowed, and
the worst clock slew is 25.6 ps at TT against a limit of 60 ps. On revision B
the same figures are 225.6 ps, 56.2 ps, 15.6 ps and 26.5 ps.

Gated register file clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins changes with the gates, and the chip needs no setting
for them. A file's clock runs only in cycles in which the block reads or
writes it, and a stopped clock holds the file's read word, as a low read
enable did before. ``scan_en`` is the test enable of every gate, so every
file clock runs during shift. In capture the gates follow their enables,
as in ``func`` mode.

The gates sit inside the block's tree, so the insertion delays above include
them. The clock report lists every file clock pin with its arrival and slew
and the spread between a bank file's two pins:

.. list-table:: Register file clock pins (ps), clock reports of the release
   2.1 layouts of the working build
   :header-rows: 1

   * - figure
     - A, SS
     - A, TT
     - B, SS
     - B, TT
   * - arrival of the 34 file pins on ``clk``
     - 200.4 to 231.7
     - 149.8 to 174.7
     - 184.2 to 208.9
     - 136.0 to 158.3
   * - worst file pin slew (limit 60 ps at TT)
     - 34.9
     - 23.7
     - 34.8
     - 23.4
   * - largest spread between a bank file's two pins
     - 22.3
     - 20.7
     - 4.6
     - 5.9

Release 2.0 had its file pins on ``clk`` at 192.9 to 222.1 ps (A) and 206.5
to 251.5 ps (B) at SS, with a worst slew of 35.3 and 35.4 ps.

The file clocks sit at or close to the registers that capture the files' read
data. At SS the worst file pin follows its capture registers by 51.9 ps on
revision A (``u_bank0.u_set1``) and 21.9 ps on revision B
(``u_bank3.u_set0``), against 34.0 and 34.6 ps in release 2.0 and 64.7 and
62.2 ps in release 1.4. Three files are clocked ahead of their capture
registers, ``u_bank7.u_set1`` by 0.1 ps on A, and ``u_bank0.u_set0`` by
5.5 ps and ``u_bank0.u_set1`` by 2.9 ps on B (``scripts/file_paths.tcl`` on
the release 2.1 layouts, an estimate). This is what keeps the bank loop met
(see Estimates), and it costs the wider ``clk`` tree above. No file follows
its capture registers by more than the same file did in release 1.4, on
either revision (the release 1.4 layouts built again at ``3d3de42``, whose
worst lags equal the recorded 64.7 and 62.2 ps).

The power of the files follows the traffic (see Power).

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

The hold margin at FF is thin inside the block. The sign-off runs of the
release 2.1 working build find the worst hold slack at FF, on scan paths,
with the same figure in ``func``, shift and capture. On revision A it is
+6.3 ps between two box sum registers (``u_box.history[173]`` to the scan
input of ``u_box.column_sum[425]``). On revision B it is +6.8 ps between two
entries of a bank queue
(``u_xbar.g_bank[3].u_queue.g_row[2].g_column[3].stored[29]`` to the scan
input of ``u_xbar.g_bank[3].u_queue.g_row[3].g_column[1].stored[27]``).
Release 2.0 had +9.0 ps (A) and +9.2 ps (B).

The scan inputs keep at least +15.4 ps (A, ``scan_in[1]``) and +14.0 ps (B,
``scan_in[0]``), both into a fabric register's scan input
(``scripts/scan_input_hold.tcl`` on the release 2.1 layouts, shift mode at
FF). The register file inputs hold at FF with at least +15.0 ps on revision A,
at a table's read address, and +19.5 ps on revision B, at a bank file's write
data. These come from ``scripts/file_paths.tcl`` at FF on the release 2.1
layouts and are estimates. Release 2.0 had +16.6 and +19.5 ps (*Final paths
and margins*, Hold at FF).

The functional ports have more. Hold repair gives them 20 ps of hold
margin beyond the constraints (*Release 1.1: share path without
head-of-line blocking*, Port hold). The view check times the flat routed
block under the block's port budgets, with a minimum delay of 0 from the mean
clock arrival and the input driver named under Port timing.

.. list-table:: Worst hold slack at FF of each port group (ps), flat block in
   ``make check-views`` on the release 2.1 views of the working build
   :header-rows: 1

   * - port group
     - revision A
     - revision B
     - worst port (A, B)
     - release 2.0 (A, B)
   * - tower inputs
     - +39.1
     - +38.6
     - ``tower1_data[7]``, ``tower1_data[30]``
     - +39.8, +41.5
   * - jet outputs
     - +44.9
     - +43.2
     - ``jet_data[29]``, ``jet_data[28]``
     - +46.7, +44.7
   * - AHB-Lite inputs
     - +22.7
     - +35.5
     - ``hwdata[30]``, ``hwdata[19]``
     - +21.1, +26.8
   * - AHB-Lite outputs
     - +63.2
     - +70.5
     - ``hreadyout``, ``hreadyout``
     - +58.5, +65.9

Every group keeps more than the 20 ps that hold repair aims at.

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
and keeps is specified in *Interface of the forward jet finder* (Resets). No
reset clears the split tables.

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
#. Send ``tower_bx`` every 25 ``clk`` cycles. The jets of the first accepted
   crossing are the first to leave (*Interface of the forward jet finder*,
   Crossings, for the ``tower_bx`` that counts and the crossing that is
   accepted first).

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
also the test enable of every clock gate, the 36 register file gates among
them, so every gate is open during shift.
In test mode the reset synchronizers are bypassed by a gate built from kit
cells, and ``rst_n`` and ``hresetn`` reset their domains directly. The tester
therefore controls reset during capture, and drives both reset ports like the
scan ports.

The tester pulses ``clk`` and ``hclk`` together in shift and capture, and
patterns must keep both rising edges on one tester edge, because hold between
the two clocks is timed at that common edge. Every path between the clocks is
then a same-edge path, and its hold is met at FF on both revisions. The
sign-off slack items ``hold/shift/FF`` and ``hold/capture/FF``, which take
every path of the mode with the crossings among them, read +6.3 ps on
revision A and +6.8 ps on revision B. In ``func`` the clocks are
asynchronous, so ``func`` alone keeps the waiver of hold between them.
Release 2.0 was constrained with that waiver in every mode. Timed with the
release 2.1 constraints, its layouts miss this hold at FF by 32.3 ps (A) and
50.1 ps (B) (*Release 2.1: three RTL mends and hold between the clocks in
test mode*, Hold between the clocks).

Every flip-flop is on one of eight scan chains. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, which lie in the n-th eighth of the south
edge. Revision A's flip-flops are cut by x into eight groups of equal count,
and chain n holds the n-th group from the west. Revision B keeps revision A's
chains flop for flop, so both revisions have the same chains and take the
same patterns. A chain that holds fabric flip-flops starts with them and
passes into the core flip-flops through one lockup latch
(``DLLx1_ASAP7_75t_R``, on ``hclk``), which passes the last fabric bit when
``hclk`` falls. No chain ends on the first stage of a synchronizer. The latch
adds no shift cycle, so a chain shifts in as many cycles as it has
flip-flops.

.. list-table:: Scan chains of the routed layouts of release 2.1, the same in
   both revisions (scan stitch log of each revision)
   :header-rows: 1

   * - chain
     - flip-flops
     - ``hclk`` flip-flops
     - lockup latches
   * - 0
     - 2,095
     - 348
     - 1
   * - 1
     - 2,095
     - 6
     - 1
   * - 2
     - 2,095
     - 0
     - 0
   * - 3
     - 2,095
     - 2
     - 1
   * - 4
     - 2,095
     - 1
     - 1
   * - 5
     - 2,095
     - 0
     - 0
   * - 6
     - 2,095
     - 0
     - 0
   * - 7
     - 2,095
     - 0
     - 0
   * - all
     - 16,760
     - 357
     - 4

The figures come from the chain table that the scan stitch stage writes to
its log (``build/layout/reva/logs/scan_stitch.log`` and the same file of
revision B, equal line for line). Revision A's chain order
(``build/layout/reva/scan_order.txt``, which revision B takes) holds 2,095
flip-flops in each chain, and the floorplan check counts the same lengths,
``hclk`` flip-flops and latches on both final DEFs.

The chains of release 2.1 were stitched again from the new placement. Each
holds 2,095 flip-flops, one more than in release 2.0, because the bank mend
adds one register to each of the eight banks. Chains 0, 1, 3 and 4 now start
with fabric flip-flops, each with a lockup latch. Chain 2 no longer holds a
fabric flip-flop, and chain 4 now holds one (``u_regs.u_fabric.hreadyout``).
Test patterns of release 2.0 and earlier therefore do not apply, and patterns
are generated again from the release 2.1 netlist of the revision.

``make scan-flush`` shifts a random sequence through every chain of the routed
netlist and compares each ``scan_out`` with its ``scan_in``, and ``make
scan-flush-broken`` must fail on a copy with chain 3 cut. On the routed
netlists of release 2.1 in the clean-checkout ``make signoff`` of
``2f59ee2`` the flush passed (``SCAN FLUSH PASS: 8 chains``, 2,095 flops
each, on each revision) and the cut copy failed.

Power
-----

The supply pins are the block's M9 straps, vertical, 1.6 um wide, every
10.8 um, over the full core height. ``VDD`` has 21 straps and ``VSS`` 22 in
both revisions, as in release 2.0 (routed DEF, tables under Pins). The chip's
grid connects to every strap from above. The block's drop below assumes ideal
supplies at all of them.

The specification allows a static IR drop of 2% on each rail, from the chip's
supply to the cells. The drops of the chip's grid and of the block's grid add,
so the 2% is shared out between the two levels, and the chip's grid may drop
only what the block leaves. The sign-off check gives the drop as a share of
the 0.70 V supply, so 2% is 14.0 mV.

.. list-table:: Static IR drop on the workload, ``ir`` check of the sign-off
   runs of the release 2.1 working build
   :header-rows: 1

   * - revision
     - block, ``VDD``
     - block, ``VSS``
     - left for the chip's grid, ``VDD``
     - left for the chip's grid, ``VSS``
   * - A
     - 0.38% (2.67 mV)
     - 0.44% (3.05 mV)
     - 1.62% (11.3 mV)
     - 1.56% (11.0 mV)
   * - B
     - 0.37% (2.56 mV)
     - 0.44% (3.05 mV)
     - 1.63% (11.4 mV)
     - 1.56% (11.0 mV)

The block's drop is an estimate, because it takes the specification's
0.5 mW for each bank register file and 0.3 mW for each table. The chip should
therefore not plan to use all of what is left. The worst ``VSS`` drop lies
at the register file ``u_bank7.u_set0.u_mem`` on both revisions. The worst
``VDD`` drop lies at ``rebuffer1713`` near (52.54, 40.23) um on revision A
and at the register file ``u_bank5.u_set1.u_mem`` on revision B. Release 2.0
dropped 0.38% on ``VDD`` and 0.44% on ``VSS`` (A), and 0.64% and 0.60% (B).

The power is taken on the sustained workload of 400 crossings (the testbench's
``workload`` run, ``func`` mode, TT corner), with the activity of its steady
window from 1,027 to 11,057 ns, after the tables and the configuration are
loaded. One instance draws 92.3 mW in revision A and 92.7 mW in revision B,
of which 63.1 mW (A) and 63.0 mW (B) is charged to the register files by
their typical views (``power`` check of the sign-off runs of the release 2.1
working build). Release 2.0 drew 92.1 and 92.5 mW. Release 1.3 drew 133.1 and
133.6 mW, before the file clocks were gated. Six instances draw about 0.55 W
(A) or 0.56 W (B), an estimate like the figures it comes from.

With the gated clocks a register file is charged only in the cycles in which
it reads or writes, so the files' power follows the traffic. On the
workload a bank file reads in about 35 and writes in about 20 of every 50
cycles. Traffic that fills the banks more often draws more. A gate can
only take clock edges away, so release 1.3's figures bound the files' power,
and a chip that plans its supply for other traffic should take them.

Routing over the block
----------------------

Signals are routed on M1 to M7 only. The sign-off runs of the release 2.1
working build measured no signal wire on M8 or M9 and no net above M7 in
either revision (``routing`` check), and the floorplan check finds no pin or
net above M7 on both layouts. The block's grid uses M1 and M2 rails, M5 and
M6 straps, sparse vertical M7 straps that join M6 to M8, horizontal M8 straps
and vertical M9 straps, all over the whole core (``flow/pdn.tcl``). The upper
straps come in pairs, ``VSS`` then ``VDD`` going north or east, as the routed
DEF of each revision shows. The M9 straps, which are the supply pins, equal
release 2.0's in the floorplan check, and the M7 and M8 straps keep release
2.0's count and first pair.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first pair, ``VSS`` and ``VDD`` (um)
     - straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - x = 3.780 and 4.868
     - 44 ``VSS`` and 43 ``VDD`` in both
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - y = 5.080 and 8.280
     - 11 (A) and 10 (B) of each net
   * - M9
     - vertical
     - 1.6
     - 10.8
     - x = 7.080 and 10.280
     - 22 ``VSS`` and 21 ``VDD`` in both

The chip must not route over the block on M1 to M7. On M8 and M9 each pair of
straps covers 4.8 um of every 10.8 um pitch, which leaves a channel of 6.0 um
between one pair and the next. Chip signals may cross the block on M8 (east to
west) and M9 (north to south) only in these channels, at the kit's spacing
from the straps and where the abstract leaves them open. A chip supply strap
that crosses the block on M8 or M9 must lie on the block's straps of the same
net.

Spare cells
-----------

Both revisions carry spare cells for later fixes made in the metal and via
layers alone. Release 1.2 brought them in, and every base-layer release since
places the same map again in both revisions after global placement and before
the clock tree, with the same names and mix. None of them is used in release
2.1, so all 700 are spare.
There are 50 clusters on one 10 by 5 grid over each revision's core, with the
same names in both revisions. A cluster holds 13 spare gates and one tie cell,
all RVT:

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
``eco/spare_cells.csv`` lists every cell with its cluster and the cluster's
grid row and column. The place stage sets each cluster's target point on the
revision's own core (``scripts/spare_map.py place``), 23.54 um apart in x on
both revisions and 23.54 um (A) and 21.33 um (B) apart in y. 13 clusters on
each revision move off a macro, its halo or the pin band, by up to 6.8 um (A)
and 10.1 um (B), as in release 2.0. The placed position is a few sites from
the target point and is read from the layout.

In the release 2.1 layouts every spare input, the flop's CLK, D, SE and SI
included, is on its cluster's tie net, and every output is open (routed
netlist of each revision). The eleven gates that release 1.3 connected in its
own layouts have been spare since release 1.4, which was laid out anew. The
spare flops are on no scan chain. The spare gates, tie cells and tie nets are
dont_touch in the database, so that timing repair leaves them alone. The flops
are not, because a dont_touch flop stops the clock tree builder. Our floorplan
check and clock report count the 50 spare flops on a line of their own, and
the floorplan check passes only while each has a tied clock and sits on no
chain (``PASS spare flops: 50 spare flops, 50 with a tied clock, 0 on a
chain`` on both release 2.1 layouts).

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
  layout to the release 2.1 database with the sign-off ``[frozen]`` kind
  ``base_layers``.

A spare gate that is used keeps its name and is no longer constant, while
the map still lists it, so each change records the spares that it took.

The metal-only ECO stage (*Tools*, ECO tools) makes such a change from an
edit description, as release 1.3's was made.

.. list-table:: Spare cells of each revision in release 2.1, counted in the
   routed netlist
   :header-rows: 1

   * - cell
     - placed
     - used
     - left
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``
     - 100 each
     - 0
     - 100 each
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``, ``SDFHx1``
     - 50 each
     - 0
     - 50 each
   * - ``TIELOx1``
     - 50
     - 0
     - 50

Estimates
---------

The 18 register files come with typical-only views (218 ps clock to output at
TT), which every corner uses. Every constraint file raises their late cell
delay to the 400 ps read that we plan at SS (a derate of 400 / 218) and lowers
their early delay by 10%, and sign-off times them so. These figures rest on
the views and are estimates:

* the setup and hold slack of every path that starts or ends at a register
  file, the bank's add-and-forward loop and the table reads among them. In
  the sign-off runs of the release 2.1 working build the worst setup path of
  both revisions lies in the box sums and the worst hold paths are scan
  connections. None of them involves a register file. The bank loop keeps
  +76.4 ps (A) and +89.5 ps (B) at SS (``scripts/file_paths.tcl`` on the
  release 2.1 layouts), against +69.9 and +80.8 ps in release 2.0
* the clock insertion delay, skew and slew at the register files' clock
  pins, whose loads come from the typical view and which the file clock
  gates drive
* the power on the workload, of which the register files are most, and the
  static IR drop
* DRC and LVS, which take the register files as black boxes with only their
  LEF pins, and the GDS, in which they are empty cells

When views of the register files at each corner are available, these figures
must be measured again.
