Trial netlist: first synthesis and placement
============================================

The whole RTL was synthesized at 998 ps and placed on the designed floorplan,
first with ``SPLITS = 4`` and then with ``SPLITS = 3``. Timing is at the SS
corner in the func mode, with 5% OCV, 30 ps setup uncertainty, the register
files' late delay raised to the planned 400 ps read, and ideal clocks.

Size and SPLITS
---------------

.. list-table::
   :header-rows: 1

   * - SPLITS
     - synthesized cells
     - flops
     - synthesized area (um2, macros included)
     - placed cells
     - placed WNS (ps)
   * - 4
     - 66,170 (medium effort), 64,506 (high effort)
     - 21,138
     - 12,760
     - 71,180
     - +15.8
   * - 3
     - 60,087 (high effort)
     - 19,458
     - 11,813
     - 64,903
     - -25.9

Both settings land well above the planned 50,000 placed cells, so the design
takes ``SPLITS = 3``, the nearer one. The excess comes from the queues: the
20-group tower queues and 16-share bank queues that the queue model and the
second review asked for make the crossbar about 26,600 cells and 10,800 flops
(planned 6,500 cells), and the box sums, local maxima and jet select come to
about 23,400 cells (planned 17,500). The cell ceiling of the limits (1.5 x
67,000 synthesized) is not at risk.

Floorplan
---------

The outline follows review finding R12: (1.2 x synthesized cell area + macro
area) / 0.50, width twice the height. With ``SPLITS = 3`` that is 238.1 x
119.1 um of core (28,355 um2). Placed utilization is 49.6% with taps, 14%
of the synthesized area having come from the swap to scan flops alone, so
the routed layout will pass 50% and R12's confirmation on the first routed
run decides the final outline.

Paths
-----

The worst placed path (``SPLITS = 3``) is inside the box sums, from a row sum
register to a column sum register, -25.9 ps, with 5 failing endpoints and a
TNS of -51.9 ps. It is within the -50 ps aim for the trial netlist.

The bank loop of review finding R10, the worst one being bank 5:

::

    0.00  400.00  400.00 v u_bank5.u_set0.u_mem/rdata_out[0] (fakeregfile_32x46)
    ...   26.92   426.92 ^ NAND2x1_ASAP7_75t_L
    ...   (three FAx1 and five MAJx2: the 21-bit add)
    ...   43.81   791.41 v MAJx2_ASAP7_75t_L
    ...   41.52   872.14 ^ XOR2x2_ASAP7_75t_L
    ...   35.87   908.00 ^ AO332x1_ASAP7_75t_L (late select)
                  908.03 ^ u_bank5.write_short[16] (SDFHx1_ASAP7_75t_R)
                   17.68   slack (MET)

So 508 ps of logic follow the 400 ps read, against the plan's estimate of
394 ps, and the loop still closes with 18 ps to spare. The crossbar path, from
a tower queue head to a bank queue count, has 105 ps of slack.

Checks of this run
------------------

* The placed netlist is equivalent to the RTL (the equivalence checker, exit 0,
  22 s, 18 macros compared at their pins).
* The floorplan and scan check passes: 49.6% utilization, 2:1, macros R0 or MY
  below the top 15%, pins on their edges with the west, east and south ones in
  the lower 85%, 8 chains of 2,432 or 2,433 flops with 5 lockup latches.
* The early sign-off run on the placed DEF passes lock, placement (taps), sdc,
  constrained and exceptions in all three modes.
* Not checked at this stage: hold, the clock tree, and timing in the shift and
  capture modes.
