// Wrench-DUC top level

module wrench_duc
  import duc_pkg::*;
(
  // Receive PHY
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_lane0_data,
  input  logic [3:0]  rx_lane0_charisk,
  input  logic [3:0]  rx_lane0_codeerr,
  input  logic [31:0] rx_lane1_data,
  input  logic [3:0]  rx_lane1_charisk,
  input  logic [3:0]  rx_lane1_codeerr,
  output logic        rx_sync_n,

  // Core clock and SYSREF
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sysref,

  // Transmit PHY
  input  logic [1:0]  tx_sync_n,
  output logic [31:0] tx_lane0_data,
  output logic [3:0]  tx_lane0_charisk,
  output logic [31:0] tx_lane1_data,
  output logic [3:0]  tx_lane1_charisk,
  output logic [31:0] tx_lane2_data,
  output logic [3:0]  tx_lane2_charisk,
  output logic [31:0] tx_lane3_data,
  output logic [3:0]  tx_lane3_charisk,

  // APB
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched after placement, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int DRAIN_WIDTH = $clog2(CHANNEL_DRAIN_CYCLES + 1);

  // Tie off the scan outputs until stitching
  assign scan_out = '0;

  // Synchronize the resets
  logic core_reset_n;
  logic rx_reset_n;
  logic apb_reset_n;

  duc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  duc_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_n)
  );

  duc_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // Register file and configuration crossing
  logic [5:0]         staged_ctrl;
  logic [K_WIDTH-1:0] staged_k_minus_1;
  logic [K_WIDTH-1:0] staged_rbd;
  logic [31:0]        staged_ftw0;
  logic [15:0]        staged_poff0;
  logic [31:0]        staged_ftw1;
  logic [15:0]        staged_poff1;
  logic [9:0]         staged_delay0;
  logic [9:0]         staged_delay1;
  logic               update_request;
  logic               update_busy;
  logic [5:0]         apb_status;
  logic [6:0]         apb_events;
  logic [5:0]         core_status;
  logic [6:0]         core_events;
  logic [1:0]         ch_enable;
  logic [1:0]         link_enable;
  logic               rx_enable;
  logic               scr_enable;
  logic [K_WIDTH-1:0] k_minus_1;
  logic [K_WIDTH-1:0] rbd;
  logic [31:0]        ftw0;
  logic [15:0]        poff0;
  logic [31:0]        ftw1;
  logic [15:0]        poff1;
  logic [9:0]         delay0;
  logic [9:0]         delay1;
  logic               k_changed;
  logic               config_loaded;

  duc_apb_regs u_apb_regs (
    .clk            (apb_pclk),
    .rst_n          (apb_reset_n),
    .scan_en        (scan_en),
    .paddr          (apb_paddr),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .irq            (apb_irq),
    .ctrl           (staged_ctrl),
    .k_minus_1      (staged_k_minus_1),
    .rbd            (staged_rbd),
    .ftw0           (staged_ftw0),
    .poff0          (staged_poff0),
    .ftw1           (staged_ftw1),
    .poff1          (staged_poff1),
    .delay0         (staged_delay0),
    .delay1         (staged_delay1),
    .update_request (update_request),
    .update_busy    (update_busy),
    .status         (apb_status),
    .events         (apb_events)
  );

  duc_config_sync u_config_sync (
    .apb_clk          (apb_pclk),
    .apb_rst_n        (apb_reset_n),
    .update_request   (update_request),
    .update_busy      (update_busy),
    .staged_ctrl      (staged_ctrl),
    .staged_k_minus_1 (staged_k_minus_1),
    .staged_rbd       (staged_rbd),
    .staged_ftw0      (staged_ftw0),
    .staged_poff0     (staged_poff0),
    .staged_ftw1      (staged_ftw1),
    .staged_poff1     (staged_poff1),
    .staged_delay0    (staged_delay0),
    .staged_delay1    (staged_delay1),
    .apb_status       (apb_status),
    .apb_events       (apb_events),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .core_status      (core_status),
    .core_events      (core_events),
    .ch_enable        (ch_enable),
    .link_enable      (link_enable),
    .rx_enable        (rx_enable),
    .scr_enable       (scr_enable),
    .k_minus_1        (k_minus_1),
    .rbd              (rbd),
    .ftw0             (ftw0),
    .poff0            (poff0),
    .ftw1             (ftw1),
    .poff1            (poff1),
    .delay0           (delay0),
    .delay1           (delay1),
    .k_changed        (k_changed),
    .config_loaded    (config_loaded)
  );

  // SYSREF and LMFC
  logic [K_WIDTH-1:0] lmfc_count;
  logic               lmfc_valid;
  logic [1:0]         sysref_nco;
  logic [1:0]         sysref_tx;
  logic               event_sysref_moved;

  duc_lmfc u_lmfc (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sysref             (sysref),
    .k_minus_1          (k_minus_1),
    .k_changed          (k_changed),
    .config_loaded      (config_loaded),
    .lmfc_count         (lmfc_count),
    .lmfc_valid         (lmfc_valid),
    .sysref_nco         (sysref_nco),
    .sysref_tx          (sysref_tx),
    .event_sysref_moved (event_sysref_moved)
  );

  // Lane receivers
  logic [1:0]                lane_clock_enable;
  logic                      lane0_clk;
  logic                      lane1_clk;
  logic [1:0]                lane_enable;
  logic [1:0]                buf_write_en;
  logic [BUF_ADDR_WIDTH-1:0] buf_write_addr0;
  logic [BUF_ADDR_WIDTH-1:0] buf_write_addr1;
  logic [LANE_WIDTH-1:0]     buf_write_data0;
  logic [LANE_WIDTH-1:0]     buf_write_data1;
  logic [1:0]                lane_ready;
  logic [1:0]                lane_cgs;
  logic [BUF_ADDR_WIDTH-1:0] write_pointer_gray0;
  logic [BUF_ADDR_WIDTH-1:0] write_pointer_gray1;

  // Gates are also open during reset, so that every gated register takes its reset value in a simulator in which
  // the reset is already low at time zero and never falls.
  duc_clock_gate u_lane0_gate (
    .clk       (rx_clk),
    .enable    (lane_clock_enable[0] || !rx_reset_n),
    .scan_en   (scan_en),
    .gated_clk (lane0_clk)
  );

  duc_clock_gate u_lane1_gate (
    .clk       (rx_clk),
    .enable    (lane_clock_enable[1] || !rx_reset_n),
    .scan_en   (scan_en),
    .gated_clk (lane1_clk)
  );

  duc_rx_lane u_rx_lane0 (
    .clk                (rx_clk),
    .rst_n              (rx_reset_n),
    .gated_clk          (lane0_clk),
    .lane_enable        (lane_enable[0]),
    .data               (rx_lane0_data),
    .charisk            (rx_lane0_charisk),
    .codeerr            (rx_lane0_codeerr),
    .clock_enable       (lane_clock_enable[0]),
    .buf_write_en       (buf_write_en[0]),
    .buf_write_addr     (buf_write_addr0),
    .buf_write_data     (buf_write_data0),
    .ready              (lane_ready[0]),
    .cgs                (lane_cgs[0]),
    .write_pointer_gray (write_pointer_gray0)
  );

  duc_rx_lane u_rx_lane1 (
    .clk                (rx_clk),
    .rst_n              (rx_reset_n),
    .gated_clk          (lane1_clk),
    .lane_enable        (lane_enable[1]),
    .data               (rx_lane1_data),
    .charisk            (rx_lane1_charisk),
    .codeerr            (rx_lane1_codeerr),
    .clock_enable       (lane_clock_enable[1]),
    .buf_write_en       (buf_write_en[1]),
    .buf_write_addr     (buf_write_addr1),
    .buf_write_data     (buf_write_data1),
    .ready              (lane_ready[1]),
    .cgs                (lane_cgs[1]),
    .write_pointer_gray (write_pointer_gray1)
  );

  // Lane buffers
  logic                      buf_read_en;
  logic [BUF_ADDR_WIDTH-1:0] buf_read_addr;
  logic [LANE_WIDTH-1:0]     buf_read_data0;
  logic [LANE_WIDTH-1:0]     buf_read_data1;

  duc_sram_2p u_rx_buf0 (
    .write_clk  (rx_clk),
    .write_en   (buf_write_en[0]),
    .write_addr (buf_write_addr0),
    .write_data (buf_write_data0),
    .read_clk   (core_clk),
    .read_en    (buf_read_en),
    .read_addr  (buf_read_addr),
    .read_data  (buf_read_data0)
  );

  duc_sram_2p u_rx_buf1 (
    .write_clk  (rx_clk),
    .write_en   (buf_write_en[1]),
    .write_addr (buf_write_addr1),
    .write_data (buf_write_data1),
    .read_clk   (core_clk),
    .read_en    (buf_read_en),
    .read_addr  (buf_read_addr),
    .read_data  (buf_read_data1)
  );

  // Release and receive link control
  logic       releasing;
  logic       frame_valid;
  logic [1:0] event_drift;
  logic [1:0] event_lane_lost;
  logic [1:0] status_cgs;

  duc_rx_release u_rx_release (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .lane_ready          (lane_ready),
    .lane_cgs            (lane_cgs),
    .write_pointer_gray0 (write_pointer_gray0),
    .write_pointer_gray1 (write_pointer_gray1),
    .lmfc_count          (lmfc_count),
    .lmfc_valid          (lmfc_valid),
    .k_minus_1           (k_minus_1),
    .rbd                 (rbd),
    .rx_enable           (rx_enable),
    .buf_read_en         (buf_read_en),
    .buf_read_addr       (buf_read_addr),
    .releasing           (releasing),
    .frame_valid         (frame_valid),
    .lane_enable         (lane_enable),
    .rx_sync_n           (rx_sync_n),
    .event_drift         (event_drift),
    .event_lane_lost     (event_lane_lost),
    .status_cgs          (status_cgs)
  );

  // Transport unmapping
  logic signed [SAMPLE_WIDTH-1:0] unmap0_i;
  logic signed [SAMPLE_WIDTH-1:0] unmap0_q;
  logic signed [SAMPLE_WIDTH-1:0] unmap1_i;
  logic signed [SAMPLE_WIDTH-1:0] unmap1_q;

  duc_unmap u_unmap (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .buf_data0   (buf_read_data0),
    .buf_data1   (buf_read_data1),
    .frame_valid (frame_valid),
    .ch0_i       (unmap0_i),
    .ch0_q       (unmap0_q),
    .ch1_i       (unmap1_i),
    .ch1_q       (unmap1_q)
  );

  // Channel clock gates
  // Each gate stays open for CHANNEL_DRAIN_CYCLES edges after CH_EN falls, so that zeros flow through the sine
  // and cosine stage, the mixer and the halfband history before the clock stops.
  logic [DRAIN_WIDTH-1:0] drain_count0;
  logic [DRAIN_WIDTH-1:0] drain_count1;
  logic                   channel0_clk;
  logic                   channel1_clk;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drain_count0 <= '0;
    end else if (ch_enable[0]) begin
      drain_count0 <= DRAIN_WIDTH'(CHANNEL_DRAIN_CYCLES);
    end else if (drain_count0 != '0) begin
      drain_count0 <= drain_count0 - 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drain_count1 <= '0;
    end else if (ch_enable[1]) begin
      drain_count1 <= DRAIN_WIDTH'(CHANNEL_DRAIN_CYCLES);
    end else if (drain_count1 != '0) begin
      drain_count1 <= drain_count1 - 1'b1;
    end
  end

  duc_clock_gate u_channel0_gate (
    .clk       (core_clk),
    .enable    (ch_enable[0] || (drain_count0 != '0) || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (channel0_clk)
  );

  duc_clock_gate u_channel1_gate (
    .clk       (core_clk),
    .enable    (ch_enable[1] || (drain_count1 != '0) || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (channel1_clk)
  );

  // Channel NCOs
  logic signed [TRIG_WIDTH-1:0] sine0;
  logic signed [TRIG_WIDTH-1:0] cosine0;
  logic signed [TRIG_WIDTH-1:0] sine1;
  logic signed [TRIG_WIDTH-1:0] cosine1;

  duc_nco u_nco0 (
    .clk          (core_clk),
    .gated_clk    (channel0_clk),
    .rst_n        (core_reset_n),
    .ch_enable    (ch_enable[0]),
    .ftw          (ftw0),
    .poff         (poff0),
    .sysref_align (sysref_nco[0]),
    .sine         (sine0),
    .cosine       (cosine0)
  );

  duc_nco u_nco1 (
    .clk          (core_clk),
    .gated_clk    (channel1_clk),
    .rst_n        (core_reset_n),
    .ch_enable    (ch_enable[1]),
    .ftw          (ftw1),
    .poff         (poff1),
    .sysref_align (sysref_nco[1]),
    .sine         (sine1),
    .cosine       (cosine1)
  );

  // Mixers
  logic signed [SAMPLE_WIDTH-1:0] mixer0_i;
  logic signed [SAMPLE_WIDTH-1:0] mixer0_q;
  logic signed [SAMPLE_WIDTH-1:0] mixer1_i;
  logic signed [SAMPLE_WIDTH-1:0] mixer1_q;

  duc_mixer u_mixer0 (
    .clk    (channel0_clk),
    .rst_n  (core_reset_n),
    .enable (ch_enable[0]),
    .in_i   (unmap0_i),
    .in_q   (unmap0_q),
    .sine   (sine0),
    .cosine (cosine0),
    .out_i  (mixer0_i),
    .out_q  (mixer0_q)
  );

  duc_mixer u_mixer1 (
    .clk    (channel1_clk),
    .rst_n  (core_reset_n),
    .enable (ch_enable[1]),
    .in_i   (unmap1_i),
    .in_q   (unmap1_q),
    .sine   (sine1),
    .cosine (cosine1),
    .out_i  (mixer1_i),
    .out_q  (mixer1_q)
  );

  // Halfband interpolators
  logic signed [SAMPLE_WIDTH-1:0] hb0_i_even;
  logic signed [SAMPLE_WIDTH-1:0] hb0_i_odd;
  logic signed [SAMPLE_WIDTH-1:0] hb0_q_even;
  logic signed [SAMPLE_WIDTH-1:0] hb0_q_odd;
  logic signed [SAMPLE_WIDTH-1:0] hb1_i_even;
  logic signed [SAMPLE_WIDTH-1:0] hb1_i_odd;
  logic signed [SAMPLE_WIDTH-1:0] hb1_q_even;
  logic signed [SAMPLE_WIDTH-1:0] hb1_q_odd;

  duc_halfband u_hb0_i (
    .clk       (channel0_clk),
    .rst_n     (core_reset_n),
    .enable    (ch_enable[0]),
    .in_sample (mixer0_i),
    .out_even  (hb0_i_even),
    .out_odd   (hb0_i_odd)
  );

  duc_halfband u_hb0_q (
    .clk       (channel0_clk),
    .rst_n     (core_reset_n),
    .enable    (ch_enable[0]),
    .in_sample (mixer0_q),
    .out_even  (hb0_q_even),
    .out_odd   (hb0_q_odd)
  );

  duc_halfband u_hb1_i (
    .clk       (channel1_clk),
    .rst_n     (core_reset_n),
    .enable    (ch_enable[1]),
    .in_sample (mixer1_i),
    .out_even  (hb1_i_even),
    .out_odd   (hb1_i_odd)
  );

  duc_halfband u_hb1_q (
    .clk       (channel1_clk),
    .rst_n     (core_reset_n),
    .enable    (ch_enable[1]),
    .in_sample (mixer1_q),
    .out_even  (hb1_q_even),
    .out_odd   (hb1_q_odd)
  );

  // Channel 0 delay line
  logic signed [SAMPLE_WIDTH-1:0] delayed0_i_even;
  logic signed [SAMPLE_WIDTH-1:0] delayed0_i_odd;
  logic signed [SAMPLE_WIDTH-1:0] delayed0_q_even;
  logic signed [SAMPLE_WIDTH-1:0] delayed0_q_odd;
  logic                           dly0_even_write_en;
  logic [BUF_ADDR_WIDTH-1:0]      dly0_even_write_addr;
  logic [LANE_WIDTH-1:0]          dly0_even_write_data;
  logic                           dly0_even_read_en;
  logic [BUF_ADDR_WIDTH-1:0]      dly0_even_read_addr;
  logic [LANE_WIDTH-1:0]          dly0_even_read_data;
  logic                           dly0_odd_write_en;
  logic [BUF_ADDR_WIDTH-1:0]      dly0_odd_write_addr;
  logic [LANE_WIDTH-1:0]          dly0_odd_write_data;
  logic                           dly0_odd_read_en;
  logic [BUF_ADDR_WIDTH-1:0]      dly0_odd_read_addr;
  logic [LANE_WIDTH-1:0]          dly0_odd_read_data;

  duc_delay_line u_delay_line0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .in_i_even       (hb0_i_even),
    .in_i_odd        (hb0_i_odd),
    .in_q_even       (hb0_q_even),
    .in_q_odd        (hb0_q_odd),
    .delay           (delay0),
    .out_i_even      (delayed0_i_even),
    .out_i_odd       (delayed0_i_odd),
    .out_q_even      (delayed0_q_even),
    .out_q_odd       (delayed0_q_odd),
    .even_write_en   (dly0_even_write_en),
    .even_write_addr (dly0_even_write_addr),
    .even_write_data (dly0_even_write_data),
    .even_read_en    (dly0_even_read_en),
    .even_read_addr  (dly0_even_read_addr),
    .even_read_data  (dly0_even_read_data),
    .odd_write_en    (dly0_odd_write_en),
    .odd_write_addr  (dly0_odd_write_addr),
    .odd_write_data  (dly0_odd_write_data),
    .odd_read_en     (dly0_odd_read_en),
    .odd_read_addr   (dly0_odd_read_addr),
    .odd_read_data   (dly0_odd_read_data)
  );

  duc_sram_2p u_dly0_even (
    .write_clk  (core_clk),
    .write_en   (dly0_even_write_en),
    .write_addr (dly0_even_write_addr),
    .write_data (dly0_even_write_data),
    .read_clk   (core_clk),
    .read_en    (dly0_even_read_en),
    .read_addr  (dly0_even_read_addr),
    .read_data  (dly0_even_read_data)
  );

  duc_sram_2p u_dly0_odd (
    .write_clk  (core_clk),
    .write_en   (dly0_odd_write_en),
    .write_addr (dly0_odd_write_addr),
    .write_data (dly0_odd_write_data),
    .read_clk   (core_clk),
    .read_en    (dly0_odd_read_en),
    .read_addr  (dly0_odd_read_addr),
    .read_data  (dly0_odd_read_data)
  );

  // Channel 1 delay line
  logic signed [SAMPLE_WIDTH-1:0] delayed1_i_even;
  logic signed [SAMPLE_WIDTH-1:0] delayed1_i_odd;
  logic signed [SAMPLE_WIDTH-1:0] delayed1_q_even;
  logic signed [SAMPLE_WIDTH-1:0] delayed1_q_odd;
  logic                           dly1_even_write_en;
  logic [BUF_ADDR_WIDTH-1:0]      dly1_even_write_addr;
  logic [LANE_WIDTH-1:0]          dly1_even_write_data;
  logic                           dly1_even_read_en;
  logic [BUF_ADDR_WIDTH-1:0]      dly1_even_read_addr;
  logic [LANE_WIDTH-1:0]          dly1_even_read_data;
  logic                           dly1_odd_write_en;
  logic [BUF_ADDR_WIDTH-1:0]      dly1_odd_write_addr;
  logic [LANE_WIDTH-1:0]          dly1_odd_write_data;
  logic                           dly1_odd_read_en;
  logic [BUF_ADDR_WIDTH-1:0]      dly1_odd_read_addr;
  logic [LANE_WIDTH-1:0]          dly1_odd_read_data;

  duc_delay_line u_delay_line1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .in_i_even       (hb1_i_even),
    .in_i_odd        (hb1_i_odd),
    .in_q_even       (hb1_q_even),
    .in_q_odd        (hb1_q_odd),
    .delay           (delay1),
    .out_i_even      (delayed1_i_even),
    .out_i_odd       (delayed1_i_odd),
    .out_q_even      (delayed1_q_even),
    .out_q_odd       (delayed1_q_odd),
    .even_write_en   (dly1_even_write_en),
    .even_write_addr (dly1_even_write_addr),
    .even_write_data (dly1_even_write_data),
    .even_read_en    (dly1_even_read_en),
    .even_read_addr  (dly1_even_read_addr),
    .even_read_data  (dly1_even_read_data),
    .odd_write_en    (dly1_odd_write_en),
    .odd_write_addr  (dly1_odd_write_addr),
    .odd_write_data  (dly1_odd_write_data),
    .odd_read_en     (dly1_odd_read_en),
    .odd_read_addr   (dly1_odd_read_addr),
    .odd_read_data   (dly1_odd_read_data)
  );

  duc_sram_2p u_dly1_even (
    .write_clk  (core_clk),
    .write_en   (dly1_even_write_en),
    .write_addr (dly1_even_write_addr),
    .write_data (dly1_even_write_data),
    .read_clk   (core_clk),
    .read_en    (dly1_even_read_en),
    .read_addr  (dly1_even_read_addr),
    .read_data  (dly1_even_read_data)
  );

  duc_sram_2p u_dly1_odd (
    .write_clk  (core_clk),
    .write_en   (dly1_odd_write_en),
    .write_addr (dly1_odd_write_addr),
    .write_data (dly1_odd_write_data),
    .read_clk   (core_clk),
    .read_en    (dly1_odd_read_en),
    .read_addr  (dly1_odd_read_addr),
    .read_data  (dly1_odd_read_data)
  );

  // Transmit link 0, lanes 0 and 1 to DAC 0
  logic                       link0_clock_enable;
  logic                       link0_clk;
  logic                       link0_scramble_active;
  logic                       link0_frame_data;
  logic                       link0_frame_last;
  logic [1:0][LANE_WIDTH-1:0] link0_control_data;
  logic [OCTETS-1:0]          link0_control_charisk;
  logic                       link0_status_data;
  logic                       link0_event_resync;

  duc_tx_link u_tx_link0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sync_n            (tx_sync_n[0]),
    .link_enable       (link_enable[0]),
    .scr_enable        (scr_enable),
    .k_minus_1         (k_minus_1),
    .lmfc_valid        (lmfc_valid),
    .sysref_align      (sysref_tx[0]),
    .data_clock_enable (link0_clock_enable),
    .scramble_active   (link0_scramble_active),
    .frame_data        (link0_frame_data),
    .frame_last        (link0_frame_last),
    .control_data      (link0_control_data),
    .control_charisk   (link0_control_charisk),
    .status_data       (link0_status_data),
    .event_resync      (link0_event_resync)
  );

  duc_clock_gate u_link0_gate (
    .clk       (core_clk),
    .enable    (link0_clock_enable || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (link0_clk)
  );

  duc_tx_lane u_tx_lane0 (
    .clk             (link0_clk),
    .rst_n           (core_reset_n),
    .sample_even     (delayed0_i_even),
    .sample_odd      (delayed0_i_odd),
    .scr_enable      (scr_enable),
    .scramble_active (link0_scramble_active),
    .frame_data      (link0_frame_data),
    .frame_last      (link0_frame_last),
    .control_data    (link0_control_data[0]),
    .control_charisk (link0_control_charisk),
    .data            (tx_lane0_data),
    .charisk         (tx_lane0_charisk)
  );

  duc_tx_lane u_tx_lane1 (
    .clk             (link0_clk),
    .rst_n           (core_reset_n),
    .sample_even     (delayed0_q_even),
    .sample_odd      (delayed0_q_odd),
    .scr_enable      (scr_enable),
    .scramble_active (link0_scramble_active),
    .frame_data      (link0_frame_data),
    .frame_last      (link0_frame_last),
    .control_data    (link0_control_data[1]),
    .control_charisk (link0_control_charisk),
    .data            (tx_lane1_data),
    .charisk         (tx_lane1_charisk)
  );

  // Transmit link 1, lanes 2 and 3 to DAC 1
  logic                       link1_clock_enable;
  logic                       link1_clk;
  logic                       link1_scramble_active;
  logic                       link1_frame_data;
  logic                       link1_frame_last;
  logic [1:0][LANE_WIDTH-1:0] link1_control_data;
  logic [OCTETS-1:0]          link1_control_charisk;
  logic                       link1_status_data;
  logic                       link1_event_resync;

  duc_tx_link u_tx_link1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .sync_n            (tx_sync_n[1]),
    .link_enable       (link_enable[1]),
    .scr_enable        (scr_enable),
    .k_minus_1         (k_minus_1),
    .lmfc_valid        (lmfc_valid),
    .sysref_align      (sysref_tx[1]),
    .data_clock_enable (link1_clock_enable),
    .scramble_active   (link1_scramble_active),
    .frame_data        (link1_frame_data),
    .frame_last        (link1_frame_last),
    .control_data      (link1_control_data),
    .control_charisk   (link1_control_charisk),
    .status_data       (link1_status_data),
    .event_resync      (link1_event_resync)
  );

  duc_clock_gate u_link1_gate (
    .clk       (core_clk),
    .enable    (link1_clock_enable || !core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (link1_clk)
  );

  duc_tx_lane u_tx_lane2 (
    .clk             (link1_clk),
    .rst_n           (core_reset_n),
    .sample_even     (delayed1_i_even),
    .sample_odd      (delayed1_i_odd),
    .scr_enable      (scr_enable),
    .scramble_active (link1_scramble_active),
    .frame_data      (link1_frame_data),
    .frame_last      (link1_frame_last),
    .control_data    (link1_control_data[0]),
    .control_charisk (link1_control_charisk),
    .data            (tx_lane2_data),
    .charisk         (tx_lane2_charisk)
  );

  duc_tx_lane u_tx_lane3 (
    .clk             (link1_clk),
    .rst_n           (core_reset_n),
    .sample_even     (delayed1_q_even),
    .sample_odd      (delayed1_q_odd),
    .scr_enable      (scr_enable),
    .scramble_active (link1_scramble_active),
    .frame_data      (link1_frame_data),
    .frame_last      (link1_frame_last),
    .control_data    (link1_control_data[1]),
    .control_charisk (link1_control_charisk),
    .data            (tx_lane3_data),
    .charisk         (tx_lane3_charisk)
  );

  // Collect status and events in register bit order
  assign core_status = {status_cgs, link1_status_data, link0_status_data, releasing, lmfc_valid};
  assign core_events = {link1_event_resync, link0_event_resync, event_sysref_moved, event_lane_lost, event_drift};

endmodule
