diff -ruN a/rtl/duc_apb_regs.sv b/rtl/duc_apb_regs.sv
--- a/rtl/duc_apb_regs.sv
+++ b/rtl/duc_apb_regs.sv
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
--- a/rtl/duc_config_sync.sv
+++ b/rtl/duc_config_sync.sv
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
--- a/rtl/duc_pkg.sv
+++ b/rtl/duc_pkg.sv
@@ -92,7 +92,7 @@
 
   // Register file
   localparam logic [31:0] DEVICE_ID = 32'h4455_4301;
-  localparam logic [5:0] CTRL_RESET = 6'h3F;
+  localparam logic [7:0] CTRL_RESET = 8'h3F;
 
   // Cycles from the delay-line input to its output at a setting of 0
   localparam int DELAY_LATENCY = 4;
diff -ruN a/rtl/duc_tx_lane.sv b/rtl/duc_tx_lane.sv
--- a/rtl/duc_tx_lane.sv
+++ b/rtl/duc_tx_lane.sv
@@ -2,9 +2,12 @@
 
 module duc_tx_lane
   import duc_pkg::*;
-(
+#(
+  parameter bit INVERTIBLE = 1'b0
+) (
   input  logic                           clk,
   input  logic                           rst_n,
+  input  logic                           invert,
   input  logic signed [SAMPLE_WIDTH-1:0] sample_even,
   input  logic signed [SAMPLE_WIDTH-1:0] sample_odd,
   input  logic                           scr_enable,
@@ -18,8 +21,11 @@
 );
 
   localparam int HISTORY_WIDTH = 15;
+  localparam logic signed [SAMPLE_WIDTH-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_WIDTH - 1){1'b0}}};
+  localparam logic signed [SAMPLE_WIDTH-1:0] SAMPLE_MAX = ~SAMPLE_MIN;
 
   logic [LANE_WIDTH-1:0]    frame_word;
+  logic [LANE_WIDTH-1:0]    frame_sent;
   logic [LANE_WIDTH-1:0]    scrambled_next;
   logic [HISTORY_WIDTH-1:0] history_next;
   logic [HISTORY_WIDTH-1:0] history;
@@ -62,15 +68,33 @@
     end
   end
 
+  // Negate both samples of an inverted lane
+  // A sample of -32768 is sent as +32767, since its negation does not fit in
+  // 16 bits.
+  if (INVERTIBLE) begin : g_invert
+    logic signed [SAMPLE_WIDTH-1:0] even_sample;
+    logic signed [SAMPLE_WIDTH-1:0] odd_sample;
+    logic signed [SAMPLE_WIDTH-1:0] even_sent;
+    logic signed [SAMPLE_WIDTH-1:0] odd_sent;
+
+    assign even_sample = {frame_word[7:0], frame_word[15:8]};
+    assign odd_sample = {frame_word[23:16], frame_word[31:24]};
+    assign even_sent = !invert ? even_sample : (even_sample == SAMPLE_MIN) ? SAMPLE_MAX : -even_sample;
+    assign odd_sent = !invert ? odd_sample : (odd_sample == SAMPLE_MIN) ? SAMPLE_MAX : -odd_sample;
+    assign frame_sent = {odd_sent[7:0], odd_sent[15:8], even_sent[7:0], even_sent[15:8]};
+  end else begin : g_plain
+    assign frame_sent = frame_word;
+  end
+
   // Scramble and keep the history of data frames only
-  assign {history_next, scrambled_next} = scramble(frame_word, history);
+  assign {history_next, scrambled_next} = scramble(frame_sent, history);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       scrambled <= '0;
       history <= '0;
     end else begin
-      scrambled <= scr_enable ? scrambled_next : frame_word;
+      scrambled <= scr_enable ? scrambled_next : frame_sent;
       history <= scramble_active ? history_next : '0;
     end
   end
diff -ruN a/rtl/wrench_duc.sv b/rtl/wrench_duc.sv
--- a/rtl/wrench_duc.sv
+++ b/rtl/wrench_duc.sv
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
@@ -623,6 +625,21 @@
     .read_data  (dly1_odd_read_data)
   );
 
+  // Delay each inversion bit by one cycle
+  // The Q lanes negate their samples between the frame register and the
+  // scrambler, one stage after the frame register, so the bit follows one
+  // cycle later as well. The frame register's input has too little slack
+  // for the negation.
+  logic [1:0] lane_invert;
+
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      lane_invert <= '0;
+    end else begin
+      lane_invert <= ch_invert;
+    end
+  end
+
   // Transmit link 0, lanes 0 and 1 to DAC 0
   logic                       link0_clock_enable;
   logic                       link0_clk;
@@ -663,6 +680,7 @@
   duc_tx_lane u_tx_lane0 (
     .clk             (link0_clk),
     .rst_n           (core_reset_n),
+    .invert          (1'b0),
     .sample_even     (delayed0_i_even),
     .sample_odd      (delayed0_i_odd),
     .scr_enable      (scr_enable),
@@ -675,9 +693,10 @@
     .charisk         (tx_lane0_charisk)
   );
 
-  duc_tx_lane u_tx_lane1 (
+  duc_tx_lane #(.INVERTIBLE(1'b1)) u_tx_lane1 (
     .clk             (link0_clk),
     .rst_n           (core_reset_n),
+    .invert          (lane_invert[0]),
     .sample_even     (delayed0_q_even),
     .sample_odd      (delayed0_q_odd),
     .scr_enable      (scr_enable),
@@ -730,6 +749,7 @@
   duc_tx_lane u_tx_lane2 (
     .clk             (link1_clk),
     .rst_n           (core_reset_n),
+    .invert          (1'b0),
     .sample_even     (delayed1_i_even),
     .sample_odd      (delayed1_i_odd),
     .scr_enable      (scr_enable),
@@ -742,9 +762,10 @@
     .charisk         (tx_lane2_charisk)
   );
 
-  duc_tx_lane u_tx_lane3 (
+  duc_tx_lane #(.INVERTIBLE(1'b1)) u_tx_lane3 (
     .clk             (link1_clk),
     .rst_n           (core_reset_n),
+    .invert          (lane_invert[1]),
     .sample_even     (delayed1_q_even),
     .sample_odd      (delayed1_q_odd),
     .scr_enable      (scr_enable),
