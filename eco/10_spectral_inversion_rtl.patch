diff -ruN a/rtl/duc_apb_regs.sv b/rtl/duc_apb_regs.sv
--- a/rtl/duc_apb_regs.sv	2026-12-21 09:07:30.004483648 +0000
+++ b/rtl/duc_apb_regs.sv	2026-12-21 09:07:33.079056925 +0000
@@ -23,7 +23,7 @@
   output logic        irq,
 
   // Staging registers
-  output logic [5:0]  ctrl,
+  output logic [7:0]  ctrl,
   output logic [4:0]  k_minus_1,
   output logic [4:0]  rbd,
   output logic [31:0] ftw0,
@@ -82,7 +82,7 @@
         read_value = DEVICE_ID;
       end
       WORD_CTRL: begin
-        read_value[5:0] = ctrl;
+        read_value[7:0] = ctrl;
         staged_target = 1'b1;
       end
       WORD_LINK_CFG: begin
@@ -233,7 +233,7 @@
       rbd <= '0;
     end else begin
       if (write_ctrl && pstrb[0]) begin
-        ctrl <= pwdata[5:0];
+        ctrl <= pwdata[7:0];
       end
       if (write_link_cfg && pstrb[0]) begin
         k_minus_1 <= (pwdata[4:0] < K_MINUS_1_MIN) ? K_MINUS_1_MIN : pwdata[4:0];
diff -ruN a/rtl/duc_config_sync.sv b/rtl/duc_config_sync.sv
--- a/rtl/duc_config_sync.sv	2026-12-21 09:07:30.004615605 +0000
+++ b/rtl/duc_config_sync.sv	2026-12-21 09:07:33.083633927 +0000
@@ -9,7 +9,7 @@
   input  logic        apb_rst_n,
   input  logic        update_request,
   output logic        update_busy,
-  input  logic [5:0]  staged_ctrl,
+  input  logic [7:0]  staged_ctrl,
   input  logic [4:0]  staged_k_minus_1,
   input  logic [4:0]  staged_rbd,
   input  logic [31:0] staged_ftw0,
@@ -27,6 +27,7 @@
   input  logic [5:0]  core_status,
   input  logic [6:0]  core_events,
   output logic [1:0]  ch_enable,
+  output logic [1:0]  ch_invert,
   output logic [1:0]  link_enable,
   output logic        rx_enable,
   output logic        scr_enable,
@@ -127,7 +128,7 @@
   receive_state_t config_state;
   logic [1:0]     config_confirm_count;
   logic           config_request_sync;
-  logic [5:0]     held_ctrl;
+  logic [7:0]     held_ctrl;
   logic [4:0]     held_k_minus_1;
   logic [4:0]     held_rbd;
   logic [31:0]    held_ftw0;
@@ -209,6 +210,7 @@
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       ch_enable <= CTRL_RESET[1:0];
+      ch_invert <= CTRL_RESET[7:6];
       link_enable <= CTRL_RESET[3:2];
       rx_enable <= CTRL_RESET[4];
       scr_enable <= CTRL_RESET[5];
@@ -225,6 +227,7 @@
       k_changed <= config_commit && (held_k_minus_1 != k_minus_1);
       if (config_commit) begin
         ch_enable <= held_ctrl[1:0];
+        ch_invert <= held_ctrl[7:6];
         link_enable <= held_ctrl[3:2];
         rx_enable <= held_ctrl[4];
         scr_enable <= held_ctrl[5];
diff -ruN a/rtl/duc_pkg.sv b/rtl/duc_pkg.sv
--- a/rtl/duc_pkg.sv	2026-12-21 09:07:30.004953869 +0000
+++ b/rtl/duc_pkg.sv	2026-12-21 09:07:33.073876354 +0000
@@ -92,7 +92,7 @@
 
   // Register file
   localparam logic [31:0] DEVICE_ID = 32'h4455_4301;
-  localparam logic [5:0] CTRL_RESET = 6'h3F;
+  localparam logic [7:0] CTRL_RESET = 8'h3F;
 
   // Cycles from the delay-line input to its output at a setting of 0
   localparam int DELAY_LATENCY = 4;
diff -ruN a/rtl/wrench_duc.sv b/rtl/wrench_duc.sv
--- a/rtl/wrench_duc.sv	2026-12-21 09:07:30.005460848 +0000
+++ b/rtl/wrench_duc.sv	2026-12-21 09:07:57.541015843 +0000
@@ -86,7 +86,7 @@
   );
 
   // Register file and configuration crossing
-  logic [5:0]         staged_ctrl;
+  logic [7:0]         staged_ctrl;
   logic [K_WIDTH-1:0] staged_k_minus_1;
   logic [K_WIDTH-1:0] staged_rbd;
   logic [31:0]        staged_ftw0;
@@ -102,6 +102,7 @@
   logic [5:0]         core_status;
   logic [6:0]         core_events;
   logic [1:0]         ch_enable;
+  logic [1:0]         ch_invert;
   logic [1:0]         link_enable;
   logic               rx_enable;
   logic               scr_enable;
@@ -166,6 +167,7 @@
     .core_status      (core_status),
     .core_events      (core_events),
     .ch_enable        (ch_enable),
+    .ch_invert        (ch_invert),
     .link_enable      (link_enable),
     .rx_enable        (rx_enable),
     .scr_enable       (scr_enable),
@@ -623,6 +625,26 @@
     .read_data  (dly1_odd_read_data)
   );
 
+  // Negate the Q samples of an inverted channel
+  // The Q lanes' frame registers take the negation directly, so it adds no stage. A sample of -32768 is sent as
+  // +32767, because its negation does not fit in 16 bits.
+  localparam logic signed [SAMPLE_WIDTH-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_WIDTH - 1){1'b0}}};
+  localparam logic signed [SAMPLE_WIDTH-1:0] SAMPLE_MAX = ~SAMPLE_MIN;
+
+  function automatic logic signed [SAMPLE_WIDTH-1:0] negate(input logic signed [SAMPLE_WIDTH-1:0] sample);
+    return (sample == SAMPLE_MIN) ? SAMPLE_MAX : -sample;
+  endfunction
+
+  logic signed [SAMPLE_WIDTH-1:0] sent0_q_even;
+  logic signed [SAMPLE_WIDTH-1:0] sent0_q_odd;
+  logic signed [SAMPLE_WIDTH-1:0] sent1_q_even;
+  logic signed [SAMPLE_WIDTH-1:0] sent1_q_odd;
+
+  assign sent0_q_even = ch_invert[0] ? negate(delayed0_q_even) : delayed0_q_even;
+  assign sent0_q_odd = ch_invert[0] ? negate(delayed0_q_odd) : delayed0_q_odd;
+  assign sent1_q_even = ch_invert[1] ? negate(delayed1_q_even) : delayed1_q_even;
+  assign sent1_q_odd = ch_invert[1] ? negate(delayed1_q_odd) : delayed1_q_odd;
+
   // Transmit link 0, lanes 0 and 1 to DAC 0
   logic                       link0_clock_enable;
   logic                       link0_clk;
@@ -678,8 +700,8 @@
   duc_tx_lane u_tx_lane1 (
     .clk             (link0_clk),
     .rst_n           (core_reset_n),
-    .sample_even     (delayed0_q_even),
-    .sample_odd      (delayed0_q_odd),
+    .sample_even     (sent0_q_even),
+    .sample_odd      (sent0_q_odd),
     .scr_enable      (scr_enable),
     .scramble_active (link0_scramble_active),
     .frame_data      (link0_frame_data),
@@ -745,8 +767,8 @@
   duc_tx_lane u_tx_lane3 (
     .clk             (link1_clk),
     .rst_n           (core_reset_n),
-    .sample_even     (delayed1_q_even),
-    .sample_odd      (delayed1_q_odd),
+    .sample_even     (sent1_q_even),
+    .sample_odd      (sent1_q_odd),
     .scr_enable      (scr_enable),
     .scramble_active (link1_scramble_active),
     .frame_data      (link1_frame_data),
