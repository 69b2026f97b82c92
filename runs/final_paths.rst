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

The release 2.0 figures are of the layouts that the flow of ``79bad6b``
builds (the flow last changed at ``94e0850``), on the outlines of release
2.0. The flow's final summaries give revision A 67,794 cells at 49.86% and
revision B 67,443 cells at 54.84%. Every stage's input hash matched the one
stored with its layout, so ``make final-paths NUM_THREADS=4`` ran the three
timing sessions of each revision and no layout stage.

Release 1.4's figures are of its layouts built at ``3d3de42`` (67,539 and
66,962 cells, 46.39% and 51.28%). The script and the SDC have not changed
since that release, and ``flow/settings.tcl`` differs only in floorplan and
clock tree settings that the script does not read. We ran the script outside
make, in the environment that ``tools/paths.mk`` gives it, with ``LAYOUT_DIR``
set to a folder of our own that holds links named ``final.odb`` and
``final.spef`` to release 1.4's files, so the reports were written there and
nothing in release 1.4's build was touched. Earlier issues of this record held
the figures of releases 1.1 and 1.0 (git history). The sign-off runs' own
figures are kept in ``runs/signoff.rst``.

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
     - +41.2
     - +44.3
     - +40.0
     - +40.5
   * - bank read-add-select loop (E)
     - +56.6
     - +67.4
     - +65.2
     - +53.3
   * - split table read (E)
     - +498.6
     - +497.5
     - +489.6
     - +497.8
   * - split multipliers
     - +92.8
     - +78.3
     - +88.5
     - +71.6
   * - box-sum column adders
     - +41.6
     - +49.5
     - +46.7
     - +44.3
   * - jet word formatting
     - +174.2
     - +128.9
     - +195.9
     - +198.5
   * - crossbar write, share registers to bank queues
     - +129.4
     - +116.8
     - +147.8
     - +105.6
   * - crossbar pointers and service, bank queues to bank queues
     - +117.2
     - +118.8
     - +115.5
     - +89.9
   * - tower input ports (450 ps)
     - +278.4
     - +274.3
     - +271.7
     - +254.5
   * - jet output ports (500 ps)
     - +245.8
     - +202.5
     - +245.7
     - +228.0
   * - AHB-Lite inputs (1,600 ps)
     - +1391.7
     - +1319.0
     - +1370.3
     - +1392.9
   * - AHB-Lite outputs (1,600 ps)
     - +1924.7
     - +1898.3
     - +1907.1
     - +1912.8
   * - crossings, ``hclk`` to ``clk``
     - +370.6
     - +390.4
     - +354.6
     - +388.8
   * - crossings, ``clk`` to ``hclk``
     - +404.9
     - +379.0
     - +400.5
     - +400.0
   * - shortest ``clk`` period, port paths included
     - 956.8 ps
     - 953.7 ps
     - 958.0 ps
     - 957.5 ps

On both revisions of release 2.0 the worst path is in the box-sum row sums,
as on revision A of release 1.4. On revision A it runs from
``u_box.lag1_pair[42]`` to ``u_box.row_sum[104]`` (25 cells, +41.2 ps), with
the column adders 0.4 ps behind. On revision B it runs from
``u_box.lag2_pair[42]`` to ``u_box.row_sum[125]`` (26 cells, +44.3 ps), and
the column adders keep +49.5 ps. Release 1.4's revision B had its worst path
between the local maxima and the jet select list
(``u_max.peak_total[5]`` to ``u_select.list_key[109]``, 20 cells, +40.5 ps).
Neither revision lost setup margin on the smaller outline. Revision A gains
1.2 ps and revision B 3.8 ps over release 1.4.

Bank loop
~~~~~~~~~

The bank loop keeps +56.6 ps on revision A and +67.4 ps on revision B,
against +65.2 and +53.3 ps in release 1.4. The worst bank is the same as in
release 1.4 (``u_bank1`` on A, ``u_bank5`` on B). The other banks lie
between +63.8 and +85.5 ps on revision A and between +71.1 and +118.9 ps on
revision B (release 1.4: +71.3 to +101.6 and +59.8 to +82.0 ps). The worst
path of revision B::

    bank read-add-select loop (setup, SS)
      startpoint  u_bank5.u_set0.u_mem/rdata_out[0]
      endpoint    u_bank5.write_short[13]$_DFF_P_/D
      clock       launch 262.6 ps, capture 211.6 ps
      arrival     1116.1 ps, required 1183.5 ps
      cells       18, largest stages 400.0 u_bank5.u_set0.u_mem/rdata_out[0] (fakeregfile_32x46); 66.0 _083663_/Y (XNOR2x2_ASAP7_75t_R); 37.7 _083709_/Y (OA332x1_ASAP7_75t_SL)
      typical-only register file view on the path: yes
      slack       67.4 ps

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
     - 257.4
     - 262.6
     - 268.8
     - 287.0
   * - capture register clock
     - 200.1
     - 211.6
     - 212.6
     - 231.4
   * - clock reconvergence pessimism removed
     - 7.6
     - 35.3
     - 8.3
     - 7.6
   * - file clock lag, net of the pessimism removed
     - 49.7
     - 15.7
     - 47.9
     - 48.0
   * - data path, 400 ps read included
     - 840.9
     - 853.5
     - 833.1
     - 844.6
   * - capture register setup time
     - 20.9
     - 31.4
     - 21.8
     - 22.2

Revision A lost 8.6 ps, of which 7.8 ps is in the longer data path and 1.8 ps
in the net lag of its file clock. Revision B gained 14.1 ps although its data
path is 8.9 ps longer and the capture register's setup time 9.2 ps larger. Its
file clock and the capture register's clock now share more of the tree, so the
timer gives back 35.3 ps of pessimism instead of 7.6 ps, and the net lag falls
from 48.0 to 15.7 ps.

Crossbar and jet word
~~~~~~~~~~~~~~~~~~~~~

Both crossbar groups keep more than 116 ps in release 2.0. On revision A the
write path and the pointer path both end in the drop count, as on revision A
of release 1.4. Some lines of ``final_paths_func.rpt`` for revision A::

    crossbar write, share registers to bank queues (setup, SS)
      startpoint  u_split0.grp_epoch[0]$_DFF_P_/QN
      endpoint    u_xbar.drop_count[7]$_DFFE_PP_/D
      clock       launch 233.7 ps, capture 200.1 ps
      arrival     1025.0 ps, required 1154.4 ps
      cells       15, largest stages 121.7 u_split0.grp_epoch[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R); 114.2 _087593_/SN (FAx1_ASAP7_75t_R); 77.4 _092937_/CON (FAx1_ASAP7_75t_L)
      slack       129.4 ps

The pointer path of revision A runs from
``u_xbar.g_bank[0].u_queue.head_row[0]`` to ``u_xbar.drop_count[7]`` (18
cells, +117.2 ps). On revision B the write path runs from the same
``u_split0.grp_epoch[0]`` to ``u_xbar.drop_count[7]`` (18 cells, +116.8 ps),
and the pointer path stays inside one queue, from
``u_xbar.g_bank[1].u_queue.head_column[2]`` to ``out_long[4]`` (10 cells,
+118.8 ps). Revision B's crossbar gained 11.2 and 28.9 ps over release 1.4.

The jet word's formatting cone lost most on revision B, from +198.5 to
+128.9 ps (``u_select.send_scale[1]`` to ``u_select.jet_data[22]``, 15
cells). Its data path is 54.1 ps longer than release 1.4's worst and its
clock lag, net of the pessimism removed, 13.2 ps larger. It still keeps
more than twice the worst path's margin. The jet output ports of revision B
went from +228.0 to +202.5 ps.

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
     - +9.7
     - +7.7
     - +9.5
     - +7.8
   * - whole design at SS
     - +22.5
     - +27.9
     - +25.4
     - +23.2
   * - bank register file inputs (E)
     - +18.4
     - +20.8
     - +17.0
     - +19.7
   * - table register file inputs (E)
     - +17.3
     - +22.9
     - +19.3
     - +18.5
   * - from the bank register file outputs (E)
     - +188.5
     - +184.4
     - +176.1
     - +173.5
   * - from the table register file outputs (E)
     - +171.0
     - +169.7
     - +172.8
     - +176.3
   * - tower input ports
     - +25.9
     - +29.8
     - +24.5
     - +22.0
   * - jet output ports
     - +49.9
     - +39.4
     - +38.4
     - +36.1

The worst hold path of every layout is a scan shift connection. On revision
A it runs from ``u_regs.u_fabric.snap_crossings[11]`` to the scan input of
``u_regs.u_fabric.hrdata[5]`` (+9.7 ps). On revision B it lies between two
entries of one bank queue, from
``u_xbar.g_bank[5].u_queue.g_row[1].g_column[2].stored[8]`` to the scan
input of ``g_row[3].g_column[2].stored[8]`` (+7.7 ps). Release 1.4's revision
A had a bank queue connection too (``u_xbar.g_bank[6]``, +9.5 ps), and its
revision B the port ``scan_in[4]`` into the scan input of
``u_fabric_reset.u_sync.q`` (+7.8 ps). That port path is no longer the worst
on revision B, so it keeps at least 7.7 ps.

In release 2.0 the register file inputs keep 17.3 ps or more. On revision A
the bank side runs from ``u_bank5.write_short[1]`` to
``u_bank5.u_set0.u_mem/wdata_in[1]`` (18.4 ps), and the table side from
``u_split0.readback_busy`` to ``u_split0.u_table.u_mem/ren_in`` (17.3 ps). On
revision B they are ``u_bank4.write_long[11]`` to
``u_bank4.u_set1.u_mem/wdata_in[32]`` (20.8 ps) and ``u_split1.readback_busy``
to ``u_split1.u_table.u_mem/ren_in`` (22.9 ps). These checks are the view's 50
ps hold, which it gives at every corner, so they bind at FF. At SS the worst
register file inputs keep 97.0 ps (bank) and 94.3 ps (table) on revision A,
and 90.7 and 112.3 ps on revision B.

At FF the timer reports that the A to Y arc group of four RVT XOR and XNOR
cells in the FF library has no match in the linked cell, and leaves it out,
on all four layouts, as in the flow's own final reports. What that changes
at FF was not measured.

A faster clock
--------------

Revision A's shortest ``clk`` period at SS is 956.8 ps (release 1.4:
958.0 ps), set by the box-sum row sums with the column adders 0.4 ps behind.
Revision B's is 953.7 ps (957.5 ps), set by the row sums, with the column
adders at +49.5 ps. So either revision has about 4% left at SS before the
box sums limit it.

* The bank's forwarding path, from its own write registers (or its
  forwarding hit flag) through the adder back into the write registers,
  comes next on revision A and limits as much as the box sums. We found it
  with one more query on each layout, ``report_checks`` at SS into the
  registers of the bank with the lowest figure in the summary's unit table,
  in the same session setup as the script. On revision A it runs
  from ``u_bank5.write_long[1]`` to ``u_bank5.write_long[15]`` at +41.6 ps,
  through two hold buffers (``hold6491`` and ``hold6492``, 38.9 and
  52.3 ps), and ``u_bank2``'s path keeps +41.7 ps behind an 86.9 ps hold
  buffer (``hold6701``). Revision B's worst (``u_bank5.hit_write`` to
  ``u_bank5.write_short[20]``) keeps +61.7 ps. In release 1.4 the same
  kind of path kept +42.7 ps (A, ``u_bank3``) and +49.1 ps (B, ``u_bank2``),
  also behind hold buffers.
* The bank loop spends 400 ps, about half its data path, in the planned
  read, and comes after the forwarding path on both revisions.
* The port budgets are fixed delays, so the ports lose slack one for one with
  the period. They have 202 to 278 ps now. The largest stages of the tower
  input path inside the block are hold buffers (``hold7710`` and
  ``hold7711`` on revision A, 78.7 and 57.5 ps).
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
whole design (more than 4.8 ns of slack at 10 ns: 4,839.1 and 4,832.4 ps on
revisions A and B, and 4,844.4 and 4,837.5 ps in release 1.4).
