Benches: read the cases of the patched copy, and build and run the partition bench from it

diff --git a/tb/vtie_channel_tb.sv b/tb/vtie_channel_tb.sv
index bd78553..d5c6fe9 100644
--- a/tb/vtie_channel_tb.sv
+++ b/tb/vtie_channel_tb.sv
@@ -135,7 +135,9 @@ module vtie_channel_tb;
         .scan_out       (scan_out[1])
     );
 
-    // Case data
+    // Case data, read from the patched copy
+    localparam string CASES = "build/eco/tests/cases/";
+
     string        test_name;
     logic [127:0] setup [MAX_SETUP];
     int           setup_count = 0;
@@ -289,11 +291,11 @@ module vtie_channel_tb;
         foreach (setup[index]) begin
             setup[index] = none;
         end
-        $readmemh({"tests/cases/", test_name, "_setup.hex"}, setup);
+        $readmemh({CASES, test_name, "_setup.hex"}, setup);
         while (setup_count < MAX_SETUP && setup[setup_count] != none) begin
             setup_count++;
         end
-        u_lanes.load({"tests/cases/", test_name, "_ch0.hex"});
+        u_lanes.load({CASES, test_name, "_ch0.hex"});
         for (int index = 0; index < setup_count; index++) begin
             line = setup[index];
             operation = int'(line[127:120]);
diff --git a/tb/vtie_tb.sv b/tb/vtie_tb.sv
index b5bebd6..4816c91 100644
--- a/tb/vtie_tb.sv
+++ b/tb/vtie_tb.sv
@@ -242,7 +242,9 @@ module vtie_tb;
         .scan_out        (scan_out)
     );
 
-    // Case data
+    // Case data, read from the patched copy
+    localparam string CASES = "build/eco/tests/cases/";
+
     string       test_name;
     logic [127:0] setup [MAX_SETUP];
     int          setup_count = 0;
@@ -704,7 +706,7 @@ module vtie_tb;
         stretched_resets = 0;
         res_ready = 1'b1;
         u_axi.abort = 1'b0;
-        path = {"tests/cases/", test_name, "_setup.hex"};
+        path = {CASES, test_name, "_setup.hex"};
         $readmemh(path, setup);
         while (setup_count < MAX_SETUP && setup[setup_count] != none) begin
             setup_count++;
@@ -712,15 +714,15 @@ module vtie_tb;
         if (setup_count == 0) begin
             fail($sformatf("no case file %s", path));
         end
-        $readmemh({"tests/cases/", test_name, "_summary.hex"}, summaries);
+        $readmemh({CASES, test_name, "_summary.hex"}, summaries);
         while (summary_count < MAX_SUMMARIES && summaries[summary_count] != none) begin
             summary_count++;
         end
-        u_monitor.load({"tests/cases/", test_name, "_results.hex"});
-        g_lanes[0].u_driver.load({"tests/cases/", test_name, "_ch0.hex"});
-        g_lanes[1].u_driver.load({"tests/cases/", test_name, "_ch1.hex"});
-        g_lanes[2].u_driver.load({"tests/cases/", test_name, "_ch2.hex"});
-        g_lanes[3].u_driver.load({"tests/cases/", test_name, "_ch3.hex"});
+        u_monitor.load({CASES, test_name, "_results.hex"});
+        g_lanes[0].u_driver.load({CASES, test_name, "_ch0.hex"});
+        g_lanes[1].u_driver.load({CASES, test_name, "_ch1.hex"});
+        g_lanes[2].u_driver.load({CASES, test_name, "_ch2.hex"});
+        g_lanes[3].u_driver.load({CASES, test_name, "_ch3.hex"});
 
         for (int index = 0; index < setup_count; index++) begin
             channel = int'(setup[index][119:96]);
diff --git a/tests/run_channel_bench.py b/tests/run_channel_bench.py
index 38de186..b32d2ec 100755
--- a/tests/run_channel_bench.py
+++ b/tests/run_channel_bench.py
@@ -6,7 +6,9 @@ import pathlib
 import subprocess
 import sys
 
-ROOT = pathlib.Path(__file__).resolve().parent.parent
+# This file runs from the patched copy in build/eco, and the bench reads its cases relative to the project root
+COPY = pathlib.Path(__file__).resolve().parent.parent
+ROOT = COPY.parent.parent
 CASES = ["channel_plus", "channel_minus"]
 SOURCES = ["tb/vtie_channel_tb.sv", "tb/vtie_tb_lane_driver.sv"]
 PERIOD_NS = 0.8889
@@ -14,17 +16,18 @@ PERIOD_NS = 0.8889
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--build", default="build/bench/vtie_channel_tb", help="Verilator output folder")
-    parser.add_argument("cases", nargs="*", default=CASES, help="cases in tests/cases (default: both skews)")
+    parser.add_argument("--build", default="build/bench-eco/vtie_channel_tb", help="Verilator output folder")
+    parser.add_argument("cases", nargs="*", default=CASES, help="cases in build/eco/tests/cases (default: all)")
     arguments = parser.parse_args()
 
-    # build the bench with the partition RTL and the macro models
+    # build the bench with the copy's partition RTL and macro models
     build = ROOT / arguments.build
     build.mkdir(parents=True, exist_ok=True)
-    sources = SOURCES + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
-    sources += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim").glob("*.sv"))
+    sources = [str((COPY / source).relative_to(ROOT)) for source in SOURCES]
+    sources += sorted(str(path.relative_to(ROOT)) for path in (COPY / "rtl").glob("*.sv"))
+    sources += sorted(str(path.relative_to(ROOT)) for path in (COPY / "sim").glob("*.sv"))
     command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
-               "--top-module", "vtie_channel_tb", "-Mdir", str(build), "-j", "8"] + sources
+               "--top-module", "vtie_channel_tb", "-Mdir", str(build), "-j", "4"] + sources
     print("building", build, flush=True)
     result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
     if result.returncode != 0:
