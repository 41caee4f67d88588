// Host transmitter model

module duc_tb_host
  import duc_tb_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_sync_n,
  output logic [31:0] lane0_data,
  output logic [3:0]  lane0_charisk,
  output logic [3:0]  lane0_codeerr,
  output logic [31:0] lane1_data,
  output logic [3:0]  lane1_charisk,
  output logic [3:0]  lane1_codeerr
);

  localparam int HOST_CGS = 0;
  localparam int HOST_WAIT = 1;
  localparam int HOST_RUN = 2;
  localparam logic [35:0] WORD_K = {4'hF, {4{CHAR_K}}};

  int host_state = HOST_CGS;
  longint target_release;
  longint target_ready_edge;
  int lane_start_wait[2];
  int frame_index[2] = '{-1, -1};
  logic [35:0] previous_frame[2] = '{WORD_K, WORD_K};
  logic [7:0] previous_octet3[2];
  bit previous_replaced[2];
  bit r_on_port[2];
  bit r_seen[2];
  longint r_time[2];
  int free_frame = 0;
  int probe_word = 0;
  int sync_low_samples = 0;

  // Choose the release point and the edge of the later /R/
  function automatic void plan_release();
    longint earliest_ready;
    longint release_cycle;
    int margin;
    margin = (host_margin < cfg_k - 2) ? host_margin : cfg_k - 2;
    earliest_ready = core_edge_after(rx_next_rise_ps + longint'(host_skew * rx_period_ps));
    release_cycle = lmfc_c0 + release_offset();
    if (host_multiframe >= 0) begin
      release_cycle += longint'(host_multiframe) * cfg_k;
    end
    while (release_cycle - 6 - margin < earliest_ready) begin
      release_cycle += cfg_k;
    end
    if (host_multiframe >= 0 && release_cycle != lmfc_c0 + release_offset() + longint'(host_multiframe) * cfg_k) begin
      bench_note($sformatf("host: release planned at multiframe %0d instead of %0d",
                           (release_cycle - lmfc_c0) / cfg_k, host_multiframe));
    end
    target_release = release_cycle;
    target_ready_edge = release_cycle - 6 - margin;
  endfunction

  // Frame word before realignment, charisk in bits 35:32
  function automatic logic [35:0] frame_word(input int lane, input int frame);
    logic [31:0] data;
    logic [3:0] charisk;
    bit replace;
    if (frame < 4 * cfg_k) begin
      return ilas_word(frame, cfg_k, lane, 0, 3, 0);
    end
    data = host_lane_word(lane, frame - 4 * cfg_k);
    charisk = 4'b0000;

    // Replace a repeated last octet
    replace = frame > 4 * cfg_k && data[31:24] == previous_octet3[lane] && !previous_replaced[lane];
    previous_octet3[lane] = data[31:24];
    previous_replaced[lane] = replace;
    if (replace) begin
      data[31:24] = (frame % cfg_k == cfg_k - 1) ? CHAR_A : CHAR_F;
      charisk[3] = 1'b1;
    end
    return {charisk, data};
  endfunction

  // Shift a frame by the octet offset of its lane
  function automatic logic [35:0] shifted_word(input logic [35:0] current, input logic [35:0] previous,
                                               input int offset);
    logic [35:0] word;
    for (int octet = 0; octet < 4; octet++) begin
      if (octet < offset) begin
        word[8*octet+:8] = previous[8*(4-offset+octet)+:8];
        word[32+octet] = previous[32+4-offset+octet];
      end else begin
        word[8*octet+:8] = current[8*(octet-offset)+:8];
        word[32+octet] = current[32+octet-offset];
      end
    end
    return word;
  endfunction

  // Probe word: zero octets, /K/ octets, then ILAS frames from an /R/ at octet p of word 4
  function automatic logic [35:0] probe_lane_word(input int lane, input int word_index);
    logic [35:0] word;
    logic [35:0] ilas;
    int octet_index;
    int r_index;
    int position;
    r_index = 16 + host_offset[lane];
    word = '0;
    for (int octet = 0; octet < 4; octet++) begin
      octet_index = 4 * word_index + octet;
      if (octet_index >= r_index) begin
        position = octet_index - r_index;
        ilas = ilas_word((position / 4) % (4 * cfg_k), cfg_k, lane, 0, 3, 0);
        word[8*octet+:8] = ilas[8*(position%4)+:8];
        word[32+octet] = ilas[32+position%4];
      end else if (octet_index >= r_index - host_probe_k) begin
        word[8*octet+:8] = CHAR_K;
        word[32+octet] = 1'b1;
      end
    end
    return word;
  endfunction

  // Drive one lane for the next sampling edge
  task automatic drive_lane(input int lane);
    logic [35:0] current;
    logic [35:0] word;
    logic [3:0] codeerr;
    current = WORD_K;
    if (frame_index[lane] >= 0) begin
      current = frame_word(lane, frame_index[lane]);
      r_on_port[lane] = frame_index[lane] == 0;
      frame_index[lane]++;
    end
    word = shifted_word(current, previous_frame[lane], host_offset[lane]);
    previous_frame[lane] = current;
    if (host_zero) begin
      word = '0;
    end
    if (host_free_ilas) begin
      word = ilas_word(free_frame % (4 * cfg_k), cfg_k, lane, 0, 3, 0);
      r_on_port[lane] = 1'b0;
    end
    if (host_probe_k >= 0) begin
      word = probe_lane_word(lane, probe_word);
      r_on_port[lane] = 1'b0;
    end

    // Inject a decode error when asked
    codeerr = 4'b0000;
    if (host_codeerr[lane]) begin
      codeerr = 4'b0001;
      host_codeerr[lane] = 1'b0;
    end
    if (lane == 0) begin
      lane0_data <= word[31:0];
      lane0_charisk <= word[35:32];
      lane0_codeerr <= codeerr;
    end else begin
      lane1_data <= word[31:0];
      lane1_charisk <= word[35:32];
      lane1_codeerr <= codeerr;
    end
  endtask

  // Start with code groups
  initial begin
    lane0_data = {4{CHAR_K}};
    lane0_charisk = 4'hF;
    lane0_codeerr = 4'h0;
    lane1_data = {4{CHAR_K}};
    lane1_charisk = 4'hF;
    lane1_codeerr = 4'h0;
  end

  always @(posedge rx_clk) begin
    longint ready_edge;

    // Record the edge that samples each /R/
    for (int lane = 0; lane < 2; lane++) begin
      if (r_on_port[lane]) begin
        r_on_port[lane] = 1'b0;
        r_seen[lane] = 1'b1;
        r_time[lane] = now_ps();
        if (r_seen[1 - lane]) begin
          session_begin((r_time[0] > r_time[1]) ? r_time[0] : r_time[1]);
        end
      end
    end

    // Count SYNC~ low samples. A low too short for a request is an error report, and the lanes send on.
    if (rx_sync_n == 1'b0) begin
      sync_low_samples++;
    end else begin
      sync_low_samples = 0;
    end

    // Return to code groups on a synchronization request
    if (sync_low_samples >= SYNC_REQUEST_CYCLES || !host_enable) begin
      if (host_state != HOST_CGS && host_enable) begin
        host_request_cycle = cycle_now();
        bench_note($sformatf("host: synchronization request after %0d low samples", sync_low_samples));
      end
      host_state = HOST_CGS;
      frame_index = '{-1, -1};
      r_seen = '{1'b0, 1'b0};
    end

    // Plan the ILAS once SYNC~ is high
    if (host_state == HOST_CGS && rx_sync_n == 1'b1 && host_enable && host_probe_k < 0 && lmfc_c0 >= 0) begin
      plan_release();
      host_state = HOST_WAIT;
    end

    // Start the lanes when the later /R/ meets the planned core edge
    if (host_state == HOST_WAIT) begin
      ready_edge = core_edge_after(rx_next_rise_ps + longint'(host_skew * rx_period_ps));
      if (rx_sync_n == 1'b0) begin
        if (sync_low_samples == 1) begin
          bench_note("host: SYNC~ low before the ILAS start, waiting");
        end
      end else if (ready_edge > target_release - 6) begin
        bench_note("host: planned ILAS start missed, planning again");
        plan_release();
      end else if (ready_edge >= target_ready_edge) begin
        host_state = HOST_RUN;
        lane_start_wait = '{0, host_skew};
        bench_note($sformatf("host: ILAS for release %0d, offsets %0d %0d, skew %0d", target_release,
                             host_offset[0], host_offset[1], host_skew));
      end
    end

    // Start each lane after its skew
    if (host_state == HOST_RUN) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (frame_index[lane] < 0) begin
          if (lane_start_wait[lane] == 0) begin
            frame_index[lane] = 0;
          end else begin
            lane_start_wait[lane]--;
          end
        end
      end
    end

    drive_lane(0);
    drive_lane(1);
    free_frame = host_free_ilas ? free_frame + 1 : 0;
    probe_word = (host_probe_k >= 0) ? probe_word + 1 : 0;
  end

endmodule
