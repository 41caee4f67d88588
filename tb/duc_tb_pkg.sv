// Wrench-DUC testbench functions

package duc_tb_pkg;

  // Control characters
  localparam logic [7:0] CHAR_K = 8'hBC;
  localparam logic [7:0] CHAR_R = 8'h1C;
  localparam logic [7:0] CHAR_A = 8'h7C;
  localparam logic [7:0] CHAR_Q = 8'h9C;
  localparam logic [7:0] CHAR_F = 8'hFC;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LINK_CFG = 12'h008;
  localparam logic [11:0] ADDR_NCO0_FTW = 12'h00C;
  localparam logic [11:0] ADDR_NCO0_POFF = 12'h010;
  localparam logic [11:0] ADDR_NCO1_FTW = 12'h014;
  localparam logic [11:0] ADDR_NCO1_POFF = 12'h018;
  localparam logic [11:0] ADDR_DELAY0 = 12'h01C;
  localparam logic [11:0] ADDR_DELAY1 = 12'h020;
  localparam logic [11:0] ADDR_UPDATE = 12'h024;
  localparam logic [11:0] ADDR_STATUS = 12'h028;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h02C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h030;

  // Register fields
  localparam logic [31:0] ID_VALUE = 32'h4455_4301;
  localparam int CTRL_CH0_EN = 0;
  localparam int CTRL_CH1_EN = 1;
  localparam int CTRL_LINK0_EN = 2;
  localparam int CTRL_LINK1_EN = 3;
  localparam int CTRL_RX_EN = 4;
  localparam int CTRL_SCR = 5;
  localparam int IRQ_DRIFT0 = 0;
  localparam int IRQ_DRIFT1 = 1;
  localparam int IRQ_LANE_LOST0 = 2;
  localparam int IRQ_LANE_LOST1 = 3;
  localparam int IRQ_SYSREF_MOVED = 4;
  localparam int IRQ_TX0_RESYNC = 5;
  localparam int IRQ_TX1_RESYNC = 6;
  localparam int STATUS_LMFC_VALID = 0;
  localparam int STATUS_RX_LINK_UP = 1;
  localparam int STATUS_TX0_DATA = 2;
  localparam int STATUS_LANE0_CGS = 4;
  localparam int STATUS_LANE1_CGS = 5;

  // Enable bits of CTRL below SCR
  localparam logic [4:0] ENABLES_ALL = 5'((1 << CTRL_CH0_EN) | (1 << CTRL_CH1_EN) | (1 << CTRL_LINK0_EN) |
                                          (1 << CTRL_LINK1_EN) | (1 << CTRL_RX_EN));
  localparam logic [31:0] IRQ_ALL = 32'h7F;
  localparam logic [31:0] STATUS_ALL = 32'h3F;

  // LMFC valid, receive link up and both transmit links in DATA
  localparam logic [31:0] STATUS_LINKS = 32'h0F;

  // Cycles from the SYSREF sampling edge to the aligned LMFC cycle
  localparam int SYSREF_TO_LMFC = 4;

  // A JESD204B transmitter takes SYNC~ low for 5 frames plus 9 octets as a synchronization request and a shorter
  // low as an error report. With 4 octets a frame and one frame a cycle, that is 8 core cycles.
  localparam int SYNC_REQUEST_CYCLES = 8;

  // Cycles from a frame's read address to its samples at the mixer input
  localparam int UNMAP_LATENCY = 3;

  // Delay-line range in output samples
  localparam int DELAY_MAX = 512;

  // Saturate to a signed 16-bit sample
  function automatic int sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  // Quarter-wave sine table entry
  function automatic int quarter_wave(input int index);
    real exact;
    exact = 2047.0 * $sin(2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 1024.0);
    return $rtoi($floor(exact + 0.5));
  endfunction

  // Sine and cosine of a 32-bit phase
  function automatic void sine_cosine(input logic [31:0] phase, input int table_q[256], output int sine,
                                      output int cosine);
    int quadrant;
    int index;
    quadrant = int'(phase[31:30]);
    index = int'(phase[29:22]);
    case (quadrant)
      0: begin
        sine = table_q[index];
        cosine = table_q[255 - index];
      end
      1: begin
        sine = table_q[255 - index];
        cosine = -table_q[index];
      end
      2: begin
        sine = -table_q[index];
        cosine = -table_q[255 - index];
      end
      default: begin
        sine = -table_q[255 - index];
        cosine = table_q[index];
      end
    endcase
  endfunction

  // Mix one complex sample, round half up and saturate
  function automatic void mix(input int in_i, input int in_q, input int sine, input int cosine, output int out_i,
                              output int out_q);
    longint product_i;
    longint product_q;
    product_i = longint'(in_i) * cosine - longint'(in_q) * sine;
    product_q = longint'(in_i) * sine + longint'(in_q) * cosine;
    out_i = sat16((product_i + 1024) >>> 11);
    out_q = sat16((product_q + 1024) >>> 11);
  endfunction

  // Halfband outer coefficient, outermost first
  function automatic int halfband_coefficient(input int taps, input int index);
    int branch;
    int half_index;
    branch = (taps + 1) / 2;
    half_index = (index < branch / 2) ? index : branch - 1 - index;
    case (taps)
      15: begin
        case (half_index)
          0: return -109;
          1: return 1127;
          2: return -4523;
          default: return 19889;
        endcase
      end
      23: begin
        case (half_index)
          0: return -70;
          1: return 375;
          2: return -1093;
          3: return 2570;
          4: return -5871;
          default: return 20473;
        endcase
      end
      default: begin
        case (half_index)
          0: return 85;
          1: return -600;
          2: return 1986;
          3: return -5396;
          default: return 20309;
        endcase
      end
    endcase
  endfunction

  // Number of taps in the even branch
  function automatic int halfband_branch(input int taps);
    return (taps + 1) / 2;
  endfunction

  // Delay of the odd branch in input samples
  function automatic int halfband_centre(input int taps);
    return halfband_branch(taps) / 2 - 1;
  endfunction

  // Stream bit n of a lane word, octet 0 bit 7 first
  function automatic int stream_bit_index(input int n);
    return 8 * (n / 8) + 7 - (n % 8);
  endfunction

  // Descramble one word
  function automatic void descramble_word(input logic [31:0] scrambled, input logic [14:0] history_in,
                                          output logic [31:0] plain, output logic [14:0] history_out);
    logic [14:0] history;
    logic bit_in;
    history = history_in;
    plain = '0;
    for (int n = 0; n < 32; n++) begin
      bit_in = scrambled[stream_bit_index(n)];
      plain[stream_bit_index(n)] = bit_in ^ history[13] ^ history[14];
      history = {history[13:0], bit_in};
    end
    history_out = history;
  endfunction

  // Pack two samples into a lane word, first sample in octets 0 and 1
  function automatic logic [31:0] pack_samples(input int first, input int second);
    logic [15:0] a;
    logic [15:0] b;
    a = first[15:0];
    b = second[15:0];
    return {b[7:0], b[15:8], a[7:0], a[15:8]};
  endfunction

  // ILAS configuration octet
  function automatic logic [7:0] config_octet(input int index, input int lane_id, input int scr, input int k_minus_1,
                                              input int m_minus_1, input int s_minus_1);
    int checksum;
    checksum = lane_id + 1 + scr + 3 + k_minus_1 + m_minus_1 + 15 + 15 + 1 + s_minus_1 + 1;
    case (index)
      0: return 8'h00;
      1: return 8'h00;
      2: return 8'(lane_id);
      3: return 8'((scr << 7) | 1);
      4: return 8'd3;
      5: return 8'(k_minus_1);
      6: return 8'(m_minus_1);
      7: return 8'd15;
      8: return 8'((1 << 5) | 15);
      9: return 8'((1 << 5) | s_minus_1);
      10: return 8'h00;
      11: return 8'h00;
      12: return 8'h00;
      default: return 8'(checksum % 256);
    endcase
  endfunction

  // ILAS octet j of multiframe i, flag in bit 8
  function automatic logic [8:0] ilas_octet(input int multiframe, input int position, input int k, input int lane_id,
                                            input int scr, input int m_minus_1, input int s_minus_1);
    if (position == 0) begin
      return {1'b1, CHAR_R};
    end
    if (position == 4 * k - 1) begin
      return {1'b1, CHAR_A};
    end
    if (multiframe == 1 && position == 1) begin
      return {1'b1, CHAR_Q};
    end
    if (multiframe == 1 && position >= 2 && position <= 15) begin
      return {1'b0, config_octet(position - 2, lane_id, scr, k - 1, m_minus_1, s_minus_1)};
    end
    return {1'b0, 8'(position % 256)};
  endfunction

  // ILAS word of frame f (0 .. 4K-1), charisk in bits 35:32
  function automatic logic [35:0] ilas_word(input int frame, input int k, input int lane_id, input int scr,
                                            input int m_minus_1, input int s_minus_1);
    logic [35:0] word;
    logic [8:0] octet;
    int multiframe;
    int position;
    word = '0;
    multiframe = frame / k;
    for (int n = 0; n < 4; n++) begin
      position = 4 * (frame % k) + n;
      octet = ilas_octet(multiframe, position, k, lane_id, scr, m_minus_1, s_minus_1);
      word[8*n+:8] = octet[7:0];
      word[32+n] = octet[8];
    end
    return word;
  endfunction

  // Queue of hex words from a case file
  typedef logic [143:0] hex_queue_t[$];

  // Read a file of hex words, one per line
  function automatic hex_queue_t read_hex_file(string path);
    hex_queue_t values;
    logic [143:0] value;
    string line;
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH ERROR cannot open %s", path);
      return values;
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%h", value) == 1) begin
        values.push_back(value);
      end
    end
    $fclose(handle);
    return values;
  endfunction

  // Core clock timing, edge c at c periods
  longint core_period_ps = 7270;

  // Receive clock timing, set by its generator
  real rx_period_ps = 7270.0;
  longint rx_next_rise_ps = 0;

  // Current time in picoseconds, through a real because Verilator truncates $realtime inside a cast
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Core cycle that holds a time
  function automatic longint cycle_at(input longint time_ps);
    return time_ps / core_period_ps;
  endfunction

  // Current core cycle
  function automatic longint cycle_now();
    return cycle_at(now_ps());
  endfunction

  // First core edge strictly later than a time
  function automatic longint core_edge_after(input longint time_ps);
    return time_ps / core_period_ps + 1;
  endfunction

  // Non-negative remainder
  function automatic longint modulo(input longint value, input longint divisor);
    longint remainder;
    remainder = value % divisor;
    if (remainder < 0) begin
      remainder += divisor;
    end
    return remainder;
  endfunction

  // Error count of the run
  int error_count = 0;

  // Report a failed check
  function automatic void bench_error(input string text);
    error_count++;
    if (error_count <= 40) begin
      $display("[cycle %0d] BENCH ERROR %s", cycle_now(), text);
    end
  endfunction

  // Report progress
  function automatic void bench_note(input string text);
    $display("[cycle %0d] %s", cycle_now(), text);
  endfunction

  // Shadow configuration that the bench has loaded
  int cfg_k = 32;
  int cfg_rbd = 0;
  int cfg_scr = 1;
  int cfg_delay[2] = '{0, 0};
  int cfg_hb_taps = 19;

  // Release point within the multiframe
  function automatic int release_offset();
    return (cfg_rbd < cfg_k - 1) ? cfg_rbd : cfg_k - 1;
  endfunction

  // Aligned LMFC cycle of the last SYSREF, -1 while not valid
  longint lmfc_c0 = -1;

  // Alignment before a realigning SYSREF, kept until its links restart
  longint lmfc_previous_c0 = -1;
  longint lmfc_previous_until = -1;

  // Cycles in which the NCO accumulators hold 0, one for every SYSREF since the last core reset
  longint nco_align[$];

  // Last accumulator restart at or before a cycle, the first one for an earlier cycle
  function automatic longint nco_reference(input longint cycle);
    longint reference;
    reference = -1;
    foreach (nco_align[index]) begin
      if (reference < 0 || nco_align[index] <= cycle) begin
        reference = nco_align[index];
      end
    end
    return reference;
  endfunction

  // Logical NCO phase of a cycle
  function automatic logic [31:0] nco_phase(input logic [31:0] ftw, input longint cycle);
    return 32'(longint'(ftw) * (cycle - nco_reference(cycle)));
  endfunction

  // Cycle of the first octet of a transmit multiframe
  function automatic bit tx_multiframe_start(input longint cycle);
    return modulo(cycle - lmfc_c0 - 2, cfg_k) == 0;
  endfunction

  // Last frame of a transmit multiframe under an alignment
  function automatic bit tx_multiframe_last(input longint cycle, input longint c0);
    return modulo(cycle - c0 - 2, cfg_k) == cfg_k - 1;
  endfunction

  // Host transmitter controls
  bit host_enable = 1'b1;
  int host_offset[2] = '{0, 0};
  int host_skew = 0;
  int host_margin = 8;
  int host_multiframe = -1;
  bit host_codeerr[2] = '{1'b0, 1'b0};

  // Host words that probe lane synchronization alone, zero or ILAS frames regardless of SYNC~
  bit host_zero = 1'b0;
  bit host_free_ilas = 1'b0;

  // Host probe of code group sync regardless of SYNC~: zero octets, then this many /K/ octets ending just before an
  // /R/ at octet host_offset of the fifth word, then ILAS frames. Negative turns the probe off.
  int host_probe_k = -1;

  // Core cycle in which the host last took SYNC~ as a synchronization request
  longint host_request_cycle = -1;

  // Receive link sessions, one per host ILAS
  int session_count = 0;
  longint session_release = -1;
  longint session_read0 = -1;
  longint session_end = 64'h7FFF_FFFF_FFFF_FFFF;
  bit session_open = 1'b0;

  // Predict the release of a new session from the later /R/
  function automatic void session_begin(input longint later_r_ps);
    longint ready_edge;
    longint release_cycle;
    int offset;
    offset = release_offset();
    ready_edge = core_edge_after(later_r_ps);
    if (lmfc_c0 < 0) begin
      bench_error("host ILAS while the LMFC is not valid");
    end
    if (modulo(ready_edge + 5 - lmfc_c0, cfg_k) == offset) begin
      bench_error($sformatf("host ILAS puts a release point on the free cycle c_R+5 = %0d", ready_edge + 5));
    end
    release_cycle = ready_edge + 6;
    while (modulo(release_cycle - lmfc_c0, cfg_k) != offset) begin
      release_cycle++;
    end
    session_count++;
    session_release = release_cycle;
    session_read0 = release_cycle + 4 * cfg_k;
    session_end = 64'h7FFF_FFFF_FFFF_FFFF;
    session_open = 1'b1;
    bench_note($sformatf("session %0d: c_R %0d, release %0d (c0 + %0d), data frame 0 read in %0d", session_count,
                         ready_edge, release_cycle, release_cycle - lmfc_c0, session_read0));
  endfunction

  // Close the session when the receive link restarts
  function automatic void session_close(input longint cycle);
    if (session_open) begin
      session_open = 1'b0;
      session_end = cycle;
      bench_note($sformatf("session %0d closed", session_count));
    end
  endfunction

  // Latency figures of the run
  int latency_first = -1;
  int latency_max = -1;
  int latency_count = 0;

  // Record one latency and compare it with the first
  function automatic void latency_record(input int value, input string where);
    latency_count++;
    bench_note($sformatf("latency %0d cycles (%s)", value, where));
    if (latency_first < 0) begin
      latency_first = value;
    end else if (value != latency_first) begin
      bench_error($sformatf("latency %0d differs from the first of the run, %0d (%s)", value, latency_first, where));
    end
    if (value > latency_max) begin
      latency_max = value;
    end
    if (value > 32) begin
      bench_error($sformatf("latency %0d is above 32 cycles", value));
    end
  endfunction

  // Case from the reference model
  class duc_case;
    string name;
    int unsigned ftw[2];
    int unsigned poff[2];
    int delay[2];
    int k_minus_1;
    int scr;
    int rbd;
    int frames;
    int unsigned phase[2];
    int hb_taps;
    logic [63:0] in_frame[];
    logic [127:0] out_frame[];
    logic [143:0] tx_frame[];
    logic [143:0] ilas_frame[];

    function new(input string case_name);
      hex_queue_t values;
      string stem;
      name = case_name;
      stem = {"tests/cases/", case_name};

      // Read the configuration
      values = read_hex_file({stem, ".cfg.hex"});
      if (values.size() != 13) begin
        bench_error($sformatf("case %s: %0d configuration lines", case_name, values.size()));
        return;
      end
      ftw[0] = values[0][31:0];
      poff[0] = values[1][31:0];
      ftw[1] = values[2][31:0];
      poff[1] = values[3][31:0];
      delay[0] = int'(values[4][31:0]);
      delay[1] = int'(values[5][31:0]);
      k_minus_1 = int'(values[6][31:0]);
      scr = int'(values[7][31:0]);
      rbd = int'(values[8][31:0]);
      frames = int'(values[9][31:0]);
      phase[0] = values[10][31:0];
      phase[1] = values[11][31:0];
      hb_taps = int'(values[12][31:0]);

      // Read the frames
      values = read_hex_file({stem, ".in.hex"});
      in_frame = new[values.size()];
      foreach (values[i]) in_frame[i] = values[i][63:0];
      values = read_hex_file({stem, ".out.hex"});
      out_frame = new[values.size()];
      foreach (values[i]) out_frame[i] = values[i][127:0];
      values = read_hex_file({stem, ".tx.hex"});
      tx_frame = new[values.size()];
      foreach (values[i]) tx_frame[i] = values[i];
      values = read_hex_file({stem, ".ilas.hex"});
      ilas_frame = new[values.size()];
      foreach (values[i]) ilas_frame[i] = values[i];
      if (in_frame.size() != frames || out_frame.size() != frames || tx_frame.size() != frames) begin
        bench_error($sformatf("case %s: frame counts differ", case_name));
      end
      check_ilas();
      $display("case %s: %0d frames, K %0d, SCR %0d, RBD %0d, delays %0d %0d", name, frames, k_minus_1 + 1, scr, rbd,
               delay[0], delay[1]);
    endfunction

    // Compare the bench ILAS with the model's
    function void check_ilas();
      logic [35:0] expected;
      logic [35:0] model_word;
      if (ilas_frame.size() != 4 * (k_minus_1 + 1)) begin
        bench_error($sformatf("case %s: %0d ILAS frames", name, ilas_frame.size()));
        return;
      end
      foreach (ilas_frame[frame]) begin
        for (int lane = 0; lane < 4; lane++) begin
          expected = ilas_word(frame, k_minus_1 + 1, lane % 2, scr, 1, 1);
          model_word = ilas_frame[frame][108-36*lane+:36];
          if (model_word != {expected[35:32], expected[31:0]}) begin
            bench_error($sformatf("case %s: ILAS frame %0d lane %0d bench %h model %h", name, frame, lane, expected,
                                  model_word));
          end
        end
      end
    endfunction
  endclass

  // Host data frames and expected delay-line outputs, by data frame index
  logic [63:0] stream_in[];
  logic [127:0] stream_out[];
  bit stream_care[];
  int stream_frames = 0;
  int segment_start[$];
  int segment_end[$];

  // Clear the stream to zero frames
  function automatic void stream_reset(input int frames);
    stream_frames = frames;
    stream_in = new[frames];
    stream_out = new[frames];
    stream_care = new[frames];
    for (int frame = 0; frame < frames; frame++) begin
      stream_in[frame] = '0;
      stream_out[frame] = '0;
      stream_care[frame] = 1'b1;
    end
    segment_start.delete();
    segment_end.delete();
  endfunction

  // Place the first frames of a case at a data frame
  function automatic void stream_place(input duc_case source, input int start, input int count);
    int guard;
    int delay;
    delay = (source.delay[0] > source.delay[1]) ? source.delay[0] : source.delay[1];
    if (delay > DELAY_MAX) begin
      delay = DELAY_MAX;
    end
    guard = halfband_branch(source.hb_taps) + delay / 2 + 4;
    for (int frame = 0; frame < count; frame++) begin
      stream_in[start+frame] = source.in_frame[frame];
      stream_out[start+frame] = source.out_frame[frame];
      stream_care[start+frame] = 1'b1;
    end
    for (int frame = start + count; frame < start + count + guard && frame < stream_frames; frame++) begin
      stream_care[frame] = 1'b0;
    end
    segment_start.push_back(start);
    segment_end.push_back(start + count);
  endfunction

  // Expected transmit words of a link, I lane in bits 31:0 and Q lane in 63:32
  function automatic logic [63:0] expected_link_words(input int link, input int frame);
    logic [63:0] samples;
    logic [31:0] lane_i;
    logic [31:0] lane_q;
    samples = stream_out[frame][127-64*link-:64];
    lane_i = pack_samples(int'(samples[63:48]), int'(samples[47:32]));
    lane_q = pack_samples(int'(samples[31:16]), int'(samples[15:0]));
    return {lane_q, lane_i};
  endfunction

  // Host lane word of a data frame, lane 0 carries I0 and Q0
  function automatic logic [31:0] host_lane_word(input int lane, input int frame);
    logic [63:0] samples;
    if (frame < 0 || frame >= stream_frames) begin
      return '0;
    end
    samples = stream_in[frame];
    if (lane == 0) begin
      return pack_samples(int'(samples[63:48]), int'(samples[47:32]));
    end
    return pack_samples(int'(samples[31:16]), int'(samples[15:0]));
  endfunction

  // Transmit monitor states
  localparam int DAC_ZERO = 0;
  localparam int DAC_CGS = 1;
  localparam int DAC_ILAS = 2;
  localparam int DAC_DATA = 3;
  localparam int DAC_ABORTED = 4;

  // Core reset as the bench drives it
  bit core_in_reset = 1'b1;
  longint core_reset_release = 0;

  // Transmit monitor controls and counts
  bit dac_force_low[2] = '{1'b0, 1'b0};
  int dac_ilas_count[2] = '{0, 0};
  int dac_restart_count[2] = '{0, 0};
  int dac_align_count[2] = '{0, 0};

  // Checker controls and counts
  bit check_enable[2] = '{1'b1, 1'b1};
  bit datapath_clean[2] = '{1'b1, 1'b1};
  int check_words[2] = '{0, 0};
  int marker_count[2] = '{0, 0};
  longint rate_first_ps = -1;
  longint rate_last_ps = -1;
  longint rate_samples = 0;

endpackage
