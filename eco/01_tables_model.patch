--- a/model/gen_tables.py
+++ b/model/gen_tables.py
@@ -68,6 +68,13 @@
     return gmsk, psk8
 
 
+def make_ramp_change():
+    # Hold the carrier off for 8 positions while the transmitter moves between
+    # the GMSK and 8PSK back-off, then rise along a GMSK shape of 24 positions.
+    rise = [round_half_away(256.0 * math.sin(math.pi * (i - 8) / 48.0) ** 2) for i in range(8, 32)]
+    return [0] * 8 + rise
+
+
 def make_quarter_sine():
     return [round_half_away(16383.0 * math.sin(2.0 * math.pi * (k + 0.5) / 1024.0)) for k in range(256)]
 
@@ -91,6 +98,7 @@
 C0 = make_c0()
 COS, SIN = make_constellation()
 RAMP_GMSK, RAMP_8PSK = make_ramps()
+RAMP_CHANGE = make_ramp_change()
 QT = make_quarter_sine()
 
 
@@ -99,6 +107,7 @@
     assert len(C0) == 80 and all(0 <= value < 4096 for value in C0) and max(C0) == 2047
     assert all(-128 <= value <= 127 for value in COS + SIN)
     assert all(0 <= value <= 256 for value in RAMP_GMSK + RAMP_8PSK)
+    assert len(RAMP_CHANGE) == 32 and all(0 <= value <= 256 for value in RAMP_CHANGE)
     assert all(0 < value < 16384 for value in QT)
 
 
@@ -150,6 +159,10 @@
         "Ramp tables", "ramp_rom", ["input  logic       mod", "input  logic [4:0] addr"], "{mod, addr}", 9,
         ramp_entries))
 
+    write_file("rtl/modulator/ramp_change_rom.sv", rom_text(
+        "Ramp-up table after a modulation change", "ramp_change_rom", ["input  logic [4:0] addr"], "addr", 9,
+        [(f"5'd{i}", value) for i, value in enumerate(RAMP_CHANGE)]))
+
     write_file("rtl/modulator/sine_rom.sv", rom_text(
         "Quarter-wave sine table", "sine_rom", ["input  logic [7:0] addr"], "addr", 15,
         [(f"8'd{k}", value) for k, value in enumerate(QT)]))
--- a/model/harz_model.py
+++ b/model/harz_model.py
@@ -29,7 +29,8 @@
     slots      one record a slot: strobe cycle in the bench's count, FN,
                TN, the eight contexts (Context.ctx_data() gives the 48-bit
                shadow context word), the 32 burst words each carrier sends,
-               and the number of resets before it (epoch)
+               the number of resets before it (epoch), and for each carrier
+               whether it ramps up with RAMP_CHANGE (changes)
     resets     one record a reset: the cycle of its X event, the stimulus
                line, the new cycle 0 in the count before it (release), and
                the first row after it
@@ -157,6 +158,13 @@
 
 SRAM contents are 0 in the model; reading a word that was never written is
 reported in the warnings, because the chip returns undefined data there.
+
+A burst ramps up with RAMP_CHANGE when the slot before it on the same carrier
+also carried a burst (en = 1, whatever its power) of the other modulation.
+Its ramp-down keeps its own table. Every ctx_load counts as a slot, so a slot
+that a realignment cuts short, or the last one before a time base load, is
+the previous slot of the next. A reset clears the record, and the first slot
+after it is disabled anyway.
 """
 
 import bisect
@@ -186,6 +194,7 @@
 COS = np.array(tables.COS, dtype=np.int64)
 SIN = np.array(tables.SIN, dtype=np.int64)
 RAMP = {0: np.array(tables.RAMP_GMSK, dtype=np.int64), 1: np.array(tables.RAMP_8PSK, dtype=np.int64)}
+RAMP_CHANGE = np.array(tables.RAMP_CHANGE, dtype=np.int64)
 QT = np.array(tables.QT, dtype=np.int64)
 RNTABLE = tables.RNTABLE
 
@@ -403,11 +412,12 @@
     return (wrap_signed(integrated, 24) + 16) >> 5
 
 
-def ramp_values(mod, count_j):
+def ramp_values(mod, count_j, change=False):
     q = np.arange(count_j) // 15
     table = RAMP[mod]
+    rise = RAMP_CHANGE if change else table
     ramp = np.zeros(count_j, dtype=np.int64)
-    ramp[q < 32] = table[q[q < 32]]
+    ramp[q < 32] = rise[q[q < 32]]
     ramp[(q >= 32) & (q < 2368)] = 256
     down = (q >= 2368) & (q < 2400)
     ramp[down] = table[2399 - q[down]]
@@ -435,7 +445,7 @@
     return saturate(o_i, 16), saturate(o_q, 16)
 
 
-def lane_output(context, words, count_j):
+def lane_output(context, words, count_j, change=False):
     """Lane samples 0..count_j-1 after a ctx_load with this context and burst."""
     zeros = np.zeros(count_j, dtype=np.int64)
     if not context.en or count_j == 0:
@@ -453,7 +463,7 @@
     y_i = cic_interpolate(x_i, count_j)
     y_q = cic_interpolate(x_q, count_j)
 
-    gain = ramp_values(context.mod, count_j) * context.power
+    gain = ramp_values(context.mod, count_j, change) * context.power
     b_i = (y_i * gain + 32768) >> 16
     b_q = (y_q * gain + 32768) >> 16
     return nco_mix(b_i, b_q, context.freq)
@@ -1459,8 +1469,17 @@
 
     partitions = np.zeros((CARRIER_COUNT // 2, count, 2), dtype=np.int64)
     slots = []
+    previous = {}
     for index, load in enumerate(chip.loads):
         epoch = load["epoch"]
+
+        # Ramp-up table: a burst after a burst of the other modulation
+        changes = []
+        for carrier, context in enumerate(load["contexts"]):
+            before = previous.get((epoch, carrier))
+            changes.append(bool(context.en and before is not None and before.en and before.mod != context.mod))
+            previous[(epoch, carrier)] = context
+
         epoch_end = firsts[epoch] + counts[epoch]
         first = firsts[epoch] + (load["cycle"] - host.row_starts[epoch]) // 2
         last = epoch_end
@@ -1468,11 +1487,11 @@
             last = min(last, firsts[epoch] + (chip.loads[index + 1]["cycle"] - host.row_starts[epoch]) // 2)
         strobe = load["strobe"] - host.row_starts[epoch] + timing.core_start
         slots.append({"strobe": strobe, "fn": load["fn"], "tn": load["tn"], "epoch": epoch,
-                      "contexts": load["contexts"], "words": load["words"]})
+                      "contexts": load["contexts"], "words": load["words"], "changes": changes})
         if last <= first:
             continue
         for carrier in range(CARRIER_COUNT):
-            o_i, o_q = lane_output(load["contexts"][carrier], load["words"][carrier], last - first)
+            o_i, o_q = lane_output(load["contexts"][carrier], load["words"][carrier], last - first, changes[carrier])
             partitions[carrier // 2, first:last, 0] += o_i
             partitions[carrier // 2, first:last, 1] += o_q
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 # Reference model checks
 
+import importlib.util
 import math
 import os
 import random
@@ -89,9 +90,16 @@
     check("ramp ends", tables.RAMP_GMSK[0] == 0 and tables.RAMP_GMSK[16] == 128 and tables.RAMP_8PSK[31] == 256)
     check("quarter sine ends", tables.QT[0] == 50 and tables.QT[255] == 16383)
 
+    change = tables.RAMP_CHANGE
+    rise = [math.floor(256 * math.sin(math.pi * (i - 8) / 48) ** 2 + 0.5) for i in range(8, 32)]
+    check("change ramp is 8 zeros, then a GMSK rise over 24 positions", change == [0] * 8 + rise, f"{change}")
+    check("change ramp spot values", (change[16], change[20], change[31]) == (64, 128, 255), f"{change}")
+    check("change ramp rises to the hold level", all(a <= b for a, b in zip(change, change[1:] + [256])))
+
     roms = [
         ("rtl/modulator/c0_rom.sv", tables.C0),
         ("rtl/modulator/ramp_rom.sv", tables.RAMP_GMSK + tables.RAMP_8PSK),
+        ("rtl/modulator/ramp_change_rom.sv", tables.RAMP_CHANGE),
         ("rtl/modulator/sine_rom.sv", tables.QT),
         ("rtl/top/rn_rom.sv", tables.RNTABLE),
     ]
@@ -146,7 +154,7 @@
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
-def reference_lane(context, words, count):
+def reference_lane(context, words, count, change=False):
     """Sample-by-sample lane written straight from the arithmetic rules."""
     if not context.en:
         return [0] * count, [0] * count
@@ -165,6 +173,7 @@
         return -value if quadrant >= 2 else value
 
     ramp = tables.RAMP_8PSK if context.mod else tables.RAMP_GMSK
+    rise = tables.RAMP_CHANGE if change else ramp
     state = {"i": [0] * 6, "q": [0] * 6}
     phi = 0
     out_i, out_q = [], []
@@ -188,7 +197,7 @@
             state[part] = [x1, c1, c2, i1, i2, i3]
             y[part] = (i3 + 16) >> 5
         if q < 32:
-            level = ramp[q]
+            level = rise[q]
         elif q < 2368:
             level = 256
         elif q < 2400:
@@ -236,6 +245,24 @@
     off = model.Context(freq=12345, power=200, mod=0, en=0)
     out_i, out_q = model.lane_output(off, [0xFFFF] * 32, 37500)
     check("disabled lane is exactly 0", not out_i.any() and not out_q.any())
+    out_i, out_q = model.lane_output(off, [0xFFFF] * 32, 37500, change=True)
+    check("disabled lane after a change is exactly 0", not out_i.any() and not out_q.any())
+
+    # Ramp up with the change table
+    for mod in (0, 1):
+        name = "8PSK" if mod else "GMSK"
+        words = [generator.getrandbits(16) for _ in range(32)]
+        context = model.Context(freq=generator.getrandbits(32), power=generator.randrange(1, 256), mod=mod, en=1)
+        ref_i, ref_q = reference_lane(context, words, 1000, change=True)
+        got_i, got_q = model.lane_output(context, words, 1000, change=True)
+        check(f"{name} after a change, first 1000 samples", list(got_i) == ref_i and list(got_q) == ref_q)
+        check(f"{name} after a change is zero for 120 samples", not any(ref_i[:120]) and not any(ref_q[:120]))
+
+        own_i, own_q = model.lane_output(context, words, 37500)
+        new_i, new_q = model.lane_output(context, words, 37500, change=True)
+        moved = np.nonzero((own_i != new_i) | (own_q != new_q))[0]
+        check(f"{name} change table moves only samples below 480", len(moved) > 0 and moved.max() < 480,
+              f"{moved[-3:] if len(moved) else moved}")
 
 
 def check_output_stage():
@@ -885,11 +912,132 @@
           == [("K", 500, (230,)), ("Q", 0, (2, 1, 0, 3, 0xABCD)), ("K", 900, (60, 40, 200))])
 
 
+# Ramp-table change against the model before it
+
+def load_frozen_model():
+    """The model without the change, from the folder named by FROZEN_MODEL."""
+    folder = os.environ.get("FROZEN_MODEL", "")
+    if not os.path.isfile(os.path.join(folder, "harz_model.py")):
+        return None
+
+    # Import it with its own gen_tables, then put this tree's module back.
+    ours = sys.modules.pop("gen_tables")
+    path = list(sys.path)
+    try:
+        spec = importlib.util.spec_from_file_location("frozen_harz_model", os.path.join(folder, "harz_model.py"))
+        frozen = importlib.util.module_from_spec(spec)
+        spec.loader.exec_module(frozen)
+    finally:
+        sys.path[:] = path
+        sys.modules["gen_tables"] = ours
+    return frozen
+
+
+# Modulation of each TN for carriers 0 to 2, None where the carrier is off.
+# Carrier 0 sends TN 6 at power 0, carrier 1 keeps GMSK and carrier 2
+# alternates.
+CHANGE_PLAN = {
+    0: [0, 1, 1, 0, None, 1, 0, 1],
+    1: [0] * 8,
+    2: [0, 1, 0, 1, 0, 1, 0, 1],
+}
+
+
+def change_scenario():
+    """FN 2000 TN 0 to 7, a load to FN 2002 TN 3, then a realignment."""
+    events = []
+    for entry in range(64):
+        tn, carrier = divmod(entry, 8)
+        mod = CHANGE_PLAN[carrier][tn] if carrier in CHANGE_PLAN else None
+        power = 0 if (carrier, tn) == (0, 6) else 150 + 20 * carrier
+        value = context_entry(hop_list=carrier, mod=mod or 0, en=int(mod is not None), power=power)
+        events += stim_writes([(0x2000 + 2 * entry, value & 0xFFFFFFFF), (0x2001 + 2 * entry, value >> 32)], 0)
+    events += stim_writes([(0x1000 + 64 * carrier, 0x01234567 * (carrier + 1)) for carrier in CHANGE_PLAN], 0)
+    generator = random.Random(11)
+    for carrier in CHANGE_PLAN:
+        for parity, tn in [(0, tn) for tn in range(8)] + [(1, 0), (1, 1)]:
+            for word in range(32):
+                events.append(model.Event("B", 0, (carrier, parity, tn, word, generator.getrandbits(16))))
+    control = model.CTRL_TB_LOAD | model.CTRL_RUN
+    events += stim_writes([(model.REG_TB_FN, 2000), (model.REG_TB_TN, 0), (model.REG_CTRL, control)], 0)
+
+    # Load during TN 6, so that FN 2002 TN 3 follows TN 7; realign in it
+    events += stim_writes([(model.REG_TB_FN, 2002), (model.REG_TB_TN, 3), (model.REG_CTRL, control)], 610000)
+    events.append(model.Event("F", 790000))
+    return events
+
+
+def check_ramp_change():
+    section("ramp-table change against the model before it")
+    frozen = load_frozen_model()
+    check("FROZEN_MODEL names the model before the change", frozen is not None,
+          f"'{os.environ.get('FROZEN_MODEL', '')}'")
+    if frozen is None:
+        return
+
+    events = change_scenario()
+    end_cycle = 930000
+    result = model.run(events, end_cycle)
+    before = frozen.run(events, end_cycle)
+    check("change scenario runs without warnings", not result.warnings, f"{result.warnings[:3]}")
+    sent = [(slot["fn"], slot["tn"]) for slot in result.slots if any(context.en for context in slot["contexts"])]
+    expected_slots = [(2000, tn) for tn in range(8)] + [(2002, 3), (2003, 0), (2003, 1)]
+    check("slots FN 2000 TN 0..7, FN 2002 TN 3, FN 2003 TN 0 and 1", sent == expected_slots, f"{sent}")
+
+    # Work the rule out by hand: adjacent bursts of the two modulations
+    expected = {
+        (2000, 1): {0, 2}, (2000, 2): {2}, (2000, 3): {0, 2}, (2000, 4): {2}, (2000, 5): {2},
+        (2000, 6): {0, 2}, (2000, 7): {0, 2}, (2002, 3): {0}, (2003, 0): {2}, (2003, 1): {0, 2},
+    }
+    got = {(slot["fn"], slot["tn"]): {c for c, flag in enumerate(slot["changes"]) if flag}
+           for slot in result.slots if any(slot["changes"])}
+    check("change decided after an adjacent burst only", got == expected, f"{got}")
+    check("power 0 still counts as a burst", 0 in got.get((2000, 7), set()))
+    check("idle slot before a burst means no change", 0 not in got.get((2000, 5), {0}))
+    check("time base load keeps the previous burst", 0 in got.get((2002, 3), set()))
+    check("realignment keeps the previous burst", 2 in got.get((2003, 0), set()))
+
+    # Rows that may differ: the first 480 lane samples of a changed burst
+    count = len(result.samples)
+    window = np.zeros((4, count), dtype=bool)
+    windows = []
+    for slot in result.slots:
+        first = (slot["strobe"] + 4 - model.BenchTiming().core_start) // 2
+        for carrier, flag in enumerate(slot["changes"]):
+            if flag:
+                window[carrier // 2, first:first + 480] = True
+                if slot["contexts"][carrier].power:
+                    windows.append((carrier // 2, first))
+    moved = np.any(result.partitions != before.partitions, axis=2)
+    check("partition sums differ only in the first 480 samples of a changed burst",
+          not np.any(moved & ~window), f"{np.argwhere(moved & ~window)[:3]}")
+    missing = [(part, first) for part, first in windows if not moved[part, first:first + 480].any()]
+    powered = sum(len(carriers) for carriers in expected.values()) - 1
+    check("every changed burst with power moves its ramp-up", not missing and len(windows) == powered,
+          f"{missing} {len(windows)}")
+    check("partitions 2 and 3, which send no burst, are untouched", not moved[2:].any())
+
+    # The inverse-sinc filter spreads a change over 8 more DAC samples
+    spread = np.any(window, axis=0)
+    for shift in range(1, 9):
+        spread[shift:] |= np.any(window, axis=0)[:-shift]
+    differs = np.any(result.samples != before.samples, axis=1)
+    check("DAC samples differ only there and in the filter's 8 samples after",
+          differs.any() and not np.any(differs & ~spread), f"{np.nonzero(differs & ~spread)[0][:3]}")
+    print(f"        {int(differs.sum())} of {count} DAC samples differ from the model before the change")
+
+    # Bursts of one modulation on each carrier never change
+    same = frozen.run(workload(), 375000)
+    again = model.run(workload(), 375000)
+    check("workload without modulation changes is unchanged", np.array_equal(same.samples, again.samples)
+          and not any(any(slot["changes"]) for slot in again.slots))
+
+
 def main():
     for step in (check_tables, check_cic, check_mapper, check_lane, check_output_stage,
                  check_hopping, check_time_base, check_registers, check_bench_timing, check_busy, check_run,
                  check_workload, check_expected_file, check_reset, check_cut, check_stop, check_overflow,
-                 check_write_in_stop):
+                 check_write_in_stop, check_ramp_change):
         step()
     if failures:
         print(f"{len(failures)} checks failed")
--- a/rtl/modulator/ramp_change_rom.sv
+++ b/rtl/modulator/ramp_change_rom.sv
@@ -0,0 +1,47 @@
+// Ramp-up table after a modulation change
+// Generated by model/gen_tables.py; do not edit
+
+module ramp_change_rom (
+  input  logic [4:0] addr,
+  output logic [8:0] data
+);
+
+  always_comb begin
+    case (addr)
+      5'd0: data = 9'd0;
+      5'd1: data = 9'd0;
+      5'd2: data = 9'd0;
+      5'd3: data = 9'd0;
+      5'd4: data = 9'd0;
+      5'd5: data = 9'd0;
+      5'd6: data = 9'd0;
+      5'd7: data = 9'd0;
+      5'd8: data = 9'd0;
+      5'd9: data = 9'd1;
+      5'd10: data = 9'd4;
+      5'd11: data = 9'd10;
+      5'd12: data = 9'd17;
+      5'd13: data = 9'd26;
+      5'd14: data = 9'd37;
+      5'd15: data = 9'd50;
+      5'd16: data = 9'd64;
+      5'd17: data = 9'd79;
+      5'd18: data = 9'd95;
+      5'd19: data = 9'd111;
+      5'd20: data = 9'd128;
+      5'd21: data = 9'd145;
+      5'd22: data = 9'd161;
+      5'd23: data = 9'd177;
+      5'd24: data = 9'd192;
+      5'd25: data = 9'd206;
+      5'd26: data = 9'd219;
+      5'd27: data = 9'd230;
+      5'd28: data = 9'd239;
+      5'd29: data = 9'd246;
+      5'd30: data = 9'd252;
+      5'd31: data = 9'd255;
+      default: data = 9'd0;
+    endcase
+  end
+
+endmodule
