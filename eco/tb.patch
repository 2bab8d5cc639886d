diff --git a/tb/asv_tb.sv b/tb/asv_tb.sv
index da8d23d..6a2bc0a 100644
--- a/tb/asv_tb.sv
+++ b/tb/asv_tb.sv
@@ -239,9 +239,11 @@ module asv_tb;
   endfunction
 
   task automatic do_load_case(input string name);
+    string folder;
     string path;
     for (int i = 0; i < 16384; i++) case_words[i] = '0;
-    path = $sformatf("tests/cases/%s_r%0d.hex", name, replicas);
+    folder = name.substr(0, 4) == "wrap_" ? "cases_eco1" : "cases";
+    path = $sformatf("tests/%s/%s_r%0d.hex", folder, name, replicas);
     $readmemh(path, case_words);
     if (case_words[0] !== 32'h41535643 || header(3) != replicas) begin
       fail($sformatf("case file %s is missing or wrong", path));
@@ -286,6 +288,7 @@ module asv_tb;
 
   // PHY: frames of 128 beats and one gap, all frames the same until the next request
   int phy_seed = 0;
+  int phy_rotation = 0;
   int phy_mode = PHY_CLEAN;
   int phy_beat = 0;
   logic [5:0] phy_tag = '0;
@@ -381,7 +384,8 @@ module asv_tb;
     if (allowed_phase >= 0 && !(word[63:62] == 2'b10 && word[5:0] == 6'(allowed_phase)))
       fail($sformatf("settings word %h after a start cut by hresetn", word));
     if (word[63:62] == 2'b10) begin
-      build_capture(phy_seed, int'(word[5:0]), phase_requests);
+      // the channel's phase of a code is offset by the case's rotation
+      build_capture(phy_seed, (int'(word[5:0]) + phy_rotation) % 64, phase_requests);
       phy_tag = word[5:0];
       request_beat = phy_beat;
       request_time = $realtime;
@@ -674,7 +678,7 @@ module asv_tb;
     wait_core_ready();
     powered_up = 1'b1;
     read_register(ID, id);
-    if (id[31:4] != 28'h4153561 || id[3:0] < 2 || id[3:0] > 5) fail($sformatf("ID %h", id));
+    if (id[31:4] != 28'h4153562 || id[3:0] < 2 || id[3:0] > 5) fail($sformatf("ID %h", id));
     else replicas = int'(id[3:0]);
   endtask
 
@@ -720,6 +724,7 @@ module asv_tb;
     words_taken = 0;
     phase_requests = 0;
     phy_seed = header(2);
+    phy_rotation = header(18);
     words_checked = check_words;
     setting_seen = 1'b0;
   endtask
@@ -1104,7 +1109,7 @@ module asv_tb;
     logic [127:0] record;
 
     // reset values
-    expect_register(ID, 32'h41535610 | replicas, "ID");
+    expect_register(ID, 32'h41535620 | replicas, "ID");
     expect_register(CTRL, 32'h0, "CTRL");
     expect_register(STATUS, 32'h2, "STATUS after reset");
     expect_register(RESULT_SETTING, 32'h0, "RESULT_SETTING");
@@ -2022,7 +2027,7 @@ module asv_tb;
     hresetn = 1'b1;
     drive_address_now(1'b0, ID, 32'h0);
     ahb_data_phase(1'b0, 32'h0, data, response);
-    if (response != OKAY || data != (32'h41535610 | replicas)) fail($sformatf("ID read after hresetn gave %h", data));
+    if (response != OKAY || data != (32'h41535620 | replicas)) fail($sformatf("ID read after hresetn gave %h", data));
 
     // near an hclk edge while START's request is high: no start from a partly cleared configuration
     started = 0;
@@ -2155,6 +2160,247 @@ module asv_tb;
     end
   endtask
 
+  // phase wrap of release 1.3
+  localparam logic [31:0] WRAP = 32'h8000_0000;
+  localparam logic [31:0] PHASE_AXIS_RESET = 32'h0420_3f00;
+  localparam logic [31:0] TAP_AXIS_RESET = 32'h0300_1f20;
+
+  task automatic expect_phase(input string what, input logic [63:0] word, input int phase);
+    if (int'(word[5:0]) != phase) fail($sformatf("%s: phase %0d, expected %0d", what, word[5:0], phase));
+  endtask
+
+  // a search that ends before its third phase request cannot reach the wrapped step that a run aims at
+  task automatic wait_third_request();
+    while (phase_requests < 3 && !setting_seen) @(posedge core_clk);
+    if (phase_requests < 3) begin
+      fail($sformatf("%s: search ended after %0d phase requests", case_name, phase_requests));
+      $display("BENCH FAIL");
+      $finish;
+    end
+  endtask
+
+  task automatic run_wrap();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [127:0] record;
+    int response;
+
+    // WRAP read-back and byte lanes
+    expect_register(AXIS, PHASE_AXIS_RESET, "AXIS 0 after reset");
+    for (int a = 0; a < 6; a++) write_register(AXIS + 16'(4 * a), 32'hffff_ffff);
+    expect_register(AXIS, 32'h873f_3f3f, "AXIS 0 after a write of all ones");
+    for (int a = 1; a < 6; a++)
+      expect_register(AXIS + 16'(4 * a), 32'h073f_3f3f, $sformatf("AXIS %0d after a write of all ones", a));
+    write_register(AXIS, PHASE_AXIS_RESET);
+    for (int a = 1; a < 6; a++) write_register(AXIS + 16'(4 * a), TAP_AXIS_RESET);
+    ahb_access(1'b1, AXIS + 3, 3'd0, 32'h80_eeeeee, data, response);
+    if (response != OKAY) fail("byte write to AXIS 0 lane 3 refused");
+    expect_register(AXIS, 32'h8020_3f00, "AXIS 0 after a byte write of 80 to lane 3");
+    ahb_access(1'b1, AXIS + 2, 3'd0, 32'h00ff_0000, data, response);
+    expect_register(AXIS, 32'h803f_3f00, "AXIS 0 after a byte write of ff to lane 2");
+    ahb_access(1'b1, AXIS + 3, 3'd0, 32'h04_eeeeee, data, response);
+    expect_register(AXIS, 32'h043f_3f00, "AXIS 0 after a byte write of 04 to lane 3");
+    ahb_access(1'b1, AXIS + 4 + 3, 3'd0, 32'hff_eeeeee, data, response);
+    if (response != OKAY) fail("byte write to AXIS 1 lane 3 refused");
+    expect_register(AXIS + 4, 32'h0700_1f20, "AXIS 1 after a byte write of ff to lane 3");
+    write_register(AXIS, PHASE_AXIS_RESET);
+    write_register(AXIS + 4, TAP_AXIS_RESET);
+
+    // start checks with and without WRAP
+    write_register(AXIS, 32'h0420_0a30);
+    expect_error(1'b1, CTRL, 3'd2, START, "START with phase min 48 above max 10 and WRAP clear");
+    expect_error(1'b1, CTRL, 3'd2, MEASURE, "MEASURE with phase min 48 above max 10 and WRAP clear");
+    write_register(AXIS, 32'h0430_2010);
+    expect_error(1'b1, CTRL, 3'd2, START, "START with phase start 48 above max 32 and WRAP clear");
+    write_register(AXIS, PHASE_AXIS_RESET | WRAP);
+    write_register(AXIS + 4, 32'h0300_0a10);
+    expect_error(1'b1, CTRL, 3'd2, START, "START with WRAP set and c0 min above max");
+    write_register(AXIS + 4, TAP_AXIS_RESET);
+    write_register(AXIS, PHASE_AXIS_RESET);
+    expect_register(STATUS, 32'h2, "STATUS after refused commands");
+
+    // optimum across the wrap
+    run_case("wrap_up", 140);
+    expect_phase("wrap_up: request of c + S from 50 at S = 16", word_log[2], 2);
+    expect_register(RESULT_SETTING, case_words[5], "wrap_up: RESULT_SETTING");
+    if (case_words[5][5:0] != 0) fail("wrap_up does not end on code 0");
+    run_case("tiny", 140);
+    run_case("wrap_down", 270);
+    expect_phase("wrap_down: request of c - S from 14 at S = 16", word_log[1], 62);
+    if (case_words[5][5:0] != 0) fail("wrap_down does not end on code 0");
+
+    // starts at 0 and 63
+    run_case("wrap_start0", 140);
+    expect_phase("wrap_start0: request of c - S from 0 at S = 16", word_log[1], 48);
+    run_case("wrap_start63", 140);
+    expect_phase("wrap_start63: request of c + S from 63 at S = 16", word_log[2], 15);
+
+    // one candidate at S = 32
+    run_case("wrap_half", 140);
+    expect_phase("wrap_half: start request", word_log[0], 16);
+    expect_phase("wrap_half: the request at S = 32", word_log[1], 48);
+    expect_phase("wrap_half: first request at S = 16", word_log[2], 32);
+    expect_phase("wrap_half: second request at S = 16", word_log[3], 0);
+    read_record(1, record, response);
+    expect_phase("wrap_half: record 1", record[63:0], 48);
+    read_record(2, record, response);
+    expect_phase("wrap_half: record 2", record[63:0], 32);
+
+    // 47 and 15 tie below the starved centre 63, and c - S = 47 must win
+    run_case("wrap_tie", 140);
+    expect_phase("wrap_tie: request of c - S", word_log[1], 47);
+    expect_phase("wrap_tie: request of c + S", word_log[2], 15);
+    expect_phase("wrap_tie: first request at S = 8", word_log[3], 39);
+    expect_register(RESULT_SETTING, case_words[5], "wrap_tie: RESULT_SETTING");
+    if (case_words[5][5:0] != 47) fail("wrap_tie does not end on code 47");
+
+    // measure with WRAP
+    load_case("wrap_measure");
+    configure_case();
+    write_register(AXIS, case_register(AXIS) & ~WRAP);
+    expect_error(1'b1, CTRL, 3'd2, MEASURE, "MEASURE with phase min 50 above max 5 and WRAP clear");
+    run_case("wrap_measure", 140);
+
+    // AXIS 0 writes while busy
+    load_case("wrap_up");
+    configure_case();
+    arm_bench(1'b1);
+    issue_command(START);
+    expect_error(1'b1, AXIS, 3'd2, PHASE_AXIS_RESET, "AXIS 0 write with WRAP clear while BUSY");
+    expect_error(1'b1, AXIS + 3, 3'd0, 32'h04_000000, "byte write of 04 to AXIS 0 lane 3 while BUSY");
+    expect_register(AXIS, case_register(AXIS), "wrap_up: AXIS 0 after writes refused while BUSY");
+    wait_not_busy(140, status);
+    check_result(status);
+    load_case("tiny");
+    configure_case();
+    arm_bench(1'b1);
+    issue_command(START);
+    expect_error(1'b1, AXIS, 3'd2, case_register(AXIS) | WRAP, "AXIS 0 write with WRAP set while BUSY");
+    expect_error(1'b1, AXIS + 3, 3'd0, 32'h80_000000, "byte write of 80 to AXIS 0 lane 3 while BUSY");
+    expect_register(AXIS, case_register(AXIS), "tiny: AXIS 0 after writes refused while BUSY");
+    wait_not_busy(140, status);
+    check_result(status);
+
+    // abort in the wrapped step
+    for (int i = 0; i < 2; i++) begin
+      load_case("wrap_up");
+      configure_case();
+      arm_bench(1'b1);
+      mid_frame = 1'b1;
+      issue_command(START);
+      wait_third_request();
+      mid_frame = 1'b0;
+      expect_phase("wrap_up: request before ABORT", word_log[2], 2);
+      if (i == 0) begin
+        repeat (64) @(posedge cap_clk);
+      end else begin
+        wait (done_known);
+        repeat (PASS_LENGTH / 2) @(posedge core_clk);
+      end
+      write_register(CTRL, ABORT);
+      wait_not_busy(70, status);
+      wait_words_drained();
+      expect_equal("ABORT in a wrapped step: STATUS.RESULT", status[7:4], 4);
+      if (words_taken != 3) fail($sformatf("ABORT in a wrapped step: %0d words taken", words_taken));
+      check_cut_short(status, 4);
+    end
+
+    // capture timeout in the wrapped step
+    load_case("wrap_timeout");
+    configure_case();
+    arm_bench(1'b1);
+    issue_command(START);
+    wait_third_request();
+    phy_mode = PHY_REFUSE;
+    wait_not_busy(140, status);
+    phy_mode = PHY_CLEAN;
+    expect_equal("wrap_timeout: STATUS.RESULT", status[7:4], 2);
+    if (words_taken != 3) fail($sformatf("wrap_timeout: %0d words taken", words_taken));
+    check_cut_short(status, 2);
+    run_case("wrap_start63", 140);
+  endtask
+
+  task automatic run_wrap_resets();
+    logic [31:0] status;
+    logic [31:0] data;
+    int response;
+    realtime request_edge;
+    int first_request;
+    int last;
+    string outcome;
+
+    // hresetn alone clears WRAP
+    load_case("wrap_up");
+    configure_case();
+    expect_register(AXIS, case_register(AXIS), "AXIS 0 with WRAP set");
+    @(posedge hclk);
+    #(DRIVE_NS);
+    hresetn = 1'b0;
+    #(MIN_RESET_NS);
+    release_hresetn();
+    expect_register(AXIS, PHASE_AXIS_RESET, "AXIS 0 after hresetn alone");
+
+    // core reset alone in mid-search
+    load_case("wrap_down");
+    configure_case();
+    arm_bench(1'b1);
+    issue_command(START);
+    wait_third_request();
+    repeat (100) @(posedge core_clk);
+    pulse_core_reset(MIN_RESET_NS);
+    wait_core_ready();
+    read_status(status);
+    if (status[0] !== 1'b0 || status[7:4] != 6)
+      fail($sformatf("STATUS %h after a core reset in a wrapped search", status));
+    expect_register(AXIS, case_register(AXIS), "AXIS 0 after core_rst_n alone");
+    arm_bench(1'b1);
+    ahb_access(1'b1, CTRL, 3'd2, START, data, response);
+    if (response != OKAY) fail("START with WRAP set and phase min above max refused after core_rst_n");
+    wait_not_busy(270, status);
+    wait_words_drained();
+    check_result(status);
+
+    // The configuration is written once before the sweep, so that a core reset that cleared WRAP would refuse
+    // the last START, whose phase min lies above max.
+    load_case("wrap_tiny");
+    configure_case();
+    arm_bench(1'b1);
+    issue_command(START);
+    request_edge = sequence_start_time[0] + hclk_period;
+    while (coef_valid !== 1'b1) @(posedge core_clk);
+    first_request = int'(core_edges_between(request_edge, $realtime)) - 1;
+    wait_not_busy(140, status);
+    wait_words_drained();
+    check_result(status);
+    last = first_request + int'($ceil(3 * hclk_period / core_period)) + 6;
+    for (int i = -2; i <= last; i++) begin
+      arm_bench(1'b1);
+      wait_core_ready();
+      fork
+        write_register(CTRL, START);
+        begin
+          @(address_phase_taken);
+          request_edge = sequence_start_time[0] + hclk_period;
+          wait_until(core_drive_time(request_edge, i), "core reset in the start handshake");
+          if (coef_valid === 1'b1 || words_taken > 0) outcome = "request out";
+          else outcome = "no request";
+          pulse_core_reset(MIN_RESET_NS);
+        end
+      join
+      $display("wrap start sweep %0d: reset at core cycle %0d, phase request at core cycle %0d (%0d), %s", i + 2, i,
+               first_request, i - first_request, outcome);
+      wait_core_ready();
+      read_status(status);
+      if (status[0] !== 1'b0 || status[7:4] != 6) fail($sformatf("STATUS %h after core reset at %0d", status, i));
+      expect_register(AXIS, case_register(AXIS), $sformatf("AXIS 0 after core reset at %0d", i));
+    end
+    arm_bench(1'b1);
+    issue_command(START);
+    wait_not_busy(140, status);
+    wait_words_drained();
+    check_result(status);
+  endtask
+
   // four-state check: no control output unknown once reset has acted
   task automatic run_xcheck();
     repeat (200) begin
@@ -2196,6 +2442,8 @@ module asv_tb;
       "hclk_reset": run_hclk_reset();
       "resets": run_resets();
       "xcheck": run_xcheck();
+      "wrap": run_wrap();
+      "wrap_resets": run_wrap_resets();
       default: fail($sformatf("no test %s", test_name));
     endcase
     $display("%s: %0d mismatches, %0.1f us simulated", test_name, errors, $realtime / 1000.0);
