# name	file	line	mutated line	runs
id_version_2	rtl/regs_fabric.sv	localparam logic [31:0] ID_VALUE = 32'h4A46_0003;	localparam logic [31:0] ID_VALUE = 32'h4A46_0002;	ahb
id_version_bit_1	rtl/regs_fabric.sv	localparam logic [31:0] ID_VALUE = 32'h4A46_0003;	localparam logic [31:0] ID_VALUE = 32'h4A46_0001;	ahb
id_version_bit_2	rtl/regs_fabric.sv	localparam logic [31:0] ID_VALUE = 32'h4A46_0003;	localparam logic [31:0] ID_VALUE = 32'h4A46_0007;	ahb
drops_last_without_snap_valid	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = (snap_drops_last != 8'd0);	core_reset,fabric_reset
drops_bit_0_left_out	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid & ((snap_drops_last & 8'hFE) != 8'd0);	overflow
drops_bit_1_left_out	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid & ((snap_drops_last & 8'hFD) != 8'd0);	overflow
drops_bit_2_left_out	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid & ((snap_drops_last & 8'hFB) != 8'd0);	overflow
drops_bit_3_left_out	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid & ((snap_drops_last & 8'hF7) != 8'd0);	overflow
drops_bit_4_left_out	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid & ((snap_drops_last & 8'hEF) != 8'd0);	overflow
drops_bit_5_left_out	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid & ((snap_drops_last & 8'hDF) != 8'd0);	overflow
drops_bit_6_left_out	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid & ((snap_drops_last & 8'hBF) != 8'd0);	overflow
drops_last_stuck_0	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = 1'b0;	overflow
drops_last_stuck_1	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid;	overflow
drops_last_from_overflow	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid & snap_overflow;	overflow
drops_last_from_bit_0	rtl/regs_fabric.sv	assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);	assign drops_last_next = snap_valid & snap_drops_last[0];	overflow
drops_last_at_bit_5	rtl/regs_fabric.sv	assign status_next = {22'd0, readback_error_next, bus_error_next, 3'd0, drops_last_next, core_in_reset, cfg_pending_next,	assign status_next = {22'd0, readback_error_next, bus_error_next, 2'd0, drops_last_next, 1'b0, core_in_reset, cfg_pending_next,	overflow
drops_last_in_id	rtl/regs_fabric.sv	3'd0: read_value = ID_VALUE;	3'd0: read_value = ID_VALUE | {27'd0, drops_last_next, 4'd0};	overflow
drops_last_in_threshold	rtl/regs_fabric.sv	3'd2: read_value = {10'd0, threshold_next};	3'd2: read_value = {10'd0, threshold_next} | {27'd0, drops_last_next, 4'd0};	overflow
drops_last_late_select	rtl/regs_fabric.sv	3'd1: read_value = status_next;	3'd1: read_value = {status_next[31:5], drops_last_next & (held_addr[4:2] == 3'd1), status_next[3:0]};	overflow
id_bit_0_late_select	rtl/regs_fabric.sv	3'd0: read_value = ID_VALUE;	3'd0: read_value = {ID_VALUE[31:1], held_addr[4:2] == 3'd0};	ahb,fabric_reset
threshold_bit_0_after_id	rtl/regs_fabric.sv	3'd2: read_value = {10'd0, threshold_next};	3'd2: read_value = {10'd0, threshold_next} | {31'd0, held_addr[4:2] == 3'd0};	ahb
id_bit_0_from_haddr	rtl/regs_fabric.sv	3'd0: read_value = ID_VALUE;	3'd0: read_value = {ID_VALUE[31:1], haddr[4:2] == 3'd0};	fabric_reset
reset_sets_id_bit_0	rtl/regs_fabric.sv	hrdata <= 32'd0;	hrdata <= {31'd0, haddr[4:2] == 3'd0};	fabric_reset
readback_gains_id_bit_0	rtl/regs_fabric.sv	hrdata <= rb_word ? rb_hold[63:32] : rb_hold[31:0];	hrdata <= (rb_word ? rb_hold[63:32] : rb_hold[31:0]) | {31'd0, haddr[4:2] == 3'd0};	ahb
readback_gains_drops_last	rtl/regs_fabric.sv	hrdata <= rb_word ? rb_hold[63:32] : rb_hold[31:0];	hrdata <= (rb_word ? rb_hold[63:32] : rb_hold[31:0]) | {27'd0, drops_last_next & (haddr[4:2] == 3'd1), 4'd0};	overflow
held_word_gains_id_bit_0	rtl/regs_fabric.sv	end else if (readback_done && !rb_timeout) begin	end else if (!(readback_done && !rb_timeout) && haddr[4:2] == 3'd0) begin hrdata[0] <= 1'b1; end else if (readback_done && !rb_timeout) begin	ahb
held_word_gains_drops_last	rtl/regs_fabric.sv	end else if (readback_done && !rb_timeout) begin	end else if (!(readback_done && !rb_timeout) && haddr[4:2] == 3'd1 && drops_last_next) begin hrdata[4] <= 1'b1; end else if (readback_done && !rb_timeout) begin	overflow
