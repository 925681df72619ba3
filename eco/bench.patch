--- a/tb/nerine_tb.sv
+++ b/tb/nerine_tb.sv
@@ -1,6 +1,11 @@
 `timescale 1ns / 1ps
 `include "nerine_config.vh"
 
+// the case folder, relative to the folder that the bench runs in
+`ifndef NERINE_CASES
+`define NERINE_CASES "tests/cases"
+`endif
+
 module nerine_tb;
 
   localparam int LANES = `NERINE_LANES;
@@ -11,6 +16,7 @@
   localparam int EXPECT_WORDS = 40000;
   localparam int ADC_FILE_WORDS = 16384;
   localparam int REG_WORDS = 64;
+  localparam int RUN_WORDS = 64;
   localparam int DL_GAP = 6;
 
   // a BIST run with both clocks at 100 MHz, and the accepted error of its measurement
@@ -298,10 +304,10 @@
 
   task automatic load_adc_file(input string name);
     for (int i = 0; i < ADC_FILE_WORDS; i++) adc_file[i] = 18'h20000;
-    $readmemh($sformatf("tests/cases/%s_adc.hex", name), adc_file);
+    $readmemh($sformatf("%s/%s_adc.hex", `NERINE_CASES, name), adc_file);
     adc_file_words = 0;
     while (adc_file_words < ADC_FILE_WORDS && !adc_file[adc_file_words][17]) adc_file_words++;
-    if (adc_file_words == 0) fail($sformatf("no words in tests/cases/%s_adc.hex", name));
+    if (adc_file_words == 0) fail($sformatf("no words in %s/%s_adc.hex", `NERINE_CASES, name));
   endtask
 
   // downlink
@@ -394,8 +400,8 @@
 
   task automatic send_case_regs(input string name, input bit used_lanes_only = 1'b0);
     for (int i = 0; i < REG_WORDS; i++) reg_file[i] = 40'hFFFFFFFFFF;
-    $readmemh($sformatf("tests/cases/%s_regs.hex", name), reg_file);
-    if (reg_file[0] == 40'hFFFFFFFFFF) fail($sformatf("no writes in tests/cases/%s_regs.hex", name));
+    $readmemh($sformatf("%s/%s_regs.hex", `NERINE_CASES, name), reg_file);
+    if (reg_file[0] == 40'hFFFFFFFFFF) fail($sformatf("no writes in %s/%s_regs.hex", `NERINE_CASES, name));
     for (int i = 0; i < REG_WORDS && reg_file[i] != 40'hFFFFFFFFFF; i++) begin
       if (!(used_lanes_only && reg_file[i][39:32] < 8'h10 && reg_file[i][39:34] >= LANES))
         write_reg(reg_file[i][39:32], reg_file[i][31:0]);
@@ -590,6 +596,48 @@
     check_status(index, number, flags, what);
   endtask
 
+  // runs of dl_strobe from the downlink case, with the error count that the model gives after
+  // each word: repeat[3] nibbles[2] gap[2] check[1] count[2] and 32 nibbles, the first on the left
+  bit [167:0] run_file [0:RUN_WORDS-1];
+
+  // dl_strobe stays low for gap rising edges after the run, also before a run that follows at once
+  task automatic dl_run(input bit [127:0] nibbles, input int count, input int gap);
+    for (int i = 0; i < count; i++) begin
+      @(negedge dl_clk);
+      dl_strobe = 1'b1;
+      dl_data = nibbles[127 - 4 * i -: 4];
+    end
+    @(negedge dl_clk);
+    dl_strobe = 1'b0;
+    dl_data = 4'h0;
+    repeat (gap - 1) @(negedge dl_clk);
+  endtask
+
+  task automatic replay_downlink(input bit [7:0] number, input bit [7:0] flags);
+    string path = $sformatf("%s/downlink_runs.hex", `NERINE_CASES);
+    int checks = 0;
+    for (int i = 0; i < RUN_WORDS; i++) run_file[i] = '1;
+    $readmemh(path, run_file);
+    if (run_file[0] == '1) fail($sformatf("no runs in %s", path));
+    for (int i = 0; i < RUN_WORDS && run_file[i] != '1; i++) begin
+      int repeats = int'(run_file[i][167:156]);
+      int count = int'(run_file[i][155:148]);
+      int gap = int'(run_file[i][147:140]);
+      if (count < 1 || count > 32 || gap < 1) fail($sformatf("%s: word %0d is not a run", path, i));
+      while (dl_busy) @(negedge dl_clk);
+      dl_busy = 1'b1;
+      repeat (repeats) dl_run(run_file[i][127:0], count, gap);
+      dl_busy = 1'b0;
+      if (run_file[i][139:136] != 4'h0) begin
+        want_crc_errors = run_file[i][135:128];
+        status_is(number, flags, $sformatf("status after downlink run %0d (%0d nibbles, %0d times)", i, count, repeats));
+        checks++;
+      end
+    end
+    if (checks == 0) fail($sformatf("%s asks for no status", path));
+    $display("registers: %0d error counts of the downlink case match the model", checks);
+  endtask
+
   // model packets
 
   bit [8:0] model_mem [0:EXPECT_WORDS-1];
@@ -598,7 +646,7 @@
   bit [7:0] table_bytes [0:TABLE_POINTS*POINT_BYTES-1];
 
   task automatic load_model(input string name);
-    string path = $sformatf("tests/cases/%s_l%0d_expect.hex", name, LANES);
+    string path = $sformatf("%s/%s_l%0d_expect.hex", `NERINE_CASES, name, LANES);
     int at = 0;
     for (int i = 0; i < EXPECT_WORDS; i++) model_mem[i] = 9'h1FF;
     $readmemh(path, model_mem);
@@ -937,6 +985,7 @@
     quiet(300, "a status request of 12 nibbles");
     dl_packet(strap, REG_STATUS_REQUEST, 32'h0, LONG);
     quiet(300, "a status request of 14 nibbles");
+    want_crc_errors = 8'd4;
     status_is(8'd0, 8'h00, "status after packets of the wrong length");
 
     // sense interface
@@ -961,11 +1010,14 @@
     want_temp_low = pb(index, 7);
     check_status(index, 8'd0, 8'h00, "status with the bias off");
 
-    // STATUS_CLEAR clears the downlink CRC count
+    // STATUS_CLEAR clears the downlink error count
     command(($urandom & ~32'h7) | CMD_STATUS_CLEAR);
     want_crc_errors = 8'd0;
     status_is(8'd0, 8'h00, "status after STATUS_CLEAR");
 
+    // short, long and cut packets, saturation and clears, against the model
+    replay_downlink(8'd0, 8'h00);
+
     // writes that must change nothing: unused bits, lanes not built, unknown addresses
     send_case_regs("workload");
     for (int i = 0; i < REG_WORDS && reg_file[i] != 40'hFFFFFFFFFF; i++) begin
@@ -1007,7 +1059,7 @@
     want_crc_errors = 8'd0;
     status_is(8'd3, 8'h00, "status after STATUS_CLEAR");
     no_line_pending("registers");
-    $display("registers: writes, CRC count, foreign and malformed packets, status and sense checked");
+    $display("registers: writes, error count, foreign and malformed packets, status and sense checked");
 
     // packets while rst_n is low are ignored, also one that ends after the release
     fork
@@ -1028,6 +1080,15 @@
     join_none
     pulse_reset(100.0);
     wait (!dl_busy);
+    wait_core(10);
+    fork
+      begin
+        #(30.0);
+        dl_packet(strap, REG_STATUS_REQUEST, 32'h0, LONG);
+      end
+    join_none
+    pulse_reset(100.0);
+    wait (!dl_busy);
     quiet(300, "packets sent in reset");
     wait_core(200);
     want_crc_errors = 8'd0;
@@ -1558,6 +1619,15 @@
       adc_mode = ADC_GARBAGE;
       pulse_reset(100.0);
       forget_packets();
+
+      // a wrong length before the core is ready. It waits until the link domain has left reset,
+      // because one that starts earlier is a packet running at the release
+      fork
+        begin
+          #(100.0);
+          dl_packet(strap, REG_STATUS_REQUEST, 32'h0, (trial % 2 == 0) ? SHORT : LONG);
+        end
+      join_none
       #(500.0);
       adc_mode = ADC_IDLE;
       core_run = 1'b1;
@@ -1576,7 +1646,8 @@
     end
     if (accepted_first < 66 || accepted_first > 140)
       fail($sformatf("first request taken %0d core cycles after the core clock restarts", accepted_first));
-    $display("resets: core domain alone, first request taken %0d core cycles after restart", accepted_first);
+    $display("resets: core domain alone, first request taken %0d core cycles after restart, wrong lengths before it not counted",
+             accepted_first);
     fresh_reset();
     wait_core(200);
     short_case_start();
