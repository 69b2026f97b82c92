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
then took ceil(436 x 0.4992 / 0.55) = 396 rows and routed at 54.89%. The final
layouts, after the clock gate change below, are:

==========================  ==================  ==================
figure                      revision A          revision B
==========================  ==================  ==================
rows, core (um)             436, 235.44 x       396, 235.44 x
                            117.72              106.92
die (um), area (um2)        237.60 x 119.88,    237.60 x 109.08,
                            28,483.5            25,917.4
routed utilization          49.86%              54.84%
release 1.4                 46.39% (452 rows)   51.28% (408 rows)
placed cells (flow count)   67,794              67,443
release 1.4                 67,539              66,962
==========================  ==================  ==================

B's rows come from ceil(436 x 0.498593 / 0.55) = ceil(395.25) = 396. Macro
places, the spare grid and the pin spacing follow from the new core by the
scripts. The slice pitch of the bank array is 31.78 um (1.4: 32.95 um) and
the gap for the bank logic 15.30 um (16.47 um). The spare map keeps its 50
clusters on a 10 x 5 grid with the same names and mix. It is now placed on
each layout's own rows at the place stage (``scripts/spare_map.py place``);
13 clusters of each revision moved a few microns off a macro halo or the pin
band.

Global route and congestion
---------------------------

Both revisions routed globally with no overflow, after the router's own
iterations removed the first routes' overflow (3,184 tracks on A). Usage per
gcell from the global routes, M2 to M7, outside the register files
(``flow/picture_congestion.tcl``, ``doc/congestion_reva.png``):

===================================  ========  ========  ========  ========
figure                               A 2.0     B 2.0     A 1.4     B 1.4
===================================  ========  ========  ========  ========
mean usage                           34.2%     38.9%     32.3%     37.3%
highest gcell                        84.7%     83.3%     81.9%     85.9%
gcells at 70% or more                156       370       149       480
gcells at 80% or more                1         6         2         26
gcells at 90% or more                0         0         0         0
tightest area for detailed routing   120%      112%      115%      114%
===================================  ========  ========  ========  ========

The crossbar channel between the bank rows and the gaps beside the macros
stay between 30% and 60%. Revision A's busiest gcell outside the register
files, at (95.8, 39.3) um, lies in bank 1's logic between its two files.

Setup at SS and hold at FF from the globally routed database, in each mode
(``make mode-reports``, ``flow/mode_reports.tcl``; release 1.4 by the same
script on its global-route databases):

=========================  ========  ========  ========  ========
slack (ps)                 A 2.0     B 2.0     A 1.4     B 1.4
=========================  ========  ========  ========  ========
func, setup at SS          +34.3     +28.3     +18.3     +15.9
func, hold at FF           +9.0      +10.0     +8.5      +8.9
shift, hold at FF          +9.2      +8.4      +8.0      +5.7
capture, hold at FF        +9.2      +8.4      +8.0      +5.7
=========================  ========  ========  ========  ========

Setup in shift and capture is 4.83 ns or more on every layout.

Register file clocks
--------------------

The first routed run of revision A left a bank file's read clock 70.1 ps
after its capture registers at SS, against 64.7 ps in release 1.4
(``scripts/file_paths.tcl``). Its trace showed the cause: the gate stood
beside the file pin as in release 1.4, but its parent net's driver was 68 um
away on the smaller core, and the parent's wire gave 24.5 ps and a 102 ps
slew at the gate's input, which then took 42 ps. We tried three placements on
revision A, each from the same placement:

==========================================  ==========  =========  ===============
file gate                                   worst lag   bank loop  clock report
==========================================  ==========  =========  ===============
beside the pin, earliest parent             70.1 ps     +49.6 ps   passed
(first routed run)
beside the parent's driver                  not run     not run    failed at TT,
                                                                   file pin slew
                                                                   up to 78 ps
halfway between driver and pin              72.9 ps     +60.3 ps   failed at TT
                                                                   after the tree,
                                                                   69 ps
at the pin, legalized; parent by arrival    56.6 ps     +79.0 ps   passed
plus 0.4 ps/um of its wire, within 40 um
==========================================  ==========  =========  ===============

The flow now takes the parent as in the last trial and places the gate
beside the pin outside the halo, as release 1.4 did (``flow/cts.tcl``). On
the final layouts:

==========================================  ========  ========  ========  ========
figure                                      A 2.0     B 2.0     A 1.4     B 1.4
==========================================  ========  ========  ========  ========
worst file pin lag after capture registers  57.3 ps   53.9 ps   64.7 ps   62.2 ps
pins later than their own 1.4 figure        9 of 18   8 of 18   --        --
bank loop, setup at SS                      +56.6     +67.4     +65.2     +53.3
file input hold at FF                       +17.3     +20.8     +17.0     +18.5
==========================================  ========  ========  ========  ========

Every file pin lags its capture registers less than release 1.4's worst
pin. Pin by pin, 9 files of A and 8 of B lag more than the same file did in
release 1.4, by up to 14.5 ps on A (``u_bank4.u_set1``) and 10.5 ps on B
(``u_bank7.u_set0``), because the worst capture register of each file
changes with the placement. That reading of the rule is not met and stays
open.

Hold and scan
-------------

The flow's final reports give hold at FF of +9.7 ps on A and +7.7 ps on B in
every mode. The worst paths are shift hops inside the crossbar's bank queues
(``u_xbar.g_bank[0]`` on A, ``u_xbar.g_bank[5]`` on B). The scan inputs keep
more margin than in release 1.4 (``scripts/scan_input_hold.tcl``, FF, the
same in func, shift and capture): the worst is ``scan_in[2]`` at +18.8 ps on
A and ``scan_in[1]`` at +16.9 ps on B, both into a fabric register's scan
input. Release 1.4's worst hold, ``scan_in[4]`` on B at +6.1 ps, no longer
binds: chain 4 now starts inside the crossbar.

The eight chains were stitched again from the new placement: 2,094 flops
each, four lockup latches (release 1.4: three), and the 50 spare flops off
the chains. ``make scan-flush`` passed on both revisions and its cut copy
failed. Test patterns must be generated again.

Sign-off
--------

Both layouts of the working build passed whole sign-off runs with
``--record`` (``SIGNOFF PASS jet_finder-reva: 29 passed``, ``SIGNOFF PASS
jet_finder-revb: 30 passed``, with ``frozen`` 5 of 5 against revision A),
which wrote their figures to ``runs/signoff.csv``. Against release 1.4's
clean-checkout run:

=============================  ========  ========  ========  ========
sign-off figure                A 2.0     B 2.0     A 1.4     B 1.4
=============================  ========  ========  ========  ========
``power_mw``                   92.13     92.60     92.25     92.53
``macro_power_mw``             63.05     63.05     63.06     63.05
``clock_power_mw``             7.23      7.36      7.45      7.18
setup at SS (ps)               +47.5     +51.6     +45.8     +50.5
hold at FF (ps)                +8.8      +7.5      +8.8      +6.1
``ir_drop_pct``                0.44      0.45      0.47      0.47
``wire_length_um``             498,215   575,902   483,672   585,445
``placed_cells``               67,794    67,443    67,539    66,962
``utilisation_pct``            49.86     54.84     46.39     51.28
``die_area_um2``               28,483    25,917    30,583    27,658
=============================  ========  ========  ========  ========

Power stays within 0.1 mW of release 1.4's, because the logic and its
activity are unchanged and the register files draw two thirds of it. The
wire of revision A grew by 3% on the smaller core, and revision B's fell by
2%. The hold figures are the same in func, shift and capture on every
layout.

Pictures
--------

``doc/layout_reva.png`` and ``doc/layout_revb.png`` show both routed
revisions, and ``doc/congestion_reva.png`` revision A's global routes.
