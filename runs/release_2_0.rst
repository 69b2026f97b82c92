Release 2.0: the outline at the specified utilization
=====================================================

Release 1.4 filled 46.39% of revision A's core and 51.28% of revision B's,
because release 1.1 removed about 4,200 cells and every later release kept
release 1.0's outline. Release 2.0 lays both revisions out again on the
outline that the specification's utilization gives, from release 1.4's
netlist. The synthesized netlist of this work is byte for byte release 1.4's
(``cmp`` against ``build/synth/jet_finder.v`` of a clean build of
``3d3de42``), so ports, registers, ``ID``, function and latency are release
1.4's. The die and every pin position change.

Outline
-------

Revision A's core is release 1.4's routed occupancy over 0.50, in whole rows
of a 2:1 core, rounded up as ``flow/floorplan.tcl`` does. The occupancy counts
standard cells, taps, spares and macros:

* release 1.4, revision A: 46.3887% of 244.08 x 122.04 um = 13,818.0 um2
  (``routed_occupancy`` in ``flow/settings.tcl``)
* core 13,818.0 / 0.50 = 27,636 um2, rows = ceil(sqrt(27,636 / 2) / 0.27) =
  ceil(435.4) = 436
* core 235.44 x 117.72 um, 49.86% at that occupancy; die with the 1.08 um
  margin 237.60 x 119.88 um = 28,483.5 um2 (locked goal 28,750 um2)

Revision B keeps revision A's core origin and width. Its rows are revision
A's rows times revision A's routed utilization over 0.55, rounded up, which
the floorplan reads from revision A's ``reports/utilization.txt``. Its own
die goal is the die of ceil(436 x 0.50 / 0.55) = 397 rows, 25,981.6 um2, and
``signoff/jet_finder_revb.toml`` holds it at 25,982 um2 with the derivation.

The first routed run on the new outline gave revision A 49.92% (67,814
cells), inside 49.5% to 50%, so the rows were not derived again. Revision B
then took ceil(436 x 0.4992 / 0.55) = 396 rows and routed at 54.89%. The
clock tree then changed twice (Register file clocks, below), and revision A's
utilization with it, so revision B's rows follow from the final revision A:
ceil(436 x 0.497574 / 0.55) = ceil(394.4) = 395. The final layouts are:

==========================  ==================  ==================
figure                      revision A          revision B
==========================  ==================  ==================
rows, core (um)             436, 235.44 x       395, 235.44 x
                            117.72              106.65
die (um), area (um2)        237.60 x 119.88,    237.60 x 108.81,
                            28,483.5            25,853.3
routed utilization          49.76%              54.90%
release 1.4                 46.39% (452 rows)   51.28% (408 rows)
placed cells (flow count)   67,339              67,565
release 1.4                 67,539              66,962
==========================  ==================  ==================

Macro places, the spare grid and the pin spacing follow from the new core by
the scripts. The slice pitch of the bank array is 31.78 um (1.4: 32.95 um)
and the gap for the bank logic 15.30 um (16.47 um). The spare map keeps its
50 clusters on a 10 x 5 grid with the same names and mix. It is now placed on
each layout's own rows at the place stage (``scripts/spare_map.py place``);
13 clusters of each revision moved a few microns off a macro halo or the pin
band.

Global route and congestion
---------------------------

Both revisions routed globally with no overflow, after the router's own
iterations removed the first routes' overflow (3,877 tracks on A and 4,850
on B). Usage per gcell from the global routes, M2 to M7, outside the
register files (``flow/picture_congestion.tcl``, ``doc/congestion_reva.png``):

===================================  ========  ========  ========  ========
figure                               A 2.0     B 2.0     A 1.4     B 1.4
===================================  ========  ========  ========  ========
mean usage                           34.3%     39.0%     32.3%     37.3%
highest gcell                        82.2%     84.9%     81.9%     85.9%
gcells at 70% or more                141       428       149       480
gcells at 80% or more                2         15        2         26
gcells at 90% or more                0         0         0         0
tightest area for detailed routing   117%      114%      115%      114%
wire length of the global routes     657,635   735,266   632,627   745,950
===================================  ========  ========  ========  ========

The crossbar channel between the bank rows and the gaps beside the macros
stay between 30% and 60%. Revision A's busiest gcell outside the register
files, at (68.4, 31.4) um, lies in bank 0's logic between its two files.

Setup at SS and hold at FF from the globally routed database, in each mode
(``make mode-reports``, ``flow/mode_reports.tcl``; release 1.4 by the same
script on its global-route databases):

=========================  ========  ========  ========  ========
slack (ps)                 A 2.0     B 2.0     A 1.4     B 1.4
=========================  ========  ========  ========  ========
func, setup at SS          +27.7     +33.3     +18.3     +15.9
func, hold at FF           +9.1      +9.7      +8.5      +8.9
shift, hold at FF          +7.9      +7.9      +8.0      +5.7
capture, hold at FF        +7.9      +7.9      +8.0      +5.7
=========================  ========  ========  ========  ========

Setup in shift and capture is 4.82 ns or more on every layout.

Register file clocks
--------------------

The first routed run of revision A left a bank file's read clock 70.1 ps
after its capture registers at SS, against 64.7 ps in release 1.4
(``scripts/file_paths.tcl``). Its trace showed the cause: the gate stood
beside the file pin as in release 1.4, but its parent net's driver was 68 um
away on the smaller core, and the parent's wire gave 24.5 ps and a 102 ps
slew at the gate's input, which then took 42 ps. A leaf buffer takes about
31 ps, so a gate on the leaves' parent level lands its file late even with a
short wire. We tried these placements on revision A, each from the same
placement:

.. list-table::
   :header-rows: 1

   * - file gate
     - worst lag
     - bank loop
     - clock report
   * - beside the pin, earliest leaf parent (first routed run)
     - 70.1 ps
     - +49.6 ps
     - passed
   * - beside the parent's driver
     - not run
     - not run
     - failed at TT, file pin slew up to 78 ps
   * - halfway between driver and pin
     - 72.9 ps
     - +60.3 ps
     - failed at TT after the tree, 69 ps
   * - beside the pin, leaf parent by arrival plus 0.4 ps/um of its wire,
       within 40 um
     - 57.3 ps
     - +56.6 ps
     - passed
   * - the same, the leaf parent's parent allowed
     - 34.0 ps
     - +69.9 ps
     - passed, skew 63.4 ps at SS
   * - the same, the upper net's wire capped at 40 um
     - 58.5 ps
     - +58.4 ps
     - passed, skew 58.8 ps at SS

The fourth row was laid out on both revisions and left 9 files of A and 8 of
B lagging more than the same file did in release 1.4. The fifth is the
flow's rule now (``flow/cts.tcl``). The cap of the last row made revision B
worse (68.7 ps, two files later than in release 1.4, bank loop +41.9 ps), so
it was dropped. On the final layouts:

==========================================  ========  ========  ========  ========
figure                                      A 2.0     B 2.0     A 1.4     B 1.4
==========================================  ========  ========  ========  ========
worst file pin lag after capture registers  34.0 ps   34.6 ps   64.7 ps   62.2 ps
files later than their own 1.4 figure       0 of 18   0 of 18   --        --
bank loop, setup at SS                      +69.9     +80.8     +65.2     +53.3
file input hold at FF                       +17.7     +19.5     +17.0     +18.5
file pin slew at TT, worst                  24.1 ps   24.0 ps   23.6 ps   23.7 ps
==========================================  ========  ========  ========  ========

One file of each revision now clocks before its capture registers (``u_bank7.u_set1`` on A
by 8.5 ps, ``u_bank3.u_set1`` on B by 2.4 ps). The rule has a cost: a gate
on an upper tree net loads it with its wire, and the subtrees below it come
later. On B, ``clkbuf_3_2__f_clk`` drives 12 loads and 78.5 fF at a 97 ps
slew. Core insertion and skew at SS from the clock report, every sink and
the 36 file pins included:

=================================  ==============  ==============  ==============
layout                             insertion (ps)  mean (ps)       skew (ps)
=================================  ==============  ==============  ==============
A 2.0                              192.9 to 256.3  219.9           63.4
B 2.0                              206.5 to 282.6  243.2           76.2
A 2.0, gates on the leaf parents   206.0 to 238.0  215.1           32.0
B 2.0, gates on the leaf parents   212.3 to 242.2  222.9           29.9
=================================  ==============  ==============  ==============

Both stay within 350 ps and 80 ps, with 3.8 ps of skew to spare on B.

Hold and scan
-------------

The flow's final reports give hold at FF of +9.1 ps on A and +9.5 ps on B in
every mode. The worst paths are shift hops inside the crossbar's bank queues
(``u_xbar.g_bank[3]`` on A, ``u_xbar.g_bank[6]`` on B). The scan inputs keep
more margin than release 1.4's worst path (``scripts/scan_input_hold.tcl``,
FF, the same in func, shift and capture): the worst is ``scan_in[2]`` at
+22.5 ps on A and ``scan_in[0]`` at +14.3 ps on B, both into a fabric
register's scan input. Release 1.4's worst hold, ``scan_in[4]`` on B at
+6.1 ps, no longer binds: chain 4 now starts inside the crossbar.

The eight chains were stitched again from the new placement: 2,094 flops
each, four lockup latches (release 1.4: three), and the 50 spare flops off
the chains. ``make scan-flush`` passed on both revisions and its cut copy
failed. Test patterns must be generated again.

Sign-off
--------

Both final layouts of the working build passed whole sign-off runs with
``--record`` (``SIGNOFF PASS jet_finder-reva: 29 passed``, ``SIGNOFF PASS
jet_finder-revb: 30 passed``, with ``frozen`` 5 of 5 against revision A),
which wrote their figures to ``runs/signoff.csv``. Against release 1.4's
clean-checkout run:

=============================  ========  ========  ========  ========
sign-off figure                A 2.0     B 2.0     A 1.4     B 1.4
=============================  ========  ========  ========  ========
``power_mw``                   92.06     92.54     92.25     92.53
``macro_power_mw``             63.05     63.05     63.06     63.05
``clock_power_mw``             7.25      7.15      7.45      7.18
setup at SS (ps)               +45.6     +48.7     +45.8     +50.5
hold at FF (ps)                +9.0      +9.2      +8.8      +6.1
``ir_drop_pct``                0.44      0.64      0.47      0.47
``wire_length_um``             502,652   575,902   483,672   585,445
``placed_cells``               67,339    67,565    67,539    66,962
``utilisation_pct``            49.76     54.90     46.39     51.28
``die_area_um2``               28,483    25,853    30,583    27,658
``clock_skew_ns`` (ps)         51.9      56.6      34.3      36.4
=============================  ========  ========  ========  ========

Power stays within 0.2 mW of release 1.4's, because the logic and its
activity are unchanged and the register files draw two thirds of it. The
hold figures are the same in func, shift and capture on every layout. The
worst hold paths are a shift hop in the crossbar's bank queue
``u_xbar.g_bank[0]`` on A and one in the local maximum (``u_max.peak_eta[2]``
to ``u_max.peak_phi[8]``) on B. The static drop of revision B rose to 0.64%
on the smaller core, well inside the 2% limit.

The first layout round, with the file gates on the leaf parents, passed the
same runs and a clean-checkout ``make signoff`` (``runs/signoff.rst``,
Release 2.0, First layout round).


Pictures
--------

``doc/layout_reva.png`` and ``doc/layout_revb.png`` show both routed
revisions, and ``doc/congestion_reva.png`` revision A's global routes.
