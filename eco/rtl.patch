--- a/rtl/bshe.sv
+++ b/rtl/bshe.sv
@@ -87,6 +87,7 @@
   logic        fill_nonempty;
   logic [15:0] blocks_written;
   logic [15:0] error_count;
+  logic        error_clear;
 
   // meta-block hand-off
   logic        fill_ce;
@@ -328,6 +329,7 @@
     .fill_nonempty  (fill_nonempty),
     .blocks_written (blocks_written),
     .error_count    (error_count),
+    .error_clear    (error_clear),
     .lit_cost       (cfg_lit_cost),
     .cmd_cost       (cfg_cmd_cost),
     .context_map    (cfg_cmap),
@@ -408,7 +410,8 @@
     .out_last_accepted (out_last_accepted),
     .busy              (busy),
     .blocks_written    (blocks_written),
-    .error_count       (error_count)
+    .error_count       (error_count),
+    .error_clear       (error_clear)
   );
 
   // entry buffers, the fill buffer written by the input side and the other read by the phase's owner
--- a/rtl/bshe_cfg.sv
+++ b/rtl/bshe_cfg.sv
@@ -28,6 +28,7 @@
   input  logic        fill_nonempty,
   input  logic [15:0] blocks_written,
   input  logic [15:0] error_count,
+  output logic        error_clear,
 
   output logic [11:0] lit_cost,
   output logic [11:0] cmd_cost,
@@ -140,6 +141,18 @@
     end
   end
 
+  // ERROR_COUNT clear
+  // A write to ERROR_COUNT holds the clear for the cfg_clk cycle after the completing edge, so the count is
+  // cleared at the next two clk edges. It takes the reset of the configuration registers, whose write it
+  // follows.
+  always_ff @(posedge cfg_clk) begin
+    if (!reset_q) begin
+      error_clear <= 1'b0;
+    end else begin
+      error_clear <= write_done && write_mapped && write_index == ERROR_COUNT;
+    end
+  end
+
   // read channel
   assign read_accept = s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
   assign read_done = s_axil_arready;
--- a/rtl/bshe_sequencer.sv
+++ b/rtl/bshe_sequencer.sv
@@ -69,7 +69,8 @@
   input  logic             out_last_accepted,
   output logic             busy,
   output logic [15:0]      blocks_written,
-  output logic [15:0]      error_count
+  output logic [15:0]      error_count,
+  input  logic             error_clear
 );
 
   localparam int SEED_DRAIN = 8;
@@ -270,14 +271,17 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       blocks_written <= 16'd0;
+    end else if (out_last_accepted) begin
+      blocks_written <= blocks_written + 16'd1;
+    end
+  end
+
+  // A clear from the register interface wins over a count at the same edge.
+  always_ff @(posedge clk) begin
+    if (!rst_n || error_clear) begin
       error_count <= 16'd0;
-    end else begin
-      if (out_last_accepted) begin
-        blocks_written <= blocks_written + 16'd1;
-      end
-      if (launch_q && blk_error && error_count != 16'hFFFF) begin
-        error_count <= error_count + 16'd1;
-      end
+    end else if (launch_q && blk_error && error_count != 16'hFFFF) begin
+      error_count <= error_count + 16'd1;
     end
   end
 
