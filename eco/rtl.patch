--- a/rtl/jet_select.sv
+++ b/rtl/jet_select.sv
@@ -206,10 +206,17 @@
     end
 
     // JET WORD AND PORT REGISTER
+    // Round to nearest: the quotient plus the last bit shifted out. A bit is
+    // shifted out only when the quotient is below 2^20, so the increment
+    // cannot wrap.
     function automatic logic [11:0] scaled(input logic [20:0] value, input logic [3:0] shift);
         logic [20:0] shifted;
+        logic        round_up;
+        logic [20:0] rounded;
         shifted = value >> shift;
-        return (|shifted[20:12]) ? 12'hfff : shifted[11:0];
+        round_up = (shift != 4'd0) && value[shift - 4'd1];
+        rounded = shifted + {20'd0, round_up};
+        return (|rounded[20:12]) ? 12'hfff : rounded[11:0];
     endfunction
 
     logic [31:0] word;
--- a/rtl/regs_fabric.sv
+++ b/rtl/regs_fabric.sv
@@ -40,7 +40,7 @@
     input  logic [63:0]  rb_hold           // clk domain, held
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4A46_0001;
+    localparam logic [31:0] ID_VALUE = 32'h4A46_0002;
     localparam logic [21:0] THRESHOLD_RESET = 22'd0;
     localparam logic [3:0]  SCALE_RESET = 4'd3;
 
