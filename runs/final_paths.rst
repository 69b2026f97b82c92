Final paths and margins
=======================

We timed the final routed layout of each revision with its extracted
parasitics, at SS for setup and at FF for hold, in the func, shift and capture
modes. ``make final-paths VARIANT=reva`` (or ``revb``) runs
``scripts/final_paths.tcl`` in one timing session a mode, on four threads, and
writes ``build/layout/VARIANT/reports/final_paths_MODE.rpt`` (summary) and
``final_paths_MODE_full.rpt`` (every path in full). It reads ``final.odb``
with ``final.spef`` at each corner, as ``flow/final_reports.tcl`` does, with
the SDC of the mode and propagated clocks.

The release 2.0 figures are of the layouts that the flow of ``0928523``
builds, on the outlines of release 2.0 (436 rows for revision A, 395 rows for
revision B). In that flow a register file's clock gate may also take the
parent of its leaf's parent. The flow's final summaries give revision A 67,339
cells at 49.76% and revision B 67,565 cells at 54.90%. Every stage's input
hash matched the one stored with its layout, so ``make final-paths
NUM_THREADS=4`` ran the three timing sessions of each revision and no layout
stage.

Release 1.4's figures are of its layouts built at ``3d3de42`` (67,539 and
66,962 cells, 46.39% and 51.28%). The script and the SDC have not changed
since that release, and ``flow/settings.tcl`` differs only in floorplan and
clock tree settings that the script does not read. We ran the script outside
make, in the environment that ``tools/paths.mk`` gives it, with ``LAYOUT_DIR``
set to a folder of our own that holds links named ``final.odb`` and
``final.spef`` to release 1.4's files, so the reports were written there and
nothing in release 1.4's build was touched. Earlier versions of this record held
the first layout round of release 2.0 (flow of ``94e0850``) and the figures of
releases 1.1 and 1.0 (git history). The sign-off runs' own figures are kept in
``runs/signoff.rst``.

On all four layouts the whole-design figures equal those of the flow's own
final summaries (``final_MODE_summary.rpt``) in all three modes: setup at SS,
and hold at SS and FF.

Path groups
-----------

.. list-table::
   :header-rows: 1

   * - group
     - paths
   * - bank read-add-select loop
     - through a bank register file's read data into the registers of
       ``u_bank<k>``
   * - split table read
     - through a table register file's read data
   * - split multipliers
     - registers of ``u_split<l>`` to registers of ``u_split<l>``
   * - box-sum column adders
     - into ``u_box.column_sum``
   * - jet word formatting
     - the send registers of ``u_select`` (``send_*``) to its registers of
       ``jet_data`` bits 0 to 23
   * - crossbar write, share registers to bank queues
     - the share registers of ``u_split<l>`` (``grp_*``, ``share_*``) to any
       register of ``u_xbar``: bank queue entries, their pointers and counts,
       and the drop count
   * - crossbar pointers and service, bank queues to bank queues
     - registers of ``u_xbar`` to registers of ``u_xbar``
   * - tower input ports, jet output ports, AHB-Lite ports
     - from or to the ports, against their budgets (450, 500 and 1,600 ps)
   * - crossings
     - between ``clk`` and ``hclk`` in either direction, bounded by one
       ``clk`` period

A group with no path on a layout is marked "--". Every group has paths on
all four layouts.

Setup at SS, func mode
----------------------

Slack in ps. Figures marked E rest on the register files' typical-only views
and are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - A 2.0
     - B 2.0
     - A 1.4
     - B 1.4
   * - whole design
     - +40.7
     - +41.2
     - +40.0
     - +40.5
   * - bank read-add-select loop (E)
     - +69.9
     - +80.8
     - +65.2
     - +53.3
   * - split table read (E)
     - +530.8
     - +550.4
     - +489.6
     - +497.8
   * - split multipliers
     - +78.0
     - +92.1
     - +88.5
     - +71.6
   * - box-sum column adders
     - +41.6
     - +43.2
     - +46.7
     - +44.3
   * - jet word formatting
     - +214.0
     - +219.1
     - +195.9
     - +198.5
   * - crossbar write, share registers to bank queues
     - +105.7
     - +104.4
     - +147.8
     - +105.6
   * - crossbar pointers and service, bank queues to bank queues
     - +113.7
     - +82.2
     - +115.5
     - +89.9
   * - tower input ports (450 ps)
     - +254.6
     - +235.2
     - +271.7
     - +254.5
   * - jet output ports (500 ps)
     - +239.6
     - +168.8
     - +245.7
     - +228.0
   * - AHB-Lite inputs (1,600 ps)
     - +1373.6
     - +1336.5
     - +1370.3
     - +1392.9
   * - AHB-Lite outputs (1,600 ps)
     - +1912.9
     - +1861.1
     - +1907.1
     - +1912.8
   * - crossings, ``hclk`` to ``clk``
     - +382.1
     - +315.2
     - +354.6
     - +388.8
   * - crossings, ``clk`` to ``hclk``
     - +394.4
     - +373.7
     - +400.5
     - +400.0
   * - shortest ``clk`` period, port paths included
     - 957.3 ps
     - 956.8 ps
     - 958.0 ps
     - 957.5 ps

On both revisions of release 2.0 the worst path is in the box-sum row sums,
as on revision A of release 1.4. On revision A it runs from
``u_box.lag1_position[2]`` to ``u_box.row_sum[188]`` (26 cells, +40.7 ps),
with the column adders 0.9 ps behind. On revision B it runs from
``u_box.lag1_pair[105]`` to ``u_box.row_sum[230]`` (25 cells, +41.2 ps), and
the column adders keep +43.2 ps. Release 1.4's revision B had its worst path
between the local maxima and the jet select list
(``u_max.peak_total[5]`` to ``u_select.list_key[109]``, 20 cells, +40.5 ps).
Neither revision lost setup margin on the smaller outline. Both gain 0.7 ps
over release 1.4.

Bank loop
~~~~~~~~~

The bank loop keeps +69.9 ps on revision A and +80.8 ps on revision B,
against +65.2 and +53.3 ps in release 1.4. The first layout round of release
2.0, with each file gate on its leaf's parent, gave +56.6 and +67.4 ps here.
The worst bank is now ``u_bank2`` on A and ``u_bank6`` on B (release 1.4:
``u_bank1`` and ``u_bank5``). The other banks lie between +73.4 and +88.3 ps
on revision A and between +88.1 and +104.4 ps on revision B (release 1.4:
+71.3 to +101.6 and +59.8 to +82.0 ps). The worst path of revision A::

    bank read-add-select loop (setup, SS)
      startpoint  u_bank2.u_set0.u_mem/rdata_out[0]
      endpoint    u_bank2.write_short[20]$_DFF_P_/D
      clock       launch 226.6 ps, capture 209.9 ps
      arrival     1081.4 ps, required 1151.3 ps
      cells       18, largest stages 400.0 u_bank2.u_set0.u_mem/rdata_out[0] (fakeregfile_32x46); 38.5 _075625_/Y (OA21x2_ASAP7_75t_L); 38.0 _062144_/CON (FAx1_ASAP7_75t_L)
      typical-only register file view on the path: yes
      slack       69.9 ps

The parts of each revision's worst loop path, from the full reports (ps,
derates included):

.. list-table::
   :header-rows: 1

   * - part
     - A 2.0
     - B 2.0
     - A 1.4
     - B 1.4
   * - register file clock (launch)
     - 226.6
     - 272.2
     - 268.8
     - 287.0
   * - capture register clock
     - 209.9
     - 242.5
     - 212.6
     - 231.4
   * - clock reconvergence pessimism removed
     - 7.6
     - 11.0
     - 8.3
     - 7.6
   * - file clock lag, net of the pessimism removed
     - 9.1
     - 18.7
     - 47.9
     - 48.0
   * - data path, 400 ps read included
     - 854.8
     - 833.8
     - 833.1
     - 844.6
   * - capture register setup time
     - 34.2
     - 34.7
     - 21.8
     - 22.2

The gain is in the file clock. Its net lag behind the capture register falls
from 47.9 to 9.1 ps on revision A and from 48.0 to 18.7 ps on revision B.
Part of it goes back to the capture register's setup time. The worst path of
each revision now ends on a rising data edge, which takes 34.2 and 34.7 ps of
setup where release 1.4's falling edges took 21.8 and 22.2 ps. The clock slew
at that register is about the same (21.4 and 23.0 ps, against 22.8 and 24.8
ps in release 1.4, from one more ``report_checks`` of each path with the slew
field). The data path is 21.7 ps longer on revision A and 10.8 ps shorter on
revision B. Revision A gains 4.7 ps and revision B 27.5 ps in all.

To see the file clocks one by one we ran ``scripts/file_paths.tcl`` at SS on
all four layouts, with its report in a folder of our own. For each register
file it gives the worst loop path with the clock arrival at both ends. All 18
files now lag their capture registers by less than in release 1.4, by at
least 12.1 ps on revision A and 6.9 ps on revision B. The largest lag is
34.0 ps on revision A (``u_bank0.u_set1``) and 34.6 ps on revision B
(``u_bank5.u_set1``), against 64.7 and 62.2 ps in release 1.4. Two files now
clock before their capture registers, ``u_bank7.u_set1`` on revision A by
8.5 ps and ``u_bank3.u_set1`` on revision B by 2.4 ps, and ``u_bank2.u_set1``
on revision B lags by only 0.7 ps. Four more files on A and seven more on B
lag by 10 ps or less.

Crossbar and jet word
~~~~~~~~~~~~~~~~~~~~~

Both crossbar groups keep more than 82 ps in release 2.0. The write path of
revision A lost 42.1 ps against release 1.4. Its data path is as long as then
(776.6 against 776.2 ps), but its share register is clocked 61.8 ps after the
queue entry, less 13.5 ps of pessimism removed, where release 1.4's worst
write path had a net lag of 9.3 ps. Some lines of ``final_paths_func.rpt``
for revision A::

    crossbar write, share registers to bank queues (setup, SS)
      startpoint  u_split0.share_bank[4]$_DFF_P_/QN
      endpoint    u_xbar.g_bank[0].u_queue.g_row[3].g_column[3].stored[16]$_DFF_P_/D
      clock       launch 260.2 ps, capture 198.4 ps
      arrival     1036.8 ps, required 1142.5 ps
      cells       13, largest stages 96.2 u_split0.share_bank[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL); 90.3 _091764_/Y (AO33x2_ASAP7_75t_R); 88.5 _098433_/Y (AO221x1_ASAP7_75t_R)
      slack       105.7 ps

The pointer path of revision A runs from
``u_xbar.g_bank[0].u_queue.head_row[0]`` to ``u_xbar.drop_count[2]`` (17
cells, +113.7 ps). On revision B the write path runs from
``u_split0.share_long[36]`` into an entry of bank 6's queue (7 cells,
+104.4 ps), level with release 1.4. Its pointer path runs from the same
``head_row[0]`` to ``u_xbar.drop_count[7]`` (18 cells, +82.2 ps), 7.7 ps
below release 1.4's. That data path is 17.8 ps shorter than release 1.4's
worst, but its setup time is 11.7 ps larger and its net clock lag 13.9 ps
larger.

The jet word's formatting cone keeps +214.0 and +219.1 ps, more than in
release 1.4. The jet output ports of revision B went from +228.0 to
+168.8 ps. The worst is ``jet_data[28]``. Its flop and output inverter take
153.9 and 120.8 ps, and the whole path from the flop's clock pin to the port
277.1 ps, against 199.6 ps on revision A.

Hold at FF
----------

Slack in ps. The three modes give the same worst paths and figures in every
group below on every layout, so one column serves for func, shift and
capture. The register file inputs are the macros' data, address and enable
pins.

.. list-table::
   :header-rows: 1

   * - group
     - A 2.0
     - B 2.0
     - A 1.4
     - B 1.4
   * - whole design
     - +9.1
     - +9.5
     - +9.5
     - +7.8
   * - whole design at SS
     - +20.5
     - +22.2
     - +25.4
     - +23.2
   * - bank register file inputs (E)
     - +17.7
     - +19.5
     - +17.0
     - +19.7
   * - table register file inputs (E)
     - +16.6
     - +23.1
     - +19.3
     - +18.5
   * - from the bank register file outputs (E)
     - +158.5
     - +156.3
     - +176.1
     - +173.5
   * - from the table register file outputs (E)
     - +156.5
     - +136.1
     - +172.8
     - +176.3
   * - tower input ports
     - +25.7
     - +26.0
     - +24.5
     - +22.0
   * - jet output ports
     - +44.6
     - +41.9
     - +38.4
     - +36.1

The worst hold path of every layout is a scan shift connection. On both
revisions of release 2.0 it lies between two entries of one bank queue. On
revision A it runs from
``u_xbar.g_bank[3].u_queue.g_row[3].g_column[0].stored[28]`` to the scan
input of ``g_row[1].g_column[0].stored[28]`` (+9.1 ps), and on revision B
from ``u_xbar.g_bank[6].u_queue.g_row[1].g_column[4].stored[20]`` to the scan
input of ``g_row[1].g_column[5].stored[20]`` (+9.5 ps). Release 1.4's
revision A had a bank queue connection too (``u_xbar.g_bank[6]``, +9.5 ps),
and its revision B the port ``scan_in[4]`` into the scan input of
``u_fabric_reset.u_sync.q`` (+7.8 ps). That port path is no longer the worst
on revision B, so it keeps at least 9.5 ps.

In release 2.0 the register file inputs keep 16.6 ps or more. On revision A
the bank side runs from ``u_bank5.scrub_epoch[3]`` to
``u_bank5.u_set0.u_mem/wdata_in[45]`` (17.7 ps), and the table side from
``u_regs.u_fabric.tbl_wdata[59]`` to ``u_split1.u_table.u_mem/wdata_in[59]``
(16.6 ps, 2.7 ps less than release 1.4). On revision B they are
``u_bank1.scrub_epoch[3]`` to ``u_bank1.u_set1.u_mem/wdata_in[45]`` (19.5 ps)
and ``u_regs.u_fabric.tbl_wdata[19]`` to
``u_split1.u_table.u_mem/wdata_in[19]`` (23.1 ps). These checks are the
view's 50 ps hold, which it gives at every corner, so they bind at FF. At SS
the worst register file inputs keep 87.8 ps (bank) and 97.0 ps (table) on
revision A, and 101.6 and 110.0 ps on revision B.

At FF the timer reports that the A to Y arc group of four RVT XOR and XNOR
cells in the FF library has no match in the linked cell, and leaves it out,
on all four layouts, as in the flow's own final reports. What that changes
at FF was not measured.

A faster clock
--------------

Revision A's shortest ``clk`` period at SS is 957.3 ps (release 1.4:
958.0 ps), set by the box-sum row sums with the column adders 0.9 ps behind.
Revision B's is 956.8 ps (957.5 ps), set by the row sums, with the column
adders 2.0 ps behind. So either revision has about 4% left at SS before the
box sums limit it.

* The registers of ``u_max`` come next, at +60.3 ps (A) and +60.7 ps (B) in
  the summary's unit table.
* The bank's forwarding path, from its own write registers (or its
  forwarding hit flag) through the adder back into the write registers,
  no longer limits as much as the box sums. We found it with one more query
  on each layout, ``report_checks`` at SS into the registers of each bank,
  in the same session setup as the script. On revision A the worst runs from
  ``u_bank5.write_short[0]`` to ``u_bank5.write_short[16]`` at +66.5 ps,
  with no hold buffer on it. Its launch register is clocked 62.7 ps after the
  capture register, less 7.6 ps of pessimism removed. On revision B the
  worst runs from ``u_bank1.write_short[0]`` to ``u_bank1.write_short[20]``
  at +64.3 ps, through a 38.5 ps hold buffer (``hold7319``), and
  ``u_bank7``'s path keeps +66.0 ps. In release 1.4 the same kind of path kept
  +42.7 ps (A, ``u_bank3``) and +49.1 ps (B, ``u_bank2``), behind hold
  buffers.
* The bank loop spends 400 ps, about half its data path, in the planned
  read, and comes after the forwarding path on both revisions.
* The port budgets are fixed delays, so the ports lose slack one for one with
  the period. They have 168 to 255 ps now. The largest stages of the tower
  input path inside the block are hold buffers (``hold7507`` and
  ``hold7508`` on revision A, 78.4 and 55.5 ps).
* The crossing bound is one ``clk`` period and scales with it. Its worst
  paths are scan input ports, which are timed against both clocks.
* ``hclk`` and its AHB-Lite paths keep more than 1.3 ns at 4 ns and limit
  nothing.

Estimates
---------

The 18 register files have typical-only views. Every figure marked E rests on
them. The bank loop and the table reads take the 400 ps planned read (the
SDC's late derate of 400 / 218 on the 218 ps typical read), the paths from
their outputs take the typical read less 10% (196.2 ps), and the hold at their
inputs takes the view's 50 ps hold at every corner. The whole-design setup
figures of both revisions are in the box sums and do not depend on the views,
so the shortest period above holds as long as the bank loop keeps its margin
with real views.

Not run here: TT, and the setup of the shift and capture modes beyond the
whole design (more than 4.8 ns of slack at 10 ns: 4,837.4 and 4,827.5 ps on
revisions A and B, and 4,844.4 and 4,837.5 ps in release 1.4).
