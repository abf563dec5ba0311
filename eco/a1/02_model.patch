--- a/model/harz_model.py
+++ b/model/harz_model.py
@@ -12,7 +12,8 @@
 
 run() returns a ModelResult:
 
-    samples    numpy array (count, 2) of DAC codes (I, Q), offset binary, one
+    samples    numpy array (count, 2) of DAC codes (I, Q), in the format that
+               OUTFMT selects for the row (offset binary after reset), one
                row per 2 core cycles; row g covers bench cycles
                core_start + 2g and core_start + 2g + 1 until the first reset
     segments   sample indices at which the bench must re-align (row 0 first)
@@ -49,8 +50,8 @@
                dac_clk edge the bench samples before it ends the run
 
 write_exp() writes the samples of each segment from its first nonzero row,
-with a line S or R between segments and a line T with the cycles of its
-first sample. A segment before a reset or the end of the run stops after
+with a line S or R between segments, a line T with the cycles of its
+first sample and a line F before the first sample of each FORMAT change. A segment before a reset or the end of the run stops after
 the last row that the DAC takes, at the segment's latest timing, in the
 cycle in which rst_n falls or the last cycle that the bench samples. It
 refuses a stimulus whose output is not zero next to an S boundary, because
@@ -156,6 +157,19 @@
 busy_margin cycles of a change of BUSY is reported, and a host access to
 either SRAM during a run widens the end of that run by one cycle.
 
+OUTFMT.FORMAT (revision A1) sets the format of each row's DAC codes. The
+register file takes a write write_register_lead cycles before the model's
+write cycle, in cycle H, and the DAC register loads the code of row r with
+FORMAT as it is in cycle r + dac_latency - 2 (the last cycle with phase 1
+before the code reaches the pins). Rows from the first one with
+row cycle + dac_latency - 3 >= H are in the new format. The crossing can
+also put H one cycle later, which moves the change by one row where H has
+phase 0, so a FORMAT change there is reported. rst_n clears FORMAT, and the
+pins show 0x8000 while rst_n is low in either format. After a bst_frame
+realignment the rows are placed at the earlier timing of the crossing. At
+the later one every row reaches the pins one sample later, so the sample
+before an F line is then in the new format too.
+
 SRAM contents are 0 in the model; reading a word that was never written is
 reported in the warnings, because the chip returns undefined data there.
 
@@ -208,6 +222,7 @@
 REG_TB_NOW = 0x04
 REG_GAIN = 0x05
 REG_STATUS = 0x06
+REG_OUTFMT = 0x08
 ID_VALUE = 0x48545350
 GAIN_RESET = 128
 CTRL_TB_LOAD = 0x1
@@ -254,6 +269,7 @@
     stop_write_guard_ps: int = 100000
     stop_write_edges: int = 2
     dac_latency: int = 45
+    write_register_lead: int = 10
 
 
 @dataclasses.dataclass
@@ -295,6 +311,7 @@
     sampled_end: int = 0
     fifo: list = dataclasses.field(default_factory=list)
     stops: list = dataclasses.field(default_factory=list)
+    format_flips: list = dataclasses.field(default_factory=list)
 
     def pin_cycles(self, row):
         """First and last bench cycle in which the DAC can capture row, counted from the row's last reset."""
@@ -480,8 +497,35 @@
     return saturate((filtered * gain + 512) >> 10, 16)
 
 
-def dac_code(values):
-    return (np.asarray(values, dtype=np.int64) & 0xFFFF) ^ 0x8000
+def dac_code(values, formats=None):
+    codes = (np.asarray(values, dtype=np.int64) & 0xFFFF) ^ 0x8000
+    if formats is None:
+        return codes
+    return codes ^ (np.asarray(formats, dtype=np.int64)[:, None] << 15)
+
+
+def output_formats(chip, row_cycles, timing):
+    """OUTFMT.FORMAT of each row, in the order of the writes and resets that change it, and the first row of each
+    write that changes it."""
+    formats = np.zeros(len(row_cycles), dtype=np.int64)
+    flips = []
+    loads = row_cycles + timing.dac_latency - 3
+    current = 0
+    for cycle, value, reset in sorted(chip.format_changes, key=lambda change: change[0]):
+        if reset:
+            formats[row_cycles >= cycle] = 0
+            current = 0
+            continue
+        changed = loads >= cycle
+        formats[changed] = value
+
+        # A write one cycle later would change the row at which it lands
+        if value != current and np.any(changed & (loads == cycle)):
+            chip.warn(cycle + timing.write_register_lead, "OUTFMT changes next to a DAC register load")
+        if value != current and np.any(changed):
+            flips.append(int(np.argmax(changed)))
+        current = value
+    return formats, flips
 
 
 # Hop sequence
@@ -575,6 +619,7 @@
         self.epoch_start = timing.core_start
         self.strobe_generation = 0
         self.gain_changes = [(0, GAIN_RESET)]
+        self.format_changes = []
         self.reset_cycles = []
         self.bases = [0]
         self.loads = []
@@ -591,6 +636,7 @@
         self.tb_fn = 0
         self.tb_tn = 0
         self.gain = GAIN_RESET
+        self.dac_format = 0
         self.pending = False
         self.run_enabled = False
         self.overflow = False
@@ -821,6 +867,7 @@
         self.epoch_start = base + self.timing.core_start
         self.clear_registers()
         self.gain_changes.append((cycle, GAIN_RESET))
+        self.format_changes.append((cycle, 0, True))
         self.reset_cycles.append(cycle)
         self.bases.append(base)
         self.schedule_strobe(self.epoch_start)
@@ -849,6 +896,9 @@
         elif address == REG_GAIN:
             self.gain = data & 0xFFF
             self.gain_changes.append((cycle, self.gain))
+        elif address == REG_OUTFMT:
+            self.dac_format = data & 1
+            self.format_changes.append((cycle - self.timing.write_register_lead, self.dac_format, False))
         elif address == REG_STATUS:
             if data & 1:
                 self.overflow = False
@@ -888,6 +938,8 @@
             return self.current[0] | (self.current[1] << 22)
         if address == REG_GAIN:
             return self.gain
+        if address == REG_OUTFMT:
+            return self.dac_format
         if address == REG_STATUS:
             return self.overflow_bit(cycle) | self.busy_bit(cycle) << 1
         if 0x1000 <= address < 0x1400:
@@ -1537,9 +1589,16 @@
     offsets = [(0, 0, 0)] + [offsets for _row, _kind, offsets in boundaries]
 
     resets = [dict(record, row=first) for record, first in zip(host.resets, firsts[1:])]
+
+    # FORMAT applies in the chip's cycles, which follow the model's rows by
+    # the shift of the last realignment at its earlier timing
+    shifts = np.zeros(count, dtype=np.int64)
+    for row, (_epoch_row, early, _late) in zip(segments, offsets):
+        shifts[row:] = early
+    formats, flips = output_formats(chip, row_cycles + shifts, timing)
     warnings = host.warnings + chip.warnings
-    return ModelResult(dac_code(output), output, partitions, segments, chip.reads, warnings, slots, end_cycle, timing,
-                       kinds, resets, sorted(host.cut), offsets, host.raced, host.sampled, host.fifo, host.stops)
+    return ModelResult(dac_code(output, formats), output, partitions, segments, chip.reads, warnings, slots, end_cycle, timing,
+                       kinds, resets, sorted(host.cut), offsets, host.raced, host.sampled, host.fifo, host.stops, flips)
 
 
 def write_exp(path, result):
@@ -1547,7 +1606,7 @@
     samples = result.samples
     count = len(samples)
     margin = result.timing.race_margin
-    idle = (samples[:, 0] == 0x8000) & (samples[:, 1] == 0x8000)
+    idle = ~result.output.any(axis=1)
     segments = result.segments
     kinds = result.segment_kinds or [""] + ["S"] * (len(segments) - 1)
 
@@ -1591,8 +1650,10 @@
         if open_has_data:
             lines.append("S")
         lines.append("T {} {}".format(*result.pin_cycles(first)))
-        for code_i, code_q in samples[first:stop]:
-            lines.append(f"{code_i:04x} {code_q:04x}")
+        for row in range(first, stop):
+            if row in result.format_flips and row > first:
+                lines.append("F")
+            lines.append(f"{samples[row, 0]:04x} {samples[row, 1]:04x}")
         total += stop - first
         open_has_data = True
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1033,11 +1033,109 @@
           and not any(any(slot["changes"]) for slot in again.slots))
 
 
+# OUTFMT, revision A1
+
+def format_run(events, end_cycle=3000):
+    result = model.run(events, end_cycle)
+    ones = (result.samples[:, 0] & 0x8000) == 0
+    return result, ones
+
+
+def first_twos(result, ones):
+    """First row that the chip sends in two's complement, and whether I and Q agree in every row."""
+    twos_i = result.samples[:, 0] == 0x0000
+    twos_q = result.samples[:, 1] == 0x0000
+    rows = np.nonzero(twos_i)[0]
+    return (int(rows[0]) if len(rows) else None), bool(np.array_equal(twos_i, twos_q))
+
+
+def check_outfmt():
+    section("OUTFMT (revision A1)")
+    timing = model.BenchTiming()
+
+    # The register file takes a write at the third core_clk edge after SCLK
+    # edge 55, as the RTL does in the bench
+    taken = math.floor(timing.spi_lead_cycles + (model.SPI_BITS - 1) * timing.spi_sclk_cycles) + 3
+
+    # The frozen revision has no OUTFMT: writes are ignored and it reads 0
+    frozen = load_frozen_model()
+    check("FROZEN_MODEL names the model of revision A0", frozen is not None,
+          f"'{os.environ.get('FROZEN_MODEL', '')}'")
+    if frozen is not None:
+        events = [frozen.Event("W", 100, (0x08, 1)), frozen.Event("R", 100, (0x08, 0))]
+        result = frozen.run(events, 3000)
+        check("revision A0 reads 0x08 as 0 after a write of 1", [value for _i, _a, value in result.reads] == [0])
+        check("revision A0 keeps offset binary after a write to 0x08", bool(np.all(result.samples == 0x8000)))
+
+    # Read-back: FORMAT is bit 0 alone, reset 0
+    events = [model.Event("R", 100, (model.REG_OUTFMT, 0)), model.Event("W", 100, (model.REG_OUTFMT, 0xFFFFFFFF)),
+              model.Event("R", 100, (model.REG_OUTFMT, 0)), model.Event("W", 100, (model.REG_OUTFMT, 0xFFFFFFFE)),
+              model.Event("R", 100, (model.REG_OUTFMT, 0))]
+    values = [value for _i, _a, value in model.run(events, 3000).reads]
+    check("OUTFMT reads 0 after reset and holds bit 0 alone", values == [0, 1, 0], f"{values}")
+
+    # A write whose register file cycle H has phase 1 lands exactly: the DAC
+    # register loads it at the end of H + 2, and the DAC takes it at H + 4.
+    for start in (100, 101):
+        cycle_h = start + taken
+        result, ones = format_run([model.Event("W", start, (model.REG_OUTFMT, 1))])
+        first, paired = first_twos(result, ones)
+        exact = (cycle_h - timing.core_start) % 2 == 1
+        raced = any("OUTFMT changes next to a DAC register load" in text for text in result.warnings)
+        check(f"write in cycle {start}: I and Q change format in the same sample", paired)
+        check(f"write in cycle {start}: every sample after the first in two's complement stays so",
+              first is not None and bool(np.all(result.samples[first:] == 0)))
+        if exact:
+            check(f"write in cycle {start}: H = {cycle_h} has phase 1 and the DAC takes the first new sample in H + 4",
+                  result.pin_cycles(first)[0] == cycle_h + 4 and not raced,
+                  f"{result.pin_cycles(first)} {result.warnings[:2]}")
+            check(f"write in cycle {start}: the sample before is still offset binary",
+                  first > 0 and result.samples[first - 1, 0] == 0x8000)
+        else:
+            check(f"write in cycle {start}: H = {cycle_h} has phase 0 and is reported as a race", raced,
+                  f"{result.warnings[:2]}")
+            check(f"write in cycle {start}: the DAC takes the first new sample in H + 3",
+                  result.pin_cycles(first)[0] == cycle_h + 3, f"{result.pin_cycles(first)}")
+
+    # rst_n clears FORMAT, and the first read after it gives 0
+    events = [model.Event("W", 100, (model.REG_OUTFMT, 1)), model.Event("X", 1000, (200, 0)),
+              model.Event("R", 32, (model.REG_OUTFMT, 0))]
+    result, ones = format_run(events)
+    restart = result.resets[0]["row"]
+    check("FORMAT is 1 before the reset", bool(np.all(result.samples[restart - 20:restart] == 0)))
+    check("rst_n clears FORMAT", bool(np.all(result.samples[restart:] == 0x8000)) and result.reads[0][2] == 0,
+          f"{result.reads}")
+
+    # With RUN at 0 the zero output reads 0x0000, and the expected file
+    # still starts at the first nonzero output
+    path = os.path.join(ROOT, "build", "model", "outfmt.exp")
+    os.makedirs(os.path.dirname(path), exist_ok=True)
+    result, ones = format_run([model.Event("W", 100, (model.REG_OUTFMT, 1))])
+    check("RUN at 0 in two's complement gives 0x0000 on both buses", bool(np.all(result.samples[-100:] == 0)))
+    check("zero output in two's complement writes no sample", model.write_exp(path, result) == 0)
+
+    # In traffic, the FORMAT change is an F line before the first new sample
+    events = workload() + [model.Event("W", 250000, (model.REG_OUTFMT, 1))]
+    result = model.run(events, 262000)
+    model.write_exp(path, result)
+    with open(path) as handle:
+        lines = [line for line in handle.read().splitlines() if not line.startswith("T ")]
+    flip = lines.index("F") if "F" in lines else -1
+    before = [int(word, 16) for word in lines[flip - 1].split()] if flip > 0 else []
+    after = [int(word, 16) for word in lines[flip + 1].split()] if flip > 0 else []
+    row = result.format_flips[0] if result.format_flips else -1
+    check("one F line, before the first row in two's complement",
+          lines.count("F") == 1 and list(result.samples[row]) == after and list(result.samples[row - 1]) == before
+          and bool(np.all(result.samples[row:] == model.dac_code(result.output[row:]) ^ 0x8000)),
+          f"{lines.count('F')} {row}")
+    check("the flip meets nonzero output", bool(result.output[row - 2:row + 2].any()))
+
+
 def main():
     for step in (check_tables, check_cic, check_mapper, check_lane, check_output_stage,
                  check_hopping, check_time_base, check_registers, check_bench_timing, check_busy, check_run,
                  check_workload, check_expected_file, check_reset, check_cut, check_stop, check_overflow,
-                 check_write_in_stop, check_ramp_change):
+                 check_write_in_stop, check_ramp_change, check_outfmt):
         step()
     if failures:
         print(f"{len(failures)} checks failed")
