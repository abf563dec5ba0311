--- a/tb/harz_tsp_tb.sv
+++ b/tb/harz_tsp_tb.sv
@@ -61,6 +61,10 @@
   localparam real DAC_SETUP_NS = 3.0;
   localparam real DAC_HOLD_NS = 1.5;
   localparam logic [31:0] DAC_ZERO = 32'h8000_8000;
+  localparam logic [31:0] DAC_ZERO_TWOS = 32'h0000_0000;
+  localparam logic [31:0] DAC_MSBS = 32'h8000_8000;
+  localparam logic [14:0] ADDR_OUTFMT = 15'h0008;
+  localparam int FORMAT_SETTLE_CYCLES = 8;
   localparam int GAP_ZEROS = 4;
   localparam int ERROR_LIMIT = 40;
   localparam int PROGRESS_SAMPLES = 20000;
@@ -92,6 +96,7 @@
   int segment_last_cycle[$];
   int segment_other[$];
   int segment_doubt[$];
+  bit format_mark[int];
 
   // Bench state
   int cycle = -1;
@@ -109,6 +114,12 @@
   int burst_count = 0;
   bit spi_abort = 1'b0;
   bit spi_active = 1'b0;
+
+  // OUTFMT.FORMAT as the host wrote it. Until the new value has reached the
+  // pins, a zero sample may show either format.
+  bit format_value = 1'b0;
+  bit format_old = 1'b0;
+  int format_until = 0;
   realtime spi_free_time = 0.0;
   event_t burst_queue[$];
   int burst_byte = 0;
@@ -140,6 +151,7 @@
   int position = 0;
   int zero_run = 0;
   bit first_fits = 1'b0;
+  bit aligned_late = 1'b0;
   bit other_fits = 1'b0;
   int matched = 0;
   int mismatched = 0;
@@ -303,6 +315,8 @@
         fail($sformatf("spi_miso is %b outside read data, bit %0d of the transfer at 0x%04h", spi_miso, bit_index,
                        item.value[0]));
       spi_sclk = 1'b1;
+      if (!read && bit_index == 55 && item.value[0][14:0] == ADDR_OUTFMT && rst_n)
+        format_written(item.data[0]);
       t = t + SPI_HALF_NS;
       wait_until(t);
       if (spi_abort) begin
@@ -432,6 +446,8 @@
     window_armed = 1'b0;
     rst_n = 1'b0;
     fall = $realtime;
+    format_value = 1'b0;
+    format_until = 0;
     out_of_reset = 1'b0;
     if (!first)
       reset_asserted();
@@ -735,6 +751,10 @@
         segment_other[segment_other.size() - 1] = expected.size();
         continue;
       end
+      if (line.getc(0) == "F") begin
+        format_mark[expected.size()] = 1'b1;
+        continue;
+      end
       if (line.getc(0) == "D") begin
         if (segment_other[segment_other.size() - 1] < 0)
           segment_doubt[segment_doubt.size() - 1] = expected.size() - segment_start[segment_start.size() - 1];
@@ -781,8 +801,21 @@
 
   // DAC sample check
 
+  function automatic logic [31:0] zero_code(bit format);
+    return format ? DAC_ZERO_TWOS : DAC_ZERO;
+  endfunction
+
+  // The register file takes the write at most four core_clk edges after
+  // SCLK edge 55, and the DAC register loads it within two more cycles.
+  function automatic void format_written(bit value);
+    format_old = format_value;
+    format_value = value;
+    format_until = cycle + FORMAT_SETTLE_CYCLES;
+    $display("[%0d] OUTFMT.FORMAT written with %0d", cycle, value);
+  endfunction
+
   function automatic bit is_zero(logic [31:0] sample);
-    return sample === DAC_ZERO;
+    return sample === zero_code(format_value) || (cycle < format_until && sample === zero_code(format_old));
   endfunction
 
   task automatic compare(logic [31:0] sample);
@@ -790,6 +823,13 @@
     logic [31:0] other;
     want = expected[segment_start[segment] + position];
     other = segment_other[segment] < 0 ? want : expected[segment_other[segment] + position];
+
+    // A segment that starts a sample late meets each FORMAT change one
+    // sample earlier, which then shows the new format.
+    if (aligned_late && format_mark.exists(segment_start[segment] + position + 1)) begin
+      want = want ^ DAC_MSBS;
+      other = other ^ DAC_MSBS;
+    end
     first_fits = first_fits && sample === want;
     other_fits = other_fits && sample === other;
     if (first_fits || other_fits) begin
@@ -845,6 +885,7 @@
       segment_length[segment] = segment_doubt[segment];
     end
     position = 0;
+    aligned_late = cycle != segment_first_cycle[segment];
     first_fits = 1'b1;
     other_fits = 1'b1;
     state = CHECK;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -379,7 +379,11 @@
 
     @staticmethod
     def rows(result, begin, stop, doubtful):
-        lines = [f"{i:04x} {q:04x}" for i, q in result.samples[begin:stop]]
+        lines = []
+        for row in range(begin, stop):
+            if row in result.format_flips and row > begin:
+                lines.append("F")
+            lines.append(f"{result.samples[row, 0]:04x} {result.samples[row, 1]:04x}")
         if doubtful:
             lines.append("D")
             lines.extend(f"{i:04x} {q:04x}" for i, q in result.samples[stop:stop + doubtful])
