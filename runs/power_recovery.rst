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

=========================  ===========  ===========
figure (mW)                revision A   revision B
=========================  ===========  ===========
``power_mw``               133.094      133.617
``internal_power_mw``      111.357      111.399
``switching_power_mw``     10.741       11.212
``leakage_power_mw``       2.396        2.405
``clock_power_mw``         7.203        7.362
``sequential_power_mw``    14.632       15.047
``combinational_power_mw`` 7.192        7.135
``macro_power_mw``         104.067      104.073
``pad_power_mw``           0.000        0.000
``workload_ns``            10030        10030
``workload_energy_nj``     1334.9       1340.2
=========================  ===========  ===========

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
