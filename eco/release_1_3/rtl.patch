--- a/rtl/regs_fabric.sv
+++ b/rtl/regs_fabric.sv
@@ -40,7 +40,7 @@
     input  logic [63:0]  rb_hold           // clk domain, held
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4A46_0002;
+    localparam logic [31:0] ID_VALUE = 32'h4A46_0003;
     localparam logic [21:0] THRESHOLD_RESET = 22'd0;
     localparam logic [3:0]  SCALE_RESET = 4'd3;
 
@@ -479,10 +479,13 @@
     // same edge, so a read right after a write returns the new value.
     logic [31:0] status_next;
     logic        cfg_pending_next;
+    logic        drops_last_next;
     logic [31:0] read_value;
 
     assign cfg_pending_next = cfg_dirty_next | cfg_req_next | ~core_cfg_ready_sync;
-    assign status_next = {22'd0, readback_error_next, bus_error_next, 4'd0, core_in_reset, cfg_pending_next, snap_valid & snap_ready, snap_valid & snap_overflow};
+    assign drops_last_next = snap_valid & (snap_drops_last != 8'd0);
+    assign status_next = {22'd0, readback_error_next, bus_error_next, 3'd0, drops_last_next, core_in_reset, cfg_pending_next,
+                          snap_valid & snap_ready, snap_valid & snap_overflow};
 
     always_comb begin
         case (phase_addr[4:2])
