--- a/designs/harz_tsp.json
+++ b/designs/harz_tsp.json
@@ -44,7 +44,8 @@
       "+test=reset_traffic",
       "+test=reset_sweep",
       "+test=overflow",
-      "+test=stop_reset"
+      "+test=stop_reset",
+      "+test=ramp_change"
     ]
   },
   "spec": "doc/plan.rst",
--- a/designs/modulator.json
+++ b/designs/modulator.json
@@ -38,7 +38,8 @@
       "+test=ramp_cut",
       "+test=spi_access",
       "+test=reset_traffic",
-      "+test=reset_sweep"
+      "+test=reset_sweep",
+      "+test=ramp_change"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/harz_tsp_tb.sv
+++ b/tb/harz_tsp_tb.sv
@@ -78,6 +78,7 @@
 
   // Run settings and files
   string test_name;
+  string case_dir = "tests/cases";
   string stim_path;
   string exp_path;
   real period_ns = 7.692;
@@ -1002,8 +1003,9 @@
     end
     if ($value$plusargs("period_ns=%f", period_ns))
       half_ps = longint'(period_ns * 500.0);
-    stim_path = {"tests/cases/", test_name, ".stim"};
-    exp_path = {"tests/cases/", test_name, ".exp"};
+    void'($value$plusargs("cases=%s", case_dir));
+    stim_path = {case_dir, "/", test_name, ".stim"};
+    exp_path = {case_dir, "/", test_name, ".exp"};
     void'($value$plusargs("stim=%s", stim_path));
     void'($value$plusargs("exp=%s", exp_path));
     $display("harz_tsp_tb: test %s, core_clk period %0.3f ns", test_name, period());
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,7 +18,9 @@
 
 You select a case with ``+test=NAME``. The sign-off appends
 ``+period_ns``. ``+stim=PATH`` and ``+exp=PATH`` replay other files, for
-example a copy with a deliberate error.
+example a copy with a deliberate error. ``+cases=DIR`` reads the files of
+the case from DIR in place of ``tests/cases``, for example from a patched
+copy of the sources.
 
 Cases
 =====
@@ -57,6 +59,9 @@
    * - ``stop_reset``
      - One ``bst_frame`` pulse leaves the frame toggle at 1, and ``rst_n`` then falls 40 ns into a stop of 60 periods and stays low for 200 ns. After the restart TB_NOW reads FN 0 TN 0, and a second pulse starts FN 1 TN 0 at the DAC pins. The first STATUS read reaches the register file 95 cycles after the core sees the first pulse, inside the realignment's run of 140 cycles, and reads BUSY at 1, and a second read gives 0. The ``E`` line falls in the data bits of the last read, which the bench still completes and compares.
      - 45,000
+   * - ``ramp_change``
+     - The ramp tables at modulation changes, on all eight carriers. A short slot sends power-0 bursts in the other modulation on carriers 0, 3, 4 and 7, so that the first full slot after its realignment ramps up with the change table on those four and with the own table on the rest. In the seven full slots that follow, every carrier sends GMSK after GMSK, 8PSK after 8PSK and each modulation after the other, changes modulation across a time base load from FN 2 TN 3 to FN 40,001 TN 5, and sends a burst after an idle slot in the modulation other than that of the burst before it. ``rst_n`` in the last slot is followed by a burst that ramps up with its own table, although every carrier changes modulation. Every ramp-down before a change is compared as well. The generator writes the two files in the patched copy, and neither is stored.
+     - 495,000
    * - ``dac_format``
      - OUTFMT at 0x08, which exists in revision A1 only. FORMAT is set in mid-traffic, read back, kept through an ``rst_n`` pulse in mid-traffic (the pins show 0x8000 during the reset and offset binary after it, and FORMAT reads 0), set with CTRL.RUN at 0 and cleared again in mid-traffic, with a register access in the first allowed cycle after the reset. In revision A0 the same writes are ignored and 0x08 reads 0, which the stored files expect. The A1 files, written in the patched copy, mark each change of format with an ``F`` line (see ``eco/README.rst``).
      - 25,000
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1256,7 +1256,92 @@
     return case
 
 
-CASE_LIST = [workload, hopping, frame, ramp_cut, spi_access, reset_traffic, reset_sweep, overflow, stop_reset]
+# Modulation of each carrier over the seven full slots of ramp_change: G and
+# P are GMSK and 8PSK bursts, I an idle slot (en = 0). Every row holds the
+# pairs GG, GP, PP and PG of adjacent bursts, a change across the time base
+# load between its fourth and fifth slot, and an idle slot between bursts of
+# different modulation. The first four slots follow two realignments, so
+# their FN is 2.
+RAMP_PLAN = ["GIPPGGP", "PPGGPIG", "GGIPGPP", "PIGGPPG", "PPIGPGG", "GGPPGIP", "PPGGPIG", "GIPPGGP"]
+RAMP_FRAMES = (2, 2, 2, 2, 40001, 40001, 40001)
+RAMP_TIMESLOTS = (0, 1, 2, 3, 5, 6, 7)
+RAMP_LIST = 3
+RAMP_WORDS = [frequency_word(offset * 1e6) for offset in (-15.4, -10.6, -6.2, -2.0, 2.6, 6.8, 11.4, 15.8)]
+
+# Carriers that send a burst at power 0, in the other modulation, in the
+# short slot before the first full one
+RAMP_SILENT = (0, 3, 4, 7)
+
+
+def ramp_entry(carrier, letter, power):
+    return ctx_entry(maio=carrier, count=8, hop_list=RAMP_LIST, mod=int(letter == "P"), en=int(letter != "I"),
+                     power=power, spare=0xEC0 + carrier)
+
+
+def ramp_slot(case, slot):
+    tn = RAMP_TIMESLOTS[slot]
+    for carrier, plan in enumerate(RAMP_PLAN):
+        case.write_entry(tn, carrier, ramp_entry(carrier, plan[slot], 140 + 12 * ((3 * carrier + slot) % 8)))
+
+
+def ramp_bursts(case, slot):
+    carriers = [carrier for carrier, plan in enumerate(RAMP_PLAN) if plan[slot] != "I"]
+    write_slot_bursts(case, RAMP_FRAMES[slot] & 1, RAMP_TIMESLOTS[slot], carriers)
+
+
+def ramp_change():
+    """Ramp tables at modulation changes on all eight carriers, with the ramp-down before each change.
+
+    A short slot sends power-0 bursts of the other modulation on four
+    carriers, so that the first full slot after its realignment ramps up
+    with the change table on those and with the own table on the rest.
+    Seven full slots then follow RAMP_PLAN, with a time base load that makes
+    FN 2 TN 3 and FN 40001 TN 5 adjacent. rst_n in the last slot clears the
+    previous burst, so the slot after it ramps up with the own table though
+    every carrier changes modulation.
+    """
+    case = Case("ramp_change", "ramp tables between adjacent bursts of equal and different modulation", 67)
+    case.write(REG_GAIN, 144, SPI_FIRST)
+    case.write_list(RAMP_LIST, RAMP_WORDS)
+    for carrier, plan in enumerate(RAMP_PLAN):
+        letter = "PG"[plan[0] == "P"] if carrier in RAMP_SILENT else "I"
+        case.write_entry(0, carrier, ramp_entry(carrier, letter, 0))
+    ramp_slot(case, 1)
+    write_slot_bursts(case, 1, 0, range(8))
+    case.write(REG_CTRL, RUN)
+
+    # short slot FN 1 TN 0, then the first full slot from a second realignment
+    realign(case)
+    ramp_slot(case, 0)
+    ramp_bursts(case, 0)
+    strobe = realign(case)
+
+    # contexts two slots ahead, burst words one slot ahead
+    for slot in range(6):
+        if slot + 2 < len(RAMP_PLAN[0]):
+            ramp_slot(case, slot + 2)
+        ramp_bursts(case, slot + 1)
+        if slot == 2:
+            case.write(REG_TB_FN, RAMP_FRAMES[4])
+            case.write(REG_TB_TN, RAMP_TIMESLOTS[4])
+            case.write(REG_CTRL, RUN | LOAD)
+            case.read(REG_CTRL)
+        case.read(REG_TB_NOW)
+        strobe += SLOT
+        if case.cursor + TIMING.race_margin > strobe:
+            raise ValueError(f"{case.name}: host events run on to cycle {case.cursor}, past the strobe in {strobe}")
+        case.until(strobe + ENGINE_BOUND + 100)
+
+    # rst_n once the last slot has ramped up, then FN 1 TN 0 again
+    case.reset(strobe + 3000)
+    case.write(REG_GAIN, 144, SPI_FIRST)
+    case.write(REG_CTRL, RUN)
+    strobe = realign(case)
+    case.end(strobe + 4000)
+    return case
+
+
+CASE_LIST = [workload, hopping, frame, ramp_cut, spi_access, reset_traffic, reset_sweep, overflow, stop_reset, ramp_change]
 
 
 def main(names):
