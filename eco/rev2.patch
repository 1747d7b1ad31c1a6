Revision 2: saturated samples

--- a/rtl/partition/background_unit.sv
+++ b/rtl/partition/background_unit.sv
@@ -22,10 +22,7 @@
   input  logic [1:0]                  burst_pos,
   input  logic [LOCAL_PIXEL_BITS-1:0] burst_pixel,
   input  logic                        burst_drop,
-  // verilator lint_off UNUSEDSIGNAL
-  // The saturation flag is wired through for the update hold of revision 2.
   input  logic                        burst_sat,
-  // verilator lint_on UNUSEDSIGNAL
 
   output logic [SAMPLE_BITS+3:0]      sample_x
 );
@@ -166,7 +163,7 @@
   assign updated   = average + ~shifted + {sample_step, {STEP_LOW{1'b0}}} +
                      {{(AVG_BITS-1){1'b0}}, !remainder};
 
-  // Update register
+  // Update register, held over a saturated sample
   clock_gate u_update_gate (
     .clk       (clk),
     .enable    (burst_valid),
@@ -175,7 +172,7 @@
   );
 
   always_ff @(posedge update_clk) begin
-    update       <= updated;
+    update       <= burst_sat ? average : updated;
     update_pixel <= burst_pixel;
   end
 
--- a/rtl/partition/depth_lane.sv
+++ b/rtl/partition/depth_lane.sv
@@ -12,10 +12,7 @@
   input  logic                        in_start,
   input  logic                        in_emit,
   input  logic                        in_drop,
-  // verilator lint_off UNUSEDSIGNAL
-  // The saturation flag is wired through for the sample clear of revision 2.
   input  logic                        in_sat,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic [SAMPLE_BITS+3:0]      in_x,
   input  logic [2*TWIDDLE_BITS-1:0]   in_twiddle,
 
@@ -115,14 +112,14 @@
     .gated_clk (pipe_clk)
   );
 
-  // Copy the sample and twiddles
+  // Copy the sample and twiddles, a saturated sample as zero
   always_ff @(posedge pipe_clk) begin
     copy_pos     <= in_pos;
     copy_pixel   <= in_pixel;
     copy_start   <= in_start;
     copy_emit    <= in_emit;
     copy_drop    <= in_drop;
-    copy_x       <= in_x;
+    copy_x       <= in_x & {X_BITS{!in_sat}};
     copy_twiddle <= in_twiddle;
   end
 
