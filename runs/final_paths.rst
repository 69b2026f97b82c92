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

The figures of release 1.1 are of the layouts that the flow builds at
``15ab033``, on which both sign-off runs of release 1.1 passed
(``runs/signoff.rst``). They hold the share path with bank queues written on
arrival, on release 1.0's outlines. Revision A has 66,641 cells at 46.04% and
revision B 65,982 cells at 50.77%. Release 1.0's figures are of the layouts
built at ``7a5869e`` (71,608 and 71,367 cells, 49.62% and 54.97%), and are
carried over from the previous issue of this record. That issue also held the
layouts of ``07aec6e``, before the held share, which are left out here.

On both layouts of ``15ab033`` the whole-design figures equal those of the
flow's own final summaries (``final_MODE_summary.rpt``) in all three modes:
setup at SS, and hold at SS and FF.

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
   * - crossbar write, share registers to bank queues
     - the share registers of ``u_split<l>`` (``grp_*``, ``share_*``) to any
       register of ``u_xbar``: bank queue entries, their pointers and counts,
       and the drop count
   * - crossbar pointers and service, bank queues to bank queues
     - registers of ``u_xbar`` to registers of ``u_xbar``
   * - crossbar arbitration (release 1.0 only)
     - tower queue registers (``u_xbar.u_link<l>``, the held share
       included) to bank queue registers (``u_xbar.g_bank[k].u_queue``)
   * - tower input ports, jet output ports, AHB-Lite ports
     - from or to the ports, against their budgets (450, 500 and 1,600 ps)
   * - crossings
     - between ``clk`` and ``hclk`` in either direction, bounded by one
       ``clk`` period

Release 1.1 removed the tower queues, so the arbitration group has no paths
there. Groups that one release's report does not have are marked "--" in its
columns.

Setup at SS, func mode
----------------------

Slack in ps. Figures marked E rest on the register files' typical-only views
and are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - A, 1.1
     - B, 1.1
     - A, 1.0
     - B, 1.0
   * - whole design
     - +45.2
     - +42.1
     - +38.2
     - +45.5
   * - whole design, sign-off runs
     - +53.8
     - +49.1
     - +45.0
     - +53.9
   * - bank read-add-select loop (E)
     - +64.3
     - +49.0
     - +57.2
     - +59.7
   * - split table read (E)
     - +478.5
     - +487.3
     - +498.2
     - +493.4
   * - split multipliers
     - +97.9
     - +87.2
     - +45.3
     - +60.9
   * - box-sum column adders
     - +45.2
     - +43.1
     - +38.3
     - +45.5
   * - crossbar write, share registers to bank queues
     - +100.2
     - +122.3
     - --
     - --
   * - crossbar pointers and service, bank queues to bank queues
     - +126.7
     - +89.6
     - --
     - --
   * - crossbar arbitration, tower queues to bank queues
     - --
     - --
     - +115.3
     - +111.4
   * - tower input ports (450 ps)
     - +256.1
     - +251.7
     - +273.7
     - +297.2
   * - jet output ports (500 ps)
     - +191.5
     - +196.7
     - +231.3
     - +198.8
   * - AHB-Lite inputs (1,600 ps)
     - +1370.2
     - +1392.2
     - +1359.9
     - +1482.6
   * - AHB-Lite outputs (1,600 ps)
     - +1979.4
     - +1931.6
     - +1923.9
     - +1900.5
   * - crossings, ``hclk`` to ``clk``
     - +433.0
     - +352.4
     - +360.1
     - +346.8
   * - crossings, ``clk`` to ``hclk``
     - +398.1
     - +388.8
     - --
     - --
   * - shortest ``clk`` period, port paths included
     - 952.8 ps
     - 955.9 ps
     - 959.8 ps
     - 952.5 ps

The sign-off rows are from the sign-off runs on the same layouts, which
extract their own parasitics (release 1.0 from the clean-checkout run at
``2ea1a5e``, whose layouts are byte for byte those of ``7a5869e``). They read
6.8 to 8.6 ps more setup than this script on every layout.

On revision A the worst path is in the box-sum column adders, from
``u_box.row_sum[85]`` to ``u_box.column_sum[146]`` (27 cells, +45.2 ps). On
revision B it is in the row sums, from ``u_box.lag1_pair[147]`` to
``u_box.row_sum[335]`` (21 cells, +42.1 ps), 1.0 ps ahead of the column
adders. The bank loop of every bank lies between +64.3 and +90.6 ps on
revision A and between +49.0 and +75.4 ps on revision B.

Crossbar
~~~~~~~~

The crossbar of release 1.1 writes every share into its bank queue in the
arrival cycle, so its paths start at the split units' share registers and at
the bank queues' own pointers, and both groups end in the drop count on both
revisions. Some lines of ``final_paths_func.rpt`` for revision A::

    crossbar write, share registers to bank queues (setup, SS)
      startpoint  u_split0.grp_epoch[0]$_DFF_P_/QN
      endpoint    u_xbar.drop_count[7]$_DFFE_PP_/D
      clock       launch 261.2 ps, capture 220.3 ps
      arrival     1078.8 ps, required 1179.0 ps
      cells       19, largest stages 98.1 u_split0.grp_epoch[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R); 58.6 rebuffer2275/Y (BUFx2_ASAP7_75t_L); 57.4 _085360_/Y (OR3x1_ASAP7_75t_R)
      slack       100.2 ps

    crossbar pointers and service, bank queues to bank queues (setup, SS)
      startpoint  u_xbar.g_bank[1].u_queue.head_row[0]$_SDFFE_PP0P_/QN
      endpoint    u_xbar.drop_count[2]$_DFFE_PP_/D
      clock       launch 264.7 ps, capture 220.4 ps
      arrival     1048.9 ps, required 1175.6 ps
      cells       14, largest stages 94.9 _093736_/SN (FAx1_ASAP7_75t_L); 84.6 u_xbar.g_bank[1].u_queue.head_row[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L); 79.6 _096711_/Y (AO332x1_ASAP7_75t_R)
      slack       126.7 ps

On revision B the write path runs from the same ``u_split0.grp_epoch[0]`` to
``u_xbar.drop_count[7]`` (19 cells, +122.3 ps), and the pointer path from
``u_xbar.g_bank[7].u_queue.head_column[1]`` to ``u_xbar.drop_count[5]``
(16 cells, +89.6 ps). Release 1.0's tower queue to bank queue paths had
+115.3 and +111.4 ps. The crossbar keeps more than 89 ps on both revisions
and limits nothing.

Bank loop on revision B
~~~~~~~~~~~~~~~~~~~~~~~

The bank loop of revision B went from +59.7 ps (``u_bank4``) in release 1.0
to +49.0 ps (``u_bank5``), although ``accum_bank`` has not changed since
release 1.0, so the difference lies in the new netlist's mapping, the
placement and the clock tree. The path of revision B::

    bank read-add-select loop (setup, SS)
      startpoint  u_bank5.u_set1.u_mem/rdata_out[0]
      endpoint    u_bank5.write_short[18]$_DFF_P_/D
      clock       launch 275.7 ps, capture 218.7 ps
      arrival     1127.1 ps, required 1176.1 ps
      cells       18, largest stages 400.0 u_bank5.u_set1.u_mem/rdata_out[0] (fakeregfile_32x46); 42.9 _084717_/Y (AO332x1_ASAP7_75t_L); 42.2 _066015_/Y (XNOR2x2_ASAP7_75t_L)
      slack       49.0 ps

Its register file's clock arrives 57.0 ps after the capture register's,
against 51.5 ps on revision A's worst bank (``u_bank4``, +64.3 ps), and its
data path takes 851.4 ps against 844.2 ps. Of the 15.3 ps between the two
revisions, 5.5 ps is clock and 7.2 ps is data path, and the rest is in the
required time. The other banks of revision B keep +59.1 ps or more. The bank
loop now comes third on revision B, after the row sums and the column adders,
and 6.9 ps behind the worst path.

Hold at FF
----------

Slack in ps. The three modes give the same worst paths and figures on every
layout, so one column serves for func, shift and capture. The register file
inputs are the macros' data, address and enable pins.

.. list-table::
   :header-rows: 1

   * - group
     - A, 1.1
     - B, 1.1
     - A, 1.0
     - B, 1.0
   * - whole design
     - +8.8
     - +9.6
     - +7.0
     - +8.8
   * - whole design, sign-off runs
     - +8.3
     - +9.3
     - +4.0
     - +8.5
   * - whole design at SS
     - +28.1
     - +22.9
     - +19.7
     - +26.9
   * - bank register file inputs (E)
     - +15.5
     - +17.7
     - +12.4
     - +17.9
   * - table register file inputs (E)
     - +16.7
     - +14.4
     - +19.4
     - +19.0
   * - from the bank register file outputs (E)
     - +185.9
     - +186.9
     - +183.0
     - +187.2
   * - from the table register file outputs (E)
     - +160.1
     - +159.9
     - --
     - --
   * - tower input ports
     - +18.3
     - +28.0
     - +23.1
     - +13.3
   * - jet output ports
     - +38.4
     - +36.5
     - +36.8
     - +43.2

On both revisions the worst hold path is now a scan shift connection between
two entries of one bank queue, from
``u_xbar.g_bank[7].u_queue.g_row[3].g_column[4].stored[21]`` to the scan
input of ``g_row[0].g_column[0].stored[2]`` on revision A (+8.8 ps), and
within ``u_xbar.g_bank[3].u_queue`` on revision B (+9.6 ps). Revision B's
worst hold in release 1.0 was an AHB-Lite data input, and the port margin of
release 1.1 moved the ports off the top of the list (``runs/release_1_1.rst``,
Port hold). The register file inputs keep 15.5 ps on revision A, on the bank
side from ``u_xbar.g_bank[3].u_queue.out_addr[1]`` to
``u_bank3.u_set1.u_mem/raddr_in[1]``, and 16.7 ps on the table side from
``u_split1.readback_busy`` to ``u_split1.u_table.u_mem/ren_in``. On revision
B the table side is the table write data, from
``u_regs.u_fabric.tbl_wdata[45]`` through the ECO's slew buffer and a hold
buffer to ``u_split1.u_table.u_mem/wdata_in[45]`` (14.4 ps). These checks are
the view's 50 ps hold, which it gives at every corner, so they bind at FF. At
SS the worst register file inputs keep 94.5 ps (bank) and 101.9 ps (table) on
revision A, and 98.9 and 96.8 ps on revision B.

The sign-off runs read the worst hold 0.3 to 0.5 ps below this script on the
layouts of ``15ab033`` and up to 3.0 ps below it on those of ``7a5869e``. At
FF the timer reports that the A to Y arc group of four RVT XOR and XNOR cells
in the FF library has no match in the linked cell, and leaves it out, as in
the flow's own final reports. What that changes at FF was not measured.

A faster clock
--------------

Revision A's shortest ``clk`` period at SS is 952.8 ps, set by the box-sum
column adders, with the bank loop (+64.3 ps) next. Revision B's is
955.9 ps, set by the box-sum row sums, with the column adders (+43.1 ps) and
the bank loop (+49.0 ps) next. So either revision has about 4% left at SS
before the box sums limit it, and on revision B the bank loop follows within
7 ps.

* The bank loop spends 400 ps, about half its data path, in the planned read.
  The register file's clock also arrives 51.5 ps (A) and 57.0 ps (B) after
  the capture register's in this analysis, derates included, and the loop
  pays for that.
* The port budgets are fixed delays, so the ports lose slack one for one with
  the period. They have 191 to 256 ps now and would bind only about 190 ps
  below the present period. The largest stages of the tower input path inside
  the block are hold buffers (``hold7375`` and ``hold7376`` on revision A,
  77.7 and 55.0 ps) that hold repair put there.
* The crossing bound is one ``clk`` period and scales with it. Its worst paths
  are scan input ports, which are timed against both clocks.
* ``hclk`` and its AHB-Lite paths keep more than 1.3 ns at 4 ns and limit
  nothing.

Estimates
---------

The 18 register files have typical-only views. Every figure marked E rests on
them: the bank loop and the table reads take the 400 ps planned read (the
SDC's late derate of 400 / 218 on the 218 ps typical read), the paths from
their outputs take the typical read less 10% (196.2 ps), and the hold at their
inputs takes the view's 50 ps hold at every corner. The whole-design setup
figures of both revisions are in the box sums and do not depend on the views,
so the shortest period above holds as long as the bank loop keeps its margin
with real views.

Not run here: TT, and the setup of the shift and capture modes beyond the
whole design (more than 4.8 ns of slack at 10 ns: 4,871.8 ps on revision A
and 4,853.7 ps on revision B). The flow's final summaries give TT for the
whole design only (setup +203.2 and +197.6 ps, hold +15.8 and +16.2 ps on
revisions A and B).
