diff --git a/model/duc_model.py b/model/duc_model.py
index f6421d4..9cac7f1 100644
--- a/model/duc_model.py
+++ b/model/duc_model.py
@@ -289,9 +289,9 @@ def insert_characters(words, k, scr):
             if octet3 == CHAR_A and last_of_multiframe:
                 replace = True
         else:
-            # Replace a repeated octet 3 unless the previous one was replaced
+            # Replace a repeated octet 3, by /F/ only if the previous one was not replaced
             repeated = previous_octet is not None and octet3 == previous_octet
-            if repeated and not previous_replaced:
+            if repeated and (last_of_multiframe or not previous_replaced):
                 replace = True
                 character = CHAR_A if last_of_multiframe else CHAR_F
                 data[frame] = (word & 0x00FFFFFF) | (character << 24)
diff --git a/rtl/duc_config_sync.sv b/rtl/duc_config_sync.sv
index 8653aa3..5822e84 100644
--- a/rtl/duc_config_sync.sv
+++ b/rtl/duc_config_sync.sv
@@ -39,7 +39,7 @@ module duc_config_sync
   output logic [15:0] poff1,
   output logic [9:0]  delay0,
   output logic [9:0]  delay1,
-  output logic        k_changed,
+  output logic        k_change,
   output logic        config_loaded
 );
 
@@ -138,6 +138,7 @@ module duc_config_sync
   logic [9:0]     held_delay0;
   logic [9:0]     held_delay1;
   logic           config_commit;
+  logic           k_load;
 
   duc_sync u_config_request_sync (
     .clk      (core_clk),
@@ -181,6 +182,13 @@ module duc_config_sync
 
   assign config_commit = (config_state == RECEIVE_CONFIRM) && config_request_sync && (config_confirm_count == CONFIRM_LAST);
 
+  // Announce a load that changes K one edge ahead
+  // LMFC valid clears at the edge that starts the load cycle, and K itself
+  // loads one edge later, so that no unit compares the old alignment with the
+  // new K while LMFC valid is set, and the frames built in the load cycle keep
+  // the old K.
+  assign k_change = config_commit && (held_k_minus_1 != k_minus_1);
+
   // Capture the staging registers
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -222,16 +230,18 @@ module duc_config_sync
       poff1 <= '0;
       delay0 <= '0;
       delay1 <= '0;
-      k_changed <= 1'b0;
+      k_load <= 1'b0;
     end else begin
-      k_changed <= config_commit && (held_k_minus_1 != k_minus_1);
+      k_load <= k_change;
+      if (k_load) begin
+        k_minus_1 <= held_k_minus_1;
+      end
       if (config_commit) begin
         ch_enable <= held_ctrl[1:0];
         ch_invert <= held_ctrl[7:6];
         link_enable <= held_ctrl[3:2];
         rx_enable <= held_ctrl[4];
         scr_enable <= held_ctrl[5];
-        k_minus_1 <= held_k_minus_1;
         rbd <= held_rbd;
         ftw0 <= held_ftw0;
         poff0 <= held_poff0;
diff --git a/rtl/duc_lmfc.sv b/rtl/duc_lmfc.sv
index e5afc3f..743efb5 100644
--- a/rtl/duc_lmfc.sv
+++ b/rtl/duc_lmfc.sv
@@ -7,7 +7,7 @@ module duc_lmfc
   input  logic               rst_n,
   input  logic               sysref,
   input  logic [K_WIDTH-1:0] k_minus_1,
-  input  logic               k_changed,
+  input  logic               k_change,
   input  logic               config_loaded,
   output logic [K_WIDTH-1:0] lmfc_count,
   output logic               lmfc_valid,
@@ -102,23 +102,27 @@ module duc_lmfc
 
   // Record an alignment that moved a valid LMFC
   // Only the LMFC phase counts. The NCO accumulators restart at 0 on every
-  // SYSREF, so their phase alone never clears LMFC valid.
+  // SYSREF, so their phase alone never clears LMFC valid. A load that changes
+  // K at the same edge wins, so that alignment moves nothing and schedules no
+  // restore.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       moved <= 1'b0;
     end else begin
-      moved <= lmfc_align && lmfc_valid && !multiframe_end;
+      moved <= lmfc_align && lmfc_valid && !multiframe_end && !k_change;
     end
   end
 
   // Track LMFC valid
   // After a core reset the shadows hold reset values until the first load, so
-  // a SYSREF before that load aligns the count but cannot set valid.
+  // a SYSREF before that load aligns the count but cannot set valid. A load
+  // that changes K is announced in the cycle before its load cycle and clears
+  // valid at the edge that starts it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lmfc_valid <= 1'b0;
       restore_pending <= 1'b0;
-    end else if (k_changed) begin
+    end else if (k_change) begin
       lmfc_valid <= 1'b0;
       restore_pending <= 1'b0;
     end else if (lmfc_align && !lmfc_valid && config_loaded) begin
diff --git a/rtl/duc_rx_lane.sv b/rtl/duc_rx_lane.sv
index 65351f1..cf474ae 100644
--- a/rtl/duc_rx_lane.sv
+++ b/rtl/duc_rx_lane.sv
@@ -190,29 +190,24 @@ module duc_rx_lane
     end
   end
 
-  // Register the buffer write data
-  always_ff @(posedge gated_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      buf_write_data <= '0;
-    end else begin
-      buf_write_data <= frame_data;
-    end
+  // Drive the lane buffer's write port only from clock edges
+  // The receive reset asserts at any time relative to rx_clk, so no register
+  // that drives the buffer, or the address that it takes, is cleared
+  // asynchronously. The enable is cleared at the first edge of the reset and
+  // the address follows the frame count one edge late, so that a write
+  // issued at the edge where the reset asserts lands at the entry that the
+  // count held before that edge.
+  always_ff @(posedge gated_clk) begin
+    buf_write_data <= frame_data;
   end
 
-  // Register the buffer write control
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    buf_write_en <= rst_n && write_next;
+    buf_write_addr <= frame_count;
+    if (start) begin
       frame_count <= '0;
-      buf_write_en <= 1'b0;
-      buf_write_addr <= '0;
-    end else begin
-      buf_write_en <= write_next;
-      if (start) begin
-        frame_count <= '0;
-      end else if (write_next) begin
-        frame_count <= frame_count + 1'b1;
-        buf_write_addr <= frame_count;
-      end
+    end else if (write_next) begin
+      frame_count <= frame_count + 1'b1;
     end
   end
 
diff --git a/rtl/duc_rx_release.sv b/rtl/duc_rx_release.sv
index 8b1a8a7..30ac013 100644
--- a/rtl/duc_rx_release.sv
+++ b/rtl/duc_rx_release.sv
@@ -38,6 +38,7 @@ module duc_rx_release
   link_state_t               state;
   link_state_t               state_next;
   logic [1:0]                ready_sync;
+  logic [1:0]                ready_previous;
   logic [1:0]                cgs_sync;
   logic [BUF_ADDR_WIDTH-1:0] pointer_gray_sync [2];
   logic [BUF_ADDR_WIDTH-1:0] pointer_binary [2];
@@ -166,6 +167,17 @@ module duc_rx_release
     end
   end
 
+  // Keep the lanes' ready of the previous cycle
+  // When the skew count ends, the late lane's ready may reach the core in
+  // that cycle; the lane that was ready alone shows in the cycle before.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ready_previous <= '0;
+    end else begin
+      ready_previous <= ready_sync;
+    end
+  end
+
   // Time one lane waiting alone for the other
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -282,7 +294,7 @@ module duc_rx_release
       event_drift <= '0;
     end else if (state == LINK_SYNC) begin
       event_lane_lost <= '0;
-      event_drift <= skew_exceeded ? ready_sync : 2'b00;
+      event_drift <= skew_exceeded ? ready_previous : 2'b00;
     end else if (state == LINK_RELEASE) begin
       event_lane_lost <= lane_lost;
       event_drift <= (|lane_lost) ? 2'b00 : drift_seen;
diff --git a/rtl/duc_tx_lane.sv b/rtl/duc_tx_lane.sv
index 50eae53..3898fe2 100644
--- a/rtl/duc_tx_lane.sv
+++ b/rtl/duc_tx_lane.sv
@@ -101,14 +101,16 @@ module duc_tx_lane
 
   // Decide the replacement of octet 3
   assign last_octet = scrambled[LANE_WIDTH-1:LANE_WIDTH-8];
-  assign repeated = previous_data && !previous_replaced && (last_octet == previous_octet);
+  assign repeated = previous_data && (last_octet == previous_octet);
 
   always_comb begin
     if (scr_enable) begin
       replace = frame_last ? (last_octet == CHAR_A) : (last_octet == CHAR_F);
       replacement = last_octet;
     end else begin
-      replace = repeated;
+      // /A/ replaces a repeated last octet of a multiframe even after a
+      // replaced frame; /F/ only after a frame that was not replaced
+      replace = repeated && (frame_last || !previous_replaced);
       replacement = frame_last ? CHAR_A : CHAR_F;
     end
   end
diff --git a/rtl/wrench_duc.sv b/rtl/wrench_duc.sv
index dc96f01..8a409c7 100644
--- a/rtl/wrench_duc.sv
+++ b/rtl/wrench_duc.sv
@@ -114,7 +114,7 @@ module wrench_duc
   logic [15:0]        poff1;
   logic [9:0]         delay0;
   logic [9:0]         delay1;
-  logic               k_changed;
+  logic               k_change;
   logic               config_loaded;
 
   duc_apb_regs u_apb_regs (
@@ -179,7 +179,7 @@ module wrench_duc
     .poff1            (poff1),
     .delay0           (delay0),
     .delay1           (delay1),
-    .k_changed        (k_changed),
+    .k_change         (k_change),
     .config_loaded    (config_loaded)
   );
 
@@ -195,7 +195,7 @@ module wrench_duc
     .rst_n              (core_reset_n),
     .sysref             (sysref),
     .k_minus_1          (k_minus_1),
-    .k_changed          (k_changed),
+    .k_change           (k_change),
     .config_loaded      (config_loaded),
     .lmfc_count         (lmfc_count),
     .lmfc_valid         (lmfc_valid),
diff --git a/tests/cases/ilas.tx.hex b/tests/cases/ilas.tx.hex
index a33e916..48646c5 100644
--- a/tests/cases/ilas.tx.hex
+++ b/tests/cases/ilas.tx.hex
@@ -253,77 +253,77 @@
 0f304b4010031aa31900b7e4c7e0eb00fcfe
 04c23a0140861d161c0aa7bef7c0fd12060a
 8fc23db218fc1def1a8fc7ba57a8fc124514
-04c237e320861d9f270aa7b607e0fd12ac14
-06c8cf6d7018bed2ed00363546f8fcfd8c08
-8fc8c00808fcbee3b38fc6360600fdfdbefb
-06c8c1c91018be0fc100363c7638fcfda4fe
-8fc8cec8b8fcbec7bd8fc63ee620fdfdebfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-87c8c6c8c87cbe18be87c6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-87c8c6c8c87cbe18be87c6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8c6c8c8fcbe18be8fc6303630fdfdfdfd
-06c8c6c8c018be18be0036303638fcfdfdfd
-8fc8ccb8b8fcbe48be8fc63f3620fdfdf0fd
-06c8c8b92018be94bb003635a648fcfd83fe
-8fc8c00808fcbeeccb8fc6387590fdfdcdfb
+87c237e3287c1d9f2787c7b607e87c12ac14
+06c8cf6d7018bed2ed00363546f0fdfd8c08
+8fc8c00808fcbee3b38fc6360608fcfdbefb
+06c8c1c91018be0fc100363c7630fdfda4fe
+8fc8cec8b8fcbec7bd8fc63ee628fcfdebfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+87c8c6c8c87cbe18be87c63036387cfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+87c8c6c8c87cbe18be87c63036387cfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8c6c8c8fcbe18be8fc6303638fcfdfdfd
+06c8c6c8c018be18be0036303630fdfdfdfd
+8fc8ccb8b8fcbe48be8fc63f3628fcfdf0fd
+06c8c8b92018be94bb003635a640fdfd83fe
+8fc8c00808fcbeeccb8fc6387598fcfdcdfb
 0394973f305086f1830d175ff7f01f0dff07
 053fc98350f97194070e192bdf8076fd4504
 03109abf404acf923b03812b1b902716a907
@@ -605,6 +605,7 @@
 8fc7a737a8fc3546358fc3fd93f8fc9cc79c
 0737a737a0463546350d93fd93f0c79cc79c
 8fc7a737a8fc3546358fc3fd93f8fc9cc79c
+87c7a737a87c35463587c3fd93f87c9cc79c
 0737a737a0463546350d93fd93f0c79cc79c
 8fc7a737a8fc3546358fc3fd93f8fc9cc79c
 0737a737a0463546350d93fd93f0c79cc79c
@@ -636,13 +637,12 @@
 0737a737a0463546350d93fd93f0c79cc79c
 8fc7a737a8fc3546358fc3fd93f8fc9cc79c
 0737a737a0463546350d93fd93f0c79cc79c
-8fc7a737a8fc3546358fc3fd93f8fc9cc79c
+87c7a737a87c35463587c3fd93f87c9cc79c
 0737a737a0463546350d93fd93f0c79cc79c
 8fc7a737a8fc3546358fc3fd93f8fc9cc79c
-0737a737a0463546350d93fd93f0c79cc79c
-8fc7ac87a8fc359e358fc3ffe3f8fc9c7f9c
-0737a5c77046350c320d93f813e0c79c659f
-8fc7aff7f8fc3561408fc3f78448fc9cc593
+0737ac87a046359e350d93ffe3f0c79c7f9c
+8fc7a5c778fc350c328fc3f813e8fc9c659f
+0737aff7f0463561400d93f78440c79cc593
 00917be48076cd5e010a2143e2a002f1e5c6
 8fc17810c8fccd2ec28fc1406108fcf12afa
 009172e19076cd52d20a214df15002f103ed
@@ -669,6 +669,7 @@
 8fcf9f2f98fc478d478fc6c786c8fc764276
 0f2f9f2f908d478d470786c786c042764276
 8fcf9f2f98fc478d478fc6c786c8fc764276
+87cf9f2f987c478d4787c6c786c87c764276
 0f2f9f2f908d478d470786c786c042764276
 8fcf9f2f98fc478d478fc6c786c8fc764276
 0f2f9f2f908d478d470786c786c042764276
@@ -700,7 +701,7 @@
 0f2f9f2f908d478d470786c786c042764276
 8fcf9f2f98fc478d478fc6c786c8fc764276
 0f2f9f2f908d478d470786c786c042764276
-8fcf9f2f98fc478d478fc6c786c8fc764276
+87cf9f2f987c478d4787c6c786c87c764276
 0f2f9f2f908d478d470786c786c042764276
 8fcf9f2f98fc478d478fc6c786c8fc764276
 0f2f9f2f908d478d470786c786c042764276
@@ -719,10 +720,9 @@
 8fcf9f2f98fc478d478fc6c786c8fc764276
 0f2f9f2f908d478d470786c786c042764276
 8fcf9f2f98fc478d478fc6c786c8fc764276
-0f2f9f2f908d478d470786c786c042764276
-8fcf92bfa8fc472a488fc6c996c8fc76fc76
-0f2f955f708d477c410786cb56b042766b6f
-8fcf92a068fc47655e8fc6c666c8fc76ff7f
+0f2f92bfa08d472a480786c996c04276fc76
+8fcf955f78fc477c418fc6cb56b8fc766b6f
+0f2f92a0608d47655e0786c666c04276ff7f
 071b71dc70ec8e96e002f4588670b99b6307
 0d05b830207ff2f6ac0b6bb3ffc0bbaada8b
 8fc5b766f8fcf2e2028fcbb3aae8fcaa20b3
diff --git a/tests/cases/ilas_k5.tx.hex b/tests/cases/ilas_k5.tx.hex
index f7879ec..5eff993 100644
--- a/tests/cases/ilas_k5.tx.hex
+++ b/tests/cases/ilas_k5.tx.hex
@@ -2,8 +2,8 @@
 8fc00bc038fc0032008fc009ffc8fc0006fc
 0000023f30000053ff00000a10b00000b10d
 04278523c04d060d0304793aac98fc8089bf
-87c78ff7f87c06e30787c936687000800080
-04278a87a04d06f6020479384978fc800080
+87c78ff7f87c06e30787c93668787c800080
+04278a87a04d06f602047938497000800080
 0eb3efd5b0b123041503b8be48e0460b36c5
 8fc3ec9388fc23d6268fc8b5f8a8fc0b2c1a
 0eb3eb3400b123c72203b8b7b8b0460bf206
@@ -12,68 +12,68 @@
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
+87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
-0eb3eeb3e0b123b12303b8b3b8b0460b460b
 87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
+87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
-0eb3eeb3e0b123b12303b8b3b8b0460b460b
 87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
+87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
-0eb3eeb3e0b123b12303b8b3b8b0460b460b
 87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
+87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
-0eb3eeb3e0b123b12303b8b3b8b0460b460b
 87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
+87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
-0eb3eeb3e0b123b12303b8b3b8b0460b460b
 87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
+87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
-0eb3eeb3e0b123b12303b8b3b8b0460b460b
 87c3eeb3e87c23b12387c8b3b8b87c0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3eeb3e8fc23b1238fc8b3b8b8fc0b460b
 0eb3eeb3e0b123b12303b8b3b8b0460b460b
 8fc3e373f8fc2388238fc8b1b8b8fc0b690b
-0eb3e213c0b123302503b8b628c0460b020a
-8fc3e84488fc238a1e8fc8b42878fc0ba00f
+87c3e213c87c23302587c8b628c87c0b020a
+0eb3e84480b1238a1e03b8b42870460ba00f
 032e50f120da53c63b05cb0cc9d096e2eef6
 8fce599db8fc5301598fcb055b48fce23cde
 032e5fce70da535b5205cb035af096e2dae3
@@ -82,68 +82,68 @@
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
+87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
-032e532e50da53da5305cb05cb0096e296e2
 87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
+87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
-032e532e50da53da5305cb05cb0096e296e2
 87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
+87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
-032e532e50da53da5305cb05cb0096e296e2
 87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
+87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
-032e532e50da53da5305cb05cb0096e296e2
 87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
+87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
-032e532e50da53da5305cb05cb0096e296e2
 87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
+87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
-032e532e50da53da5305cb05cb0096e296e2
 87ce532e587c53da5387cb05cb087ce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce532e58fc53da538fcb05cb08fce296e2
 032e532e50da53da5305cb05cb0096e296e2
 8fce562e58fc53d5538fcb0f3af8fce2c1e2
-032e5fbe20da530c5405cb059b4096e26ae0
-8fce508f08fc5364538fcb0b1a18fce22dee
+87ce5fbe287c530c5487cb059b487ce26ae0
+032e508f00da53645305cb0b1a1096e22dee
 0e3acddb50605905540082c75f30f8afdbaf
 02639a2fa0ca5139620f4ff04220c163191e
 022b0fd09070e4ba1604e1561fe0e7b19a06
@@ -152,7 +152,7 @@
 0e05bbc340eb1bc0d502537163c0ffbd73bf
 029e6f62a0c5bb82fd00f0936200e61fccec
 8fce61bdb8fcbb98ae8fc0956028fc1f1a2a
-029e6f7d50c5bb84b800f09a40f0e61f3824
+87ce6f7d587cbb84b887c09a40f87c1f3824
 0a977a83e066f2bfd90ccc66cee04eeb36ff
 0c6e0c83b087d64eea0aa88a5a00142a1105
 8fce01dcc8fcd6d9d18fc8814848fc2a6d32
@@ -172,71 +172,71 @@
 8fcd89ce28fc8972848fc8b00808fcbec8ac
 07fd88ad606f89b68b0718b3d8f0eabe38c4
 8fcd8a5d88fc8923898fc8b078b8fcbe5bbe
+87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
-07fd87fd806f896f890718b718b0eabeeabe
 87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
+87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
-07fd87fd806f896f890718b718b0eabeeabe
 87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
+87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
-07fd87fd806f896f890718b718b0eabeeabe
 87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
+87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
-07fd87fd806f896f890718b718b0eabeeabe
 87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
+87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
-07fd87fd806f896f890718b718b0eabeeabe
 87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
+87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
-07fd87fd806f896f890718b718b0eabeeabe
 87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
+87cd87fd887c896f8987c8b718b87cbeeabe
 07fd87fd806f896f890718b718b0eabeeabe
 8fcd87fd88fc896f898fc8b718b8fcbeeabe
-07fd87fd806f896f890718b718b0eabeeabe
-8fcd879d88fc8907898fc8bb68a8fcbe90be
-07fd89ed806f89f68c0718b50920eabef2c1
+07fd879d806f8907890718bb68a0eabe90be
+8fcd89ed88fc89f68c8fc8b50928fcbef2c1
 87cd8bbd887c89008087c8b008087cbe08b6
 008e0a1d807e03ffbe0046715fc0152997eb
 03202f3f208e52e33408857e77000079ab5b
@@ -257,61 +257,61 @@
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
+87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
-0629d629d034dd34dd0ad8fad8f01eb91eb9
 87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
+87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
-0629d629d034dd34dd0ad8fad8f01eb91eb9
 87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
+87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
-0629d629d034dd34dd0ad8fad8f01eb91eb9
 87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
+87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
-0629d629d034dd34dd0ad8fad8f01eb91eb9
 87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
+87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
-0629d629d034dd34dd0ad8fad8f01eb91eb9
 87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
+87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9d629d8fcdd34dd8fc8fad8f8fcb91eb9
-0629d629d034dd34dd0ad8fad8f01eb91eb9
 87c9d629d87cdd34dd87c8fad8f87cb91eb9
 0629d629d034dd34dd0ad8fad8f01eb91eb9
 8fc9dde9c8fcddaadc8fc8f9f8f8fcb9fbb8
@@ -322,71 +322,71 @@
 8fc0a6b028fc8700808fc57a36d8fc7bff7f
 00cf7980204ab3b2a50b53d0f4507b391456
 8fcf7d8f48fcb322b78fc3d893b8fc39e232
-00cf7a4f704ab3efb10b53d843e07b398c3b
-8fcf7fcf68fcb36fb38fc3d9f3d8fc394239
-00cf70cf704ab34ab30b53db53d07b397b39
+87cf7a4f787cb3efb187c3d843e87c398c3b
+00cf7fcf604ab36fb30b53d9f3d07b394239
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
+8fcf70cf78fcb34ab38fc3db53d8fc397b39
 87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
+87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
-00cf70cf704ab34ab30b53db53d07b397b39
 87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
+87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
-00cf70cf704ab34ab30b53db53d07b397b39
 87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
+87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
-00cf70cf704ab34ab30b53db53d07b397b39
 87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
+87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
-00cf70cf704ab34ab30b53db53d07b397b39
 87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
+87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
-00cf70cf704ab34ab30b53db53d07b397b39
 87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
+87cf70cf787cb34ab387c3db53d87c397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
 00cf70cf704ab34ab30b53db53d07b397b39
 8fcf70cf78fcb34ab38fc3db53d8fc397b39
-00cf70cf704ab34ab30b53db53d07b397b39
 87cf707f787cb3ebb287c3d173e87c39093a
 00cf737f704ab3c2b60b53d1e3a07b395034
 8fcf7cdf68fcb313a78fc3d85498fc39374b
@@ -412,68 +412,68 @@
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
+87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
-02c0d2c0d06d746d74095a095a0017151715
 87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
+87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
-02c0d2c0d06d746d74095a095a0017151715
 87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
+87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
-02c0d2c0d06d746d74095a095a0017151715
 87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
+87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
-02c0d2c0d06d746d74095a095a0017151715
 87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
+87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
-02c0d2c0d06d746d74095a095a0017151715
 87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
+87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
-02c0d2c0d06d746d74095a095a0017151715
 87c0d2c0d87c746d7487ca095a087c151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d2c0d8fc746d748fca095a08fc151715
 02c0d2c0d06d746d74095a095a0017151715
 8fc0d280d8fc74a0748fca0a2a08fc157215
-02c0d160d06d746b72095a08b9f01715de11
-8fc0d820f8fc74847c8fca0c7a78fc15ad1f
+87c0d160d87c746b7287ca08b9f87c15de11
+02c0d820f06d74847c095a0c7a701715ad1f
 04a12340206b388b4e0a5914984090aa9be2
 02e5cf84b08063865307b3ee4ef083901892
 0e4ab9007008ff733406bfabe2705090a491
@@ -487,10 +487,10 @@
 8fca53b948fc334f3e8fc8f00808fcde7dce
 0c4a5f4aa01d33b72f0c18fa2960c1deafe3
 8fca536a58fc337a338fc8f048f8fcde3ade
-0c4a5c4a501d331d330c18fc18f0c1dec1de
-8fca594a58fc333b338fc8f8d8f8fcde69de
-0c4a583a701d3307320c18fa9910c1defbe1
-8fca5c09f8fc33db368fc8f30898fcdea5d3
+87ca5c4a587c331d3387c8fc18f87cdec1de
+0c4a594a501d333b330c18f8d8f0c1de69de
+8fca583a78fc3307328fc8fa9918fcdefbe1
+0c4a5c09f01d33db360c18f30890c1dea5d3
 006defec1020106321021cd6cae0a146d012
 87cdeebe287c10460f87ccd82d387c46d550
 006de29e1020107802021cd03ce0a1468b45
@@ -502,17 +502,17 @@
 09bc43de507d44051405ba629b90599f94a5
 02294eea606571a3640939e589f06aba1eab
 8fc94ee908fc711f738fc9eca9e8fcba9bbe
-0229467950657156700939eb09e06aba66b9
-8fc94f9938fc718b718fc9e8c9e8fcba81ba
-0229422940657165710939e939e06aba6aba
-8fc9493938fc7124728fc9e939e8fcba3aba
-022945d99065716a6a0939e949e06aba2bbc
+87c94679587c71567087c9eb09e87cba66b9
+02294f993065718b710939e8c9e06aba81ba
+8fc9422948fc7165718fc9e939e8fcba6aba
+0229493930657124720939e939e06aba3aba
+8fc945d998fc716a6a8fc9e949e8fcba2bbc
 87c941f8287c71ff7f87c9e8e9e87cba62b4
 0843c53e80b5900d010be9ea99e0d0f29dd6
 8fc3c874e8fc9000808fc9ec39e8fcf2d8f8
 0843c69370b59095970be9e099e0d0f24ff1
 8fc3c4b3c8fc90cd908fc9e58a58fcf29af0
-0843cc23c0b5908f8e0be9e58880d0f2a8fb
+87c3cc23c87c908f8e87c9e588887cf2a8fb
 07e16ae360deaf219c061715e030f0a7e0c8
 0479eb2d807fd6d6c705f60ff7f0e0bdc1b6
 099b9718c093dbd6d40fc99c4e80518f3e92
@@ -532,9 +532,9 @@
 04d6def7805407d0fa0d0ac9cab0a40b080a
 041c08317069564e2f021dd8cc404bfc5104
 8fcc0bead8fc56de5e8fcdd4ce28fcfca7fa
-041c007c5069563554021dd82db04bfcf3fc
-8fcc060c58fc569a548fcdd8fde8fcfc9bfa
-041c015ad06956cc5b021dd14d804bfc8d01
+87cc007c587c56355487cdd82db87cfcf3fc
+041c060c5069569a54021dd8fde04bfc9bfa
+8fcc015ad8fc56cc5b8fcdd14d88fcfc8d01
 0e575e9140a80ae4390c9012ef200fc65ce3
 0c265ff7f038b688da063da71fb0f5b635b7
 085814bcd08ad2a5ab094bdeeab0dccc61c0
@@ -552,49 +552,49 @@
 8fc3a453a8fc28c9288fc47d7478fc0b5c0c
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
+87c3a5a3a87c28712887c476e4787c0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
-05a3a5a3a07128712806e476e470fb0bfb0b
 87c3a5a3a87c28712887c476e4787c0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
+87c3a5a3a87c28712887c476e4787c0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
-05a3a5a3a07128712806e476e470fb0bfb0b
 87c3a5a3a87c28712887c476e4787c0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
+87c3a5a3a87c28712887c476e4787c0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
-05a3a5a3a07128712806e476e470fb0bfb0b
 87c3a5a3a87c28712887c476e4787c0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
+87c3a5a3a87c28712887c476e4787c0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
-05a3a5a3a07128712806e476e470fb0bfb0b
 87c3a5a3a87c28712887c476e4787c0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
+87c3a5a3a87c28712887c476e4787c0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
 05a3a5a3a07128712806e476e470fb0bfb0b
 8fc3a5a3a8fc2871288fc476e478fc0bfb0b
-05a3a5a3a07128712806e476e470fb0bfb0b
 87c3a5a3a87c28712887c476e4787c0bfb0b
