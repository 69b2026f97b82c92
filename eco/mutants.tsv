# name	file	line	mutated line	runs
round_bit_one_high	rtl/jet_select.sv	round_up = (shift != 4'd0) && value[shift - 4'd1];	round_up = (shift != 4'd0) && value[shift];	jets
round_bit_one_low	rtl/jet_select.sv	round_up = (shift != 4'd0) && value[shift - 4'd1];	round_up = (shift != 4'd0) && value[shift - 4'd2];	jets
full_step_added	rtl/jet_select.sv	round_up = (shift != 4'd0) && value[shift - 4'd1];	round_up = (shift != 4'd0);	jets
guard_or_round_bit	rtl/jet_select.sv	round_up = (shift != 4'd0) && value[shift - 4'd1];	round_up = (shift != 4'd0) || value[shift - 4'd1];	jets
guard_skips_scale_1	rtl/jet_select.sv	round_up = (shift != 4'd0) && value[shift - 4'd1];	round_up = (shift > 4'd1) && value[shift - 4'd1];	jets
round_bit_from_quotient	rtl/jet_select.sv	round_up = (shift != 4'd0) && value[shift - 4'd1];	round_up = (shift != 4'd0) && shifted[0];	jets
round_up_on_lower_bits	rtl/jet_select.sv	round_up = (shift != 4'd0) && value[shift - 4'd1];	round_up = (shift != 4'd0) && ((value & ~(21'h1fffff << shift)) != 21'd0);	jets
no_increment	rtl/jet_select.sv	rounded = shifted + {20'd0, round_up};	rounded = shifted;	jets
increment_before_shift	rtl/jet_select.sv	rounded = shifted + {20'd0, round_up};	rounded = value + {20'd0, round_up};	jets
no_saturation	rtl/jet_select.sv	return (|rounded[20:12]) ? 12'hfff : rounded[11:0];	return rounded[11:0];	jets
saturation_before_increment	rtl/jet_select.sv	return (|rounded[20:12]) ? 12'hfff : rounded[11:0];	return (|shifted[20:12]) ? 12'hfff : rounded[11:0];	jets
saturation_misses_bit_12	rtl/jet_select.sv	return (|rounded[20:12]) ? 12'hfff : rounded[11:0];	return (|rounded[20:13]) ? 12'hfff : rounded[11:0];	jets
long_field_truncates	rtl/jet_select.sv	assign word = {send_place[0], scaled(send_long[0], send_scale), scaled(send_short[0], send_scale)};	assign word = {send_place[0], scaled(send_long[0] & ~(21'd1 << (send_scale - 4'd1)), send_scale), scaled(send_short[0], send_scale)};	jets
short_field_truncates	rtl/jet_select.sv	assign word = {send_place[0], scaled(send_long[0], send_scale), scaled(send_short[0], send_scale)};	assign word = {send_place[0], scaled(send_long[0], send_scale), scaled(send_short[0] & ~(21'd1 << (send_scale - 4'd1)), send_scale)};	jets
id_version_1	rtl/regs_fabric.sv	localparam logic [31:0] ID_VALUE = 32'h4A46_0002;	localparam logic [31:0] ID_VALUE = 32'h4A46_0001;	ahb
id_version_bit_0	rtl/regs_fabric.sv	localparam logic [31:0] ID_VALUE = 32'h4A46_0002;	localparam logic [31:0] ID_VALUE = 32'h4A46_0003;	ahb
id_version_bit_1	rtl/regs_fabric.sv	localparam logic [31:0] ID_VALUE = 32'h4A46_0002;	localparam logic [31:0] ID_VALUE = 32'h4A46_0000;	ahb
id_version_bit_2	rtl/regs_fabric.sv	localparam logic [31:0] ID_VALUE = 32'h4A46_0002;	localparam logic [31:0] ID_VALUE = 32'h4A46_0006;	ahb
