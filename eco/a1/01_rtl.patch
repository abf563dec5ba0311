--- a/rtl/top/harz_tsp.sv
+++ b/rtl/top/harz_tsp.sv
@@ -241,6 +241,7 @@
     logic [2:0]  now_tn;
     logic [11:0] gain;
     logic        engine_busy;
+    logic        dac_format;
 
     reg_file u_reg_file (
         .clk             (clk),
@@ -272,7 +273,8 @@
         .now_tn          (now_tn),
         .gain            (gain),
         .overflow        (overflow),
-        .engine_busy     (engine_busy)
+        .engine_busy     (engine_busy),
+        .dac_format      (dac_format)
     );
 
     // Time base
@@ -580,6 +582,7 @@
         .sample_valid (filtered_i_valid),
         .sample       (filtered_i),
         .gain         (gain),
+        .dac_format   (dac_format),
         .dac_code     (dac_i_out)
     );
 
@@ -591,6 +594,7 @@
         .sample_valid (filtered_q_valid),
         .sample       (filtered_q),
         .gain         (gain),
+        .dac_format   (dac_format),
         .dac_code     (dac_q_out)
     );
 
--- a/rtl/top/output_stage.sv
+++ b/rtl/top/output_stage.sv
@@ -8,6 +8,7 @@
     input  logic               sample_valid,
     input  logic signed [21:0] sample,
     input  logic [11:0]        gain,
+    input  logic               dac_format,
     output logic [15:0]        dac_code
 );
 
@@ -218,14 +219,15 @@
         end
     end
 
-    // DAC register in offset binary
+    // DAC register in offset binary, or in two's complement with dac_format
+    // at 1, which flips the MSB back ahead of the load select
     // It loads only on the edge at which dac_clk falls, half a DAC period
     // before the DAC samples on the rising edge; the constraints rely on this.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             dac_code <= DAC_ZERO;
         end else if (phase) begin
-            dac_code <= {~saturated[15], saturated[14:0]};
+            dac_code <= {~saturated[15] ^ dac_format, saturated[14:0]};
         end
     end
 
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -38,7 +38,10 @@
     // output gain and status
     output logic [11:0] gain,
     input  logic        overflow,
-    input  logic        engine_busy
+    input  logic        engine_busy,
+
+    // DAC output format: 0 offset binary, 1 two's complement
+    output logic        dac_format
 );
 
     localparam logic [31:0] CHIP_ID = 32'h4854_5350;
@@ -51,6 +54,7 @@
     localparam logic [7:0] ADDR_TB_NOW = 8'h04;
     localparam logic [7:0] ADDR_GAIN = 8'h05;
     localparam logic [7:0] ADDR_STATUS = 8'h06;
+    localparam logic [7:0] ADDR_OUTFMT = 8'h08;
 
     // Decode the region
     logic       in_registers;
@@ -79,6 +83,7 @@
             run             <= 1'b0;
             tb_load_request <= 1'b0;
             overflow_sticky <= 1'b0;
+            dac_format      <= 1'b0;
         end else begin
             // CTRL is written whole: bit 0 requests a load, bit 1 sets RUN
             tb_load_request <= register_write && register_index == ADDR_CTRL && host_wdata[0];
@@ -91,6 +96,9 @@
             if (register_write && register_index == ADDR_GAIN) begin
                 gain <= host_wdata[11:0];
             end
+            if (register_write && register_index == ADDR_OUTFMT) begin
+                dac_format <= host_wdata[0];
+            end
             // A new overflow wins over a clear in the same cycle
             if (overflow) begin
                 overflow_sticky <= 1'b1;
@@ -133,6 +141,7 @@
             ADDR_TB_NOW: register_value = {7'h0, now_tn, now_fn};
             ADDR_GAIN:   register_value = {20'h0, gain};
             ADDR_STATUS: register_value = {30'h0, engine_busy | tb_converting, overflow_sticky};
+            ADDR_OUTFMT: register_value = {31'h0, dac_format};
             default:     register_value = 32'h0;
         endcase
     end
