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

The figures below are of the layouts that the flow builds at ``7a5869e``. They
hold the netlist with the held share of the tower queue, on revision A's
frozen outline of 452 rows, with one tie cell for each eight write-mask bits
and the delay cells kept for hold repair. Revision A has 71,608 cells at
49.62% and revision B 71,367 cells at 54.97%. The columns marked ``07aec6e``
are the same script on the layouts that the flow built at ``07aec6e`` from the
netlist before the held share. Those layouts no longer exist, so their figures
are carried over from the previous issue of this record.

On both layouts at ``7a5869e`` the whole-design figures equal those of the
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
   * - crossbar arbitration
     - tower queue registers (``u_xbar.u_link<l>``, the held share
       included) to bank queue registers (``u_xbar.g_bank[k].u_queue``)
   * - tower input ports, jet output ports, AHB-Lite ports
     - from or to the ports, against their budgets (450, 500 and 1,600 ps)
   * - crossings
     - between ``clk`` and ``hclk``, bounded by one ``clk`` period

Setup at SS, func mode
----------------------

Slack in ps. Figures marked E rest on the register files' typical-only views
and are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - A, ``7a5869e``
     - B, ``7a5869e``
     - A, ``07aec6e``
     - B, ``07aec6e``
   * - whole design
     - +38.2
     - +45.5
     - +34.9
     - +49.7
   * - bank read-add-select loop (E)
     - +57.2
     - +59.7
     - +47.3
     - +70.3
   * - split table read (E)
     - +498.2
     - +493.4
     - +501.5
     - +493.5
   * - split multipliers
     - +45.3
     - +60.9
     - +55.0
     - +102.8
   * - box-sum column adders
     - +38.3
     - +45.5
     - +34.9
     - +68.4
   * - crossbar arbitration
     - +115.3
     - +111.4
     - +178.4
     - +136.9
   * - tower input ports (450 ps)
     - +273.7
     - +297.2
     - +258.1
     - +305.1
   * - jet output ports (500 ps)
     - +231.3
     - +198.8
     - +241.7
     - +211.9
   * - AHB-Lite inputs (1,600 ps)
     - +1359.9
     - +1482.6
     - +1288.6
     - +1298.3
   * - AHB-Lite outputs (1,600 ps)
     - +1923.9
     - +1900.5
     - +1995.4
     - +1974.2
   * - crossings, ``hclk`` to ``clk``
     - +360.1
     - +346.8
     - +361.2
     - +360.4
   * - shortest ``clk`` period, port paths included
     - 959.8 ps
     - 952.5 ps
     - 963.1 ps
     - 948.3 ps

On revision A the worst path is now in the box-sum row sums, 0.1 ps ahead of
the column adders. Some lines of ``final_paths_func.rpt`` for revision A::

    whole design (setup, SS)
      startpoint  u_box.lag1_pair[42]$_DFF_P_/QN
      endpoint    u_box.row_sum[125]$_DFF_P_/D
      cells       22, largest stages 119.1 _069847_/SN (FAx1_ASAP7_75t_L); 107.3 u_box.lag1_pair[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R); 47.7 _086066_/CON (FAx1_ASAP7_75t_L)
      slack       38.2 ps

    bank read-add-select loop (setup, SS)
      startpoint  u_bank0.u_set0.u_mem/rdata_out[21]
      endpoint    u_bank0.write_long[20]$_DFF_P_/D
      clock       launch 265.5 ps, capture 217.2 ps
      cells       16, largest stages 400.0 u_bank0.u_set0.u_mem/rdata_out[21] (fakeregfile_32x46); 50.5 _098853_/Y (XOR2x2_ASAP7_75t_R); 38.7 _070557_/CON (FAx1_ASAP7_75t_SL)
      slack       57.2 ps

    crossbar arbitration, tower queue to bank queue (setup, SS)
      startpoint  u_xbar.u_link0.head_valid$_SDFF_PP0_/QN
      endpoint    u_xbar.g_bank[7].u_queue.count[4]$_SDFF_PP0_/D
      cells       20, largest stages 67.5 u_xbar.u_link0.head_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL); 66.4 _089874_/Y (OR4x2_ASAP7_75t_SL); 55.8 _092453_/Y (OA21x2_ASAP7_75t_SL)
      slack       115.3 ps

    tower input ports (450 ps budget) (setup, SS)
      cells       3, largest stages 450.0 external delay (port); 101.9 hold8762/Y (HB4xp67_ASAP7_75t_R); 43.0 port_buffer6414/Y (BUFx4_ASAP7_75t_R)

On revision B the worst path is in the column adders, from
``u_box.row_sum[273]`` to ``u_box.column_sum[418]`` (26 cells, +45.5 ps), and
the worst bank loop is ``u_bank4.u_set0`` (+59.7 ps). The bank loop of every
bank lies between +57.2 and +98.3 ps on revision A and between +59.7 and
+82.2 ps on revision B.

With the held share the worst crossbar path ends in a bank queue's count
instead of one of its entries. At ``07aec6e`` it ran from
``u_xbar.u_link1.head_valid`` to ``u_xbar.g_bank[2].u_queue.g_entry[5].stored[30]``
and one AO332x1 of 157.1 ps was its largest stage. On revision A it now runs
from ``u_xbar.u_link0.head_valid`` through the link's issue logic (OR4,
OA211, OR4 and OA21 gates) and a three-stage full-adder carry into
``u_xbar.g_bank[7].u_queue.count[4]``, 20 cells with none above 67.5 ps
(revision B is alike, 18 cells into ``g_bank[4]``). The group lost 63.1 ps on
revision A and 25.5 ps on revision B. The outline and the hold repair changed
between the two builds as well, so not all of that loss can be put on the held
share. The group keeps more than 110 ps on both revisions and limits nothing.

Hold at FF
----------

Slack in ps. The three modes give the same worst paths and figures on every
layout, so one column serves for func, shift and capture. The register file
inputs are the macros' data, address and enable pins.

.. list-table::
   :header-rows: 1

   * - group
     - A, ``7a5869e``
     - B, ``7a5869e``
     - A, ``07aec6e``
     - B, ``07aec6e``
   * - whole design
     - +7.0
     - +8.8
     - +8.1
     - +7.9
   * - whole design at SS
     - +19.7
     - +26.9
     - +25.5
     - +20.0
   * - bank register file inputs (E)
     - +12.4
     - +17.9
     - +14.5
     - +15.5
   * - table register file inputs (E)
     - +19.4
     - +19.0
     - +14.5
     - +18.0
   * - from the bank register file outputs (E)
     - +183.0
     - +187.2
     - +186.7
     - +186.0
   * - tower input ports
     - +23.1
     - +13.3
     - +15.4
     - +11.1
   * - jet output ports
     - +36.8
     - +43.2
     - +36.9
     - +34.3

On revision A the worst hold path is now a scan shift connection, from
``u_bank6.stream_long[15]`` straight into the scan input of
``u_xbar.g_bank[7].u_queue.g_entry[10].stored[32]`` (+7.0 ps). On revision B
it is still an AHB-Lite data input through its port buffer into the fabric
registers (``hwdata[11]`` to ``u_regs.u_fabric.stage_data[11]``, +8.8 ps).
The register file inputs keep 12.4 ps on revision A, on the bank side from
``u_bank1.write_short[19]`` to ``u_bank1.u_set1.u_mem/wdata_in[19]``, and
19.4 ps on the table side from ``u_split0.readback_busy`` to
``u_split0.u_table.u_mem/ren_in``. Both checks are the view's 50 ps hold,
which it gives at every corner, so they bind at FF. At SS the worst register
file inputs keep 90.1 ps (bank) and 106.7 ps (table) on revision A.

This record has no sign-off figures for the layouts of ``7a5869e``. On the
layouts of ``07aec6e`` the sign-off runs at ``e0c7cc7``, which extract their
own parasitics, read the worst hold as +5.1 ps (revision A) and +8.8 ps
(revision B) against +8.1 and +7.9 ps here, and the worst setup at SS as
+43.0 and +57.9 ps against +34.9 and +49.7 ps. So the two timers differed by a
few ps either way at FF, and the 7.0 ps of revision A should be read with that
in mind. At FF the timer reports that the A to Y arc group of four RVT XOR and
XNOR cells in the FF library has no match in the linked cell, and leaves it
out, as in the flow's own final reports. What that changes at FF was not
measured.

A faster clock
--------------

Revision A's shortest ``clk`` period at SS is 959.8 ps, set by the box-sum
row sums, with the column adders (+38.3 ps) and the split multipliers
(+45.3 ps) next and the bank loop (+57.2 ps) after them. Revision B's is
952.5 ps, set by the box-sum column adders, with the bank loop (+59.7 ps) and
the split multipliers (+60.9 ps) next. So either revision has about 4% left at
SS before the box sums limit it. The next group after the box sums is 7.1 ps
behind on revision A (split multipliers) and 14.2 ps on revision B (bank
loop).

* The bank loop spends 400 ps, about half its data path, in the planned read.
  The register file's clock also arrives 48.3 ps after the capture register's
  in this analysis (launch 265.5 ps, capture 217.2 ps on revision A, derates
  included), and the loop pays for that.
* The port budgets are fixed delays, so the ports lose slack one for one with
  the period. They have 199 to 297 ps now and would bind only about 200 ps
  below the present period. The largest stage of the tower input path inside
  the block is a hold buffer (``hold8762``, 101.9 ps on revision A) that hold
  repair put there.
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
whole design (more than 4.7 ns of slack at 10 ns). The flow's final summaries
give TT for the whole design only (setup +202.0 and +212.1 ps, hold +13.7 and
+15.8 ps on revisions A and B).
