First routed layouts and sign-off runs
======================================

Revision A was taken from the placed trial netlist through the clock tree,
repair at SS and FF, global and detailed routing, the ECO stage and the GDS,
and then through the whole sign-off command. Revision B followed from the
same netlist. Figures are the flow's own (extracted parasitics) unless marked
as sign-off's.

Flow runs
---------

.. list-table::
   :header-rows: 1

   * - run
     - reached
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - overflow
     - DRC
     - utilization
     - cause and fix
   * - A1
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - RAM clock pins hung on shared leaves put 100 fF on one leaf and 70 ps
       of skew; each RAM now gets its own copy of the nearest leaf driver
       (37.7 ps)
   * - A2
     - routed
     - +34.0 / 0
     - +3.9
     - 0
     - 0
     - 52.11%
     - routed cell area was 1.25 x the synthesized one; the outline's growth
       factor went from 1.2 to 1.27
   * - A3
     - routed
     - +37.6 / 0
     - +0.4
     - 0
     - 0
     - 49.75%
     - sign-off's electrical check found 30 AHB-Lite ports meeting logic
       directly; repair now buffers every port
   * - A4
     - final
     - +47.3 / 0
     - +7.6
     - 0
     - 0
     - 49.77%
     - first whole sign-off run (below)
   * - A5
     - final
     - +24.3 / 0
     - +8.1
     - 0
     - 0
     - 49.67%
     - rebuilt with the kit-cell reset bypass and the denser grid
   * - B1
     - final
     - +40.8 / 0
     - +5.9
     - 0
     - 0
     - 54.76%
     - revision B from the netlist of A5, strip 11.88 um

Clock tree of A5 (all 19,135 sinks, RAM clock pins included, every mode):
insertion 276.5 ps and skew 34.1 ps at SS, 210.1 and 27.1 at TT, 174.0 and
24.8 at FF. Revision B: 264.6 and 38.9 ps at SS. The limits are 350 and 80 ps.

First whole sign-off run
------------------------

On the layout of A4, 26 checks passed and four items stayed open::

    OPEN  structure    6 of 7 items passed
            fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_0 ...
    OPEN  crossings    2 of 4 items passed
            fail unlisted/func: 785 crossings with no [[crossing]] entry: hresetn (asynchronous)
            to u_regs.u_core.u_fabric_rst_sync.meta (clk), hresetn (asynchronous) to
            u_regs.u_fabric.write_threshold (hclk) ...
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.756 % (at most 2), 19.3 mV at u_bank2.u_set1.u_mem
            fail drop/VSS: 3.2477 % (at most 2), 22.7 mV at u_bank2.u_set1.u_mem

* The lockup latches of the scan chains were listed under ``[[allow]]``.
* Most crossings only lacked their entries. One was a real fault: the fabric
  reset port reached fabric flops in func mode. Synthesis had folded the test
  bypass mux of ``reset_sync`` into an OA222 with a consensus term, in which
  ``test_mode = 0`` no longer blocks the port structurally. The bypass is now
  an inverter and an AOI22 instantiated from the kit, which synthesis keeps,
  and the crossings check passes.
* About 11 mV of the drop lay above the cells and about 10 mV between the M6
  straps and the RAMs' M4 supply stripes. M6 to M9 straps went to half their
  pitch and the M5 straps over the RAMs to 0.216 um. The ir check then read
  0.76% (5.3 mV) at 131.6 mW.

Not re-run after the grid change at the time of A5: DRC and LVS (they passed
on A4). The whole sign-off runs of A5 and B1 are recorded in
``runs/signoff.rst``.
