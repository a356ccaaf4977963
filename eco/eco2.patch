ECO 2: IDCODE version field 2, so IDCODE reads 0x2C3A0001, with the idcode case

--- a/rtl/cmap_tap.sv
+++ b/rtl/cmap_tap.sv
@@ -18,7 +18,7 @@
   // capture loads IDCODE's code, so an IR pass without shifting cannot start a bist run
   localparam logic [3:0] INSTRUCTION_CAPTURE     = 4'b0001;
 
-  localparam logic [31:0] IDCODE = 32'h1C3A0001;
+  localparam logic [31:0] IDCODE = 32'h2C3A0001;
 
   localparam int STATUS_LENGTH = 257;
 
--- a/model/cmap_model.py
+++ b/model/cmap_model.py
@@ -12,7 +12,7 @@
 RECIPROCAL = [math.floor((1 << 23) / (128 + i) + 0.5) for i in range(128)]
 
 IDENTITY = 0xC3A1
-IDCODE = 0x1C3A0001
+IDCODE = 0x2C3A0001
 
 # register ring addresses
 REG_IDENTITY = 0x00
--- a/scripts/tap_patterns.py
+++ b/scripts/tap_patterns.py
@@ -23,7 +23,7 @@
 DONE_SYNC_TCK = 3
 
 RESET_TCK = 8
-IDCODE = 0x1C3A0001
+IDCODE = 0x2C3A0001
 CAPTURE_IR = 0b0001
 INSTRUCTIONS = {"IDCODE": 0b0001, "SCAN_MODE": 0b0100, "BIST_RUN": 0b0101, "BIST_STATUS": 0b0110}
 STATUS_LENGTH = 257
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -1006,6 +1006,17 @@
     return case
 
 
+def idcode():
+    """IDCODE read after the resets, through the pause states, after BYPASS and after a TAP reset."""
+    case = Case("idcode", 18)
+    case.command(TAP_IDCODE)
+    case.command(TAP_PAUSE)
+    case.command(TAP_BYPASS, INSTRUCTION_BYPASS)
+    case.command(TAP_IDCODE)
+    case.reset(RESET_TAP)
+    return case
+
+
 # commands of the partition bench's stimulus file
 P_END = 0x00
 P_BEAT = 0x01
@@ -1490,7 +1501,7 @@
         print(f"{case.name}: {len(case.stimulus)} stimulus words, {len(case.expected)} answers, {len(case.map_words) // 512} macro checks")
 
 
-CASES = [workload, bist, resets, scroll, steady, config, flow, bistmid, depth, testreset, rounding]
+CASES = [workload, bist, resets, scroll, steady, config, flow, bistmid, depth, testreset, rounding, idcode]
 
 if __name__ == "__main__":
     main()
--- a/tb/cmap_tb.sv
+++ b/tb/cmap_tb.sv
@@ -10,7 +10,7 @@
   localparam int EXPECTED_SIZE = 1 << 17;
   localparam int MAP_SIZE = 1 << 16;
   localparam int MACRO_WORDS = 16 * 512;
-  localparam int IDCODE = 32'h1C3A0001;
+  localparam int IDCODE = 32'h2C3A0001;
   localparam bit [3:0] CAPTURE_IR = 4'b0001;
   localparam int BIST_LIMIT = 20000;
   localparam int CLEAR_ALL_CYCLES = 512;
--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=bistmid",
       "+test=depth",
       "+test=testreset +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=rounding"
+      "+test=rounding",
+      "+test=idcode"
     ]
   },
   "spec": "doc/specification.rst",
