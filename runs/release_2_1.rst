Release 2.1: three RTL mends and hold between the clocks in test mode
======================================================================

Release 2.1 mends three defects of the release 2.0 RTL and times hold
between ``clk`` and ``hclk`` in ``shift`` and ``capture``, and lays both
revisions out again on release 2.0's outline. Ports, registers, ``ID``, the
jet word, the latency and every pin position are release 2.0's.

The mends
---------

* Bank (``rtl/accum_bank.sv``). After a stream cut short by an irregular
  ``tower_bx``, a word can keep Et under any tag, the epoch of crossing
  n + 2 included. The scrubs of addresses 23 and 24 by crossing n's stream
  land in cycles 58 and 59, while crossing n + 2's window reads from cycle
  58 on, and scrubs were not forwarded into the window. A window read that
  misses a scrub of its set and address now takes the word as zero.
* Readback (``rtl/regs_core.sv``). A free cycle at count k is answered at
  count k + 2, and the request expired at count 24, so only 23 positions of
  the free cycle were served. The core now waits to count 26, and 25
  positions are served.
* AHB-Lite slave (``rtl/regs_fabric.sv``). The state and the hold flag have
  no reset, and while the internal reset was on the next state kept an
  unknown state unknown in a gate-level simulation. The next state during the
  internal reset now depends on no state bit.

Each mend has a test that fails on the release 2.0 RTL or netlist and passes
on the new one:

.. list-table::
   :header-rows: 1

   * - test
     - release 2.0
     - release 2.1
   * - ``make unit-accum_bank`` (left-over word at address 23 or 24 under
       crossing n + 2's epoch, read by its first share in cycle 8 or 9)
     - 39,604 passed, 121 failed (40 failed on the same-edge models)
     - 39,725 passed, 0 failed, on both models
   * - ``make unit-readback_window3``, ``unit-readback_window4`` (one free
       cycle at request + G, G = 0 to 40, both links)
     - OKAY for G = 6 to 28, 23 positions, on both links at SPLITS 3 and 4
     - OKAY for G = 6 to 30, 25 positions
   * - ``make xcheck-netlist`` (four-state reset bench on the synthesized
       netlist)
     - ``hreadyout`` unknown in 249 of 249 ``hclk`` cycles, ``hresp`` in
       247, ``hrdata`` in 55 of 56 read data cycles, ``jet_data`` in 180 of
       216 words
     - every control output known, 25 transfers without error, 120 jet
       words with Et

The release 2.0 columns come from the new benches built on the RTL of
``c1c8751`` and from the netlist that a clean build of ``c1c8751``
synthesized.

Hold between the clocks
-----------------------

The constraints waived hold between ``clk`` and ``hclk`` in every mode. In
``shift`` and ``capture`` the tester pulses both clocks together, so the
crossings are same-edge paths. Only ``func`` keeps the waiver now. Timed so,
release 2.0's layouts missed hold at FF (sign-off ``slack`` runs on the 2.0
layouts with the new constraints):

* revision A: -32.3 ps, ``u_regs.u_fabric.cfg_hold[1]`` to
  ``u_regs.u_core.cfg_scale[1]``, 36 endpoints
* revision B: -57.8 ps at SS and -50.1 ps at FF, ``st_ack`` into its core
  synchronizer, 39 endpoints

The core tree reaches the registers of ``regs_core`` about 70 ps after the
fabric tree reaches ``regs_fabric`` at FF, and the crossings are one flop to
the next. The flow times the same hold at the common edge of its func
periods, and repair mends it: 106 buffers on 47 crossings of revision B,
7.6 um2.

The flow's func periods also put a ``clk`` rising edge on a falling ``hclk``
edge (998 ns). A lockup latch passes its bit when ``hclk`` falls, so the
first layout showed hold misses of 46 to 67 ps from the four lockup latches
into the core chains at the clock tree stage, which no test mode has: there
the latch opens half a period after the common edge. The flow variant leaves
that hold to the shift mode, where sign-off times it.

Layout rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - change
     - revision A
     - revision B
   * - 1
     - mended netlist, release 2.0's flow and the new constraints
     - 436 rows, 49.92%, 68,052 cells
     - 396 rows from A's 49.92% (north pins would move), 54.60%
   * - 2
     - rows fixed at 436 and 395, lockup latches left to shift
     - 49.89%, 67,986 cells, flow hold at FF +8.5 ps
     - 55.02%, 67,958 cells: over the target
   * - 3
     - hold repair at global route mends only the ends under the margin
     - 49.60%, 66,582 cells, sign-off hold +6.3 ps
     - 54.70%, 66,563 cells, sign-off hold -0.2 ps (flow +0.9 ps)
   * - 4
     - ECO hold target 3 ps
     - 49.60%, sign-off hold +6.3 ps
     - 54.70%, sign-off hold +2.3 ps
   * - 5 (final)
     - ECO hold target 8 ps
     - 49.61%, flow hold at FF +8.0 ps
     - 54.71%, flow hold at FF +8.1 ps

Round 1. Revision B's rows followed from revision A's routed utilization,
which moves with every netlist: 49.92% gave 396 rows, one more than release
2.0, and every north pin would have moved. Chip integration holds the die
and the pins, so both row counts are now fixed (``flow/settings.tcl``), and
the utilization check holds the new netlist to them.

Round 2. Revision B came out at 55.02%, 30.3 um2 more than release 2.0's
revision B on the same rows. By the cells of the final DEFs:

==========================  =============  =============  =========
cells                       B 2.0 (um2)    B round 2      change
==========================  =============  =============  =========
hold buffers                245.6          254.0          +8.4
setup and design repair     311.6          321.5          +9.9
clock tree                  233.0          238.1          +5.2
other logic                 10,678.6       10,685.3       +6.7
==========================  =============  =============  =========

The crossings took 7.6 um2 of the hold buffers. The global route stage's
hold repair had 299 ends under its 10 ps margin and inserted 1,706 buffers,
because the router also pads ends that meet the margin narrowly. A trial of
area and power recovery at global route on revision B was taken back by the
router (it saved no area). Mending only the ends under the margin
(``tools/global_route_hold.tcl``) inserted 301 buffers from the same
database and gave 54.69% at global route.

Rounds 3 to 5. Without the padding, more ends sit near the margin after
routing. The sign-off timer read revision B's hold at -0.2 ps on
``u_box.tile_threshold[16]`` to ``u_max.peak_threshold[16]``, where the flow
read +0.9 ps. The routed-layout ECO, whose hold target was 0, now keeps 8 ps,
about release 2.0's sign-off margin, with 61 buffers on revision A and 46 on
revision B.

Final layouts
-------------

Sign-off ``--record`` runs on the working build's final layouts, the flow's
final summaries, the clock reports at SS (func mode) and
``scripts/file_paths.tcl``:

==========================================  ==========  ==========  ==========  ==========
figure                                      A 2.1       B 2.1       A 2.0       B 2.0
==========================================  ==========  ==========  ==========  ==========
routed utilization                          49.61%      54.71%      49.76%      54.90%
placed cells (flow count)                   66,629      66,599      67,339      67,565
setup at SS, sign-off (ps)                  +51.6       +52.3       +45.6       +48.7
hold at FF, every mode, sign-off (ps)       +6.3        +6.8        +9.0        +9.2
power on the workload (mW)                  92.30       92.71       92.06       92.54
wire length (um)                            497,309     571,669     502,652     575,902
clk insertion at SS (ps)                    200.4-263.9 184.2-258.8 192.9-256.3 206.5-282.6
clk skew at SS (ps), limit 80               63.5        74.5        63.4        76.2
bank loop, setup at SS (ps)                 +76.4       +89.5       +69.9       +80.8
file input hold at FF (ps)                  +15.0       +19.5       +17.7       +19.5
worst file clock after its capture regs     51.9 ps     21.9 ps     34.0 ps     34.6 ps
files later than their own 1.4 figure       0 of 18     0 of 18     0 of 18     0 of 18
scan input hold, shift at FF (ps)           +15.4       +14.0       +22.5       +14.3
SLVT share                                  7.6%        5.3%        5.5%        6.8%
==========================================  ==========  ==========  ==========  ==========

Revision A's worst file clock lag (``u_bank0.u_set1``, 51.9 ps after its
capture registers) is later than in release 2.0 (34.0 ps), and its bank loop
still has +76.4 ps at SS. Every file clocks no later than the same file in
release 1.4: the release 1.4 layouts were built again at ``3d3de42`` on 8
threads for this comparison, and their worst lags (64.7 and 62.2 ps) equal
the recorded ones. Global route of revision A used 34.1% of the
tracks on average outside the register files, with the busiest gcell at
84.5% and none at 90% or more (``doc/congestion_reva.png``).

The hold between the clocks in the final layouts, from the sign-off
``slack`` runs: every ``hold/shift`` and ``hold/capture`` item passed at SS,
TT and FF on both revisions, with the worst hold path of each mode on a scan
shift hop inside the core (+6.3 ps on A, +6.8 ps on B at FF). In the flow's
timing of the final layouts in ``capture`` at FF, the 47 endpoints reached
from ``hclk`` registers in the ``clk`` domain keep at least +15.1 ps (A) and
+13.4 ps (B), with 49 and 54 delay cells on their paths (4.4 and 4.6 um2),
and the 160 endpoints reached the other way keep at least +44.6 and
+54.8 ps.
