--- a/tb/asf_tb.sv
+++ b/tb/asf_tb.sv
@@ -1304,7 +1304,7 @@ module asf_tb;
     task automatic register_reset_values();
         logic [31:0] data;
         read_register(REG_ID, data);
-        if (data[31:8] !== 24'hA5F001 || data[7:0] < 4 || data[7:0] > 12)
+        if (data[31:8] !== 24'hA5F002 || data[7:0] < 4 || data[7:0] > 12)
             fail($sformatf("ID reads %08h", data));
         engines = data[7:0];
         check_register(REG_CTRL, 32'd0, "reset value");
@@ -1384,7 +1384,7 @@ module asf_tb;
         if (error)
             fail("write to ID ended in ERROR");
         read_register(REG_ID, data);
-        if (data[31:8] !== 24'hA5F001)
+        if (data[31:8] !== 24'hA5F002)
             fail("a write changed ID");
         read_register(REG_STATUS, status);
         ahb_write_raw(REG_STATUS, ~status, 3'd2, error, waits);
@@ -2450,6 +2450,7 @@ module asf_tb;
 
     // Bench state as at time 0, with the case's vectors loaded
     task automatic start_scenario(input string name);
+        string cases;
         string folder;
         test_name = name;
         cycle = 0;
@@ -2508,7 +2509,10 @@ module asf_tb;
         scan_in = '0;
 
         arm_watchdog();
-        folder = {"tests/cases/", test_name, "/"};
+        // case folder, tests/cases unless +cases names another
+        if (!$value$plusargs("cases=%s", cases))
+            cases = "tests/cases";
+        folder = {cases, "/", test_name, "/"};
         for (int index = 0; index < SCRIPT_DEPTH; index++)
             script_memory[index] = {8'hFF, 88'd0};
         for (int index = 0; index < RECORD_DEPTH; index++)
