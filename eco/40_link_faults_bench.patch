diff -ruN a/tb/duc_tb_dac.sv b/tb/duc_tb_dac.sv
--- a/tb/duc_tb_dac.sv
+++ b/tb/duc_tb_dac.sv
@@ -27,6 +27,7 @@
   logic [7:0] last_octet3[2];
   bit last_replaced[2];
   bit first_frame;
+  int flag_errors = 0;
 
   // Check one ILAS frame on both lanes
   function automatic void check_ilas_frame(input logic [31:0] data[2], input logic [3:0] charisk[2],
@@ -69,15 +70,19 @@
     end
   endfunction
 
-  // Whether an octet 3 and its flag follow the insertion rule
-  function automatic bit flag_allowed(input logic [7:0] octet, input bit flag, input bit last, input bit repeated);
+  // Whether an octet 3 and its flag follow the insertion rule. Without scrambling, a repeated octet 3 in the last
+  // frame of a multiframe becomes /A/ even after a replaced frame; only /F/ waits for a frame that was not replaced.
+  function automatic bit flag_allowed(input logic [7:0] octet, input bit flag, input bit last, input bit repeated,
+                                      input bit after_replaced);
+    bit due;
     if (cfg_scr != 0) begin
       return flag == ((octet == CHAR_F && !last) || (octet == CHAR_A && last));
     end
+    due = repeated && (last || !after_replaced);
     if (flag) begin
-      return repeated && octet == (last ? CHAR_A : CHAR_F);
+      return due && octet == (last ? CHAR_A : CHAR_F);
     end
-    return !repeated;
+    return !due;
   endfunction
 
   // Undo scrambling and character replacement of one lane word
@@ -88,22 +93,31 @@
     bit last;
     bit repeated;
     bit allowed;
+    string previous;
+    string rule;
     if (charisk[2:0] != 3'b000) begin
       bench_error($sformatf("link %0d lane %0d DATA flags %b", link, lane, charisk));
     end
 
     // Check octet 3 under the alignment, or the one before while a realignment settles
     last = tx_multiframe_last(cycle, lmfc_c0);
-    repeated = cfg_scr == 0 && !first_frame && !last_replaced[lane];
+    repeated = cfg_scr == 0 && !first_frame;
     repeated &= charisk[3] || data[31:24] == last_octet3[lane];
-    allowed = flag_allowed(data[31:24], charisk[3], last, repeated);
+    allowed = flag_allowed(data[31:24], charisk[3], last, repeated, last_replaced[lane]);
     if (cycle < lmfc_previous_until) begin
-      allowed |= flag_allowed(data[31:24], charisk[3], tx_multiframe_last(cycle, lmfc_previous_c0), repeated);
+      allowed |= flag_allowed(data[31:24], charisk[3], tx_multiframe_last(cycle, lmfc_previous_c0), repeated,
+                              last_replaced[lane]);
     end
     if (!allowed) begin
-      bench_error($sformatf("link %0d lane %0d octet 3 %h flag %b at frame position %0d, previous %h%s", link, lane,
-                            data[31:24], charisk[3], modulo(cycle - lmfc_c0 - 2, cfg_k), last_octet3[lane],
-                            last_replaced[lane] ? " replaced" : ""));
+      flag_errors++;
+      previous = last_replaced[lane] ? "replaced" : "as it is";
+      rule = "with SCR 1 a scrambled 0xFC is /F/ outside the last frame and 0x7C is /A/ in it";
+      if (cfg_scr == 0) begin
+        rule = "with SCR 0 a repeated octet 3 is /A/ at a multiframe end, also after a replaced frame";
+      end
+      bench_error($sformatf("link %0d lane %0d octet 3 %h flag %b at frame position %0d, previous %h sent %s: %s",
+                            link, lane, data[31:24], charisk[3], modulo(cycle - lmfc_c0 - 2, cfg_k),
+                            last_octet3[lane], previous, rule), flag_errors <= 8);
     end
 
     // Descramble, or restore a replaced octet
diff -ruN a/tb/duc_tb_host.sv b/tb/duc_tb_host.sv
--- a/tb/duc_tb_host.sv
+++ b/tb/duc_tb_host.sv
@@ -33,13 +33,18 @@
   int probe_word = 0;
   int sync_low_samples = 0;
 
+  // Frames from the earlier /R/ to the later one. A negative skew makes lane 0 the late lane.
+  function automatic int skew_frames();
+    return (host_skew >= 0) ? host_skew : -host_skew;
+  endfunction
+
   // Choose the release point and the edge of the later /R/
   function automatic void plan_release();
     longint earliest_ready;
     longint release_cycle;
     int margin;
     margin = (host_margin < cfg_k - 2) ? host_margin : cfg_k - 2;
-    earliest_ready = core_edge_after(rx_next_rise_ps + longint'(host_skew * rx_period_ps));
+    earliest_ready = core_edge_after(rx_next_rise_ps + longint'(skew_frames() * rx_period_ps));
     release_cycle = lmfc_c0 + release_offset();
     if (host_multiframe >= 0) begin
       release_cycle += longint'(host_multiframe) * cfg_k;
@@ -61,13 +66,14 @@
     logic [3:0] charisk;
     bit replace;
     if (frame < 4 * cfg_k) begin
-      return ilas_word(frame, cfg_k, lane, 0, 3, 0);
+      return host_ilas_word(frame, cfg_k, lane);
     end
     data = host_lane_word(lane, frame - 4 * cfg_k);
     charisk = 4'b0000;
 
-    // Replace a repeated last octet
-    replace = frame > 4 * cfg_k && data[31:24] == previous_octet3[lane] && !previous_replaced[lane];
+    // Replace a repeated last octet, by /A/ at a multiframe end even after a replaced frame
+    replace = frame > 4 * cfg_k && data[31:24] == previous_octet3[lane];
+    replace &= frame % cfg_k == cfg_k - 1 || !previous_replaced[lane];
     previous_octet3[lane] = data[31:24];
     previous_replaced[lane] = replace;
     if (replace) begin
@@ -210,7 +216,7 @@
 
     // Start the lanes when the later /R/ meets the planned core edge
     if (host_state == HOST_WAIT) begin
-      ready_edge = core_edge_after(rx_next_rise_ps + longint'(host_skew * rx_period_ps));
+      ready_edge = core_edge_after(rx_next_rise_ps + longint'(skew_frames() * rx_period_ps));
       if (rx_sync_n == 1'b0) begin
         if (sync_low_samples == 1) begin
           bench_note("host: SYNC~ low before the ILAS start, waiting");
@@ -220,7 +226,7 @@
         plan_release();
       end else if (ready_edge >= target_ready_edge) begin
         host_state = HOST_RUN;
-        lane_start_wait = '{0, host_skew};
+        lane_start_wait = (host_skew >= 0) ? '{0, host_skew} : '{-host_skew, 0};
         bench_note($sformatf("host: ILAS for release %0d, offsets %0d %0d, skew %0d", target_release,
                              host_offset[0], host_offset[1], host_skew));
       end
diff -ruN a/tb/duc_tb_pkg.sv b/tb/duc_tb_pkg.sv
--- a/tb/duc_tb_pkg.sv
+++ b/tb/duc_tb_pkg.sv
@@ -338,13 +338,16 @@
     return remainder;
   endfunction
 
-  // Error count of the run
+  // Error count of the run, and the error lines printed
   int error_count = 0;
+  int error_lines = 0;
 
-  // Report a failed check
-  function automatic void bench_error(input string text);
+  // Report a failed check. A check that can fail in every frame prints only its first lines, so that the lines of
+  // the other checks still show.
+  function automatic void bench_error(input string text, input bit shown = 1'b1);
     error_count++;
-    if (error_count <= 40) begin
+    if (error_lines < 400 && shown) begin
+      error_lines++;
       $display("[cycle %0d] BENCH ERROR %s", cycle_now(), text);
     end
   endfunction
@@ -434,6 +437,23 @@
   int host_multiframe = -1;
   bit host_codeerr[2] = '{1'b0, 1'b0};
 
+  // Host ILAS with a nonzero data octet in every place that carries no control character, so that a host ILAS
+  // frame that passes unmap leaves nonzero samples
+  bit host_ilas_marked = 1'b0;
+
+  function automatic logic [35:0] host_ilas_word(input int frame, input int k, input int lane_id);
+    logic [35:0] word;
+    word = ilas_word(frame, k, lane_id, 0, 3, 0);
+    if (host_ilas_marked) begin
+      for (int n = 0; n < 4; n++) begin
+        if (!word[32+n]) begin
+          word[8*n+:8] = {1'b1, 7'(frame)};
+        end
+      end
+    end
+    return word;
+  endfunction
+
   // Host words that probe lane synchronization alone, zero or ILAS frames regardless of SYNC~
   bit host_zero = 1'b0;
   bit host_free_ilas = 1'b0;
diff -ruN a/tb/wrench_duc_tb.sv b/tb/wrench_duc_tb.sv
--- a/tb/wrench_duc_tb.sv
+++ b/tb/wrench_duc_tb.sv
@@ -1909,6 +1909,668 @@
     wait_session(4, 2000);
     wait_cycle(session_read0 + short_plain.frames + 64);
     apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+
+    // Replace repeated octets after /F/ at the multiframe end, then change K against the link states
+    check_replacement_after_f();
+    check_k_changes();
+  endtask
+
+  // Port word of a transmit lane, charisk in bits 35:32
+  function automatic logic [35:0] lane_port(input int lane);
+    case (lane)
+      0: return {tx_lane0_charisk, tx_lane0_data};
+      1: return {tx_lane1_charisk, tx_lane1_data};
+      2: return {tx_lane2_charisk, tx_lane2_data};
+      default: return {tx_lane3_charisk, tx_lane3_data};
+    endcase
+  endfunction
+
+  localparam logic [35:0] PORT_K = {4'hF, {4{CHAR_K}}};
+
+  // Last frame of a transmit multiframe under a given alignment and K
+  function automatic bit multiframe_last_at(input longint cycle, input longint c0, input int k);
+    return modulo(cycle - c0 - 2, k) == k - 1;
+  endfunction
+
+  // Octet 3 replacement on zero samples without scrambling. Every DATA word then carries 0x00 in octet 3, so every
+  // frame after the first repeats the octet 3 of the frame before it, and only the replacement rule decides the
+  // word. The previous frame counts as replaced when it was sent with its flag.
+  bit replace_watch = 1'b0;
+  int replace_phase[2];
+  longint replace_data_from[2];
+  bit replace_was_k[2];
+  bit replace_first[4];
+  bit replace_previous[4];
+  int replace_frames[4];
+  int replace_a_after_f[4];
+  int replace_errors = 0;
+
+  always @(negedge core_clk) begin
+    longint cycle;
+    logic [35:0] word;
+    logic [35:0] expected;
+    bit last;
+    bit replace;
+    logic [35:0] lane_i;
+    logic [35:0] lane_q;
+    string rule;
+    cycle = cycle_now();
+    if (replace_watch) begin
+      for (int link = 0; link < 2; link++) begin
+
+        // Find the first ILAS after code groups and the DATA frames 4K later
+        lane_i = lane_port(2 * link);
+        lane_q = lane_port(2 * link + 1);
+        if (replace_phase[link] == 0 && replace_was_k[link] && lane_i[7:0] == CHAR_R && lane_i[32] &&
+            lane_q[7:0] == CHAR_R && lane_q[32]) begin
+          replace_phase[link] = 1;
+          replace_data_from[link] = cycle + 4 * cfg_k;
+        end
+        if (replace_phase[link] == 1 && cycle >= replace_data_from[link]) begin
+          replace_phase[link] = 2;
+          replace_first[2*link] = 1'b1;
+          replace_first[2*link+1] = 1'b1;
+        end
+        replace_was_k[link] = lane_i == PORT_K && lane_q == PORT_K;
+        if (replace_phase[link] != 2) begin
+          continue;
+        end
+
+        // Compare each lane with the rule
+        for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
+          word = lane_port(lane);
+          last = tx_multiframe_last(cycle, lmfc_c0);
+          replace = !replace_first[lane] && (last || !replace_previous[lane]);
+          expected = replace ? {4'b1000, last ? CHAR_A : CHAR_F, 24'h0} : '0;
+          if (word != expected) begin
+            replace_errors++;
+            if (replace_first[lane]) begin
+              rule = "the first DATA frame is never replaced";
+            end else if (last) begin
+              rule = {"a last octet equal to that of the previous frame is replaced by /A/ at the end of a multiframe, ",
+                      "even if the previous frame was sent with /F/"};
+            end else if (replace) begin
+              rule = "a repeated last octet is replaced by /F/ when the previous frame was not replaced";
+            end else begin
+              rule = "/F/ is not sent right after a replaced frame";
+            end
+            bench_error($sformatf("SCR 0, K %0d: lane %0d in cycle %0d, frame %0d of its multiframe, sends %h flags %b after a frame sent with flag %b, expected %h flags %b: %s",
+                                  cfg_k, lane, cycle, modulo(cycle - lmfc_c0 - 2, cfg_k), word[31:0], word[35:32],
+                                  replace_previous[lane], expected[31:0], expected[35:32], rule), replace_errors <= 8);
+          end
+          if (word[35] && last && replace_previous[lane]) begin
+            replace_a_after_f[lane]++;
+          end
+          replace_previous[lane] = word[35];
+          replace_first[lane] = 1'b0;
+          replace_frames[lane]++;
+        end
+      end
+    end
+  end
+
+  // Zero samples at K of 5 without scrambling over many multiframes, the receive link on and then off
+  task automatic check_replacement_after_f();
+    int sessions;
+    core_reset(8);
+    wait_core_reload();
+    stream_reset(4000);
+    host_multiframe = -1;
+    stage(ADDR_LINK_CFG, 32'h0000_0004);
+    stage(ADDR_CTRL, 32'h0000_001F);
+    load_shadows();
+    replace_phase = '{0, 0};
+    replace_was_k = '{1'b0, 1'b0};
+    replace_frames = '{0, 0, 0, 0};
+    replace_a_after_f = '{0, 0, 0, 0};
+    replace_watch = 1'b1;
+    sessions = session_count;
+    sysref_pulse(2);
+    wait_session(sessions + 1, 2000);
+    wait_link_data(0);
+    wait_link_data(1);
+    wait_cycle(cycle_now() + 20 * cfg_k);
+
+    // Stop the receive link, so that unmap sends zero, and watch the transmit links run on
+    stage(ADDR_CTRL, 32'h0000_000F);
+    load_shadows();
+    wait_cycle(cycle_now() + 20 * cfg_k);
+    replace_watch = 1'b0;
+    for (int lane = 0; lane < 4; lane++) begin
+      bench_note($sformatf("SCR 0, K %0d: lane %0d checked in %0d DATA frames, %0d /A/ right after /F/", cfg_k, lane,
+                           replace_frames[lane], replace_a_after_f[lane]));
+      if (replace_frames[lane] < 30 * cfg_k || replace_a_after_f[lane] < 10) begin
+        bench_error($sformatf("lane %0d: %0d /A/ right after /F/ in %0d DATA frames, the check needs 10 in at least %0d",
+                              lane, replace_a_after_f[lane], replace_frames[lane], 30 * cfg_k));
+      end
+    end
+    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+  endtask
+
+  // Load cycle of an UPDATE write. The write's setup phase starts at an APB falling edge and the write completes
+  // 30 ns later. The request rises at the next rising APB edge, and the core loads the shadows five core edges
+  // after the first synchronizer stage takes it: one more synchronizer edge, a capture edge and three confirming
+  // edges. check_load_prediction holds this against a load whose cycle the ports show.
+  localparam longint APB_FIRST_FALL_PS = 21100;
+  localparam longint APB_PERIOD_PS = 20000;
+
+  function automatic longint load_cycle_of(input longint setup_ps);
+    return core_edge_after(setup_ps + 50000) + 5;
+  endfunction
+
+  // Keep the request edge away from core edges, where the order of two coincident edges would decide the cycle
+  function automatic bit load_cycle_open(input longint setup_ps);
+    longint phase;
+    phase = modulo(setup_ps + 50000, core_period_ps);
+    return phase < 200 || phase > core_period_ps - 200;
+  endfunction
+
+  // First APB falling edge at or after a time
+  function automatic longint apb_fall_from(input longint time_ps);
+    return APB_FIRST_FALL_PS + APB_PERIOD_PS * ((time_ps - APB_FIRST_FALL_PS + APB_PERIOD_PS - 1) / APB_PERIOD_PS);
+  endfunction
+
+  // Setup edge after a time whose load lands in a given cycle, or -1 when no UPDATE write loads in that cycle
+  function automatic longint update_setup_for(input longint load_cycle, input longint earliest_ps);
+    longint setup;
+    setup = apb_fall_from(earliest_ps);
+    while (load_cycle_of(setup) < load_cycle) begin
+      setup += APB_PERIOD_PS;
+    end
+    if (load_cycle_of(setup) != load_cycle || load_cycle_open(setup)) begin
+      return -1;
+    end
+    return setup;
+  endfunction
+
+  // First cycle, from a given one on, in which an UPDATE write issued from now on can load the shadows
+  function automatic longint reachable_load(input longint earliest_cycle);
+    longint setup;
+    setup = apb_fall_from(now_ps() + 1000);
+    while (load_cycle_of(setup) < earliest_cycle || load_cycle_open(setup)) begin
+      setup += APB_PERIOD_PS;
+    end
+    return load_cycle_of(setup);
+  endfunction
+
+  // First reachable load cycle from a given one on that lies at a phase of an alignment
+  function automatic longint reachable_load_at(input longint earliest_cycle, input longint c0, input int k,
+                                               input int phase);
+    longint load;
+    load = reachable_load(earliest_cycle);
+    while (modulo(load - c0, k) != phase) begin
+      load = reachable_load(load + 1);
+    end
+    return load;
+  endfunction
+
+  // Write UPDATE so that the shadows load in a given cycle, then wait for BUSY to fall and predict the shadows
+  task automatic load_shadows_at(input longint load_cycle);
+    longint setup;
+    logic [31:0] value;
+    bit error;
+    int polls;
+    setup = update_setup_for(load_cycle, now_ps() + 1000);
+    if (setup < 0) begin
+      bench_error($sformatf("no UPDATE write from cycle %0d on loads in cycle %0d", cycle_now(), load_cycle));
+      load_shadows();
+      return;
+    end
+    while (now_ps() < setup) begin
+      @(negedge apb_pclk);
+    end
+    u_apb.transfer_now(1'b1, ADDR_UPDATE, 32'h1, 4'hF, value, error);
+    if (error) begin
+      bench_error("UPDATE write refused");
+    end
+    polls = 0;
+    do begin
+      apb_read(ADDR_UPDATE, value);
+      polls++;
+    end while (value[1] && polls < 100);
+    if (value[1]) begin
+      bench_error("UPDATE.BUSY stays set");
+    end
+    predict_shadows();
+  endtask
+
+  // First cycle after a given one in which each link sends zero, or /K/, on both lanes
+  longint port_watch_from = 64'h7FFF_FFFF_FFFF_FFFF;
+  longint link_zero_first[2] = '{-1, -1};
+  longint link_k_first[2] = '{-1, -1};
+
+  always @(negedge core_clk) begin
+    logic [71:0] words;
+    if (cycle_now() > port_watch_from) begin
+      for (int link = 0; link < 2; link++) begin
+        words = {lane_port(2 * link + 1), lane_port(2 * link)};
+        if (link_zero_first[link] < 0 && words == '0) begin
+          link_zero_first[link] = cycle_now();
+        end
+        if (link_k_first[link] < 0 && words == {PORT_K, PORT_K}) begin
+          link_k_first[link] = cycle_now();
+        end
+      end
+    end
+  end
+
+  task automatic watch_ports_from(input longint cycle);
+    port_watch_from = cycle;
+    link_zero_first = '{-1, -1};
+    link_k_first = '{-1, -1};
+  endtask
+
+  // Hold the load cycle prediction against the ports: LINK1_EN set by a load in cycle e gives /K/ from cycle e + 3
+  task automatic check_load_prediction();
+    longint load;
+    wait_link_data(1);
+    check_enable[1] = 1'b0;
+    stage(ADDR_CTRL, staged[ADDR_CTRL/4] & ~(32'h1 << CTRL_LINK1_EN));
+    load_shadows();
+    wait_cycle(cycle_now() + 20);
+    stage(ADDR_CTRL, staged[ADDR_CTRL/4] | (32'h1 << CTRL_LINK1_EN));
+    load = reachable_load(cycle_now() + 30);
+    watch_ports_from(cycle_now());
+    load_shadows_at(load);
+    wait_cycle(load + 8);
+    if (link_k_first[1] != load + 3) begin
+      bench_error($sformatf("LINK1_EN set by a load predicted in cycle %0d: link 1 sends /K/ from cycle %0d, e + 3 is due, so the bench's load cycle prediction does not hold",
+                            load, link_k_first[1]));
+    end else begin
+      bench_note($sformatf("load cycle prediction confirmed: LINK1_EN loaded in cycle %0d, /K/ from %0d", load,
+                           link_k_first[1]));
+    end
+    wait_link_data(1);
+    check_enable[1] = 1'b1;
+  endtask
+
+  // Ports around a load that changes K. Up to e + 2 the frames keep the old K and alignment. From e + 3 every lane
+  // sends /K/ until the SYSREF after the load has aligned the LMFC again, and an /A/ after that ends a multiframe
+  // of the new K.
+  bit k_watch_on = 1'b0;
+  string k_watch_trial;
+  longint k_watch_load = -1;
+  longint k_watch_old_c0 = -1;
+  int k_watch_old_k = 32;
+  longint k_watch_new_c0 = -1;
+  int k_watch_new_k = 32;
+  int k_watch_errors = 0;
+
+  always @(negedge core_clk) begin
+    longint cycle;
+    logic [35:0] word;
+    string rule;
+    cycle = cycle_now();
+    if (k_watch_on && k_watch_load >= 0) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        word = lane_port(lane);
+        rule = "";
+        if (cycle <= k_watch_load + 2) begin
+          if (word[35] && word[31:24] == CHAR_A && !multiframe_last_at(cycle, k_watch_old_c0, k_watch_old_k)) begin
+            rule = $sformatf("the frames before the /K/ keep the old K of %0d, and /A/ must end one of its multiframes",
+                             k_watch_old_k);
+          end
+        end else if (k_watch_new_c0 < 0 || cycle < k_watch_new_c0 + 2) begin
+          if (word != PORT_K) begin
+            rule = {"a load that changes K clears LMFC valid from its cycle e until the next SYSREF, and every ",
+                    "enabled link sends /K/ from e + 3"};
+          end
+        end else if (word[35] && word[31:24] == CHAR_A && !multiframe_last_at(cycle, k_watch_new_c0, k_watch_new_k)) begin
+          rule = $sformatf("/A/ must end a multiframe of the new K of %0d", k_watch_new_k);
+        end
+        if (rule != "") begin
+          k_watch_errors++;
+          bench_error($sformatf("%s: lane %0d sends %h flags %b in cycle %0d, e + %0d: %s", k_watch_trial, lane,
+                                word[31:0], word[35:32], cycle, cycle - k_watch_load, rule), k_watch_errors <= 2);
+        end
+      end
+    end
+  end
+
+  // Arm the port check for a load in a given cycle
+  task automatic k_watch_arm(input string trial, input longint load, input longint old_c0, input longint new_c0,
+                            input int new_k);
+    k_watch_trial = trial;
+    k_watch_load = load;
+    k_watch_old_c0 = old_c0;
+    k_watch_old_k = cfg_k;
+    k_watch_new_c0 = new_c0;
+    k_watch_new_k = new_k;
+    k_watch_errors = 0;
+  endtask
+
+  // Align after the load and expect both links in DATA with one ILAS each
+  task automatic k_watch_realign(input int ilas[2], input string trial);
+    int started[2];
+    int waited;
+    started = dac_ilas_count;
+    sysref_pulse(2);
+    k_watch_new_c0 = lmfc_c0;
+    k_watch_new_k = cfg_k;
+
+    // Wait for an ILAS after the SYSREF on each link, then for DATA
+    waited = 0;
+    while ((dac_ilas_count[0] == started[0] || dac_ilas_count[1] == started[1]) && waited < 2000) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    wait_link_data(0);
+    wait_link_data(1);
+    k_watch_on = 1'b0;
+    for (int link = 0; link < 2; link++) begin
+      if (dac_ilas_count[link] != ilas[link] + 1) begin
+        bench_error($sformatf("%s: link %0d sent %0d ILAS from the load to DATA, one is due, after the next SYSREF",
+                              trial, link, dac_ilas_count[link] - ilas[link]));
+      end
+    end
+  endtask
+
+  // Load K of 32 and leave both links in CGS with the LMFC not valid
+  task automatic load_k32();
+    stage(ADDR_LINK_CFG, 32'h0000_001F);
+    load_shadows();
+    wait_cycle(cycle_now() + 8);
+  endtask
+
+  // Load a new K while both links wait in CGS at K of 32. SYNC~ was low at the edge b - 4, so the links wait for
+  // the boundary b + 32, and the load lands offset cycles after b.
+  task automatic k_change_in_cgs(input int k, input int offset);
+    longint load;
+    longint c0;
+    longint boundary;
+    int ilas[2];
+    string trial;
+    load_k32();
+    stage(ADDR_LINK_CFG, {27'd0, 5'(k - 1)});
+    load = reachable_load(cycle_now() + 90 + offset);
+    boundary = load - offset;
+    c0 = boundary - 2 - 64;
+    ilas = dac_ilas_count;
+    trial = $sformatf("K 32 to %0d in CGS, load b + %0d", k, offset);
+    k_watch_arm(trial, load, c0, -1, k);
+    fork
+      sysref_at(c0);
+      begin
+        wait_cycle(c0 + 2);
+        k_watch_on = 1'b1;
+      end
+      begin
+        wait_cycle(boundary - 44);
+        dac_force_low = '{1'b1, 1'b1};
+        wait_cycle(boundary - 4);
+        dac_force_low = '{1'b0, 1'b0};
+      end
+      load_shadows_at(load);
+    join
+    bench_note($sformatf("%s: c0 %0d, SYNC~ released after edge %0d, boundary b %0d, load in cycle %0d (c0 + 2 + %0d)",
+                         trial, c0, boundary - 4, boundary, load, load - c0 - 2));
+    wait_cycle(boundary + 2 * 32 + 8);
+    k_watch_realign(ilas, trial);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+  endtask
+
+  // Load a new K while both links send their ILAS at K of 32, with frame 'frame' of ILAS multiframe 1 built in the
+  // load cycle e and shown at e + 2
+  task automatic k_change_in_ilas(input int k, input int frame);
+    longint load;
+    longint c0;
+    int ilas[2];
+    string trial;
+    load_k32();
+    stage(ADDR_LINK_CFG, {27'd0, 5'(k - 1)});
+    load = reachable_load(cycle_now() + 90 + frame);
+    c0 = load - 64 - frame;
+    trial = $sformatf("K 32 to %0d in ILAS, load at frame %0d", k, frame);
+    k_watch_arm(trial, load, c0, -1, k);
+    watch_ports_from(load);
+    fork
+      sysref_at(c0);
+      begin
+        wait_cycle(c0 + 2);
+        k_watch_on = 1'b1;
+      end
+      load_shadows_at(load);
+    join
+    bench_note($sformatf("%s: c0 %0d, ILAS from %0d, load in cycle %0d, first /K/ in %0d and %0d", trial, c0, c0 + 34,
+                         load, link_k_first[0], link_k_first[1]));
+    for (int link = 0; link < 2; link++) begin
+      if (link_k_first[link] != load + 3) begin
+        bench_error($sformatf("%s: link %0d sends its first /K/ in cycle %0d, e + 3 = %0d is due after LMFC valid clears in the load cycle",
+                              trial, link, link_k_first[link], load + 3));
+      end
+    end
+    ilas = dac_ilas_count;
+    wait_cycle(load + 40);
+    k_watch_realign(ilas, trial);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+  endtask
+
+  // Zero output while a load of a new K meets the host's ILAS
+  bit zero_watch = 1'b0;
+  string zero_watch_trial;
+  int zero_watch_errors = 0;
+
+  always @(posedge core_clk) begin
+    if (zero_watch) begin
+      for (int link = 0; link < 2; link++) begin
+        if (dac_state[link] == DAC_DATA && {dac_plain1[link], dac_plain0[link]} != '0) begin
+          zero_watch_errors++;
+          bench_error($sformatf("%s: link %0d sends samples %h %h in cycle %0d, e + %0d; unmap sends zero for the ILAS frames 0 to 4K - 1 of the host, whose data are zero",
+                                zero_watch_trial, link, dac_plain0[link], dac_plain1[link], cycle_now() - 1,
+                                cycle_now() - 1 - k_watch_load), zero_watch_errors <= 4);
+        end
+      end
+    end
+  end
+
+  // Load a new K offset cycles after a receive release r at K of 12, with every link in DATA and the longest delay,
+  // so that the frames read around the load stay in the delay line until the links are back in DATA
+  task automatic k_change_in_release(input int k, input int offset);
+    longint load;
+    longint c0;
+    longint release_cycle;
+    longint data_cycle;
+    int sessions;
+    int ilas[2];
+    string trial;
+    stage(ADDR_LINK_CFG, 32'h0000_000B);
+    load_shadows();
+
+    // Place the release in multiframe 6 after c0, where an UPDATE write can load offset cycles later
+    c0 = cycle_now() + 24;
+    while (update_setup_for(c0 + 6 * cfg_k + release_offset() + offset, now_ps() + 1000) < 0) begin
+      c0++;
+    end
+    release_cycle = c0 + 6 * cfg_k + release_offset();
+    load = release_cycle + offset;
+    stage(ADDR_LINK_CFG, {27'd0, 5'(k - 1)});
+    host_multiframe = 6;
+    sessions = session_count;
+    trial = $sformatf("K 12 to %0d, load r + %0d", k, offset);
+    zero_watch_trial = trial;
+    zero_watch_errors = 0;
+    k_watch_arm(trial, load, c0, -1, k);
+    watch_ports_from(load);
+    fork
+      sysref_at(c0);
+      begin
+        wait_cycle(c0 + 2);
+        k_watch_on = 1'b1;
+      end
+      begin
+        wait_session(sessions + 1, 1000);
+        if (session_release != release_cycle) begin
+          bench_error($sformatf("%s: release in cycle %0d, the trial needs %0d", trial, session_release,
+                                release_cycle));
+        end
+        load_shadows_at(load);
+      end
+    join
+    host_multiframe = -1;
+    bench_note($sformatf("%s: c0 %0d, release r %0d, load in cycle %0d, first /K/ in %0d and %0d", trial, c0,
+                         release_cycle, load, link_k_first[0], link_k_first[1]));
+    for (int link = 0; link < 2; link++) begin
+      if (link_k_first[link] != load + 3) begin
+        bench_error($sformatf("%s: link %0d sends its first /K/ in cycle %0d, e + 3 = %0d is due after LMFC valid clears in the load cycle",
+                              trial, link, link_k_first[link], load + 3));
+      end
+    end
+
+    // Realign, and watch the frames read around the load leave the delay line
+    ilas = dac_ilas_count;
+    k_watch_realign(ilas, trial);
+    data_cycle = cycle_now();
+    if (data_cycle > load + 200) begin
+      bench_error($sformatf("%s: links back in DATA only in cycle %0d, after the frames of the load left", trial,
+                            data_cycle));
+    end
+    wait_session(sessions + 2, 2000);
+    wait_cycle(load + 15 + DELAY_MAX / 2 + 120);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+  endtask
+
+  // A SYSREF whose c0 is the load cycle e plus shift, at K of 32 in DATA. With moved set, it moves the LMFC.
+  task automatic k_change_with_sysref(input int k, input int shift, input bit moved);
+    longint load;
+    longint c0;
+    logic [31:0] value;
+    int ilas[2];
+    string trial;
+    load_k32();
+    sysref_pulse(2);
+    wait_link_data(0);
+    wait_link_data(1);
+    stage(ADDR_LINK_CFG, {27'd0, 5'(k - 1)});
+    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    load = reachable_load_at(cycle_now() + 40, lmfc_c0 - shift, cfg_k, moved ? 7 : 0);
+    c0 = load + shift;
+    ilas = dac_ilas_count;
+    trial = $sformatf("K 32 to %0d, SYSREF on the LMFC, c0 = e", k);
+    if (moved) begin
+      trial = $sformatf("K 32 to %0d, SYSREF moving the LMFC, c0 = e", k);
+    end
+    if (shift < 0) begin
+      trial = {trial, " - 1"};
+    end else if (shift > 0) begin
+      trial = {trial, " + 1"};
+    end
+    k_watch_arm(trial, load, lmfc_c0, (shift > 0) ? c0 : -1, k);
+    k_watch_on = 1'b1;
+    fork
+      sysref_at(c0);
+      load_shadows_at(load);
+
+      // Take the new K into the monitors once the ports send /K/
+      begin
+        wait_cycle(load + 3);
+        cfg_k = k;
+        lmfc_c0 = (shift > 0) ? c0 : -1;
+      end
+    join
+    bench_note($sformatf("%s: load in cycle %0d, c0 %0d", trial, load, c0));
+    if (shift > 0) begin
+
+      // Expect the links up on the new alignment without another SYSREF
+      wait_cycle(c0 + 2 + 6 * k + 40);
+      k_watch_on = 1'b0;
+      if (dac_state[0] != DAC_DATA || dac_state[1] != DAC_DATA) begin
+        bench_error($sformatf("%s: links in states %0d and %0d %0d cycles after c0, a SYSREF one cycle after the load sets LMFC valid from its c0 with the new K",
+                              trial, dac_state[0], dac_state[1], cycle_now() - c0));
+        sysref_pulse(2);
+        wait_link_data(0);
+        wait_link_data(1);
+      end
+      apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+      return;
+    end
+
+    // Expect LMFC valid to stay clear until the next SYSREF, with SYSREF_MOVED for a move before the load
+    wait_cycle(load + 4 * k + 120);
+    apb_read(ADDR_STATUS, value);
+    if (value[STATUS_LMFC_VALID] || rx_sync_n !== 1'b0) begin
+      bench_error($sformatf("%s: STATUS %h and rx_sync_n %b %0d cycles after the load, LMFC valid must stay clear until the next SYSREF",
+                            trial, value, rx_sync_n, cycle_now() - load));
+    end
+    apb_read(ADDR_IRQ_STATUS, value);
+    if (shift < 0 && value != (32'h1 << IRQ_SYSREF_MOVED)) begin
+      bench_error($sformatf("%s: IRQ_STATUS %h, SYSREF_MOVED alone is due for a SYSREF that moved a valid LMFC", trial,
+                            value));
+    end else if (shift == 0 && (value & ~(32'h1 << IRQ_SYSREF_MOVED)) != 0) begin
+      bench_error($sformatf("%s: IRQ_STATUS %h", trial, value));
+    end
+    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    k_watch_realign(ilas, trial);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
+  endtask
+
+  // Loads that change K in CGS, in ILAS, around a receive release and against SYSREF
+  task automatic check_k_changes();
+    int frames[4];
+    int offsets[12];
+    int ilas_k[4];
+    logic [35:0] word;
+    ilas_k = '{12, 6, 7, 5};
+
+    // Align at K of 16 with every link up and check the load cycle prediction
+    host_enable = 1'b0;
+    stream_reset(4000);
+    stage(ADDR_LINK_CFG, 32'h0000_000F);
+    load_shadows();
+
+    // Turn scrambling on while the links wait in CGS for the SYSREF
+    stage(ADDR_CTRL, 32'h0000_003F);
+    load_shadows();
+    sysref_pulse(2);
+    wait_link_data(0);
+    check_load_prediction();
+
+    // Waiting in CGS, loads 5 to 25 cycles after the boundary
+    offsets = '{5, 9, 13, 17, 21, 25, 7, 11, 15, 19, 23, 6};
+    foreach (offsets[trial]) begin
+      k_change_in_cgs(5 + trial % 4, offsets[trial]);
+    end
+
+    // In ILAS, loads at frames under neither K, under the old K only, and at the end of the multiframe
+    frames = '{25, 21, 30, 31};
+    foreach (frames[trial]) begin
+      k_change_in_ilas(22, frames[trial]);
+    end
+    k_change_in_ilas(8, 12);
+
+    // Around a receive release, with nonzero samples in every frame of the host's ILAS
+    host_ilas_marked = 1'b1;
+    foreach (ilas_k[index]) begin
+      for (int frame = 0; frame < 4 * ilas_k[index]; frame++) begin
+        for (int lane = 0; lane < 2; lane++) begin
+          word = host_ilas_word(frame, ilas_k[index], lane);
+          if (word[15:0] == '0 || word[31:16] == '0) begin
+            bench_error($sformatf("host ILAS frame %0d of lane %0d at K of %0d has a zero sample", frame, lane,
+                                  ilas_k[index]));
+          end
+        end
+      end
+    end
+    host_enable = 1'b1;
+    stage(ADDR_DELAY0, 32'd512);
+    stage(ADDR_DELAY1, 32'd512);
+    zero_watch = 1'b1;
+    k_change_in_release(6, 23);
+    k_change_in_release(6, 22);
+    k_change_in_release(6, 24);
+    k_change_in_release(7, 27);
+    k_change_in_release(5, 19);
+    zero_watch = 1'b0;
+    host_ilas_marked = 1'b0;
+
+    // Against SYSREF, the receive link off
+    stage(ADDR_CTRL, 32'h0000_002F);
+    load_shadows();
+    host_enable = 1'b0;
+    k_change_with_sysref(6, -1, 1'b1);
+    k_change_with_sysref(6, 0, 1'b1);
+    k_change_with_sysref(6, 0, 1'b0);
+    k_change_with_sysref(6, 1, 1'b1);
+    k_change_with_sysref(6, 1, 1'b0);
   endtask
 
   // Check clipping against the bench's own halfband, for channel 0 at FTW 0
@@ -2418,6 +3080,72 @@
     host_margin = 0;
     drift_session(-2000.0);
     rx_period_ps = real'(core_period_ps);
+
+    // Skew the lanes' /R/ by 190, 192 and 193 frames, lane 1 late and then lane 0 late
+    host_margin = 8;
+    skew_trial(190);
+    skew_trial(192);
+    skew_trial(193);
+    skew_trial(-192);
+    skew_trial(-193);
+    skew_trial(-190);
+  endtask
+
+  // Restart the receive link with one lane's /R/ some frames after the other's, negative for lane 0 late. A lane that
+  // shows ready alone for 192 cycles restarts the link and raises DRIFTn for that lane alone. A skew of up to 190
+  // frames is always accepted, one of 193 or more always restarts the link, and 191 or 192 may do either.
+  task automatic skew_trial(input int skew);
+    int early;
+    int sessions;
+    longint start;
+    bit restarted;
+    string outcome;
+    logic [31:0] value;
+    logic [31:0] expected;
+    early = (skew > 0) ? 0 : 1;
+
+    // Stop the receive link, clear the events and start it again with the skew
+    load_enables(ENABLES_ALL & ~5'(1 << CTRL_RX_EN));
+    wait_cycle(cycle_now() + 2 * cfg_k);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    host_skew = skew;
+    sessions = session_count;
+    start = cycle_now();
+    load_enables(ENABLES_ALL);
+
+    // Wait for code group sync, the late lane's /R/ and then a restart or the release
+    while (rx_sync_n !== 1'b1 && cycle_now() < start + 2000) begin
+      @(negedge core_clk);
+    end
+    wait_session(sessions + 1, 2000);
+    while (rx_sync_n === 1'b1 && cycle_now() < session_release + 8) begin
+      @(negedge core_clk);
+    end
+    restarted = rx_sync_n !== 1'b1;
+    host_skew = 0;
+    wait_cycle(cycle_now() + 40);
+    apb_read(ADDR_IRQ_STATUS, value);
+    expected = restarted ? (32'h1 << (IRQ_DRIFT0 + early)) : 32'h0;
+    outcome = restarted ? "restarts" : "releases";
+    bench_note($sformatf("lane %0d /R/ %0d frames after lane %0d: the link %s, IRQ_STATUS %h", 1 - early,
+                         (skew > 0) ? skew : -skew, early, outcome, value));
+    if (!restarted && (skew >= 193 || skew <= -193)) begin
+      bench_error($sformatf("a lane skew of %0d frames was accepted, 193 or more must restart the receive link", skew));
+    end else if (restarted && skew <= 190 && skew >= -190) begin
+      bench_error($sformatf("a lane skew of %0d frames restarted the receive link, up to 190 must be accepted", skew));
+    end else if (restarted && value != expected) begin
+      bench_error($sformatf("lane skew of %0d frames: IRQ_STATUS %h after the restart, expected %h: lane %0d was ready alone for 192 cycles, and only the cause seen first, DRIFT%0d, is reported",
+                            skew, value, expected, early, early));
+    end else if (value != expected) begin
+      bench_error($sformatf("lane skew of %0d frames accepted, but IRQ_STATUS reads %h", skew, value));
+    end
+
+    // Let the host start again without skew after a restart
+    if (restarted) begin
+      wait_session(sessions + 2, 3000);
+    end
+    wait_markers(1);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
   endtask
 
   // Receive clock phase swept over a period at two RBD values
@@ -2630,7 +3358,7 @@
         replace = tx_multiframe_last(cycle, lmfc_c0) ? sent[31:24] == CHAR_A : sent[31:24] == CHAR_F;
       end else begin
         sent = word;
-        replace = word[31:24] == previous_octet && !previous_replaced;
+        replace = word[31:24] == previous_octet && (tx_multiframe_last(cycle, lmfc_c0) || !previous_replaced);
         if (replace) begin
           sent[31:24] = tx_multiframe_last(cycle, lmfc_c0) ? CHAR_A : CHAR_F;
         end
