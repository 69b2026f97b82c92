Release 1.4: where release 1.3's power goes
===========================================

Release 1.3 draws 133.1 mW on revision A and 133.6 mW on revision B on the
locked workload's steady window (1027 to 11057 ns of ``test=workload``).
Of this, 104.1 mW is charged to the 18 register files, and 93.0 mW of that is
the clock pins alone. The kit's view of each file charges 1.345 pJ for every
rising and every falling edge at ``rclk`` and at ``wclk``, whatever
``ren_in`` and ``wen_in`` hold, and in release 1.3 every file clock pin sees
every edge. We counted how many of those edges do any work, and from the
counts we predict release 1.4 at 91.9 mW (A) and 92.4 mW (B).

Release 1.3 sign-off figures
----------------------------

The figures are from the power check of release 1.3's clean-checkout
sign-off of d0a8a7b (runs ``jet_finder_metal-reva`` and
``jet_finder_metal-revb``, ``report.json`` and ``power/instances.tsv``). The
kept copies of both reports give the same figures. Note that both
``report.json`` files carry ``"release": false``.

==========================  ===========  ===========
figure (mW)                 revision     A
==========================  ===========  ===========
``power_mw``                133.094      133.617
``internal_power_mw``       111.357      111.399
``switching_power_mw``      10.741       11.212
``leakage_power_mw``        2.396        2.405
``clock_power_mw``          7.203        7.362
``sequential_power_mw``     14.632       15.047
``combinational_power_mw``  7.192        7.135
``macro_power_mw``          104.067      104.073
``pad_power_mw``            0.000        0.000
``workload_ns``             10030        10030
``workload_energy_nj``      1334.9       1340.2
==========================  ===========  ===========

The power check charges a file from its Liberty and the limits' fixed figure.
In ``instances.tsv`` each bank file (``fakeregfile_32x46``) has 5.395 mW of
internal power, about 3 uW of switching and 0.129 mW of leakage. Each table
file (``fakeregfile_64x64``) has 3.369 mW internal. The limits then add 0.5 mW
for each bank file and 0.3 mW for each table file (8.6 mW), which is the
difference between the sum of the 18 rows and ``macro_power_mw``. The clock
pins toggle 2.004e9 times a second in the check's activity (10050 core cycles
and 2508 ``hclk`` cycles in the window), so one clock pin on ``clk`` is
2 x 1.345 pJ x 10050 / 10030 ns = 2.695 mW.

=============================  ==========  ==========
register files (mW)            A           B
=============================  ==========  ==========
clock pins, 16 bank files      86.25       86.25
clock pins, 2 table files      6.74        6.74
other pins (data, enables)     0.159       0.165
leakage                        2.320       2.320
limits' fixed figure           8.600       8.600
total (``macro_power_mw``)     104.067     104.073
logic (clock, seq., comb.)     29.027      29.544
=============================  ==========  ==========

Enable counts
-------------

The counts come from an RTL run of the folded release 1.3 sources (834342c) in
a work tree outside the project folder. ``tb/power_monitor.sv`` is bound into
every ``accum_bank`` and ``table_ram`` and leaves the locked bench as it is.
It counts, on each clock edge inside the window, the read and write enables
of each file, splits a bank's writes into window, scrub and sweep writes (in
the write port's own priority), and computes the release 1.4 scrub rule from
release 1.3's signals. A stream word is kept for scrubbing when the fetched
word's Et field ``[41:0]`` is non-zero or ``fetch_hit_write`` or
``fetch_hit_written`` is set, registered as ``scrub_valid`` is. A word with
zero Et reads zero whatever its tag, so release 1.3's file contents give the
same fetched Et as release 1.4 would, and the count is exact for the
workload.

::

    git worktree add /var/cache/jet_finder/wt_reason 834342c
    cd /var/cache/jet_finder/wt_reason
    scripts/power_counts.sh build/r14_reason/counts 1027 11057

The run printed ``BENCH PASS`` and ``FIGURE steady_from_ns 1027`` /
``FIGURE steady_to_ns 11057``, equal to the sign-off's window. The read duty
of every file agrees with the sign-off's activity of its ``ren_in`` within
1e-5 (bank 0 set 0: 7148 / 10050 = 0.71124 against 0.711237).

Bank files, 10050 cycles each:

======================  =====  =====  ======  =====  =====  =========  =========
file                    read   write  window  scrub  sweep  new scrub  new write
======================  =====  =====  ======  =====  =====  =========  =========
u_bank0.u_set0.u_mem    7148   7148   2123    5025   0      1983       4106
u_bank0.u_set1.u_mem    7086   7086   2061    5025   0      1944       4005
u_bank1.u_set0.u_mem    6926   6926   1901    5025   0      1812       3713
u_bank1.u_set1.u_mem    6952   6952   1927    5025   0      1847       3774
u_bank2.u_set0.u_mem    6813   6813   1788    5025   0      1769       3557
u_bank2.u_set1.u_mem    6762   6762   1737    5025   0      1731       3468
u_bank3.u_set0.u_mem    7142   7142   2117    5025   0      1941       4058
u_bank3.u_set1.u_mem    7181   7181   2156    5025   0      2007       4163
u_bank4.u_set0.u_mem    7012   7012   1987    5025   0      1894       3881
u_bank4.u_set1.u_mem    6988   6988   1963    5025   0      1888       3851
u_bank5.u_set0.u_mem    7251   7251   2226    5025   0      2028       4254
u_bank5.u_set1.u_mem    7251   7251   2226    5025   0      2044       4270
u_bank6.u_set0.u_mem    7241   7241   2216    5025   0      2031       4247
u_bank6.u_set1.u_mem    7243   7243   2218    5025   0      2054       4272
u_bank7.u_set0.u_mem    7211   7211   2186    5025   0      1994       4180
u_bank7.u_set1.u_mem    7286   7286   2261    5025   0      2059       4320
======================  =====  =====  ======  =====  =====  =========  =========

Table files: ``u_split0.u_table.u_mem`` and ``u_split1.u_table.u_mem`` are
each read in 8000 of 10050 core cycles and written in 0 of 2508 ``hclk``
cycles.

On average a bank file is read in 35.3 of 50 cycles and written in 35.3,
which is 10.3 window writes and 25 scrubs for each stream. Under the new rule
a stream scrubs 9.6 words, so a bank file is written in 19.9 of 50 cycles.

Prediction for release 1.4
--------------------------

With a gate on each clock pin only enabled cycles charge the file, so each
pin costs 2 x 1.345 pJ for each enabled cycle. The other pins, the leakage and
the limits' figure are kept at release 1.3's. The 36 gates are taken as
ICGx1 from the typical Liberty at 40 ps slew and 23 fF load: 2.19 fF on
``CLK`` switched every cycle, 1.39 fJ of internal energy in an enabled cycle
and 0.35 fJ in a stopped one, 0.07 mW in all. The 25 fF file pin that the
tree drives every cycle today is switched only in enabled cycles, which saves
0.19 mW of clock-net power.

::

    python3 scripts/power_prediction.py build/r14_reason/counts/workload.log \
        /var/cache/jet_finder/rel13/build/signoff/jet_finder_metal-reva \
        /var/cache/jet_finder/rel13/build/signoff/jet_finder_metal-revb

==================================  ==========  ==========
part (mW)                           A           B
==================================  ==========  ==========
file clock pins (1.3: 92.99)        51.93       51.93
file other pins                     0.16        0.17
file leakage                        2.32        2.32
limits' fixed figure                8.60        8.60
``macro_power_mw``                  63.01       63.01
logic of release 1.3                29.03       29.54
gates                               +0.07       +0.07
file clock nets                     -0.19       -0.19
logic                               28.91       29.43
``power_mw``                        91.91       92.44
==================================  ==========  ==========

The gating alone takes the file clock pins from 92.99 to 65.17 mW (27.8 mW
saved), and the scrub rule takes them on to 51.93 mW (13.2 mW more). Against the plan's estimate of about
92 mW (A) and 93 mW (B) in *Forward jet finder architecture* (Release 1.4),
we are 0.1 mW and 0.6 mW lower. The counts give 9.6 scrubs for each stream
where the plan took 9.8, and the table writes on ``hclk`` are 0 in the window
(0.67 mW saved on each table). We also credit the file pins that the tree no
longer switches on stopped cycles (0.19 mW) against the gates' own 0.07 mW.
Revision B stays 0.5 mW above A, as in release 1.3, because its logic draws
more.

Checks of the counting
----------------------

The monitor stops when the window is missing or empty, and reports an error
when it sees no cycle or when a scrub it keeps is not one of release 1.3's.
We saw each fail once. The run without ``+window_from_ns`` ended with
``power monitor: +window_from_ns= and +window_to_ns= are required`` (exit 1),
and ``+window_from_ns=5 +window_to_ns=1`` ended with ``empty window``. A copy
of the monitor with the rule changed to ``~fetch_valid | (...)``, run on
1 to 1027 ns, reported ``has 71 new-rule scrubs outside the present scrubs``
for each bank. In the steady window every cycle of a set streams, so that
mutation cannot show there. ``scripts/power_counts.sh`` fails on any such
error line, on a missing ``BENCH PASS`` and on fewer than 18 counted files.

Not checked
-----------

* The gates are taken at the smallest size straight onto the file pin. If
  the layout sizes them up or adds a buffer beside the pin to keep release
  1.3's arrival and slew, that cell's power is not included.
* The OR over 42 Et bits in each bank and any change of the tree above the
  gates are not included, nor the change of toggling on the files' write data
  and address pins when fewer scrubs are made.
* The gate's energy is read at one point of its tables, and its VDD and VSS
  groups are added.
* Glitch power is left out, as in the sign-off's own figures.

Release 1.4 as laid out
-----------------------

Both revisions were built again from the release 1.4 RTL in the working
build, with the layout of e791983: the spare map goes in before the clock
tree, each of the 36 file clock gates is an ICGx8DC beside its file's pin,
hung on the earliest leaf parent near that pin, and the routed layout is
repaired to 40 ps of setup. The figures below come from the working build's
sign-off runs (``jet_finder-reva`` and ``jet_finder-revb``, ``report.json``
and ``power/instances.tsv``), the layout's own reports, and the file-path
report of ``scripts/file_paths.tcl`` on the release 1.4 layouts and on
release 1.3's metal-only layouts. The clean-checkout ``make signoff
NUM_THREADS=8`` of ``3d3de42`` later built both layouts again, with final
DEFs byte for byte those of the working build, and its ``report.json`` of
each revision holds the same figures (power, slack, clock and IR figures
equal to the last digit). Its ``power/instances.tsv`` was not compared,
because the next run in that clone emptied the folder.

Power
~~~~~

The sign-off ``power`` check takes the same window as in release 1.3 (1027
to 11057 ns of ``test=workload``).

======================  =======  =========  ======  =======  =========  ======
figure (mW)             1.3 A    predicted  1.4 A   1.3 B    predicted  1.4 B
======================  =======  =========  ======  =======  =========  ======
``power_mw``            133.094  91.91      92.252  133.617  92.44      92.529
``macro_power_mw``      104.067  63.01      63.064  104.073  63.01      63.052
logic (the difference)  29.027   28.91      29.189  29.544   29.43      29.477
``clock_power_mw``      7.203               7.448   7.362               7.182
``internal_power_mw``   111.357             70.499  111.399             70.449
``switching_power_mw``  10.741              10.748  11.212              11.087
``leakage_power_mw``    2.396               2.405   2.405               2.393
``workload_energy_nj``  1334.9              925.3   1340.2              928.1
======================  =======  =========  ======  =======  =========  ======

Both revisions are under the 100 mW goal, and above the prediction by
0.34 mW (A) and 0.09 mW (B). The register files are within 0.05 mW of it.
The 36 gates are ICGx8DC, not the ICGx1 of the prediction, and draw 0.36 mW
in ``instances.tsv`` against the 0.07 mW we allowed. Without that excess the
rest of the logic is within 0.01 mW of the prediction on A and 0.25 mW under
it on B. ``clock_power_mw`` rose by 0.24 mW on A and fell by 0.18 mW on B.

The register files' share, from ``power/instances.tsv`` of each run (the
limits' 8.6 mW added as before):

=======================  =======  ======  =======  ======
register files (mW)      1.3 A    1.4 A   1.3 B    1.4 B
=======================  =======  ======  =======  ======
16 bank files            88.451   49.885  88.454   49.882
2 table files            7.016    4.579   7.018    4.570
limits' fixed figure     8.600    8.600   8.600    8.600
``macro_power_mw``       104.067  63.064  104.073  63.052
share of ``power_mw``    78.2%    68.4%   77.9%    68.1%
36 file gates (ICGx8DC)           0.361            0.363
=======================  =======  ======  =======  ======

A bank file now draws 2.88 to 3.25 mW on either revision, against 5.53 mW each
in release 1.3, and a table file 2.29 mW against 3.51 mW. The tables' internal
power, 2.147 mW each, is the 8000 read cycles of the window at 2 x 1.345 pJ,
as predicted, with no write clock edge on ``hclk``.

File clocks and the bank loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/file_paths.tcl`` reports, for each register file, the worst setup
path from its ``rclk`` (the bank loop from the read word to the write
registers) and the worst hold path into its inputs, with the clock arrival at
both ends as the timer takes them on the path (with the 5% derates). It ran
on each routed database with its SPEF, at SS and at FF, on release 1.3's
metal-only layouts and on the release 1.4 layouts of the working build. The
offset below is the file clock's arrival minus the capture register's, on
each bank file's worst loop path, over the 16 bank files.

============================  ===========  ===========  ===========  ===========
figure (ps)                   1.3 A        1.4 A        1.3 B        1.4 B
============================  ===========  ===========  ===========  ===========
offset, min                   51.5         31.8         50.3         39.5
offset, mean                  59.8         49.0         59.4         48.8
offset, max                   65.7         64.7         67.9         62.2
file with the largest         bank3 set0   bank0 set1   bank1 set0   bank1 set1
file clock arrival at SS      276.7-286.4  250.2-274.8  265.3-284.6  259.4-287.0
worst bank loop setup at SS   +64.3        +65.2        +49.0        +53.3
worst file-input hold at FF   +15.6        +17.0        +14.9        +18.5
worst table read setup at SS  +478.6       +489.6       +487.5       +497.8
============================  ===========  ===========  ===========  ===========

Every bank file's clock is no later against its capture registers than the
worst of release 1.3 on the same revision, the worst loop gained 0.9 ps (A)
and 4.3 ps (B), and the file inputs' hold at FF gained 1.4 ps and 3.6 ps. The
worst hold is at ``u_bank7.u_set1.u_mem`` on A and at the link 1 table on B.

The project's clock report (``make clock-report``,
``build/layout/REVISION/reports/clock_func_SS.rpt`` and ``_TT.rpt``) now
lists every file clock pin. Release 1.3's report had no such section, so its
file arrivals are those of the path report above.

======================================  ============  ============  ============  ============
figure (ps), routed layouts of 1.4      A, SS         A, TT         B, SS         B, TT
======================================  ============  ============  ============  ============
file pins on ``clk`` (34), arrival      231.8-253.4   171.2-188.7   240.1-264.7   178.2-200.3
table ``wclk`` on ``hclk``, arrival     168.2, 180.2  131.0, 140.0  158.9, 163.4  119.5, 123.5
worst file pin slew (limit 60 at TT)    34.6          23.6          34.9          23.7
spread of a bank file's two pins, max   9.8           6.5           15.6          14.3
spread of a bank file's two pins, mean  3.8           2.6           6.6           5.6
``clk`` insertion, skew                 253.4, 38.5   188.7, 29.3   264.7, 41.2   200.3, 36.9
same in release 1.3                     266.9, 36.6   201.8, 26.8   265.2, 42.9   198.0, 34.6
======================================  ============  ============  ============  ============

The largest spread is at ``u_bank1.u_set0.u_mem`` on A (``rclk`` 248.4,
``wclk`` 238.7 ps at SS) and ``u_bank5.u_set0.u_mem`` on B (264.7 and
249.1 ps). The latest ``clk`` sink is a file pin on both revisions, as in
release 1.3, and the report passes on both (``PASS``, 36 file clock pins).
Core insertion stays under the 350 ps cap and skew under 80 ps at every
corner.

In the sign-off runs revision A reads +45.8 ps of setup at SS (on a box sum,
``u_box.lag1_pair[84]`` to ``u_box.row_sum[209]``) and +8.8 ps of hold at FF
(a bank queue entry), against +53.8 and +8.3 ps in release 1.3. Revision B
reads +50.5 ps (also on a box sum) and +6.1 ps, against +49.1 and +9.3 ps.
B's worst hold runs from the scan input port ``scan_in[4]`` to the first
flip-flop of chain 4 and involves no register file. ``slack``, ``clocks`` and
``electrical`` pass on both. ``make check-views`` found the timing models of
both revisions within 5.0 ps of the flat routed block on all 16 port rows, and
the abstracts equal to the routed DEF (``views/README.rst``).

Cause and fix
~~~~~~~~~~~~~

The plan estimated that a gate of the smallest size on a 25 fF file pin
adds about 170 ps at SS with a 330 to 380 ps edge, which would take the bank
loop to about -135 ps and break the clock slew limit. We measured the
candidates with OpenSTA on one-gate netlists and the kit's Liberty, each gate
driven by a BUFx12f from a 40 ps input slew and loaded with 25 fF, like a
file clock pin. The netlists were scratch files and are not kept in the
repository.

=======================  ======  ===================  ==============
cell                     corner  clock to GCLK (ps)   GCLK slew (ps)
=======================  ======  ===================  ==============
``ICGx1_ASAP7_75t_R``    SS      140.8                249 (falling)
``ICGx5_ASAP7_75t_L``    SS      52.9                 65.1
``ICGx8DC_ASAP7_75t_L``  SS      34.6                 40.5
``ICGx8DC_ASAP7_75t_L``  TT      23.8                 26.5
=======================  ======  ===================  ==============

A ``BUFx12f_ASAP7_75t_L`` leaf buffer into 50 fF takes 43.6 ps at SS in the
same setup, so ICGx8DC drives a file pin faster than a leaf buffer drives its
load. The smallest gate comes out below the plan's estimate, but still about
100 ps slower than a leaf buffer. In the routed layouts the file pins' worst
slew is 34.6 ps at SS and 23.6 ps at TT (clock report above). The gate
therefore takes the place of a leaf buffer. It is taken off the clock net
before the tree is built, hung afterwards on the parent net of a leaf near its
file, and placed beside the file's pin, where its enable is timed against its
own clock pin.

Which parent matters, because the tree's leaves hang at two depths. We tried
three rules on revision A, each laid out to the end, and read each with
``scripts/file_paths.tcl`` at SS and FF and with the flow's final report
(``func`` mode, extracted parasitics):

=====================================  =================  ====  ==========  ===================
gate and parent (revision A)           worst offset       mean  worst loop  ``clk`` at SS, skew
=====================================  =================  ====  ==========  ===================
1: ICGx5, parent of the nearest leaf   74.4 (bank0 set1)  66.5  +74.1       261.5, 45.5
2: ICGx8DC, parent of the nearest      72.8 (bank0 set1)  53.2  +54.1       257.5, 42.8
3: ICGx8DC, earliest within 20 um      64.7 (bank0 set1)  49.0  +65.2       253.4, 38.5
release 1.3                            65.7 (bank3 set0)  59.8  +64.3       266.9, 36.6
=====================================  =================  ====  ==========  ===================

====================  ===========  ==========  ===================  ======
trial (revision A)    setup at SS  hold at FF  file input hold, FF  cells
====================  ===========  ==========  ===================  ======
1, repaired to 0 ps   +74.1        +9.5        +18.1                67,625
2                     +16.7        +9.2        +17.5                67,399
3, repaired to 0 ps   +22.1        +9.5        +17.0                67,539
3, repaired to 40 ps  +40.0        +9.5        +17.0                67,539
====================  ===========  ==========  ===================  ======

The first rule put file clocks up to 74 ps after their capture registers,
against 66 ps in release 1.3, and its layout held 9.1% SLVT cells against 7.1%
in trial 3. The larger gate brought the mean down, but bank 0 set 1 stayed at
72.8 ps, because its nearest leaf hung a stage deeper in the tree than the
leaves around it. The layout therefore looks at every leaf within 20 um beyond
the nearest one and takes the parent with the earliest arrival
(``file_gate_reach`` in ``flow/settings.tcl``). The worst offset is then 64.7
ps on A and 62.2 ps on B, against 65.7 and 67.9 ps in release 1.3.

Trial 2's worst setup path at SS was not a file path. It ran in the box
sums, from ``u_box.row_sum[127]`` to ``u_box.column_sum[146]``, with 36 ps of
clock skew against it and a hold buffer on it.

With that rule and the routed repair at 0 ps of margin, as in release 1.3,
revision A came out of routing at +22.1 ps of setup at SS, on a bank write
loop from ``u_bank3.write_long[0]`` to ``u_bank3.write_long[20]``. The
routed repair now aims at 40 ps (``eco_setup_margin``). It resized five cells
on A and four on B (B came out of routing at +35.0 ps) and gave +40.0 ps on A
and +40.5 ps on B in the layout's final report, with hold at FF at +9.5 and
+7.8 ps. The file inputs' hold at FF stayed within 1.1 ps over the three
trials.

Layout pictures
~~~~~~~~~~~~~~~

.. image:: ../doc/layout_reva.png
   :width: 700

.. image:: ../doc/layout_revb.png
   :width: 700

Revision A (top) and revision B (bottom) as routed in the working build
(``make pictures``), with the 18 register files outlined. The clean-checkout
run rebuilt both final DEFs byte for byte. The floorplan, macro places and
power grid come from the same scripts as in release 1.3.

Not checked on the layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every figure that rests on the register files' typical-only views remains
  an estimate: the bank loop, the file inputs' hold, the file pins' arrival
  and slew, 63 mW of the 92 mW and the IR drop.
* The 170 ps of the smallest gate is the plan's estimate. The one-gate
  delays above were measured on scratch netlists, which are not kept.
* The three trials ran on revision A only. Trial 2's SLVT share is not
  recorded.
* ``scripts/file_paths.tcl`` has no make target. It ran by hand on each
  database at SS and FF.
* The figures above come from the working build. The clean-checkout run
  of ``3d3de42`` confirmed the sign-off figures and final DEFs. The
  file-path reports were not run again on its databases.

Folded sources
--------------

Before the change, the patches of releases 1.2 and 1.3 were folded into the
sources (834342c). The folded ``rtl/``, ``model/``, ``tb/`` and ``tests/``
were compared with the copy that release 1.3's ``make metal-source`` made in
the clean-checkout build of d0a8a7b::

    git archive 834342c rtl model tb tests design.json | tar -x -C /tmp/fold834
    diff -r /tmp/fold834/rtl REL13/build/metal/source/rtl      # and model, tb, tests

The only difference was ``Only in fold834/tests: mutants``, the mutant lists
of releases 1.2 and 1.3 moved there from ``eco/``. ``design.json`` equals the
copy's once the copy's path prefix and its ``+cases=`` argument are taken
out. ``signoff lock`` passed on the folded tree, and the bench passed 16 of
16 items on it.
