--- a/rtl/modulator/ramp_shaper.sv
+++ b/rtl/modulator/ramp_shaper.sv
@@ -15,11 +15,14 @@
 
   logic [11:0]        position;
   logic               table_mod;
+  logic               table_change;
+  logic               prev_burst;
   logic               power_load;
   logic [7:0]         slot_power;
   logic [6:0]         segment;
   logic [4:0]         rom_addr;
   logic [8:0]         rom_data;
+  logic [8:0]         change_data;
   logic [8:0]         ramp;
   logic [8:0]         ramp_q;
   logic [12:0]        gain_low;
@@ -57,13 +60,19 @@
     end
   end
 
+  // Until mark_first copies the new slot's modulation, table_mod holds that of
+  // the slot before, and the change test uses it as the previous burst's.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       table_mod <= 1'b0;
+      table_change <= 1'b0;
+      prev_burst <= 1'b0;
       power_load <= 1'b0;
     end else begin
       if (mark_first) begin
         table_mod <= mod;
+        table_change <= prev_burst & en & (mod != table_mod);
+        prev_burst <= en;
       end
       power_load <= mark_first;
     end
@@ -95,8 +104,16 @@
     .data (rom_data)
   );
 
+  // Ramp up with the change table after a burst of the other modulation
+  ramp_change_rom u_ramp_change (
+    .addr (position[4:0]),
+    .data (change_data)
+  );
+
   always_comb begin
-    if (segment == 7'd0 || segment == 7'd74) begin
+    if (segment == 7'd0 && table_change) begin
+      ramp = change_data;
+    end else if (segment == 7'd0 || segment == 7'd74) begin
       ramp = rom_data;
     end else if (segment < 7'd74) begin
       ramp = 9'd256;
