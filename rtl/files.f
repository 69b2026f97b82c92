rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/bank_ram.sv
rtl/table_ram.sv
rtl/bx_timer.sv
rtl/split_unit.sv
rtl/share_queue.sv
rtl/share_xbar.sv
rtl/accum_bank.sv
rtl/box_sum.sv
rtl/local_max.sv
rtl/jet_select.sv
rtl/regs_fabric.sv
rtl/regs_core.sv
rtl/ahb_regs.sv
rtl/jet_finder.sv
