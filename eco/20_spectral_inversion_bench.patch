diff -ruN a/tb/duc_tb_check.sv b/tb/duc_tb_check.sv
--- a/tb/duc_tb_check.sv
+++ b/tb/duc_tb_check.sv
@@ -87,6 +87,8 @@
     longint read_cycle;
     longint frame;
     int quiet;
+    int inversion;
+    logic [63:0] samples;
     logic [63:0] expected;
     read_cycle = cycle - latency_first;
     frame = read_cycle - session_read0;
@@ -97,7 +99,11 @@
     if (frame < 0 && frame >= -quiet) begin
       expected = '0;
     end else if (frame >= 0 && frame < stream_frames && stream_care[frame]) begin
-      expected = expected_link_words(link, int'(frame));
+      inversion = inversion_at(link, cycle);
+      if (inversion < 0) begin
+        return;
+      end
+      expected = expected_link_words(link, int'(frame), inversion == 1);
     end else begin
       return;
     end
@@ -111,6 +117,15 @@
       return;
     end
 
+    // Count the words checked under inversion
+    if (frame >= 0 && inversion_at(link, cycle) == 1 && expected[63:32] != '0) begin
+      samples = stream_out[frame][127-64*link-:64];
+      inv_words[link]++;
+      if (samples[31:16] == 16'h8000 || samples[15:0] == 16'h8000) begin
+        inv_clip_words[link]++;
+      end
+    end
+
     // Count complex samples inside segments
     foreach (segment_start[segment]) begin
       if (frame >= segment_start[segment] && frame < segment_end[segment]) begin
diff -ruN a/tb/duc_tb_pkg.sv b/tb/duc_tb_pkg.sv
--- a/tb/duc_tb_pkg.sv
+++ b/tb/duc_tb_pkg.sv
@@ -32,6 +32,9 @@
   localparam int CTRL_LINK1_EN = 3;
   localparam int CTRL_RX_EN = 4;
   localparam int CTRL_SCR = 5;
+  localparam int CTRL_CH0_INV = 6;
+  localparam int CTRL_CH1_INV = 7;
+  localparam logic [31:0] CTRL_MASK = 32'hFF;
   localparam int IRQ_DRIFT0 = 0;
   localparam int IRQ_DRIFT1 = 1;
   localparam int IRQ_LANE_LOST0 = 2;
@@ -190,6 +193,21 @@
     history_out = history;
   endfunction
 
+  // Scramble one word
+  function automatic void scramble_word(input logic [31:0] plain, input logic [14:0] history_in,
+                                        output logic [31:0] scrambled, output logic [14:0] history_out);
+    logic [14:0] history;
+    logic bit_out;
+    history = history_in;
+    scrambled = '0;
+    for (int n = 0; n < 32; n++) begin
+      bit_out = plain[stream_bit_index(n)] ^ history[13] ^ history[14];
+      scrambled[stream_bit_index(n)] = bit_out;
+      history = {history[13:0], bit_out};
+    end
+    history_out = history;
+  endfunction
+
   // Pack two samples into a lane word, first sample in octets 0 and 1
   function automatic logic [31:0] pack_samples(input int first, input int second);
     logic [15:0] a;
@@ -342,6 +360,29 @@
   int cfg_scr = 1;
   int cfg_delay[2] = '{0, 0};
   int cfg_hb_taps = 19;
+  bit cfg_inv[2] = '{1'b0, 1'b0};
+
+  // Inversion of each link's Q lane before a switch window. The shadow value holds after the window, and the switch
+  // analysis judges the words inside it.
+  bit inv_before[2] = '{1'b0, 1'b0};
+  longint inv_window_first[2] = '{-1, -1};
+  longint inv_window_last[2] = '{-1, -1};
+
+  // Inversion of a link's Q lane in a port cycle, -1 inside a switch window
+  function automatic int inversion_at(input int link, input longint cycle);
+    if (cycle < inv_window_first[link]) begin
+      return int'(inv_before[link]);
+    end
+    if (cycle <= inv_window_last[link]) begin
+      return -1;
+    end
+    return int'(cfg_inv[link]);
+  endfunction
+
+  // Negate a sample and clip, so that -32768 leaves as +32767
+  function automatic int invert_sample(input logic [15:0] sample);
+    return sat16(-longint'($signed(sample)));
+  endfunction
 
   // Release point within the multiframe
   function automatic int release_offset();
@@ -598,13 +639,16 @@
   endfunction
 
   // Expected transmit words of a link, I lane in bits 31:0 and Q lane in 63:32
-  function automatic logic [63:0] expected_link_words(input int link, input int frame);
+  function automatic logic [63:0] expected_link_words(input int link, input int frame, input bit invert = 1'b0);
     logic [63:0] samples;
     logic [31:0] lane_i;
     logic [31:0] lane_q;
     samples = stream_out[frame][127-64*link-:64];
     lane_i = pack_samples(int'(samples[63:48]), int'(samples[47:32]));
     lane_q = pack_samples(int'(samples[31:16]), int'(samples[15:0]));
+    if (invert) begin
+      lane_q = pack_samples(invert_sample(samples[31:16]), invert_sample(samples[15:0]));
+    end
     return {lane_q, lane_i};
   endfunction
 
@@ -647,4 +691,8 @@
   longint rate_last_ps = -1;
   longint rate_samples = 0;
 
+  // Words checked with the Q lane inverted, and those among them in which the model's Q sample is -32768
+  int inv_words[2] = '{0, 0};
+  int inv_clip_words[2] = '{0, 0};
+
 endpackage
diff -ruN a/tb/wrench_duc_tb.sv b/tb/wrench_duc_tb.sv
--- a/tb/wrench_duc_tb.sv
+++ b/tb/wrench_duc_tb.sv
@@ -347,6 +347,8 @@
     cfg_scr = int'(staged[ADDR_CTRL/4][CTRL_SCR]);
     cfg_delay[0] = int'(staged[ADDR_DELAY0/4][9:0]);
     cfg_delay[1] = int'(staged[ADDR_DELAY1/4][9:0]);
+    cfg_inv[0] = staged[ADDR_CTRL/4][CTRL_CH0_INV];
+    cfg_inv[1] = staged[ADDR_CTRL/4][CTRL_CH1_INV];
     if (cfg_k != k_before) begin
       lmfc_c0 = -1;
     end
@@ -414,6 +416,7 @@
       bench_error($sformatf("UPDATE reads %h after %0d reads, the automatic load does not end", value, polls));
     end
     core_reload_open = 1'b0;
+    close_inversion_windows();
     if (rise_ps >= 0) begin
       bench_note($sformatf("automatic load done: BUSY read as 1 up to %0d ns after the reset", (busy_until_ps -
                                                                                              rise_ps) / 1000));
@@ -552,6 +555,8 @@
     cfg_rbd = 0;
     cfg_scr = 1;
     cfg_delay = '{0, 0};
+    open_inversion_windows();
+    cfg_inv = '{1'b0, 1'b0};
     lmfc_c0 = -1;
     lmfc_previous_until = -1;
     nco_align.delete();
@@ -593,6 +598,8 @@
   // Compare the scrambled words with the model's. They match only while every DATA word before the case carried
   // zero samples, as in the workload, since the scrambler history is then zero.
   duc_case raw_case;
+  int workload_invert = 0;
+  logic [14:0] raw_history[4] = '{15'd0, 15'd0, 15'd0, 15'd0};
   int raw_words = 0;
   longint raw_cycles[$];
   logic [127:0] raw_ports[$];
@@ -601,6 +608,8 @@
   always @(negedge core_clk) begin
     longint frame;
     logic [127:0] ports;
+    logic [31:0] expected_raw;
+    logic [63:0] samples;
     if (raw_case != null && session_open) begin
       raw_cycles.push_back(cycle_now());
       raw_ports.push_back({tx_lane0_data, tx_lane1_data, tx_lane2_data, tx_lane3_data});
@@ -614,9 +623,17 @@
         if (frame >= 0 && frame < raw_case.frames) begin
           raw_words++;
           for (int lane = 0; lane < 4; lane++) begin
-            if (ports[127-32*lane-:32] != raw_case.tx_frame[frame][139-36*lane-:32]) begin
+            expected_raw = raw_case.tx_frame[frame][139-36*lane-:32];
+
+            // Scramble the inverted model samples of an inverted Q lane with one history from frame 0
+            if (lane % 2 == 1 && cfg_inv[lane/2]) begin
+              samples = raw_case.out_frame[frame][127-64*(lane/2)-:64];
+              scramble_word(pack_samples(invert_sample(samples[31:16]), invert_sample(samples[15:0])),
+                            raw_history[lane], expected_raw, raw_history[lane]);
+            end
+            if (ports[127-32*lane-:32] != expected_raw) begin
               bench_error($sformatf("lane %0d frame %0d: scrambled word %h, the model sends %h", lane, frame,
-                                    ports[127-32*lane-:32], raw_case.tx_frame[frame][139-36*lane-:32]));
+                                    ports[127-32*lane-:32], expected_raw));
             end
           end
         end
@@ -633,6 +650,10 @@
     stream_place(source, 0, source.frames);
     start_up();
     configure_case(source, ENABLES_ALL);
+    if (workload_invert != 0) begin
+      load_ctrl(ctrl_inverted(2'(workload_invert)));
+      bench_note($sformatf("inversion bits %b", 2'(workload_invert)));
+    end
     host_multiframe = 2;
     wait_cycle(cycle_now() + 20);
     sysref_pulse(2);
@@ -740,7 +761,7 @@
     logic [31:0] patterns[3];
     addresses = '{ADDR_CTRL, ADDR_LINK_CFG, ADDR_NCO0_FTW, ADDR_NCO0_POFF, ADDR_NCO1_FTW, ADDR_NCO1_POFF,
                   ADDR_DELAY0, ADDR_DELAY1, ADDR_IRQ_ENABLE, ADDR_UPDATE};
-    masks = '{32'h3F, 32'h1F1F, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'h3FF, 32'h3FF, 32'h7F, 32'h0};
+    masks = '{CTRL_MASK, 32'h1F1F, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'h3FF, 32'h3FF, 32'h7F, 32'h0};
     patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
 
     // Check the reset values
@@ -783,7 +804,7 @@
     strobe_write(ADDR_NCO0_FTW, 32'hFFFF_FFFF, 4'b0000, 1'b0);
     apb_expect(ADDR_NCO0_FTW, 32'h01BB_33DD, 32'hFFFF_FFFF);
     strobe_write(ADDR_CTRL, 32'h0000_0000, 4'b1110, 1'b0);
-    apb_expect(ADDR_CTRL, 32'h3F & patterns[2], 32'hFFFF_FFFF);
+    apb_expect(ADDR_CTRL, CTRL_MASK & patterns[2], 32'hFFFF_FFFF);
 
     // Refuse unmapped and unaligned addresses
     expect_refused_read(12'h034);
@@ -990,6 +1011,7 @@
     if (collisions == 0 || cleared == 0 || cleared == 12) begin
       bench_error("the W1C sweep did not cover both outcomes and the collision");
     end
+    check_inversion_registers();
   endtask
 
   // Move the LMFC in DATA so that its count would have been count in c0, and check the full restart of every link
@@ -1180,6 +1202,7 @@
     if (latency_count < 12) begin
       bench_error($sformatf("only %0d latencies measured", latency_count));
     end
+    check_inversion_sysref(source);
   endtask
 
   // Place short segments of a case, each a latency marker
@@ -1546,6 +1569,7 @@
     check_enable = '{1'b1, 1'b1};
     wait_session(sessions + 1, 3000);
     wait_markers(2);
+    check_inversion_resets(source);
   endtask
 
   // Hold a DAC's SYNC~ low for some cycles
@@ -1802,6 +1826,7 @@
     if (latency_count != 16) begin
       bench_error($sformatf("%0d latencies measured after the probes, expected 16", latency_count));
     end
+    check_inversion_unscrambled(source);
   endtask
 
   // K of 20 and 5 after 32, scrambled and plain
@@ -1975,6 +2000,7 @@
     if (total == 0) begin
       bench_error("no tone reaches the clipping level");
     end
+    check_inversion_clip();
   endtask
 
   // Mixer output of one channel for a data frame at a given output phase
@@ -2292,6 +2318,7 @@
     if (check_words[1] < checked + 150) begin
       bench_error($sformatf("only %0d words of link 1 checked after the switch", check_words[1] - checked));
     end
+    check_inversion_switches(source);
   endtask
 
   // Lane buffer spacing from the clock edges, sampled at rising core edges. The receive clock gains or loses an
@@ -2434,6 +2461,824 @@
     end
   endtask
 
+  // Open a switch window on each inverted link, up to the end of the next automatic load
+  function automatic void open_inversion_windows();
+    for (int link = 0; link < 2; link++) begin
+      if (cfg_inv[link]) begin
+        inv_before[link] = 1'b1;
+        inv_window_first[link] = cycle_now() + 1;
+        inv_window_last[link] = 64'h7FFF_FFFF_FFFF_FFFF;
+      end
+    end
+  endfunction
+
+  // Close the open switch windows at the setup cycle of the read of BUSY 0
+  longint reload_done_cycle = -1;
+
+  function automatic void close_inversion_windows();
+    reload_done_cycle = cycle_at(u_apb.completion_ps - 40000);
+    for (int link = 0; link < 2; link++) begin
+      if (inv_window_last[link] > reload_done_cycle) begin
+        inv_window_last[link] = reload_done_cycle;
+      end
+    end
+  endfunction
+
+  // Cycles of the last CTRL load's UPDATE write and of the BUSY read that saw it done
+  longint load_write_cycle = -1;
+  longint load_done_cycle = -1;
+
+  // CTRL as staged with other inversion bits
+  function automatic logic [31:0] ctrl_inverted(input logic [1:0] invert);
+    logic [31:0] value;
+    value = staged[ADDR_CTRL/4];
+    value[CTRL_CH1_INV:CTRL_CH0_INV] = invert;
+    return value;
+  endfunction
+
+  // Stage and load CTRL, with a switch window on each link whose inversion changes. The Q lane switches at e + 3,
+  // after the edge that completes the UPDATE write and no later than the start of the setup cycle of the read of
+  // BUSY 0, two APB edges before it completes.
+  task automatic load_ctrl(input logic [31:0] value);
+    logic [31:0] read_data;
+    int polls;
+    stage(ADDR_CTRL, value);
+    for (int link = 0; link < 2; link++) begin
+      if (value[CTRL_CH0_INV+link] != cfg_inv[link]) begin
+        inv_before[link] = cfg_inv[link];
+        inv_window_first[link] = cycle_now();
+        inv_window_last[link] = 64'h7FFF_FFFF_FFFF_FFFF;
+      end
+    end
+    apb_write(ADDR_UPDATE, 32'h1);
+    load_write_cycle = cycle_at(u_apb.completion_ps);
+    polls = 0;
+    do begin
+      apb_read(ADDR_UPDATE, read_data);
+      polls++;
+    end while (read_data[1] && polls < 100);
+    if (read_data[1]) begin
+      bench_error("UPDATE.BUSY stays set");
+    end
+    load_done_cycle = cycle_at(u_apb.completion_ps - 40000);
+    predict_shadows();
+    for (int link = 0; link < 2; link++) begin
+      if (inv_window_last[link] > load_done_cycle) begin
+        inv_window_last[link] = load_done_cycle;
+      end
+    end
+  endtask
+
+  // Link words by port cycle while an inversion switch is observed, and the first cycle in which each link sends zero
+  bit inversion_capture = 1'b0;
+  logic [63:0] inversion_words[longint];
+  logic [35:0] port_words[longint];
+  longint zero_from[2] = '{-1, -1};
+  longint k_from[2] = '{-1, -1};
+
+  always @(posedge core_clk) begin
+    if (inversion_capture) begin
+      for (int link = 0; link < 2; link++) begin
+        if (dac_state[link] == DAC_DATA) begin
+          inversion_words[2*(cycle_now()-1)+link] = {dac_plain1[link], dac_plain0[link]};
+        end
+      end
+    end
+  end
+
+  always @(negedge core_clk) begin
+    if (inversion_capture) begin
+      if (zero_from[0] < 0 && {tx_lane0_charisk, tx_lane0_data, tx_lane1_charisk, tx_lane1_data} == '0) begin
+        zero_from[0] = cycle_now();
+      end
+      if (zero_from[1] < 0 && {tx_lane2_charisk, tx_lane2_data, tx_lane3_charisk, tx_lane3_data} == '0) begin
+        zero_from[1] = cycle_now();
+      end
+      if (k_from[0] < 0 && {tx_lane0_charisk, tx_lane0_data, tx_lane1_charisk, tx_lane1_data} == {2{4'hF, {4{CHAR_K}}}}) begin
+        k_from[0] = cycle_now();
+      end
+      if (k_from[1] < 0 && {tx_lane2_charisk, tx_lane2_data, tx_lane3_charisk, tx_lane3_data} == {2{4'hF, {4{CHAR_K}}}}) begin
+        k_from[1] = cycle_now();
+      end
+      port_words[2*cycle_now()] = {tx_lane1_charisk, tx_lane1_data};
+      port_words[2*cycle_now()+1] = {tx_lane3_charisk, tx_lane3_data};
+    end
+  end
+
+  // Check that no descrambled Q sample of an inverted lane is -32768
+  always @(posedge core_clk) begin
+    for (int link = 0; link < 2; link++) begin
+      if (dac_state[link] == DAC_DATA && inversion_at(link, cycle_now() - 1) == 1 &&
+          (dac_plain1[link][15:0] == 16'h0080 || dac_plain1[link][31:16] == 16'h0080)) begin
+        bench_error($sformatf("link %0d sends -32768 on its inverted Q lane", link));
+      end
+    end
+  end
+
+  // Count replaced octets on the Q lanes while they are inverted
+  int inv_replaced[2] = '{0, 0};
+
+  always @(negedge core_clk) begin
+    if (dac_state[0] == DAC_DATA && tx_lane1_charisk[3] && inversion_at(0, cycle_now()) == 1) begin
+      inv_replaced[0]++;
+    end
+    if (dac_state[1] == DAC_DATA && tx_lane3_charisk[3] && inversion_at(1, cycle_now()) == 1) begin
+      inv_replaced[1]++;
+    end
+  end
+
+  // Compare a link's Q lane words at the ports with the expected samples scrambled with one continuous history, or
+  // given character replacement without scrambling, from the word before the first one compared
+  task automatic check_raw_lane(input int link, input bit old_inv, input bit new_inv, input longint switch_cycle,
+                                input longint first, input longint last);
+    longint frame;
+    logic [63:0] expected;
+    logic [31:0] word;
+    logic [31:0] sent;
+    logic [31:0] unused;
+    logic [35:0] raw;
+    logic [14:0] history;
+    logic [7:0] previous_octet;
+    bit previous_replaced;
+    bit seeded;
+    bit replace;
+    int compared;
+    int errors;
+    seeded = 1'b0;
+    compared = 0;
+    errors = 0;
+    for (longint cycle = first; cycle <= last; cycle++) begin
+      frame = cycle - latency_first - session_read0;
+      if (frame < 0 || frame >= stream_frames || !stream_care[frame] || !port_words.exists(2 * cycle + link)) begin
+        seeded = 1'b0;
+        continue;
+      end
+      raw = port_words[2*cycle+link];
+      expected = expected_link_words(link, int'(frame), (cycle >= switch_cycle) ? new_inv : old_inv);
+      word = expected[63:32];
+
+      // Take the history or the last octet from the first word
+      if (!seeded) begin
+        descramble_word(raw[31:0], 15'd0, unused, history);
+        previous_octet = word[31:24];
+        previous_replaced = raw[35];
+        seeded = 1'b1;
+        continue;
+      end
+      if (cfg_scr != 0) begin
+        scramble_word(word, history, sent, history);
+        replace = tx_multiframe_last(cycle, lmfc_c0) ? sent[31:24] == CHAR_A : sent[31:24] == CHAR_F;
+      end else begin
+        sent = word;
+        replace = word[31:24] == previous_octet && !previous_replaced;
+        if (replace) begin
+          sent[31:24] = tx_multiframe_last(cycle, lmfc_c0) ? CHAR_A : CHAR_F;
+        end
+        previous_octet = word[31:24];
+        previous_replaced = replace;
+      end
+      compared++;
+      if (raw != {replace, 3'b000, sent} && errors < 4) begin
+        errors++;
+        bench_error($sformatf("link %0d cycle %0d: Q lane sends %h flags %b, expected %h flags %b (SCR %0d)", link,
+                              cycle, raw[31:0], raw[35:32], sent, {replace, 3'b000}, cfg_scr));
+      end
+    end
+    if (compared < 20) begin
+      bench_error($sformatf("link %0d: only %0d Q lane words compared at the ports", link, compared));
+    end
+  endtask
+
+  // Find the word at which a link's Q lane changes its inversion. Each word must lie wholly under one setting, the
+  // I lane under neither, every word before the window under the old setting and every word from its end under the
+  // new one. With an exact cycle given, the switch must fall on it.
+  task automatic check_switch(input int link, input bit old_inv, input bit new_inv, input longint lowest,
+                              input longint highest, input longint exact, output longint switch_cycle);
+    longint frame;
+    longint last_old;
+    longint first_new;
+    int compared;
+    bit q_old;
+    bit q_new;
+    logic [63:0] word;
+    logic [63:0] old_word;
+    logic [63:0] new_word;
+    last_old = -1;
+    first_new = -1;
+    compared = 0;
+    switch_cycle = -1;
+    for (longint cycle = lowest - 24; cycle <= highest + 24; cycle++) begin
+      frame = cycle - latency_first - session_read0;
+      if (frame < 0 || frame >= stream_frames || !stream_care[frame]) begin
+        continue;
+      end
+      if (!inversion_words.exists(2 * cycle + link)) begin
+        bench_error($sformatf("link %0d: no DATA word recorded in cycle %0d around the inversion switch", link, cycle));
+        continue;
+      end
+      word = inversion_words[2*cycle+link];
+      old_word = expected_link_words(link, int'(frame), old_inv);
+      new_word = expected_link_words(link, int'(frame), new_inv);
+      compared++;
+      q_old = word[63:32] == old_word[63:32];
+      q_new = word[63:32] == new_word[63:32];
+      if (word[31:0] != old_word[31:0]) begin
+        bench_error($sformatf("link %0d cycle %0d: I lane %h, expected %h across the inversion switch", link, cycle,
+                              word[31:0], old_word[31:0]));
+      end
+      if (!q_old && !q_new) begin
+        bench_error($sformatf("link %0d cycle %0d: Q lane %h is neither %h (inversion %0d) nor %h (inversion %0d)",
+                              link, cycle, word[63:32], old_word[63:32], old_inv, new_word[63:32], new_inv));
+      end else if (q_old && !q_new) begin
+        if (first_new >= 0) begin
+          bench_error($sformatf("link %0d cycle %0d: Q lane back under inversion %0d after cycle %0d", link, cycle,
+                                old_inv, first_new));
+        end
+        last_old = cycle;
+      end else if (q_new && !q_old && first_new < 0) begin
+        first_new = cycle;
+      end
+    end
+    if (last_old < 0 || first_new < 0) begin
+      bench_error($sformatf("link %0d: Q lane switch from inversion %0d to %0d not seen in %0d words", link, old_inv,
+                            new_inv, compared));
+      return;
+    end
+    switch_cycle = first_new;
+    bench_note($sformatf("link %0d: Q lane inversion %0d to %0d from cycle %0d (frame position %0d), window %0d to %0d",
+                         link, old_inv, new_inv, first_new, modulo(first_new - lmfc_c0 - 2, cfg_k), lowest, highest));
+    if (first_new != last_old + 1) begin
+      bench_error($sformatf("link %0d: Q lane switch between cycles %0d and %0d, not at one word", link, last_old,
+                            first_new));
+    end
+    if (first_new < lowest || last_old >= highest) begin
+      bench_error($sformatf("link %0d: Q lane switch after cycle %0d, outside the window %0d to %0d", link, last_old,
+                            lowest, highest));
+    end
+    if (exact >= 0 && first_new != exact) begin
+      bench_error($sformatf("link %0d: Q lane switches at cycle %0d, the other link changes in cycle %0d (e + 3)",
+                            link, first_new, exact));
+    end
+    check_raw_lane(link, old_inv, new_inv, first_new, lowest - 24, highest + 24);
+  endtask
+
+  // Wait until the ports carry a segment with some frames left in it
+  task automatic wait_inside_segment(input int frames);
+    longint frame;
+    for (int waited = 0; waited < 4000; waited++) begin
+      frame = cycle_now() - latency_first - session_read0;
+      foreach (segment_start[segment]) begin
+        if (session_open && frame >= segment_start[segment] + 32 && frame + frames < segment_end[segment]) begin
+          return;
+        end
+      end
+      @(negedge core_clk);
+    end
+    bench_error("no segment reaches the ports for an inversion switch");
+  endtask
+
+  // Record the link words from 32 cycles before a switch
+  task automatic capture_start();
+    inversion_words.delete();
+    port_words.delete();
+    zero_from = '{-1, -1};
+    k_from = '{-1, -1};
+    inversion_capture = 1'b1;
+    wait_cycle(cycle_now() + 32);
+  endtask
+
+  // Stop recording some cycles after the last possible switch
+  task automatic capture_stop(input longint highest);
+    wait_cycle(highest + 30);
+    inversion_capture = 1'b0;
+  endtask
+
+  // Check the switches of a load on the links that run on. Lanes 1 and 3 switch in the same cycle, and the links
+  // stay in DATA without an event.
+  task automatic check_load_switches(input bit old_inv[2], input logic [1:0] invert, input int link_other,
+                                     input longint exact);
+    longint switch_cycle[2];
+    switch_cycle = '{-1, -1};
+    for (int link = 0; link < 2; link++) begin
+      if (link != link_other && old_inv[link] != invert[link]) begin
+        check_switch(link, old_inv[link], invert[link], load_write_cycle + 4, load_done_cycle + 1, exact,
+                     switch_cycle[link]);
+      end
+    end
+    if (switch_cycle[0] >= 0 && switch_cycle[1] >= 0 && switch_cycle[0] != switch_cycle[1]) begin
+      bench_error($sformatf("one load switches lane 1 in cycle %0d and lane 3 in cycle %0d", switch_cycle[0],
+                            switch_cycle[1]));
+    end
+  endtask
+
+  // Change the inversion bits in DATA, after a given multiframe phase if not negative, and check the switch on each
+  // changed link. With a link given, the same load disables it, so that its zeros from cycle e + 3 give the cycle of
+  // the switch.
+  task automatic inversion_switch(input logic [1:0] invert, input int link_off, input int start_phase);
+    bit old_inv[2];
+    int restarts[2];
+    int ilas[2];
+    logic [31:0] value;
+    old_inv = cfg_inv;
+    restarts = dac_restart_count;
+    ilas = dac_ilas_count;
+    wait_inside_segment(200);
+    capture_start();
+    while (start_phase >= 0 && modulo(cycle_now() - lmfc_c0, cfg_k) != start_phase) begin
+      @(negedge core_clk);
+    end
+    value = ctrl_inverted(invert);
+    if (link_off >= 0) begin
+      check_enable[link_off] = 1'b0;
+      value[CTRL_LINK0_EN+link_off] = 1'b0;
+    end
+    load_ctrl(value);
+    capture_stop(load_done_cycle + 1);
+    if (link_off >= 0 && zero_from[link_off] < 0) begin
+      bench_error($sformatf("link %0d sends no zeros after its enable fell", link_off));
+    end
+    check_load_switches(old_inv, invert, link_off, (link_off >= 0) ? zero_from[link_off] : -1);
+    for (int link = 0; link < 2; link++) begin
+      if (link != link_off && (dac_restart_count[link] != restarts[link] || dac_ilas_count[link] != ilas[link])) begin
+        bench_error($sformatf("link %0d left DATA on an inversion switch", link));
+      end
+    end
+    if (link_off < 0) begin
+      apb_expect(ADDR_STATUS, STATUS_LINKS, STATUS_LINKS);
+      apb_expect(ADDR_IRQ_STATUS, 32'h0, (1 << IRQ_TX0_RESYNC) | (1 << IRQ_TX1_RESYNC));
+    end
+  endtask
+
+  // Enable a link that is off and change the inversion bits in the same load. The other link's Q lane must switch in
+  // the cycle of the first /K/ on the enabled link.
+  task automatic inversion_enable_switch(input logic [1:0] invert, input int link_on);
+    bit old_inv[2];
+    logic [31:0] value;
+    old_inv = cfg_inv;
+    wait_inside_segment(200);
+    capture_start();
+    value = ctrl_inverted(invert);
+    value[CTRL_LINK0_EN+link_on] = 1'b1;
+    load_ctrl(value);
+    capture_stop(load_done_cycle + 1);
+    if (k_from[link_on] < 0) begin
+      bench_error($sformatf("link %0d sends no /K/ after its enable rose", link_on));
+    end
+    check_load_switches(old_inv, invert, link_on, k_from[link_on]);
+    wait_link_data(link_on);
+    check_enable[link_on] = 1'b1;
+  endtask
+
+  // Change DELAY0 and the inversion of channel 0 in one load that also changes LINK1_EN, whose first /K/ or zero
+  // gives e + 3. Lane 1 follows the old delay and setting up to e + 2, sends 0 or a negated sample of its Q stream
+  // in e + 3 to e + 9, and follows the new delay under the new setting from e + 10.
+  task automatic delay_inversion_switch(input int new_delay, input bit new_inv, input bit link1_on,
+                                       input logic [31:0] ftw[2], input logic [31:0] poff[2]);
+    logic [127:0] out_old[];
+    logic [127:0] out_new[];
+    bit care[];
+    logic [31:0] value;
+    logic [63:0] word;
+    logic [63:0] old_word;
+    logic [63:0] new_word;
+    logic [15:0] sample;
+    bit member[int];
+    bit old_inv;
+    int align[$];
+    longint frame;
+    longint mark;
+    longint last;
+    int free;
+    old_inv = cfg_inv[0];
+
+    // Predict the stream at both delays from the current alignment, and note every Q sample of channel 0
+    align.push_back(int'(lmfc_c0 - session_read0));
+    out_old = stream_out;
+    care = stream_care;
+    predict_stream(ftw, poff, cfg_delay, align, 0, stream_frames - 1);
+    foreach (out_old[frame]) begin
+      if (care[frame] && out_old[frame] != stream_out[frame]) begin
+        bench_error($sformatf("bench prediction differs from the stream at data frame %0d", frame));
+        break;
+      end
+    end
+    out_old = stream_out;
+    predict_stream(ftw, poff, '{new_delay, cfg_delay[1]}, align, 0, stream_frames - 1);
+    out_new = stream_out;
+    stream_out = out_old;
+    foreach (out_old[index]) begin
+      member[int'($signed(out_old[index][31:16]))] = 1'b1;
+      member[int'($signed(out_old[index][15:0]))] = 1'b1;
+    end
+
+    // Load both with the link enable
+    wait_inside_segment(300);
+    capture_start();
+    check_enable[1] = 1'b0;
+    stage(ADDR_DELAY0, 32'(new_delay));
+    value = ctrl_inverted({cfg_inv[1], new_inv});
+    value[CTRL_LINK1_EN] = link1_on;
+    inv_before[0] = old_inv;
+    inv_window_first[0] = cycle_now();
+    inv_window_last[0] = 64'h7FFF_FFFF_FFFF_FFFF;
+    load_ctrl(value);
+    inv_window_last[0] = cycle_now() + 12;
+    last = inv_window_last[0];
+    stream_out = out_new;
+    capture_stop(last);
+    mark = link1_on ? k_from[1] : zero_from[1];
+    if (mark < 0) begin
+      bench_error("link 1 shows no change of its enable");
+      return;
+    end
+
+    // Check each word against the old delay, the free cycles and the new delay
+    free = 0;
+    for (longint cycle = load_write_cycle - 20; cycle <= last; cycle++) begin
+      frame = cycle - latency_first - session_read0;
+      if (!inversion_words.exists(2 * cycle)) begin
+        bench_error($sformatf("link 0: no DATA word recorded in cycle %0d", cycle));
+        continue;
+      end
+      word = inversion_words[2*cycle];
+      stream_out = out_old;
+      old_word = expected_link_words(0, int'(frame), old_inv);
+      stream_out = out_new;
+      new_word = expected_link_words(0, int'(frame), new_inv);
+      if (cycle < mark && word != old_word) begin
+        bench_error($sformatf("link 0 cycle %0d: %h before the load's e + 3, expected %h at delay %0d", cycle, word,
+                              old_word, new_delay == 0 ? DELAY_MAX : 0));
+      end else if (cycle >= mark + 7 && word != new_word) begin
+        bench_error($sformatf("link 0 cycle %0d: %h from e + 10, expected %h at delay %0d and inversion %0d", cycle,
+                              word, new_word, new_delay, new_inv));
+      end else if (cycle >= mark && cycle < mark + 7) begin
+        for (int half = 0; half < 2; half++) begin
+          sample = {word[32+16*half+:8], word[40+16*half+:8]};
+          if (sample != '0 && !member.exists(new_inv ? invert_sample(sample) : int'($signed(sample)))) begin
+            bench_error($sformatf("link 0 cycle %0d: Q sample %h in e + 3 to e + 9 is neither 0 nor from the stream",
+                                  cycle, sample));
+          end
+          free++;
+        end
+      end
+    end
+    bench_note($sformatf("link 0: delay %0d and inversion %0d from the load that changes LINK1_EN, e + 3 in cycle %0d, %0d free samples",
+                         new_delay, new_inv, mark, free));
+    if (link1_on) begin
+      wait_link_data(1);
+      check_enable[1] = 1'b1;
+    end
+  endtask
+
+  // Check that the checker saw words under inversion since a count was taken
+  function automatic void expect_inverted_words(input int counts[2], input logic [1:0] links, input string where);
+    for (int link = 0; link < 2; link++) begin
+      if (links[link] && inv_words[link] <= counts[link]) begin
+        bench_error($sformatf("link %0d: no word checked with the Q lane inverted %s", link, where));
+      end else if (links[link]) begin
+        bench_note($sformatf("link %0d: %0d words checked with the Q lane inverted %s", link,
+                             inv_words[link] - counts[link], where));
+      end
+    end
+  endfunction
+
+  // CTRL inversion bits read back as written, byte strobes, a refusal while busy and the APB reset value
+  task automatic check_inversion_registers();
+    bench_note("inversion bits of CTRL");
+    apb_expect(ADDR_CTRL, 32'h3F, 32'hFFFF_FFFF);
+    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
+    apb_expect(ADDR_CTRL, 32'hFF, 32'hFFFF_FFFF);
+    apb_write(ADDR_CTRL, 32'h7F);
+    apb_expect(ADDR_CTRL, 32'h7F, 32'hFFFF_FFFF);
+    apb_write(ADDR_CTRL, 32'hBF);
+    apb_expect(ADDR_CTRL, 32'hBF, 32'hFFFF_FFFF);
+
+    // Write with byte strobes
+    strobe_write(ADDR_CTRL, 32'h0000_0040, 4'b1110, 1'b0);
+    apb_expect(ADDR_CTRL, 32'hBF, 32'hFFFF_FFFF);
+    strobe_write(ADDR_CTRL, 32'h0000_0040, 4'b0000, 1'b0);
+    apb_expect(ADDR_CTRL, 32'hBF, 32'hFFFF_FFFF);
+    strobe_write(ADDR_CTRL, 32'hFFFF_FF7F, 4'b0001, 1'b0);
+    apb_expect(ADDR_CTRL, 32'h7F, 32'hFFFF_FFFF);
+
+    // Refuse a write of the bits while a load is busy
+    apb_write(ADDR_UPDATE, 32'h1);
+    strobe_write(ADDR_CTRL, 32'hBF, 4'hF, 1'b1);
+    wait_not_busy();
+    apb_expect(ADDR_CTRL, 32'h7F, 32'hFFFF_FFFF);
+
+    // Return the bits to 0 by an APB reset
+    apb_reset(3);
+    wait_apb_reload();
+    apb_expect(ADDR_CTRL, 32'h3F, 32'hFFFF_FFFF);
+  endtask
+
+  // Full-scale fs_in/4 tones with one channel inverted, so that -32768 at the delay line's output leaves as +32767
+  task automatic check_inversion_clip();
+    string names[2];
+    logic [1:0] settings[2];
+    duc_case source;
+    int sessions;
+    int inverted;
+    int clips;
+    int words[2];
+    int plain;
+    logic [31:0] zero[2];
+    int align[$];
+    names = '{"tones_fs4", "tones_fs4_sat"};
+    settings = '{2'b01, 2'b10};
+    foreach (names[index]) begin
+      source = new(names[index]);
+      inverted = settings[index][0] ? 0 : 1;
+      words = inv_words;
+      clips = inv_clip_words[inverted];
+      plain = check_words[1-inverted];
+      core_reset(8);
+      wait_core_reload();
+      stream_reset(source.frames + 200);
+      stream_place(source, 0, source.frames);
+      configure_case(source, ENABLES_ALL);
+      load_ctrl(ctrl_inverted(settings[index]));
+      bench_note($sformatf("case %s with channel %0d inverted", source.name, inverted));
+      sessions = session_count;
+      sysref_pulse(2);
+      wait_session(sessions + 1, 2000);
+      check_phase(source, 0);
+      wait_cycle(session_read0 + source.frames + 64);
+      expect_inverted_words(words, 2'(1 << inverted), $sformatf("in case %s", source.name));
+      bench_note($sformatf("case %s: %0d words with a -32768 sample sent as +32767 on link %0d", source.name,
+                           inv_clip_words[inverted] - clips, inverted));
+      if (inv_clip_words[inverted] == clips) begin
+        bench_error($sformatf("case %s: no -32768 sample of channel %0d checked", source.name, inverted));
+      end
+      if (inv_words[1-inverted] != words[1-inverted] || check_words[1-inverted] < plain + source.frames) begin
+        bench_error($sformatf("case %s: channel %0d not checked uninverted", source.name, 1 - inverted));
+      end
+    end
+
+    // Send I = Q = -32768 at FTW 0, which gives -32768 in both Q samples of every word, with channel 0 inverted
+    core_reset(8);
+    wait_core_reload();
+    stream_reset(600);
+    for (int frame = 0; frame < 400; frame++) begin
+      stream_in[frame] = {4{16'h8000}};
+    end
+    segment_start.push_back(0);
+    segment_end.push_back(400);
+    zero = '{32'h0, 32'h0};
+    align.push_back(0);
+    predict_stream(zero, zero, '{0, 0}, align, 0, stream_frames - 1);
+    if (expected_link_words(0, 200, 1'b1) >> 32 != 64'hFF7F_FF7F) begin
+      bench_error($sformatf("bench expects %h for frames of -32768", expected_link_words(0, 200, 1'b1)));
+    end
+    stage(ADDR_NCO0_FTW, 32'h0);
+    stage(ADDR_NCO0_POFF, 32'h0);
+    stage(ADDR_NCO1_FTW, 32'h0);
+    stage(ADDR_NCO1_POFF, 32'h0);
+    load_ctrl(ctrl_inverted(2'b01));
+    clips = inv_clip_words[0];
+    sessions = session_count;
+    sysref_pulse(2);
+    wait_session(sessions + 1, 2000);
+    wait_cycle(session_read0 + 400 + 64);
+    bench_note($sformatf("frames of -32768: %0d words sent as 0xFF7F_FF7F on link 0", inv_clip_words[0] - clips));
+    if (inv_clip_words[0] < clips + 350) begin
+      bench_error("frames of -32768 not checked on the inverted lane");
+    end
+  endtask
+
+  // Inversion switched in DATA on each channel with the other running on, at ten phases of the multiframe, on both
+  // channels in one load, and at the cycle that a change of the other link's enable in the same load marks
+  task automatic check_inversion_switches(input duc_case source);
+    logic [31:0] probe;
+    logic [31:0] value;
+    logic [31:0] ftw[2];
+    logic [31:0] poff[2];
+    ftw = '{source.ftw[0], source.ftw[1]};
+    poff = '{source.poff[0], source.poff[1]};
+
+    // Probe bit 6 of CTRL and write CTRL back, which changes no port
+    probe = staged[ADDR_CTRL/4] | (1 << CTRL_CH0_INV);
+    apb_write(ADDR_CTRL, probe);
+    apb_expect(ADDR_CTRL, probe, 32'hFFFF_FFFF);
+    apb_write(ADDR_CTRL, staged[ADDR_CTRL/4]);
+    wait_cycle(cycle_now() + 64);
+
+    // Switch each channel with the other running on
+    inversion_switch(2'b01, -1, -1);
+    inversion_switch(2'b11, -1, -1);
+    inversion_switch(2'b10, -1, -1);
+    inversion_switch(2'b00, -1, -1);
+    for (int trial = 0; trial < 10; trial++) begin
+      inversion_switch((trial % 2 == 0) ? 2'b01 : 2'b00, -1, 3 * trial);
+    end
+
+    // Switch both channels in one load
+    inversion_switch(2'b11, -1, -1);
+    inversion_switch(2'b00, -1, -1);
+
+    // Mark the load cycle by the other link's zeros, then by its first /K/
+    inversion_switch(2'b01, 1, -1);
+    inversion_enable_switch(2'b00, 1);
+    inversion_switch(2'b10, 0, -1);
+    inversion_enable_switch(2'b00, 0);
+
+    // Change the delay with the inversion, link 1 off and then on in the same load, and back with link 1 off
+    value = staged[ADDR_CTRL/4];
+    value[CTRL_LINK1_EN] = 1'b0;
+    check_enable[1] = 1'b0;
+    load_ctrl(value);
+    delay_inversion_switch(DELAY_MAX, 1'b1, 1'b1, ftw, poff);
+    delay_inversion_switch(0, 1'b0, 1'b0, ftw, poff);
+    value = staged[ADDR_CTRL/4];
+    value[CTRL_LINK1_EN] = 1'b1;
+    load_ctrl(value);
+    wait_link_data(1);
+    check_enable[1] = 1'b1;
+    wait_markers(1);
+    bench_note($sformatf("octets replaced on the inverted Q lanes: %0d and %0d", inv_replaced[0], inv_replaced[1]));
+  endtask
+
+  // Inversion switched in DATA without scrambling, where repeated last octets are replaced: random repeats, a Q of 1,
+  // whose octet 3 differs under the two settings, and a Q of 4610, whose octet 3 is 0x00 under both
+  task automatic check_inversion_unscrambled(input duc_case source);
+    int sessions;
+    int replaced[2];
+    logic [31:0] zero[2];
+    int align[$];
+    sessions = session_count;
+    restart_receive_link();
+    stream_reset(3200);
+    stream_fill(source, 0, 2000);
+    for (int frame = 2100; frame < 2550; frame++) begin
+      stream_in[frame] = {16'd0, 16'd1, 16'd0, 16'd1};
+      stream_in[frame+500] = {16'd0, 16'd4610, 16'd0, 16'd4610};
+    end
+    segment_start.push_back(2100);
+    segment_end.push_back(2550);
+    segment_start.push_back(2600);
+    segment_end.push_back(3050);
+    zero = '{32'h0, 32'h0};
+    align.push_back(0);
+    predict_stream(zero, zero, '{0, 0}, align, 0, stream_frames - 1);
+    for (int frame = 0; frame < source.frames; frame++) begin
+      if (stream_out[frame] != source.out_frame[frame]) begin
+        bench_error($sformatf("bench prediction differs from case %s at frame %0d", source.name, frame));
+        break;
+      end
+    end
+    wait_session(sessions + 1, 3000);
+    replaced = inv_replaced;
+
+    // Switch on random repeats
+    inversion_switch(2'b01, -1, -1);
+    inversion_switch(2'b11, -1, -1);
+    inversion_switch(2'b10, -1, -1);
+    inversion_switch(2'b00, -1, -1);
+
+    // Switch on constant Q of 1, then of 4610
+    inversion_switch(2'b11, -1, -1);
+    inversion_switch(2'b00, -1, -1);
+    inversion_switch(2'b11, -1, -1);
+    inversion_switch(2'b00, -1, -1);
+    bench_note($sformatf("octets replaced on the inverted Q lanes: %0d and %0d", inv_replaced[0] - replaced[0],
+                         inv_replaced[1] - replaced[1]));
+    if (inv_replaced[0] == replaced[0] || inv_replaced[1] == replaced[1]) begin
+      bench_error("no repeated octet 3 replaced on an inverted Q lane");
+    end
+  endtask
+
+  // Inversion across SYSREF: a SYSREF that moves the LMFC after a load, and one on the LMFC after a load in DATA,
+  // with the run's latency throughout
+  task automatic check_inversion_sysref(input duc_case source);
+    int sessions;
+    int restarts;
+    int latencies;
+    int words[2];
+    longint next_c0;
+
+    // Load the inversion of both channels in DATA, and the case's frequency words again
+    sessions = session_count;
+    restarts = dac_restart_count[0] + dac_restart_count[1];
+    load_ctrl(ctrl_inverted(2'b11));
+    stage(ADDR_NCO0_FTW, source.ftw[0]);
+    stage(ADDR_NCO1_FTW, source.ftw[1]);
+    load_shadows();
+    wait_cycle(cycle_now() + 100);
+    if (session_count != sessions || dac_restart_count[0] + dac_restart_count[1] != restarts) begin
+      bench_error("a load of the inversion bits in DATA restarted a link");
+    end
+    stream_reset(3 * 256 + 200);
+    for (int segment = 0; segment < 3; segment++) begin
+      stream_place(source, segment * 256, 160);
+    end
+
+    // Move the LMFC, so that the links restart with both channels inverted
+    latencies = latency_count;
+    words = inv_words;
+    sysref_move();
+    wait_session(sessions + 1, 3000);
+    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED, 32'hFFFF_FFFF);
+    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED);
+    check_phase(source, 0);
+    wait_cycle(session_read0 + 160 + 16);
+    expect_inverted_words(words, 2'b11, "after a SYSREF that moved the LMFC");
+
+    // Clear the inversion of channel 1 between segments, then SYSREF on the LMFC before the last segment
+    load_ctrl(ctrl_inverted(2'b01));
+    restarts = dac_restart_count[0] + dac_restart_count[1];
+    words = inv_words;
+    next_c0 = lmfc_c0 + cfg_k * ((session_read0 + 2 * 256 - 40 - lmfc_c0) / cfg_k);
+    sysref_at(next_c0);
+    wait_cycle(session_read0 + 2 * 256 + 160 + 40);
+    expect_inverted_words(words, 2'b01, "after a SYSREF on the LMFC");
+    if (session_count != sessions + 1 || dac_restart_count[0] + dac_restart_count[1] != restarts) begin
+      bench_error("a SYSREF on the LMFC restarted a link under inversion");
+    end
+    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+    if (latency_count != latencies + 6 || latency_first != 15) begin
+      bench_error($sformatf("%0d latencies measured under inversion, the first of the run %0d, expected 6 and 15",
+                            latency_count - latencies, latency_first));
+    end
+  endtask
+
+  // Inversion across each reset alone in DATA: a receive reset keeps it, the automatic load after a core reset
+  // brings it back, and the one after an APB reset clears it with the staged value, without a link restart
+  task automatic check_inversion_resets(input duc_case source);
+    int sessions;
+    int restarts;
+    int words[2];
+    int checked[2];
+    longint lowest;
+    longint switch_cycle[2];
+
+    // Load the inversion of both channels in DATA
+    words = inv_words;
+    load_ctrl(ctrl_inverted(2'b11));
+    wait_markers(1);
+    expect_inverted_words(words, 2'b11, "after a load in DATA");
+
+    // Reset the receive lanes in mid-traffic, and send longer segments after it
+    words = inv_words;
+    sessions = session_count;
+    restarts = dac_restart_count[0] + dac_restart_count[1];
+    rx_reset(20, 5, 1'b0);
+    stream_reset(4 * 1024 + 200);
+    for (int segment = 0; segment < 4; segment++) begin
+      stream_fill(source, segment * 1024, 900);
+    end
+    predict_reset_values();
+    wait_session(sessions + 1, 3000);
+    wait_markers(2);
+    expect_inverted_words(words, 2'b11, "after a receive reset");
+    if (dac_restart_count[0] + dac_restart_count[1] != restarts) begin
+      bench_error("a transmit link restarted on the rx reset");
+    end
+    check_staged();
+    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
+
+    // Reset the core in mid-traffic, then align after the automatic load
+    words = inv_words;
+    core_reset(8);
+    wait_core_reload();
+    expect_links_up(1);
+    expect_inverted_words(words, 2'b11, "after a core reset");
+    check_staged();
+    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
+
+    // Reset the register file in DATA. K stays 32, so the links run on, inverted up to the rise of apb_presetn and
+    // uninverted from the setup cycle of the first read of BUSY 0.
+    sessions = session_count;
+    restarts = dac_restart_count[0] + dac_restart_count[1];
+    wait_inside_segment(400);
+    capture_start();
+    open_inversion_windows();
+    apb_reset(4);
+    lowest = cycle_at(apb_rise_ps) + 1;
+    expect_register_reset();
+    capture_stop(reload_done_cycle + 1);
+    for (int link = 0; link < 2; link++) begin
+      check_switch(link, 1'b1, 1'b0, lowest, reload_done_cycle + 1, -1, switch_cycle[link]);
+    end
+    if (switch_cycle[0] != switch_cycle[1]) begin
+      bench_error($sformatf("the APB reset switches lane 1 in cycle %0d and lane 3 in cycle %0d", switch_cycle[0],
+                            switch_cycle[1]));
+    end
+    apb_expect(ADDR_STATUS, STATUS_LINKS, STATUS_LINKS);
+    words = inv_words;
+    checked = check_words;
+    wait_markers(1);
+    if (inv_words[0] != words[0] || inv_words[1] != words[1] || cfg_inv[0] || cfg_inv[1]) begin
+      bench_error("the Q lanes are inverted after the APB reset");
+    end
+    if (check_words[0] < checked[0] + 100 || check_words[1] < checked[1] + 100) begin
+      bench_error("too few words checked after the APB reset");
+    end
+    if (session_count != sessions || dac_restart_count[0] + dac_restart_count[1] != restarts) begin
+      bench_error("a link restarted on the APB reset with K unchanged");
+    end
+  endtask
+
   // Watchdog
   longint watchdog_cycle = 40000;
 
@@ -2454,6 +3299,7 @@
     rx_period_ps = real'(core_period_ps);
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
+    void'($value$plusargs("invert=%d", workload_invert));
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
     end
