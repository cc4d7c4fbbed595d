diff -ruN a/tb/narooma_vnf_tb.sv b/tb/narooma_vnf_tb.sv
--- a/tb/narooma_vnf_tb.sv
+++ b/tb/narooma_vnf_tb.sv
@@ -20,8 +20,9 @@
   localparam logic [11:0] COMMIT_ADDRESS = 12'h008;
   localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
   localparam logic [11:0] RANGE0_ADDRESS = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h564E4601;
+  localparam logic [31:0] ID_VALUE = 32'h564E4602;
   localparam logic [31:0] DEFAULT_CONTROL = 32'h0000_0004;
+  localparam logic [31:0] CONTROL_NIR_OFF = 32'h0000_0010;
   localparam logic [31:0] DEFAULT_RANGE [4] = '{32'hC0E1F7FF, 32'h3753759B, 32'h060B1423, 32'h00010103};
   localparam logic [31:0] STATUS_BUSY = 32'h100;
   localparam logic [31:0] STATUS_CLEAR_PENDING = 32'h200;
@@ -159,6 +160,8 @@
   bit match_alternate;
   int alternate_outcome [MAX_STRIPES];          // 1 main, 2 alternative, 3 both
   longint outputs_checked;
+  longint day_beats_checked;
+  longint output_end_cycle [MAX_STRIPES];
   bit scoreboard_on;
 
   // MONITOR STATE
@@ -404,6 +407,7 @@
     logic [21:0] beat;
     logic [21:0] wanted;
     logic [21:0] other;
+    logic [19:0] visible;
     int stripe;
     int position;
     int row;
@@ -506,6 +510,18 @@
                            segment_offset, stripe, beat_text(wanted), beat_text(other), beat_text(beat)));
           end
         end
+
+        // day mode passes the visible beat through, whatever the expected file holds
+        if (segments[0].alternate < 0 && stripe_regular[stripe] && day_config(stripe_config[stripe])) begin
+          width = stripe_width[stripe];
+          position = stripe_in_start[stripe] + (segment_offset / (width - 8) + 4) * width + segment_offset % (width - 8) + 4;
+          visible = input_words[1 + position][19:0];
+          if (beat[19:0] != visible) begin
+            fail($sformatf("day-mode beat %0d of stripe %0d is not its visible input (input.hex entry %0d, chroma %03h luma %03h): got %s",
+                           segment_offset, stripe, position, visible[19:10], visible[9:0], beat_text(beat)));
+          end
+          day_beats_checked++;
+        end
         if (measure && stripe_regular[stripe]) begin
           width = stripe_width[stripe];
           row = segment_offset / (width - 8);
@@ -519,6 +535,7 @@
         segment_offset++;
         if (segment_offset == segments[0].count) begin
           if (segments[0].alternate >= 0) alternate_outcome[stripe] = {match_alternate, match_main};
+          output_end_cycle[stripe] = cycle;
           void'(segments.pop_front());
           segment_offset = 0;
           match_main = 1;
@@ -681,6 +698,10 @@
     return 1;
   endfunction
 
+  function automatic bit day_config(input int index);
+    return (config_word(index, 0) & CONTROL_NIR_OFF) != 0;
+  endfunction
+
   function automatic bit default_config(input int index);
     if (config_word(index, 0) != DEFAULT_CONTROL) return 0;
     for (int i = 0; i < 4; i++) begin
@@ -695,7 +716,7 @@
   endtask
 
   task automatic check_shadow(input int index);
-    apb_check(CONTROL_ADDRESS, config_word(index, 0) & 32'hF);
+    apb_check(CONTROL_ADDRESS, config_word(index, 0) & 32'h1F);
     for (int i = 0; i < 4; i++) apb_check(RANGE0_ADDRESS + 12'(4 * i), config_word(index, i + 1));
   endtask
 
@@ -1131,9 +1152,12 @@
     order_all();
     stream_stripes();
     drain();
-    if (figures) begin
+    if (figures && measured_beats < 2) begin
+      fail($sformatf("%0d input beats measured at full rate, the rate needs two", measured_beats));
+    end else if (figures) begin
+      // N beats span N - 1 slots from the first to the last
       seconds = real'(measured_last - measured_first) * clk_period_ps * 1.0e-12;
-      $display("FIGURE mpixel_per_s %0.3f", real'(measured_beats) / seconds / 1.0e6);
+      $display("FIGURE mpixel_per_s %0.3f", real'(measured_beats - 1) / seconds / 1.0e6);
       $display("FIGURE latency_over_rows_cycles %0d", latency_worst);
       $display("FIGURE stream_start_ns %0.3f", cycle_time(measured_first));
       $display("FIGURE stream_end_ns %0.3f", cycle_time(measured_last));
@@ -1230,7 +1254,7 @@
 
     // unused bits read 0 and ignore writes
     apb_write(CONTROL_ADDRESS, 32'hFFFF_FFF7);
-    apb_check(CONTROL_ADDRESS, 32'h7);
+    apb_check(CONTROL_ADDRESS, 32'h17);
     apb_write(COMMIT_ADDRESS, 32'hFFFF_FFFE);
     apb_check(COMMIT_ADDRESS, 32'h0);
     apb_write(STATUS_ADDRESS, 32'hFFFF_FCF0);
@@ -1643,6 +1667,164 @@
     finish_run();
   endtask
 
+  // RUN: DAY MODE
+  // A stripe with the same input and a configuration that differs only in nir_off, or -1.
+  function automatic int mode_twin(input int stripe);
+    bit same;
+    for (int t = 0; t < stripe_count; t++) begin
+      if (t == stripe || !stripe_regular[t] || stripe_in_count[t] != stripe_in_count[stripe]) continue;
+      if (config_word(stripe_config[t], 0) != (config_word(stripe_config[stripe], 0) ^ CONTROL_NIR_OFF)) continue;
+      same = 1;
+      for (int i = 1; i < 5; i++) if (config_word(stripe_config[t], i) != config_word(stripe_config[stripe], i)) same = 0;
+      for (int i = 0; i < stripe_in_count[t] && same; i++) begin
+        if (input_words[1 + stripe_in_start[t] + i] != input_words[1 + stripe_in_start[stripe] + i]) same = 0;
+      end
+      if (same) return t;
+    end
+    return -1;
+  endfunction
+
+  // A CONTROL write that flips nir_off in the access after the commit is refused, and neither the shadow
+  // nor the bank it was copied into changes.
+  task automatic refused_mode_write(input int stripe);
+    int index;
+    index = stripe_config[stripe];
+    write_shadow(index);
+    apb_write(COMMIT_ADDRESS, 32'h1);
+    apb_write(CONTROL_ADDRESS, config_word(index, 0) ^ CONTROL_NIR_OFF, 1);
+    apb_check(CONTROL_ADDRESS, config_word(index, 0));
+    wait_pending_clear();
+    check_shadow(index);
+    push_stripe(stripe);
+    drain(20);
+  endtask
+
+  task automatic run_day_mode();
+    int day_plain;
+    int night_plain;
+    int day_pair;
+    int night_pair;
+    int other_day;
+    int first;
+    int second;
+    int first_last;
+    int gate;
+    int base;
+    longint swap_cycle;
+    load_case("day_mode");
+    initial_reset();
+    ready_mode = READY_ALWAYS;
+    credit_check = 1;
+
+    // stripes with a twin in the other mode, one pair on the default table
+    day_plain = -1;
+    day_pair = -1;
+    other_day = -1;
+    for (int s = 0; s < stripe_count; s++) begin
+      if (!stripe_regular[s] || stripe_expected_count[s] == 0 || !day_config(stripe_config[s])) continue;
+      if (mode_twin(s) >= 0 && default_config(stripe_config[mode_twin(s)])) begin
+        if (day_plain < 0) day_plain = s;
+      end else if (mode_twin(s) >= 0) begin
+        if (day_pair < 0) day_pair = s;
+      end
+    end
+    if (day_plain < 0 || day_pair < 0) fail("bench: the day_mode case needs two stripes in both modes, one pair with the default table");
+    night_plain = mode_twin(day_plain);
+    night_pair = mode_twin(day_pair);
+    for (int s = 0; s < stripe_count && other_day < 0; s++) begin
+      if (stripe_regular[s] && stripe_expected_count[s] != 0 && day_config(stripe_config[s])
+          && config_word(stripe_config[s], 1) != config_word(stripe_config[day_plain], 1)) other_day = s;
+    end
+    if (other_day < 0) fail("bench: the day_mode case needs a day-mode stripe with another range table");
+
+    // nir_off in CONTROL
+    apb_check(ID_ADDRESS, ID_VALUE);
+    check_default_registers();
+    apb_write(CONTROL_ADDRESS, DEFAULT_CONTROL | CONTROL_NIR_OFF);
+    apb_check(CONTROL_ADDRESS, 32'h14);
+    apb_write(CONTROL_ADDRESS, ~CONTROL_NIR_OFF);
+    apb_check(CONTROL_ADDRESS, 32'hF);
+    apb_write(CONTROL_ADDRESS, CONTROL_NIR_OFF);
+    apb_check(CONTROL_ADDRESS, 32'h10);
+
+    // refused writes of nir_off, both ways
+    refused_mode_write(day_plain);
+    refused_mode_write(night_plain);
+
+    // every stripe in order, each commit right after a bank swap, with refused writes while pending
+    gap_check = 1;
+    commit_config(stripe_config[0]);
+    order_all();
+    stream_stripes(1);
+    drain();
+
+    // Commit the other mode half way through a stripe and let the next stripe follow back to back. The
+    // previous stripe's last outputs leave after the swap, and they must keep the mode of their own bank.
+    for (int round = 0; round < 2; round++) begin
+      first = round == 0 ? day_pair : night_pair;
+      second = round == 0 ? night_pair : day_pair;
+      first_last = stripe_in_start[first] + stripe_in_count[first] - 1;
+      commit_config(stripe_config[first]);
+      base = stripe_starts[first];
+      push_stripe(first);
+      gate = new_gate();
+      push_stripe(second, gate);
+      write_shadow(stripe_config[second]);
+      wait_accepted(first, base, stripe_in_count[first] / 2);
+      commit();
+      if (last_accepted_index >= first_last) fail($sformatf("bench: the commit did not complete within stripe %0d", first));
+      gate_open[gate] = 1;
+      drain();
+      swap_cycle = accept_cycle[stripe_in_start[second]];
+      if (swap_cycle - accept_cycle[first_last] != SLOT) begin
+        fail($sformatf("stripe %0d started %0d cycles after the last beat of stripe %0d, not back to back",
+                       second, swap_cycle - accept_cycle[first_last], first));
+      end
+      if (output_end_cycle[first] <= swap_cycle + 10 * SLOT) fail($sformatf("bench: stripe %0d has no tail after the swap", first));
+      $display("commit half way through stripe %0d: stripe %0d followed back to back, and the last output of stripe %0d left %0d cycles after the swap",
+               first, second, first, output_end_cycle[first] - swap_cycle);
+    end
+
+    // clk-domain reset mid-stripe with nir_off in both banks; the banks fall back to night mode with the
+    // defaults, and the shadow keeps its day-mode configuration
+    commit_config(stripe_config[other_day]);
+    stream_order = '{other_day, day_plain};
+    base = stripe_starts[day_plain];
+    stream_stripes();
+    wait_accepted(day_plain, base, stripe_in_count[day_plain] / 2);
+    if (outputs_checked == 0) fail("bench: no output before the clk-domain reset");
+    pulse_resets(1, 0, 48, 4, 0);
+    wait_clk(16);
+    if (first_accept_after_reset < 0 || first_accept_after_reset - pixel_release_cycle > 16) begin
+      fail("no input beat accepted within 16 cycles after the clk-domain reset");
+    end
+    wait_status(STATUS_CONFIG_LOST, 32'h30F, 20, "config_lost after the clk-domain reset in day mode");
+    apb_write(STATUS_ADDRESS, STATUS_CONFIG_LOST);
+    apb_check(STATUS_ADDRESS, 32'h0, 32'h20F);
+    drain();
+    check_shadow(stripe_config[day_plain]);
+    push_stripe(night_plain);
+    drain();
+
+    // recommit, day mode again
+    commit_config(stripe_config[day_plain]);
+    push_stripe(day_plain);
+    drain();
+
+    // pclk-domain reset alone: the shadow returns to night mode, the active bank stays in day mode
+    apb_write(CONTROL_ADDRESS, DEFAULT_CONTROL | CONTROL_NIR_OFF);
+    pulse_resets(0, 1, 0, 0, 4);
+    wait_pclk(4);
+    check_default_registers();
+    apb_check(STATUS_ADDRESS, 32'h0, 32'h20F);
+    push_stripe(day_plain);
+    drain();
+
+    if (day_beats_checked == 0) fail("bench: no day-mode beat checked against its visible input");
+    $display("%0d day-mode beats matched their visible input", day_beats_checked);
+    finish_run();
+  endtask
+
   // MAIN
   initial begin
     failed = 0;
@@ -1718,10 +1900,12 @@
     commits_timed = 0;
     commit_cycles_worst = 0;
     pending_cycles_after_write = 0;
+    day_beats_checked = 0;
     for (int s = 0; s < MAX_STRIPES; s++) begin
       gate_open[s] = 0;
       stripe_starts[s] = 0;
       alternate_outcome[s] = 0;
+      output_end_cycle[s] = 0;
     end
     watchdog_ns = 1.0e6;
 
@@ -1750,6 +1934,7 @@
       "reset_handshake": run_reset_handshake();
       "content": run_full_rate("content", 0);
       "test_mode": run_test_mode();
+      "day_mode": run_day_mode();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   end
diff -ruN a/tb/xsim_tb.sv b/tb/xsim_tb.sv
--- a/tb/xsim_tb.sv
+++ b/tb/xsim_tb.sv
@@ -7,7 +7,7 @@
   localparam int RUN_CYCLES = 800;              // clk cycles after rst_n rises
   localparam int WIDTH = 12;                    // one stripe of 12 columns and 10 rows
   localparam int HEIGHT = 10;
-  localparam logic [31:0] ID_VALUE = 32'h564E4601;
+  localparam logic [31:0] ID_VALUE = 32'h564E4602;
 
   // PORTS
   logic        clk = 0;
