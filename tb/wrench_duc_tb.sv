// Wrench-DUC testbench

module wrench_duc_tb;
  import duc_tb_pkg::*;

  // Clocks, resets and SYSREF
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic sysref = 1'b0;

  // Receive lanes
  logic [31:0] rx_lane0_data;
  logic [3:0]  rx_lane0_charisk;
  logic [3:0]  rx_lane0_codeerr;
  logic [31:0] rx_lane1_data;
  logic [3:0]  rx_lane1_charisk;
  logic [3:0]  rx_lane1_codeerr;
  logic        rx_sync_n;

  // Transmit lanes
  logic [1:0]  tx_sync_n;
  logic [31:0] tx_lane0_data;
  logic [3:0]  tx_lane0_charisk;
  logic [31:0] tx_lane1_data;
  logic [3:0]  tx_lane1_charisk;
  logic [31:0] tx_lane2_data;
  logic [3:0]  tx_lane2_charisk;
  logic [31:0] tx_lane3_data;
  logic [3:0]  tx_lane3_charisk;

  // APB
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // Test ports
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Transmit monitor outputs
  int          dac_state[2];
  logic [31:0] dac_plain0[2];
  logic [31:0] dac_plain1[2];

  wrench_duc dut (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_lane0_data    (rx_lane0_data),
    .rx_lane0_charisk (rx_lane0_charisk),
    .rx_lane0_codeerr (rx_lane0_codeerr),
    .rx_lane1_data    (rx_lane1_data),
    .rx_lane1_charisk (rx_lane1_charisk),
    .rx_lane1_codeerr (rx_lane1_codeerr),
    .rx_sync_n        (rx_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .sysref           (sysref),
    .tx_sync_n        (tx_sync_n),
    .tx_lane0_data    (tx_lane0_data),
    .tx_lane0_charisk (tx_lane0_charisk),
    .tx_lane1_data    (tx_lane1_data),
    .tx_lane1_charisk (tx_lane1_charisk),
    .tx_lane2_data    (tx_lane2_data),
    .tx_lane2_charisk (tx_lane2_charisk),
    .tx_lane3_data    (tx_lane3_data),
    .tx_lane3_charisk (tx_lane3_charisk),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  duc_tb_host u_host (
    .rx_clk        (rx_clk),
    .rx_sync_n     (rx_sync_n),
    .lane0_data    (rx_lane0_data),
    .lane0_charisk (rx_lane0_charisk),
    .lane0_codeerr (rx_lane0_codeerr),
    .lane1_data    (rx_lane1_data),
    .lane1_charisk (rx_lane1_charisk),
    .lane1_codeerr (rx_lane1_codeerr)
  );

  duc_tb_dac u_dac0 (
    .core_clk      (core_clk),
    .link          (0),
    .lane0_data    (tx_lane0_data),
    .lane0_charisk (tx_lane0_charisk),
    .lane1_data    (tx_lane1_data),
    .lane1_charisk (tx_lane1_charisk),
    .sync_n        (tx_sync_n[0]),
    .word_state    (dac_state[0]),
    .plain0        (dac_plain0[0]),
    .plain1        (dac_plain1[0])
  );

  duc_tb_dac u_dac1 (
    .core_clk      (core_clk),
    .link          (1),
    .lane0_data    (tx_lane2_data),
    .lane0_charisk (tx_lane2_charisk),
    .lane1_data    (tx_lane3_data),
    .lane1_charisk (tx_lane3_charisk),
    .sync_n        (tx_sync_n[1]),
    .word_state    (dac_state[1]),
    .plain0        (dac_plain0[1]),
    .plain1        (dac_plain1[1])
  );

  duc_tb_check u_check0 (
    .core_clk (core_clk),
    .link     (0),
    .state    (dac_state[0]),
    .plain0   (dac_plain0[0]),
    .plain1   (dac_plain1[0])
  );

  duc_tb_check u_check1 (
    .core_clk (core_clk),
    .link     (1),
    .state    (dac_state[1]),
    .plain0   (dac_plain0[1]),
    .plain1   (dac_plain1[1])
  );

  duc_tb_apb u_apb (
    .pclk    (apb_pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Wait until an absolute time
  task automatic wait_until_ps(input longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now) begin
      #((time_ps - now) / 1000.0);
    end
    if (now_ps() != time_ps) begin
      bench_error($sformatf("clock edge at %0d ps, planned %0d ps", now_ps(), time_ps));
    end
  endtask

  // Generate the core clock
  initial begin
    longint edge_index;
    edge_index = 0;
    forever begin
      edge_index++;
      wait_until_ps(edge_index * core_period_ps);
      core_clk = 1'b1;
      wait_until_ps(edge_index * core_period_ps + core_period_ps / 2);
      core_clk = 1'b0;
    end
  end

  // Receive clock phase request and edge count
  real rx_first_rise_ps = 3100.0;
  real rx_phase_request_ps = -1.0;
  longint rx_edges = 0;

  // Generate the receive clock
  initial begin
    real rise;
    real next_rise;
    real phase;
    rise = rx_first_rise_ps;
    forever begin
      next_rise = rise + rx_period_ps;
      if (rx_phase_request_ps >= 0.0) begin
        phase = next_rise - real'(core_period_ps) * $floor(next_rise / real'(core_period_ps));
        next_rise += rx_phase_request_ps - phase;
        if (rx_phase_request_ps < phase) begin
          next_rise += real'(core_period_ps);
        end
        rx_phase_request_ps = -1.0;
      end
      wait_until_ps(longint'(rise));
      rx_edges++;
      rx_next_rise_ps = longint'(next_rise);
      rx_clk = 1'b1;
      wait_until_ps(longint'((rise + next_rise) / 2.0));
      rx_clk = 0;
      rise = next_rise;
    end
  end

  // Generate the APB clock
  initial begin
    #1.1;
    forever begin
      #10.0;
      apb_pclk = ~apb_pclk;
    end
  end

  // Check rx_sync_n against the LMFC and close sessions
  logic rx_sync_previous = 1'b0;
  longint rx_sync_fall = -1;
  longint rx_sync_rise = -1;
  int rx_sync_low_shortest = 1 << 30;

  always @(negedge core_clk) begin
    longint cycle;
    cycle = cycle_now();
    if (rx_sync_n !== rx_sync_previous) begin
      if (rx_sync_n === 1'b1) begin
        if (lmfc_c0 < 0) begin
          bench_error("rx_sync_n rose while the LMFC is not valid");
        end else if (modulo(cycle - lmfc_c0, cfg_k) != 0) begin
          bench_error($sformatf("rx_sync_n rose at LMFC phase %0d", modulo(cycle - lmfc_c0, cfg_k)));
        end else begin
          bench_note($sformatf("rx_sync_n high at c0 + %0d", cycle - lmfc_c0));
        end
        if (rx_sync_fall >= 0 && cycle - rx_sync_fall < rx_sync_low_shortest) begin
          rx_sync_low_shortest = int'(cycle - rx_sync_fall);
        end

        // Every low is a synchronization request, and a restart lasts at least K cycles
        if (rx_sync_fall >= 0 && cycle - rx_sync_fall < SYNC_REQUEST_CYCLES) begin
          bench_error($sformatf("rx_sync_n low for only %0d cycles, which a transmitter takes as an error report",
                                cycle - rx_sync_fall));
        end else if (rx_sync_fall >= 0 && cycle - rx_sync_fall < cfg_k) begin
          bench_error($sformatf("rx_sync_n low for only %0d cycles, K is %0d", cycle - rx_sync_fall, cfg_k));
        end
        rx_sync_rise = cycle;
      end else begin
        bench_note("rx_sync_n low");
        session_close(cycle);
        rx_sync_fall = cycle;
      end
      rx_sync_previous = rx_sync_n;
    end
    if (core_rst_n == 1'b0 && rx_sync_n !== 1'b0) begin
      bench_error("rx_sync_n high during core reset");
    end
  end

  // Trace the ports between +trace_from and +trace_to
  longint trace_from = -1;
  longint trace_to = -1;

  always @(negedge core_clk) begin
    longint cycle;
    cycle = cycle_now();
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: %h/%h %h/%h %h/%h %h/%h sync %b%b rx_sync_n %b", cycle, tx_lane0_charisk, tx_lane0_data,
               tx_lane1_charisk, tx_lane1_data, tx_lane2_charisk, tx_lane2_data, tx_lane3_charisk, tx_lane3_data,
               tx_sync_n[1], tx_sync_n[0], rx_sync_n);
    end
  end

  always @(posedge apb_pclk) begin
    longint cycle;
    cycle = cycle_now();
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace apb edge %0d: sel %b en %b write %b addr %h wdata %h strb %h ready %b rdata %h err %b irq %b",
               apb_edge_at(now_ps()), apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb,
               apb_pready, apb_prdata, apb_pslverr, apb_irq);
    end
  end

  // Check that a disabled link sends zero, and scan_out outside test mode
  bit link_zero_expected[2] = '{1'b0, 1'b0};

  always @(negedge core_clk) begin
    if (scan_out !== 8'h00) begin
      bench_error($sformatf("scan_out %h with test_mode 0", scan_out));
    end
    if (link_zero_expected[0] && {tx_lane0_charisk, tx_lane0_data, tx_lane1_charisk, tx_lane1_data} != '0) begin
      bench_error($sformatf("disabled link 0 sends %h %h", tx_lane0_data, tx_lane1_data));
    end
    if (link_zero_expected[1] && {tx_lane2_charisk, tx_lane2_data, tx_lane3_charisk, tx_lane3_data} != '0) begin
      bench_error($sformatf("disabled link 1 sends %h %h", tx_lane2_data, tx_lane3_data));
    end
  end

  // Staged register values
  logic [31:0] staged[13];

  // Write a register and expect no error
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    bit error;
    u_apb.transfer(1'b1, address, value, 4'hF, read_data, error);
    if (error) begin
      bench_error($sformatf("write of %h to %h: PSLVERR", value, address));
    end
  endtask

  // Read a register and expect no error
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    u_apb.transfer(1'b0, address, '0, 4'h0, value, error);
    if (error) begin
      bench_error($sformatf("read of %h: PSLVERR", address));
    end
  endtask

  // Read a register and compare it
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      bench_error($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // Predict the shadows from the staged values
  task automatic predict_shadows();
    int k_before;
    k_before = cfg_k;
    cfg_k = int'(staged[ADDR_LINK_CFG/4][4:0]) + 1;
    cfg_rbd = int'(staged[ADDR_LINK_CFG/4][12:8]);
    cfg_scr = int'(staged[ADDR_CTRL/4][CTRL_SCR]);
    cfg_delay[0] = int'(staged[ADDR_DELAY0/4][9:0]);
    cfg_delay[1] = int'(staged[ADDR_DELAY1/4][9:0]);
    if (cfg_k != k_before) begin
      lmfc_c0 = -1;
    end
  endtask

  // Load the shadows and wait until the load is done
  task automatic load_shadows();
    logic [31:0] value;
    int polls;
    apb_write(ADDR_UPDATE, 32'h1);
    polls = 0;
    do begin
      apb_read(ADDR_UPDATE, value);
      polls++;
    end while (value[1] && polls < 100);
    if (value[1]) begin
      bench_error("UPDATE.BUSY stays set");
    end
    predict_shadows();
  endtask

  // Latest fall of BUSY after each reset pin rises, with both clocks running
  localparam longint APB_RESET_BUSY_PS = 340000;
  localparam longint CORE_RESET_BUSY_PS = 451000;

  // Rise of the last reset of each domain
  longint core_rise_ps = -1;
  longint apb_rise_ps = -1;

  // Core reset whose automatic load BUSY has not yet been read as done
  bit core_reload_open = 1'b1;

  // Wait for the automatic load after a reset, which loads every staged value, then predict the shadows. With a
  // rise time, BUSY must read 1 from the given APB edge after the rise and 0 again within the bound.
  task automatic wait_reload(input longint rise_ps, input longint bound_ps, input int first_edge);
    logic [31:0] value;
    longint decided_ps;
    longint busy_until_ps;
    int polls;
    if (rise_ps >= 0) begin
      while (apb_edge_at(now_ps()) < apb_edge_at(rise_ps) + first_edge) begin
        @(posedge apb_pclk);
      end
    end
    polls = 0;
    busy_until_ps = -1;
    do begin
      apb_read(ADDR_UPDATE, value);

      // The read data is decided at the APB edge before the completing one
      decided_ps = u_apb.completion_ps - 20000;
      if (value[1]) begin
        busy_until_ps = decided_ps;
      end
      if (rise_ps >= 0 && polls == 0 && value != 32'h2) begin
        bench_error($sformatf("UPDATE reads %h at the first read after the reset, expected BUSY", value));
      end
      if (rise_ps >= 0 && value[1] && decided_ps >= rise_ps + bound_ps) begin
        bench_error($sformatf("BUSY still 1 at %0d ns after the reset, the bound is %0d ns",
                              (decided_ps - rise_ps) / 1000, bound_ps / 1000));
      end
      polls++;
    end while (value[1] && polls < 200);
    if (value != 32'h0) begin
      bench_error($sformatf("UPDATE reads %h after %0d reads, the automatic load does not end", value, polls));
    end
    core_reload_open = 1'b0;
    if (rise_ps >= 0) begin
      bench_note($sformatf("automatic load done: BUSY read as 1 up to %0d ns after the reset", (busy_until_ps -
                                                                                             rise_ps) / 1000));
    end
    predict_shadows();
  endtask

  // Wait for the automatic load after a core reset
  task automatic wait_core_reload();
    wait_reload(core_rise_ps, CORE_RESET_BUSY_PS, 4);
  endtask

  // Wait for the automatic load after an APB reset
  task automatic wait_apb_reload();
    wait_reload(apb_rise_ps, APB_RESET_BUSY_PS, 0);
  endtask

  // Stage a register
  task automatic stage(input logic [11:0] address, input logic [31:0] value);
    apb_write(address, value);
    staged[address/4] = value;
  endtask

  // Stage and load the configuration of a case
  task automatic configure_case(input duc_case source, input logic [4:0] enables);
    stage(ADDR_LINK_CFG, {19'd0, 5'(source.rbd), 3'd0, 5'(source.k_minus_1)});
    stage(ADDR_NCO0_FTW, source.ftw[0]);
    stage(ADDR_NCO0_POFF, source.poff[0]);
    stage(ADDR_NCO1_FTW, source.ftw[1]);
    stage(ADDR_NCO1_POFF, source.poff[1]);
    stage(ADDR_DELAY0, 32'(source.delay[0]));
    stage(ADDR_DELAY1, 32'(source.delay[1]));
    stage(ADDR_CTRL, {26'd0, 1'(source.scr), enables});
    cfg_hb_taps = source.hb_taps;
    load_shadows();
  endtask

  // Set the staged copies to their reset values
  task automatic stage_reset_values();
    foreach (staged[index]) begin
      staged[index] = '0;
    end
    staged[ADDR_CTRL/4] = 32'h3F;
    staged[ADDR_LINK_CFG/4] = 32'h1F;
  endtask

  // Wait for a core cycle
  task automatic wait_cycle(input longint cycle);
    while (cycle_now() < cycle) begin
      @(negedge core_clk);
    end
  endtask

  // Pulse SYSREF so that edge s samples it high
  task automatic sysref_pulse(input int width);
    longint sample_edge;
    longint c0;
    @(negedge core_clk);
    sysref = 1'b1;
    sample_edge = cycle_now() + 1;
    c0 = sample_edge + SYSREF_TO_LMFC;
    if (lmfc_c0 >= 0 && modulo(c0 - lmfc_c0, cfg_k) != 0) begin
      lmfc_previous_c0 = lmfc_c0;
      lmfc_previous_until = c0 + 4 * cfg_k;
    end
    nco_align.push_back(c0);

    // Align without LMFC valid before the automatic load after a core reset
    if (core_reload_open) begin
      if (sample_edge > core_reset_release + 24) begin
        bench_error("bench SYSREF after edge 24 of a core reset but before BUSY 0, where either outcome is correct");
      end
      bench_note($sformatf("SYSREF sampled at edge %0d before the automatic load, LMFC not valid", sample_edge));
    end else begin
      lmfc_c0 = c0;
      bench_note($sformatf("SYSREF sampled at edge %0d, c0 %0d", sample_edge, lmfc_c0));
    end
    repeat (width) @(negedge core_clk);
    sysref = 1'b0;
  endtask

  // Pulse SYSREF so that c0 falls in a given cycle
  task automatic sysref_at(input longint c0);
    wait_cycle(c0 - SYSREF_TO_LMFC - 2);
    sysref_pulse(2);
    if (lmfc_c0 != c0) begin
      bench_error($sformatf("bench SYSREF missed c0 %0d", c0));
    end
  endtask

  // Wait for a session, with a limit
  task automatic wait_session(input int count, input int limit);
    int waited;
    waited = 0;
    while (session_count < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (session_count < count) begin
      bench_error($sformatf("receive link session %0d did not start", count));
    end
  endtask

  // Check the NCO phase that the case expects at its first frame
  task automatic check_phase(input duc_case source, input int start);
    logic [31:0] phase;
    for (int channel = 0; channel < 2; channel++) begin
      phase = nco_phase(source.ftw[channel], session_read0 + start);
      if (phase != source.phase[channel]) begin
        bench_error($sformatf("case %s channel %0d: phase %h at its first frame, the case assumes %h; %s %0d",
                              source.name, channel, phase, source.phase[channel],
                              "generate it with --release-multiframe", (session_release - lmfc_c0) / cfg_k));
      end
    end
  endtask

  // Release every reset and wait for the register file
  task automatic start_up();
    stage_reset_values();
    #100.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_release = cycle_now();
    rx_rst_n = 1'b1;
    apb_presetn = 1'b1;
    core_rise_ps = now_ps();
    apb_rise_ps = now_ps();
    repeat (4) @(posedge apb_pclk);
    wait_core_reload();
  endtask

  // Predict the shadows after a core reset
  task automatic shadow_reset_values();
    cfg_k = 32;
    cfg_rbd = 0;
    cfg_scr = 1;
    cfg_delay = '{0, 0};
    lmfc_c0 = -1;
    lmfc_previous_until = -1;
    nco_align.delete();
  endtask

  // Reset the core alone. The reset falls 1 ns after a falling edge so that the monitors see its effect.
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reload_open = 1'b1;
    bench_note("core reset");
    session_close(cycle_now());
    shadow_reset_values();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_release = cycle_now();
    core_rise_ps = now_ps();
    datapath_clean = '{1'b1, 1'b1};
  endtask

  // Print the figures and the verdict
  task automatic finish_run();
    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("errors: %0d, words checked: %0d %0d, latencies measured: %0d", error_count, check_words[0],
             check_words[1], latency_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // Compare the scrambled words with the model's. They match only while every DATA word before the case carried
  // zero samples, as in the workload, since the scrambler history is then zero.
  duc_case raw_case;
  int raw_words = 0;
  longint raw_cycles[$];
  logic [127:0] raw_ports[$];

  // Compare words by frame once the latency is known
  always @(negedge core_clk) begin
    longint frame;
    logic [127:0] ports;
    if (raw_case != null && session_open) begin
      raw_cycles.push_back(cycle_now());
      raw_ports.push_back({tx_lane0_data, tx_lane1_data, tx_lane2_data, tx_lane3_data});
      if (latency_first < 0 && raw_cycles.size() > 64) begin
        void'(raw_cycles.pop_front());
        void'(raw_ports.pop_front());
      end
      while (latency_first >= 0 && raw_cycles.size() > 0) begin
        frame = raw_cycles.pop_front() - latency_first - session_read0;
        ports = raw_ports.pop_front();
        if (frame >= 0 && frame < raw_case.frames) begin
          raw_words++;
          for (int lane = 0; lane < 4; lane++) begin
            if (ports[127-32*lane-:32] != raw_case.tx_frame[frame][139-36*lane-:32]) begin
              bench_error($sformatf("lane %0d frame %0d: scrambled word %h, the model sends %h", lane, frame,
                                    ports[127-32*lane-:32], raw_case.tx_frame[frame][139-36*lane-:32]));
            end
          end
        end
      end
    end
  end

  // Sustained random traffic on both channels
  task automatic run_workload();
    duc_case source;
    real seconds;
    source = new("workload");
    stream_reset(source.frames + 400);
    stream_place(source, 0, source.frames);
    start_up();
    configure_case(source, ENABLES_ALL);
    host_multiframe = 2;
    wait_cycle(cycle_now() + 20);
    sysref_pulse(2);
    wait_session(1, 2000);
    check_phase(source, 0);
    raw_case = source;
    wait_cycle(session_read0 + source.frames + 80);
    if (raw_words != source.frames) begin
      bench_error($sformatf("%0d scrambled words compared", raw_words));
    end

    // Check the state and events
    apb_expect(ADDR_STATUS, STATUS_ALL, STATUS_ALL);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    if (check_words[0] < source.frames || check_words[1] < source.frames) begin
      bench_error($sformatf("only %0d and %0d words checked", check_words[0], check_words[1]));
    end
    if (dac_ilas_count[0] != 1 || dac_ilas_count[1] != 1 || dac_restart_count[0] + dac_restart_count[1] != 0) begin
      bench_error("a transmit link restarted during the workload");
    end

    // Report the output rate
    seconds = real'(rate_last_ps - rate_first_ps + core_period_ps) * 1.0e-12;
    $display("FIGURE output_msps %0.1f", real'(rate_samples) / seconds * 1.0e-6);
  endtask

  // Check the impulse positions that a delay case expects
  task automatic check_impulse_offsets(input duc_case source);
    int delay;
    int first;
    logic [15:0] sample;
    for (int channel = 0; channel < 2; channel++) begin
      delay = (source.delay[channel] > DELAY_MAX) ? DELAY_MAX : source.delay[channel];
      first = -1;
      for (int index = 0; index < 2 * source.frames && first < 0; index++) begin
        sample = source.out_frame[index/2][127-64*channel-16*(index%2)-:16];
        if (sample != '0) begin
          first = index;
        end
      end
      if (first != 6 + delay) begin
        bench_error($sformatf("case %s channel %0d: first output sample %0d, expected 2 x 3 + %0d", source.name,
                              channel, first, delay));
      end
    end
  endtask

  // Impulses through every delay range
  task automatic run_delay();
    string names[8];
    duc_case cases[8];
    int spacing;
    names = '{"impulse_d0", "impulse_d1", "impulse_d508", "impulse_d509", "impulse_d511", "impulse_d512",
              "impulse_d1023", "impulse_split"};
    spacing = 1000;
    stream_reset(spacing * 8 + 200);
    foreach (names[index]) begin
      cases[index] = new(names[index]);
      stream_place(cases[index], index * spacing, cases[index].frames);
      check_impulse_offsets(cases[index]);
    end
    start_up();
    configure_case(cases[0], ENABLES_ALL);
    sysref_pulse(2);
    wait_session(1, 2000);

    // Change the delays between segments, while the lines hold zeros
    for (int index = 1; index < 8; index++) begin
      wait_cycle(session_read0 + (index - 1) * spacing + 700);
      stage(ADDR_DELAY0, 32'(cases[index].delay[0]));
      stage(ADDR_DELAY1, 32'(cases[index].delay[1]));
      load_shadows();
      bench_note($sformatf("delays %0d and %0d for segment %0d", cfg_delay[0], cfg_delay[1], index));
      if (cycle_now() > session_read0 + index * spacing - 40) begin
        bench_error("delay load finished too late");
      end
    end
    wait_cycle(session_read0 + 7 * spacing + 360);
    if (marker_count[0] != 8 || marker_count[1] != 8) begin
      bench_error($sformatf("%0d and %0d segments measured, expected 8", marker_count[0], marker_count[1]));
    end

    // Reset the core while the second impulse of the last segment is inside the delay line. Those entries must read
    // as zero at delay 512 afterwards, with the links up before the data.
    core_reset(8);
    wait_core_reload();
    stream_reset(1000);
    stream_place(cases[5], 0, cases[5].frames);
    stage(ADDR_DELAY0, 32'(cases[5].delay[0]));
    stage(ADDR_DELAY1, 32'(cases[5].delay[1]));
    load_shadows();
    wait_cycle(cycle_now() + 300);
    sysref_pulse(2);
    wait_session(2, 2000);
    wait_cycle(session_read0 + cases[5].frames + 64);
    if (marker_count[0] != 9 || marker_count[1] != 9) begin
      bench_error("segment after the core reset not measured");
    end
  endtask

  // Register map, strobes and errors
  task automatic check_map();
    logic [11:0] addresses[10];
    logic [31:0] masks[10];
    logic [31:0] patterns[3];
    addresses = '{ADDR_CTRL, ADDR_LINK_CFG, ADDR_NCO0_FTW, ADDR_NCO0_POFF, ADDR_NCO1_FTW, ADDR_NCO1_POFF,
                  ADDR_DELAY0, ADDR_DELAY1, ADDR_IRQ_ENABLE, ADDR_UPDATE};
    masks = '{32'h3F, 32'h1F1F, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'h3FF, 32'h3FF, 32'h7F, 32'h0};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

    // Check the reset values
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'h3F, 32'hFFFF_FFFF);
    apb_expect(ADDR_LINK_CFG, 32'h1F, 32'hFFFF_FFFF);
    for (int index = 2; index < 10; index++) begin
      apb_expect(addresses[index], 32'h0, 32'hFFFF_FFFF);
    end
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFC0);

    // Write patterns and read the writable bits back
    foreach (patterns[pattern]) begin
      for (int index = 0; index < 9; index++) begin
        apb_write(addresses[index], patterns[pattern]);
      end
      for (int index = 0; index < 9; index++) begin
        logic [31:0] expected;
        expected = patterns[pattern] & masks[index];
        if (addresses[index] == ADDR_LINK_CFG && expected[4:0] < 5'd4) begin
          expected[4:0] = 5'd4;
        end
        apb_expect(addresses[index], expected, 32'hFFFF_FFFF);
      end
    end

    // Store K_MINUS_1 below 4 as 4
    apb_write(ADDR_LINK_CFG, 32'h0000_0A02);
    apb_expect(ADDR_LINK_CFG, 32'h0000_0A04, 32'hFFFF_FFFF);
    apb_write(ADDR_LINK_CFG, 32'h0000_1F05);
    apb_expect(ADDR_LINK_CFG, 32'h0000_1F05, 32'hFFFF_FFFF);

    // Write single bytes
    apb_write(ADDR_NCO0_FTW, 32'h1122_3344);
    strobe_write(ADDR_NCO0_FTW, 32'hAABB_CCDD, 4'b0101, 1'b0);
    apb_expect(ADDR_NCO0_FTW, 32'h11BB_33DD, 32'hFFFF_FFFF);
    strobe_write(ADDR_NCO0_FTW, 32'h0102_0304, 4'b1000, 1'b0);
    apb_expect(ADDR_NCO0_FTW, 32'h01BB_33DD, 32'hFFFF_FFFF);
    strobe_write(ADDR_NCO0_FTW, 32'hFFFF_FFFF, 4'b0000, 1'b0);
    apb_expect(ADDR_NCO0_FTW, 32'h01BB_33DD, 32'hFFFF_FFFF);
    strobe_write(ADDR_CTRL, 32'h0000_0000, 4'b1110, 1'b0);
    apb_expect(ADDR_CTRL, 32'h3F & patterns[2], 32'hFFFF_FFFF);

    // Refuse unmapped and unaligned addresses
    expect_refused_read(12'h034);
    expect_refused_read(12'h100);
    expect_refused_read(12'hFFC);
    expect_refused_read(12'h005);
    expect_refused_read(12'h00E);
    strobe_write(12'h034, 32'hFFFF_FFFF, 4'hF, 1'b1);
    strobe_write(12'h805, 32'hFFFF_FFFF, 4'hF, 1'b1);
    strobe_write(12'h00D, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_expect(ADDR_NCO0_FTW, 32'h01BB_33DD, 32'hFFFF_FFFF);

    // Ignore writes to read-only registers without an error
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);

    // Restore the reset values
    stage_reset_values();
    foreach (addresses[index]) begin
      if (addresses[index] != ADDR_UPDATE) begin
        apb_write(addresses[index], staged[addresses[index]/4]);
      end
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Write with byte strobes and an expected PSLVERR
  task automatic strobe_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input bit refused);
    logic [31:0] read_data;
    bit error;
    u_apb.transfer(1'b1, address, value, strobe, read_data, error);
    if (error != refused) begin
      bench_error($sformatf("write to %h: PSLVERR %0d, expected %0d", address, error, refused));
    end
  endtask

  // Read an address that must be refused
  task automatic expect_refused_read(input logic [11:0] address);
    logic [31:0] value;
    bit error;
    u_apb.transfer(1'b0, address, '0, 4'h0, value, error);
    if (!error || value != '0) begin
      bench_error($sformatf("read of %h: PSLVERR %0d data %h, expected 1 and 0", address, error, value));
    end
  endtask

  // Writes while a shadow load is busy
  task automatic check_busy();
    logic [31:0] value;
    stage(ADDR_NCO0_FTW, 32'h0123_4567);

    // Refuse a configuration write during the load
    apb_write(ADDR_UPDATE, 32'h1);
    strobe_write(ADDR_NCO0_FTW, 32'h7654_3210, 4'hF, 1'b1);
    apb_read(ADDR_NCO0_FTW, value);
    if (value != 32'h0123_4567) begin
      bench_error($sformatf("NCO0_FTW reads %h during the load", value));
    end
    wait_not_busy();

    // Refuse a second UPDATE during the load
    apb_write(ADDR_UPDATE, 32'h1);
    strobe_write(ADDR_UPDATE, 32'h1, 4'hF, 1'b1);
    strobe_write(ADDR_DELAY1, 32'h5, 4'hF, 1'b1);
    wait_not_busy();
    apb_expect(ADDR_DELAY1, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_UPDATE, 32'h0, 32'hFFFF_FFFF);

    // Accept writes again
    stage(ADDR_NCO0_FTW, 32'h0);
    apb_expect(ADDR_NCO0_FTW, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Poll UPDATE until BUSY falls
  task automatic wait_not_busy();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_UPDATE, value);
      polls++;
    end while (value[1] && polls < 100);
    if (polls < 2) begin
      bench_error("UPDATE.BUSY was not seen");
    end
  endtask

  // Last rising APB edge at or before a time
  function automatic longint apb_edge_at(input longint time_ps);
    return (time_ps - 11100) / 20000 + 1;
  endfunction

  // Watch apb_irq rise
  longint irq_rise_edge = -1;

  always @(negedge apb_pclk) begin
    if (apb_irq === 1'b1 && irq_rise_edge < 0) begin
      irq_rise_edge = apb_edge_at(now_ps());
    end
  end

  // Move the LMFC by one cycle, at least 40 cycles from now
  task automatic sysref_move();
    sysref_at(lmfc_c0 + cfg_k * ((cycle_now() + 40 - lmfc_c0) / cfg_k + 1) + 1);
  endtask

  // One W1C of SYSREF_MOVED against the event, at a given APB delay
  task automatic w1c_trial(input int delay, inout int collisions, inout int cleared);
    logic [31:0] value;
    longint event_edge;
    longint write_edge;
    longint target;
    irq_rise_edge = -1;
    target = lmfc_c0 + cfg_k * ((cycle_now() + 40 - lmfc_c0) / cfg_k + 1) + 1;
    fork
      sysref_at(target);
      begin
        wait_cycle(target - SYSREF_TO_LMFC - 2);
        repeat (delay) @(posedge apb_pclk);
        strobe_write(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED, 4'h1, 1'b0);
        write_edge = apb_edge_at(u_apb.completion_ps);
      end
    join
    wait_cycle(cycle_now() + 40);
    apb_read(ADDR_IRQ_STATUS, value);

    // The status bit set at edge E shows on apb_irq one edge later
    event_edge = irq_rise_edge - 1;
    bench_note($sformatf("SYSREF_MOVED set %0d APB edges after c0", event_edge - apb_edge_at(target * core_period_ps)));
    if (event_edge > apb_edge_at((target + 1) * core_period_ps) + 6) begin
      bench_error($sformatf("SYSREF_MOVED set at APB edge %0d, later than 6 cycles after c0", event_edge));
    end
    if (irq_rise_edge < 0) begin
      bench_error("SYSREF_MOVED did not raise apb_irq");
    end else if (write_edge <= event_edge && value[IRQ_SYSREF_MOVED] != 1'b1) begin
      bench_error($sformatf("W1C at APB edge %0d cleared the event of edge %0d", write_edge, event_edge));
    end else if (write_edge > event_edge && value[IRQ_SYSREF_MOVED] != 1'b0) begin
      bench_error($sformatf("W1C at APB edge %0d did not clear the event of edge %0d", write_edge, event_edge));
    end
    bench_note($sformatf("W1C at APB edge %0d, event at edge %0d, bit %0d", write_edge, event_edge,
                         value[IRQ_SYSREF_MOVED]));
    if (write_edge == event_edge) begin
      collisions++;
    end
    if (value[IRQ_SYSREF_MOVED] == 1'b0) begin
      cleared++;
    end

    // Clear the event for the next trial
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Registers, errors, busy refusals and interrupts
  task automatic run_apb();
    int collisions;
    int cleared;
    start_up();
    check_map();
    check_busy();

    // Align the LMFC without an event
    sysref_pulse(2);
    wait_cycle(cycle_now() + 100);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 1 << STATUS_LMFC_VALID, 1 << STATUS_LMFC_VALID);

    // Raise SYSREF_MOVED with the interrupt masked, then unmask it
    sysref_move();
    wait_cycle(cycle_now() + 40);
    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED, 32'hFFFF_FFFF);
    if (apb_irq !== 1'b0) begin
      bench_error("apb_irq high while masked");
    end
    apb_write(ADDR_IRQ_ENABLE, 1 << IRQ_SYSREF_MOVED);
    repeat (2) @(negedge apb_pclk);
    if (apb_irq !== 1'b1) begin
      bench_error("apb_irq low with an enabled event");
    end

    // Keep the bit on a W1C without strobe 0 or with a zero
    strobe_write(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED, 4'b1110, 1'b0);
    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED, 32'hFFFF_FFFF);
    strobe_write(ADDR_IRQ_STATUS, 32'h00, 4'b1111, 1'b0);
    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    repeat (2) @(negedge apb_pclk);
    if (apb_irq !== 1'b0) begin
      bench_error("apb_irq high after the W1C");
    end

    // Sweep a W1C across the event
    collisions = 0;
    cleared = 0;
    for (int delay = 0; delay < 12; delay++) begin
      w1c_trial(delay, collisions, cleared);
    end
    bench_note($sformatf("W1C sweep: %0d collisions, %0d cleared of 12", collisions, cleared));
    if (collisions == 0 || cleared == 0 || cleared == 12) begin
      bench_error("the W1C sweep did not cover both outcomes and the collision");
    end
  endtask

  // Move the LMFC in DATA so that its count would have been count in c0, and check the full restart of every link
  task automatic sysref_restart(input int count);
    int sessions;
    int ilas[2];
    int restarts[2];
    longint c0;
    sessions = session_count;
    ilas = dac_ilas_count;
    restarts = dac_restart_count;
    if (!session_open || dac_state[0] != DAC_DATA || dac_state[1] != DAC_DATA) begin
      bench_error("the links are not in DATA before the moving SYSREF");
    end
    c0 = lmfc_c0 + cfg_k * ((cycle_now() + 40 - lmfc_c0) / cfg_k + 1) + count;
    sysref_at(c0);
    wait_session(sessions + 1, 3000);

    // Check that the host saw a synchronization request and that lane sync came from its code groups
    if (rx_sync_fall <= c0 || rx_sync_rise <= rx_sync_fall) begin
      bench_error($sformatf("rx_sync_n did not fall and rise again after c0 %0d", c0));
    end else begin
      bench_note($sformatf("rx_sync_n low for %0d cycles after the SYSREF at LMFC count %0d",
                           rx_sync_rise - rx_sync_fall, count));
    end
    if (host_request_cycle < rx_sync_fall) begin
      bench_error("the host saw no synchronization request in the restart");
    end else if (rx_sync_rise < host_request_cycle + 3) begin
      bench_error($sformatf("rx_sync_n rose %0d cycles after the host started code groups", rx_sync_rise -
                            host_request_cycle));
    end

    // Expect each transmit link to leave DATA for code groups and a new ILAS
    wait_link_data(0);
    wait_link_data(1);
    for (int link = 0; link < 2; link++) begin
      if (dac_restart_count[link] != restarts[link] + 1 || dac_ilas_count[link] != ilas[link] + 1) begin
        bench_error($sformatf("link %0d: %0d restarts and %0d ILAS after the moving SYSREF, expected 1 and 1", link,
                              dac_restart_count[link] - restarts[link], dac_ilas_count[link] - ilas[link]));
      end
    end
    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED);
  endtask

  // Repeated and moved SYSREF, a core reset and a periodic SYSREF
  task automatic run_sysref();
    duc_case source;
    duc_case traffic;
    int sessions;
    int restarts;
    int ilas[2];
    int words[2];
    int periodic_start;
    int periods;
    int period;
    int down;
    int align[$];
    logic [31:0] ftw[2];
    logic [31:0] poff[2];
    longint next_c0;
    longint periodic_c0;
    longint reset_release;
    source = new("chars_scr1");
    traffic = new("workload");
    stream_reset(24 * 256 + 200);
    for (int segment = 0; segment < 24; segment++) begin
      stream_place(source, segment * 256, 160);
    end
    start_up();
    configure_case(source, ENABLES_ALL);
    sysref_pulse(2);
    wait_session(1, 2000);
    check_phase(source, 0);

    // Repeat SYSREF on the LMFC during the ILAS of both links
    sysref_at(lmfc_c0 + 5 * cfg_k);

    // Repeat SYSREF on the LMFC, each before a segment
    restarts = dac_restart_count[0] + dac_restart_count[1];
    for (int pulse = 0; pulse < 6; pulse++) begin
      next_c0 = lmfc_c0 + cfg_k * ((session_read0 + (pulse + 1) * 256 - 40 - lmfc_c0) / cfg_k);
      sysref_at(next_c0);
    end
    wait_cycle(session_read0 + 7 * 256 + 64);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    if (session_count != 1 || dac_restart_count[0] + dac_restart_count[1] != restarts) begin
      bench_error("an aligned SYSREF restarted a link");
    end

    // Move the LMFC by one cycle in mid-traffic
    sessions = session_count;
    sysref_move();
    wait_session(sessions + 1, 3000);
    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED);
    check_phase(source, 0);
    wait_cycle(session_read0 + 2 * 256 + 64);

    // Move the LMFC to count 7 in DATA
    sysref_restart(7);
    check_phase(source, 0);
    wait_cycle(session_read0 + 2 * 256 + 64);

    // Reset the core in mid-traffic and plan the next session: two segments, zero input while new frequency words
    // are loaded, then random frames under a periodic SYSREF
    sessions = session_count;
    ilas = dac_ilas_count;
    core_reset(12);
    reset_release = core_reset_release;
    periodic_start = 1024;
    periods = 5;
    period = 1024;
    ftw = '{32'h1234_5678, 32'h0003_0F0F};
    poff = '{32'(source.poff[0]), 32'(source.poff[1])};
    stream_reset(periodic_start + periods * period + 200);
    stream_place(source, 0, 160);
    stream_place(source, 256, 160);
    stream_fill(traffic, periodic_start, periods * period + 64);
    for (int pulse = 0; pulse <= periods; pulse++) begin
      align.push_back(periodic_start + pulse * period);
    end
    predict_stream(ftw, poff, cfg_delay, align, periodic_start, stream_frames - 1);

    // Align once, after the automatic load, at LMFC count 7. The free count is taken to be 0 in the last cycle
    // before the core acts, the second after core_rst_n rises.
    wait_core_reload();
    next_c0 = reset_release + 2 + 7 + cfg_k * ((cycle_now() + 40 - reset_release) / cfg_k + 1);
    sysref_at(next_c0);
    wait_session(sessions + 1, 3000);
    check_phase(source, 0);
    wait_cycle(session_read0 + 2 * 256 + 64);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    for (int link = 0; link < 2; link++) begin
      if (dac_ilas_count[link] != ilas[link] + 1 || dac_state[link] != DAC_DATA) begin
        bench_error($sformatf("link %0d is not in DATA after one SYSREF at LMFC count 7", link));
      end
    end

    // Load new frequency words while the input is zero. The next SYSREF restarts the accumulators and no link.
    stage(ADDR_NCO0_FTW, ftw[0]);
    stage(ADDR_NCO1_FTW, ftw[1]);
    load_shadows();
    if (cycle_now() > session_read0 + periodic_start - 40) begin
      bench_error("frequency words loaded too late");
    end

    // Pulse SYSREF every 1,024 cycles on the LMFC and watch the links and the output
    periodic_c0 = session_read0 + periodic_start;
    sessions = session_count;
    ilas = dac_ilas_count;
    restarts = dac_restart_count[0] + dac_restart_count[1];
    down = 0;
    fork
      begin
        for (int pulse = 0; pulse <= periods; pulse++) begin
          sysref_at(periodic_c0 + pulse * period);
        end
      end
      begin
        wait_cycle(periodic_c0 + latency_first);
        words = check_words;
        repeat (periods * period) begin
          @(negedge core_clk);
          if (rx_sync_n !== 1'b1 || dac_state[0] != DAC_DATA || dac_state[1] != DAC_DATA) begin
            down++;
          end
        end
        words[0] = check_words[0] - words[0];
        words[1] = check_words[1] - words[1];
      end
    join
    wait_cycle(cycle_now() + 64);
    bench_note($sformatf("periodic SYSREF: %0d and %0d words checked in %0d periods of %0d cycles", words[0],
                         words[1], periods, period));
    if (down > 0) begin
      bench_error($sformatf("a link was down in %0d cycles under the periodic SYSREF", down));
    end
    if (words[0] != periods * period || words[1] != periods * period) begin
      bench_error("the output has a gap under the periodic SYSREF");
    end
    if (session_count != sessions || dac_ilas_count[0] != ilas[0] || dac_ilas_count[1] != ilas[1] ||
        dac_restart_count[0] + dac_restart_count[1] != restarts) begin
      bench_error("the periodic SYSREF restarted a link");
    end
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, STATUS_ALL, STATUS_ALL);
    if (latency_count < 12) begin
      bench_error($sformatf("only %0d latencies measured", latency_count));
    end
  endtask

  // Place short segments of a case, each a latency marker
  task automatic place_segments(input duc_case source, input int count, input int spacing, input int length);
    stream_reset(count * spacing + 200);
    for (int segment = 0; segment < count; segment++) begin
      stream_place(source, segment * spacing, length);
    end
  endtask

  // Stage a case with another K and RBD
  task automatic configure_link(input duc_case source, input int k, input int rbd, input logic [4:0] enables);
    stage(ADDR_NCO0_FTW, source.ftw[0]);
    stage(ADDR_NCO0_POFF, source.poff[0]);
    stage(ADDR_NCO1_FTW, source.ftw[1]);
    stage(ADDR_NCO1_POFF, source.poff[1]);
    stage(ADDR_DELAY0, 32'(source.delay[0]));
    stage(ADDR_DELAY1, 32'(source.delay[1]));
    stage(ADDR_LINK_CFG, {19'd0, 5'(rbd), 3'd0, 5'(k - 1)});
    stage(ADDR_CTRL, {26'd0, 1'(source.scr), enables});
    cfg_hb_taps = source.hb_taps;
    load_shadows();
  endtask

  // Reset the receive lanes. The host sends /K/ up to a given edge after the reset and its own words after it.
  task automatic rx_reset(input int cycles, input int code_group_edges, input bit free_ilas);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    bench_note("rx reset");
    repeat (cycles) @(negedge rx_clk);
    host_zero = 1'b0;
    host_enable = 1'b0;
    rx_rst_n = 1'b1;
    repeat (code_group_edges - 1) @(posedge rx_clk);
    @(negedge rx_clk);
    host_enable = 1'b1;
    host_free_ilas = free_ilas;
  endtask

  // Probe which word after an rx reset is taken. An ILAS follows the /K/ words, so that a taken /K/ word leaves a
  // lasting code group sync.
  task automatic probe_first_word(input int code_group_edges, input bit sync_expected);
    logic [31:0] value;
    check_enable = '{1'b0, 1'b0};
    rx_reset(20, code_group_edges, 1'b1);
    wait_cycle(cycle_now() + 60);
    apb_read(ADDR_STATUS, value);
    if (value[STATUS_LANE1_CGS:STATUS_LANE0_CGS] != {2{sync_expected}}) begin
      bench_error($sformatf("lane sync %b with /K/ up to rx edge %0d after the reset, expected %b",
                            value[STATUS_LANE1_CGS:STATUS_LANE0_CGS], code_group_edges, {2{sync_expected}}));
    end
    host_free_ilas = 1'b0;
    host_zero = 1'b1;
    rx_reset(20, 5, 1'b0);
    host_zero = 1'b1;
    wait_cycle(cycle_now() + 4 * cfg_k);
  endtask

  // Count the falling APB edges with PREADY low after an APB reset
  int pready_low_edges = 0;
  bit pready_watch = 1'b0;
  longint pready_watch_from = 0;

  always @(negedge apb_pclk) begin
    if (pready_watch && now_ps() > pready_watch_from && apb_pready !== 1'b1) begin
      pready_low_edges++;
    end
  end

  // Reset the register file, with a read of ID set up at the first edge after it
  task automatic apb_reset(input int cycles);
    logic [31:0] value;
    bit error;
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    bench_note("APB reset");
    @(negedge apb_pclk);
    if (apb_pready !== 1'b0 || apb_irq !== 1'b0) begin
      bench_error($sformatf("PREADY %b and apb_irq %b during the APB reset", apb_pready, apb_irq));
    end
    repeat (cycles) @(negedge apb_pclk);
    stage_reset_values();
    apb_presetn = 1'b1;
    apb_rise_ps = now_ps();
    pready_low_edges = 0;
    pready_watch = 1'b1;
    pready_watch_from = now_ps();
    u_apb.transfer_now(1'b0, ADDR_ID, '0, 4'h0, value, error);
    pready_watch = 1'b0;
    if (value != ID_VALUE || error) begin
      bench_error($sformatf("first read after the APB reset: %h, PSLVERR %0d", value, error));
    end

    // The access waits at the edges 1 and 2 after the reset and completes at edge 4
    if (pready_low_edges != 2 || u_apb.wait_cycles != 2) begin
      bench_error($sformatf("PREADY low at %0d edges after the APB reset, access waited %0d, expected 2 and 2",
                            pready_low_edges, u_apb.wait_cycles));
    end
  endtask

  // Check the staged registers against the bench copies
  task automatic check_staged();
    logic [11:0] addresses[8];
    addresses = '{ADDR_CTRL, ADDR_LINK_CFG, ADDR_NCO0_FTW, ADDR_NCO0_POFF, ADDR_NCO1_FTW, ADDR_NCO1_POFF,
                  ADDR_DELAY0, ADDR_DELAY1};
    foreach (addresses[index]) begin
      apb_expect(addresses[index], staged[addresses[index]/4], 32'hFFFF_FFFF);
    end
  endtask

  // Wait for some latency markers of the current session
  task automatic wait_markers(input int count);
    int target;
    int waited;
    target = marker_count[0] + count;
    waited = 0;
    while (marker_count[0] < target && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (marker_count[0] < target) begin
      bench_error("latency markers missing");
    end
  endtask

  // Configuration that differs from the reset values in K, RBD, the NCOs and a delay. SCR stays at its reset value,
  // since the automatic load after an APB reset in mid-traffic would otherwise change it in DATA. Both frequency
  // words times K are multiples of 2^32, so the phase of a data frame follows from RBD alone.
  localparam logic [31:0] DISTINCT_FTW[2] = '{32'h1000_0000, 32'h3000_0000};
  localparam logic [31:0] DISTINCT_POFF[2] = '{32'h2000, 32'h0C00};
  localparam int DISTINCT_DELAY[2] = '{0, 5};
  localparam int DISTINCT_RBD = 3;

  // Stage the distinct configuration
  task automatic stage_distinct();
    stage(ADDR_LINK_CFG, {19'd0, 5'(DISTINCT_RBD), 3'd0, 5'd15});
    stage(ADDR_NCO0_FTW, DISTINCT_FTW[0]);
    stage(ADDR_NCO0_POFF, DISTINCT_POFF[0]);
    stage(ADDR_NCO1_FTW, DISTINCT_FTW[1]);
    stage(ADDR_NCO1_POFF, DISTINCT_POFF[1]);
    stage(ADDR_DELAY0, 32'(DISTINCT_DELAY[0]));
    stage(ADDR_DELAY1, 32'(DISTINCT_DELAY[1]));
    stage(ADDR_CTRL, {26'd0, 1'b1, ENABLES_ALL});
  endtask

  // Predict the output of the distinct configuration
  function automatic void predict_distinct();
    int align[$];
    align.push_back(-DISTINCT_RBD);
    predict_stream(DISTINCT_FTW, DISTINCT_POFF, DISTINCT_DELAY, align, 0, stream_frames - 1);
  endfunction

  // Predict the output at the reset values
  function automatic void predict_reset_values();
    logic [31:0] zero[2];
    int align[$];
    zero = '{32'h0, 32'h0};
    align.push_back(0);
    predict_stream(zero, zero, '{0, 0}, align, 0, stream_frames - 1);
  endfunction

  // Watch the links stay down for some cycles, with the LMFC not valid
  task automatic expect_links_down(input int cycles);
    int ilas[2];
    int up;
    ilas = dac_ilas_count;
    up = 0;
    repeat (cycles) begin
      @(negedge core_clk);
      if (rx_sync_n !== 1'b0 || dac_state[0] != DAC_CGS || dac_state[1] != DAC_CGS) begin
        up++;
      end
    end
    if (up > 0 || session_open || dac_ilas_count[0] != ilas[0] || dac_ilas_count[1] != ilas[1]) begin
      bench_error($sformatf("links not down for %0d cycles: rx_sync_n or code groups missing in %0d", cycles, up));
    end
    apb_expect(ADDR_STATUS, 32'h0, 1 << STATUS_LMFC_VALID);
  endtask

  // Align and check that every link comes up with the shadow K
  task automatic expect_links_up(input int markers);
    int sessions;
    int ilas[2];
    int aligned[2];
    sessions = session_count;
    ilas = dac_ilas_count;
    aligned = dac_align_count;
    sysref_pulse(2);
    wait_session(sessions + 1, 3000);
    wait_markers(markers);
    for (int link = 0; link < 2; link++) begin
      if (dac_ilas_count[link] != ilas[link] + 1 || dac_align_count[link] < aligned[link] + 4) begin
        bench_error($sformatf("link %0d: %0d ILAS and %0d /A/ after the SYSREF at K of %0d", link,
                              dac_ilas_count[link] - ilas[link], dac_align_count[link] - aligned[link], cfg_k));
      end
    end
    bench_note($sformatf("links up at K of %0d, %0d and %0d /A/ since the SYSREF", cfg_k, dac_align_count[0] -
                         aligned[0], dac_align_count[1] - aligned[1]));
  endtask

  // Check the register file after an APB reset and its automatic load. A configuration write before the load ends is
  // refused.
  task automatic expect_register_reset();
    strobe_write(ADDR_DELAY1, 32'h5, 4'hF, 1'b1);
    wait_apb_reload();
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_UPDATE, 32'h0, 32'hFFFF_FFFF);
    check_staged();
    if (apb_irq !== 1'b0) begin
      bench_error("apb_irq high after the APB reset");
    end
  endtask

  // Reset the core in mid-traffic with SYSREF high across the reset, low at edge 4 and high again at edge 24. That
  // edge comes before the automatic load can reach the shadows, so it aligns but leaves the LMFC not valid, and the
  // links must stay down after the load.
  task automatic core_reset_early_sysref();
    longint release_edge;
    longint early_sample;
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reload_open = 1'b1;
    sysref = 1'b1;
    bench_note("core reset");
    session_close(cycle_now());
    shadow_reset_values();
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_release = cycle_now();
    core_rise_ps = now_ps();
    datapath_clean = '{1'b1, 1'b1};
    release_edge = cycle_now();
    early_sample = release_edge + 24;
    fork
      begin
        repeat (3) @(negedge core_clk);
        sysref = 1'b0;
        wait_cycle(early_sample - 1);
        sysref = 1'b1;
        nco_align.push_back(early_sample + SYSREF_TO_LMFC);
        bench_note($sformatf("SYSREF sampled at edge 24 after the core reset, cycle %0d, before the automatic load",
                             early_sample));
        repeat (2) @(negedge core_clk);
        sysref = 1'b0;
      end

      // Refuse a write, then read BUSY as 1 after the SYSREF
      begin
        wait_cycle(early_sample + 1);
        strobe_write(ADDR_DELAY1, 32'h3, 4'hF, 1'b1);
        wait_core_reload();
      end
    join

    // Expect the links to stay down with the staged values loaded
    expect_links_down(300);
    check_staged();
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Each reset alone in mid-traffic, with an access right after it
  task automatic run_resets();
    duc_case source;
    int sessions;
    int restarts;
    logic [127:0] model_out[];
    bit model_care[];
    source = new("passthrough");
    place_segments(source, 32, 256, 160);
    cfg_hb_taps = source.hb_taps;

    // Check the bench's prediction at the reset values against the model
    model_out = stream_out;
    model_care = stream_care;
    predict_reset_values();
    foreach (model_out[frame]) begin
      if (model_care[frame] && stream_out[frame] != model_out[frame]) begin
        bench_error($sformatf("bench prediction differs from the case at data frame %0d", frame));
        break;
      end
    end

    // Run a configuration that differs from the reset values
    start_up();
    stage_distinct();
    predict_distinct();
    load_shadows();
    expect_links_up(2);

    // Reset the core with K of 16 staged, align early, then after the automatic load
    core_reset_early_sysref();
    expect_links_up(2);

    // Reset the receive lanes in mid-traffic
    restarts = dac_restart_count[0] + dac_restart_count[1];
    sessions = session_count;
    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    rx_reset(20, 5, 1'b0);
    wait_session(sessions + 1, 3000);
    wait_markers(2);
    apb_expect(ADDR_IRQ_STATUS, (1 << IRQ_LANE_LOST0) | (1 << IRQ_LANE_LOST1), 32'hFFFF_FFFF);
    if (dac_restart_count[0] + dac_restart_count[1] != restarts) begin
      bench_error("a transmit link restarted on the rx reset");
    end

    // Reset the register file in mid-traffic with an event pending. The automatic load brings K of 32, which clears
    // LMFC valid, and changes the NCOs and a delay in DATA, so the data checks pause until the links are down.
    if (apb_irq !== 1'b1) begin
      bench_error("apb_irq low with events pending");
    end
    check_enable = '{1'b0, 1'b0};
    apb_reset(6);
    expect_register_reset();
    wait_cycle(cycle_now() + 64);
    if (session_open || rx_sync_n !== 1'b0) begin
      bench_error("the receive link runs on after the automatic load of K of 32");
    end
    wait_cycle(session_end + 64);
    predict_reset_values();
    check_enable = '{1'b1, 1'b1};
    expect_links_down(200);
    expect_links_up(2);

    // Reset the register file in the middle of a load at several phases after the UPDATE write. Each load carries
    // K of 16, and the automatic load after the reset must bring every reset value.
    for (int phase = 0; phase <= 6; phase++) begin
      check_enable = '{1'b0, 1'b0};
      stage_distinct();
      load_shadows();
      wait_cycle(cycle_now() + 64);
      wait_cycle(session_end + 64);
      check_enable = '{1'b1, 1'b1};
      apb_write(ADDR_UPDATE, 32'h1);
      repeat (phase) @(posedge apb_pclk);
      bench_note($sformatf("APB reset %0d cycles after the UPDATE write", phase));
      apb_reset(3);
      expect_register_reset();
      expect_links_down(50);
      expect_links_up(1);
    end
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Reset the core with the reset values staged, so that the automatic load leaves K as it is, and align early
    core_reset_early_sysref();
    expect_links_up(1);

    // Check the first word taken after an rx reset, with the lanes enabled and idle
    sessions = session_count;
    host_zero = 1'b1;
    rx_reset(20, 5, 1'b0);
    host_zero = 1'b1;
    wait_cycle(cycle_now() + 4 * cfg_k);
    probe_first_word(4, 1'b0);
    probe_first_word(5, 1'b1);
    probe_first_word(4, 1'b0);
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Start the link again
    host_zero = 1'b0;
    check_enable = '{1'b1, 1'b1};
    wait_session(sessions + 1, 3000);
    wait_markers(2);
  endtask

  // Hold a DAC's SYNC~ low for some cycles
  task automatic tx_sync_pulse(input int link, input int cycles);
    @(negedge core_clk);
    dac_force_low[link] = 1'b1;
    repeat (cycles) @(negedge core_clk);
    dac_force_low[link] = 1'b0;
  endtask

  // Wait until a transmit link is in DATA again
  task automatic wait_link_data(input int link);
    int waited;
    waited = 0;
    while (dac_state[link] != DAC_DATA && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (dac_state[link] != DAC_DATA) begin
      bench_error($sformatf("link %0d does not return to DATA", link));
    end
  endtask

  // Load CTRL with some enables
  task automatic load_enables(input logic [4:0] enables);
    stage(ADDR_CTRL, {staged[ADDR_CTRL/4][31:5], enables});
    load_shadows();
  endtask

  // Reset the core briefly in the middle of a receive link restart. The link begins with a new restart after the
  // reset, which holds the lane enables low for at least K cycles, so the lanes must ignore /K/ octets and an /R/
  // sent within K cycles after the reset.
  task automatic core_reset_in_restart();
    logic [31:0] value;
    int sessions;
    sessions = session_count;
    host_zero = 1'b1;
    host_codeerr[0] = 1'b1;
    wait_cycle(cycle_now() + 20);
    if (session_open) begin
      bench_error("no restart after a decode error");
    end
    wait_cycle(rx_sync_fall + cfg_k - 6);
    if (rx_sync_n !== 1'b0) begin
      bench_error("receive link restart ended before K cycles");
    end
    core_reset(4);
    wait_cycle(core_reset_release + 10);
    host_offset = '{0, 0};
    host_probe_k = 16;
    wait_cycle(cycle_now() + 120);
    apb_read(ADDR_STATUS, value);
    bench_note($sformatf("lane sync %b after /K/ octets and /R/ sent within 20 cycles after the core reset",
                         value[STATUS_LANE1_CGS:STATUS_LANE0_CGS]));
    if (value[STATUS_LANE1_CGS:STATUS_LANE0_CGS] != 2'b00) begin
      bench_error($sformatf("lane sync %b from /K/ octets sent within K cycles after a core reset",
                            value[STATUS_LANE1_CGS:STATUS_LANE0_CGS]));
    end

    // Wait for the automatic load, align and restart the link from plain code groups
    host_probe_k = -1;
    host_zero = 1'b0;
    wait_reload(-1, 0, 0);
    sysref_pulse(2);
    wait_session(sessions + 1, 3000);
    wait_markers(2);
    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_LANE_LOST0, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  // Start-up, loss and restart of the receive link and both transmit links
  task automatic run_links();
    duc_case source;
    int sessions;
    int restarts;
    source = new("passthrough");
    place_segments(source, 40, 256, 160);

    // Bring the transmit links up before the receive link
    host_enable = 1'b0;
    start_up();
    configure_case(source, ENABLES_ALL);
    sysref_pulse(2);
    wait_cycle(cycle_now() + 400);
    apb_expect(ADDR_STATUS, STATUS_ALL & ~(1 << STATUS_RX_LINK_UP), STATUS_ALL);
    host_enable = 1'b1;
    wait_session(1, 2000);
    wait_markers(2);

    // Lose each receive lane in turn
    for (int lane = 0; lane < 2; lane++) begin
      sessions = session_count;
      restarts = dac_restart_count[0] + dac_restart_count[1];
      host_codeerr[lane] = 1'b1;
      wait_session(sessions + 1, 3000);
      wait_markers(2);
      apb_expect(ADDR_IRQ_STATUS, 1 << (IRQ_LANE_LOST0 + lane), 32'hFFFF_FFFF);
      apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
      if (dac_restart_count[0] + dac_restart_count[1] != restarts) begin
        bench_error("a transmit link restarted on a receive lane loss");
      end
    end
    if (rx_sync_low_shortest < cfg_k) begin
      bench_error($sformatf("rx_sync_n low for only %0d cycles in a restart", rx_sync_low_shortest));
    end

    // Stop the receive link with RX_EN and start it again
    sessions = session_count;
    load_enables(ENABLES_ALL & ~5'(1 << CTRL_RX_EN));
    wait_cycle(cycle_now() + 600);
    if (rx_sync_n !== 1'b0 || session_count != sessions) begin
      bench_error("the receive link runs with RX_EN clear");
    end
    apb_expect(ADDR_STATUS, 32'h0, 1 << STATUS_RX_LINK_UP);
    load_enables(ENABLES_ALL);
    wait_session(sessions + 1, 3000);
    wait_markers(2);
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Resynchronize each transmit link from DATA, the other one running on
    for (int link = 0; link < 2; link++) begin
      restarts = dac_restart_count[1 - link];
      tx_sync_pulse(link, 2);
      wait_link_data(link);
      wait_markers(1);
      apb_expect(ADDR_IRQ_STATUS, 1 << (IRQ_TX0_RESYNC + link), 32'hFFFF_FFFF);
      apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
      if (dac_restart_count[1 - link] != restarts) begin
        bench_error($sformatf("link %0d restarted with link %0d", 1 - link, link));
      end
    end

    // Resynchronize link 0 from its ILAS, without an event
    tx_sync_pulse(0, 3);
    while (dac_state[0] != DAC_ILAS) begin
      @(negedge core_clk);
    end
    wait_cycle(cycle_now() + cfg_k + 5);
    tx_sync_pulse(0, 3);
    wait_link_data(0);
    wait_cycle(cycle_now() + 40);
    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_TX0_RESYNC, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Disable each transmit link, then enable it again
    for (int link = 0; link < 2; link++) begin
      check_enable[link] = 1'b0;
      load_enables(ENABLES_ALL & ~5'(1 << (CTRL_LINK0_EN + link)));
      wait_cycle(cycle_now() + 20);
      link_zero_expected[link] = 1'b1;
      wait_cycle(cycle_now() + 300);
      apb_expect(ADDR_STATUS, 32'h0, 1 << (STATUS_TX0_DATA + link));
      link_zero_expected[link] = 1'b0;
      load_enables(ENABLES_ALL);
      wait_link_data(link);
      check_enable[link] = 1'b1;
      wait_markers(1);
    end
    wait_markers(1);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, STATUS_ALL, STATUS_ALL);

    // Reset the core during a receive link restart
    core_reset_in_restart();
  endtask

  // Restart the receive link by a decode error
  task automatic restart_receive_link();
    host_codeerr[0] = 1'b1;
    wait_cycle(cycle_now() + 20);
    if (session_open) begin
      bench_error("no restart after a decode error");
    end
  endtask

  // Send zero octets, a run of /K/ octets and an /R/ at one octet position on both lanes, regardless of SYNC~.
  // Four /K/ octets give code group sync and start the link, three leave both lanes counting.
  task automatic probe_code_group_sync(input int k_octets, input int offset);
    logic [31:0] value;
    bit sync_expected;
    sync_expected = k_octets >= 4;

    // Return both lanes to counting on zero words
    rx_reset(20, 5, 1'b0);
    host_zero = 1'b1;
    wait_cycle(cycle_now() + 4 * cfg_k + 60);
    apb_expect(ADDR_STATUS, 32'h0, (1 << STATUS_LANE0_CGS) | (1 << STATUS_LANE1_CGS));

    // Send the probe and read the lane state once STATUS has followed it
    host_offset = '{offset, offset};
    host_probe_k = k_octets;
    wait_cycle(cycle_now() + 2 * cfg_k + 80);
    apb_read(ADDR_STATUS, value);
    bench_note($sformatf("%0d /K/ octets before /R/ at octet %0d: lane sync %b, rx_sync_n %b", k_octets, offset,
                         value[STATUS_LANE1_CGS:STATUS_LANE0_CGS], rx_sync_n));
    if (value[STATUS_LANE1_CGS:STATUS_LANE0_CGS] != {2{sync_expected}} || rx_sync_n !== sync_expected) begin
      bench_error($sformatf("%0d /K/ octets before /R/ at octet %0d: lane sync %b and rx_sync_n %b, expected %b and %b",
                            k_octets, offset, value[STATUS_LANE1_CGS:STATUS_LANE0_CGS], rx_sync_n,
                            {2{sync_expected}}, sync_expected));
    end
    host_probe_k = -1;
  endtask

  // ILAS at every octet offset, lane skew and repeated last octets
  task automatic run_ilas();
    duc_case source;
    int offsets[7][2];
    int skews[7];
    int margins[7];
    int frames;
    source = new("ilas");
    frames = 600;
    stream_reset(frames + 200);
    stream_place(source, 0, frames);
    offsets = '{'{0, 0}, '{1, 1}, '{2, 2}, '{3, 3}, '{1, 3}, '{3, 0}, '{2, 1}};
    skews = '{0, 0, 0, 0, 1, 1, 2};
    margins = '{8, 0, 29, 14, 3, 20, 5};
    start_up();
    configure_case(source, ENABLES_ALL);
    sysref_pulse(2);
    foreach (skews[run]) begin
      host_offset = offsets[run];
      host_skew = skews[run];
      host_margin = margins[run];
      if (run > 0) begin
        restart_receive_link();
      end
      wait_session(run + 1, 3000);
      bench_note($sformatf("session with octet offsets %0d %0d, lane 1 %0d rx cycles late", offsets[run][0],
                           offsets[run][1], skews[run]));
      wait_cycle(session_read0 + frames + 64);
    end
    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_LANE_LOST0, 32'hFFFF_FFFF);
    if (latency_count != 14) begin
      bench_error($sformatf("%0d latencies measured, expected 14", latency_count));
    end

    // Probe code group sync with exactly four and with three /K/ octets at every octet position
    check_enable = '{1'b0, 1'b0};
    for (int offset = 0; offset < 4; offset++) begin
      probe_code_group_sync(4, offset);
      probe_code_group_sync(3, offset);
    end

    // Start the link again from plain code groups
    rx_reset(20, 5, 1'b0);
    host_offset = '{0, 0};
    wait_cycle(cycle_now() + 4 * cfg_k);
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
    check_enable = '{1'b1, 1'b1};
    wait_session($size(skews) + 1, 3000);
    wait_cycle(session_read0 + frames + 64);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    if (latency_count != 16) begin
      bench_error($sformatf("%0d latencies measured after the probes, expected 16", latency_count));
    end
  endtask

  // K of 20 and 5 after 32, scrambled and plain
  task automatic run_k();
    duc_case first;
    duc_case short_scrambled;
    duc_case short_plain;
    int sessions;
    int restarts;
    first = new("passthrough");
    short_scrambled = new("k5");
    short_plain = new("ilas_k5");

    // Measure at K of 32
    stream_reset(400);
    stream_place(first, 0, 160);
    start_up();
    configure_case(first, ENABLES_ALL);
    sysref_pulse(2);
    wait_session(1, 2000);
    wait_cycle(session_read0 + 240);

    // Load K of 20 in DATA. Every link must leave DATA and stay down until the next SYSREF.
    stage(ADDR_LINK_CFG, {19'd0, 5'(first.rbd), 3'd0, 5'd19});
    load_shadows();
    if (lmfc_c0 >= 0) begin
      bench_error("K did not change");
    end
    wait_cycle(cycle_now() + 20);
    if (rx_sync_n !== 1'b0 || session_open || dac_state[0] != DAC_CGS || dac_state[1] != DAC_CGS) begin
      bench_error("a link is up after K changed");
    end
    expect_links_down(2000);
    stream_reset(400);
    stream_place(first, 0, 160);
    expect_links_up(1);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);

    // Load K of 5 while the stream is zero. It needs a SYSREF and raises no event.
    wait_cycle(session_read0 + 240);
    configure_case(short_scrambled, ENABLES_ALL);
    if (lmfc_c0 >= 0) begin
      bench_error("K did not change");
    end
    wait_cycle(cycle_now() + 60);
    if (rx_sync_n !== 1'b0 || session_open) begin
      bench_error("rx_sync_n high after K changed");
    end
    stream_reset(short_scrambled.frames + 200);
    stream_place(short_scrambled, 0, short_scrambled.frames);
    apb_expect(ADDR_STATUS, 32'h0, STATUS_LINKS);

    // Release at the fifth multiframe, the first that the link reaches after a realigning SYSREF at K of 5.
    host_multiframe = 5;
    sysref_pulse(2);
    wait_session(3, 2000);
    check_phase(short_scrambled, 0);
    wait_cycle(session_read0 + short_scrambled.frames + 64);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);

    // Restart the NCO phases alone with a SYSREF on the LMFC. FTW x K is not a multiple of 2^32 in this case, but
    // only a move of the LMFC restarts the links.
    sessions = session_count;
    restarts = dac_restart_count[0] + dac_restart_count[1];
    sysref_at(lmfc_c0 + cfg_k * ((cycle_now() + 40 - lmfc_c0) / cfg_k + 1));
    wait_cycle(cycle_now() + 300);
    if (session_count != sessions || !session_open || dac_restart_count[0] + dac_restart_count[1] != restarts) begin
      bench_error("a SYSREF that moves only the NCO phases restarted a link");
    end
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);

    // Run K of 5 without scrambling from a core reset
    core_reset(8);
    wait_core_reload();
    stream_reset(short_plain.frames + 200);
    stream_place(short_plain, 0, short_plain.frames);
    host_multiframe = -1;
    configure_case(short_plain, ENABLES_ALL);
    sysref_pulse(2);
    wait_session(4, 2000);
    wait_cycle(session_read0 + short_plain.frames + 64);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Check clipping against the bench's own halfband, for channel 0 at FTW 0
  task automatic check_clipping(input duc_case source, output int clipped);
    int table_q[256];
    int sine;
    int cosine;
    int mixed_i[];
    int mixed_q[];
    longint sum;
    int branch;
    int centre;
    int expected;
    int observed;
    clipped = 0;
    foreach (table_q[index]) begin
      table_q[index] = quarter_wave(index);
    end
    if (table_q[0] != 6 || table_q[1] != 19 || table_q[127] != 1443 || table_q[128] != 1452 ||
        table_q[254] != 2047 || table_q[255] != 2047) begin
      bench_error("quarter-wave table differs from its reference values");
    end
    sine_cosine(32'(source.poff[0]) << 16, table_q, sine, cosine);
    mixed_i = new[source.frames];
    mixed_q = new[source.frames];
    foreach (mixed_i[frame]) begin
      mix(int'($signed(source.in_frame[frame][63:48])), int'($signed(source.in_frame[frame][47:32])), sine, cosine,
          mixed_i[frame], mixed_q[frame]);
    end
    branch = halfband_branch(source.hb_taps);
    centre = halfband_centre(source.hb_taps);
    for (int frame = 0; frame < source.frames; frame++) begin
      for (int component = 0; component < 2; component++) begin

        // Compare the even output, unclipped first
        sum = 0;
        for (int tap = 0; tap < branch && tap <= frame; tap++) begin
          sum += longint'(halfband_coefficient(source.hb_taps, tap)) *
                 ((component == 0) ? mixed_i[frame-tap] : mixed_q[frame-tap]);
        end
        sum = (sum + (1 << 14)) >>> 15;
        observed = int'($signed(source.out_frame[frame][127-32*component-:16]));
        expected = sat16(sum);
        if (expected != sum) begin
          clipped++;
        end
        if (observed != expected) begin
          bench_error($sformatf("case %s frame %0d: even output %0d, the halfband sum %0d clips to %0d", source.name,
                                frame, observed, sum, expected));
        end

        // Compare the odd output, a pure delay
        observed = int'($signed(source.out_frame[frame][111-32*component-:16]));
        expected = (frame >= centre) ? ((component == 0) ? mixed_i[frame-centre] : mixed_q[frame-centre]) : 0;
        if (observed != expected) begin
          bench_error($sformatf("case %s frame %0d: odd output %0d, expected %0d", source.name, frame, observed,
                                expected));
        end
      end
    end
    bench_note($sformatf("case %s: %0d even outputs of channel 0 clip", source.name, clipped));
  endtask

  // Full-scale tones against the model and the bench's own halfband
  task automatic run_tones();
    string names[3];
    duc_case source;
    int clipped;
    int total;
    names = '{"tones_fs8", "tones_fs4", "tones_fs4_sat"};
    total = 0;
    start_up();
    foreach (names[index]) begin
      source = new(names[index]);
      check_clipping(source, clipped);
      total += clipped;
      if (index > 0) begin
        core_reset(8);
        wait_core_reload();
      end
      stream_reset(source.frames + 200);
      stream_place(source, 0, source.frames);
      configure_case(source, ENABLES_ALL);
      sysref_pulse(2);
      wait_session(index + 1, 2000);
      check_phase(source, 0);
      wait_cycle(session_read0 + source.frames + 64);
    end
    if (total == 0) begin
      bench_error("no tone reaches the clipping level");
    end
  endtask

  // Mixer output of one channel for a data frame at a given output phase
  function automatic void mixed_at_phase(input int channel, input int frame, input logic [31:0] phase,
                                         input int table_q[256], output int mixed_i, output int mixed_q);
    logic [63:0] samples;
    int sine;
    int cosine;
    mixed_i = 0;
    mixed_q = 0;
    if (frame < 0 || frame >= stream_frames) begin
      return;
    end
    sine_cosine(phase, table_q, sine, cosine);
    samples = stream_in[frame];
    mix(int'($signed(samples[63-32*channel-:16])), int'($signed(samples[47-32*channel-:16])), sine, cosine, mixed_i,
        mixed_q);
  endfunction

  // Mixer output of one channel for a data frame, at the NCO phase of its read cycle
  function automatic void mixed_frame(input duc_case source, input int channel, input int frame,
                                      input int table_q[256], output int mixed_i, output int mixed_q);
    logic [31:0] phase;
    phase = nco_phase(source.ftw[channel], session_read0 + frame);
    phase += 32'(source.poff[channel]) << 16;
    mixed_at_phase(channel, frame, phase, table_q, mixed_i, mixed_q);
  endfunction

  // Predict the delay-line outputs of both channels for data frames first to last from the stream input. The
  // accumulators hold 0 at the data frames in align, ascending, and a frame before the first one counts from it.
  // Because the phases are given by data frame, this needs no session timing and runs before the session starts.
  function automatic void predict_stream(input logic [31:0] ftw[2], input logic [31:0] poff[2], input int delay[2],
                                         input int align[$], input int first, input int last);
    int table_q[256];
    int branch;
    int centre;
    int lowest;
    int reference;
    int depth;
    int index;
    logic [31:0] phase;
    int mixed_i[];
    int mixed_q[];
    int even_i[];
    int even_q[];
    int odd_i[];
    int odd_q[];
    longint sum_i;
    longint sum_q;
    int sample[4];
    foreach (table_q[entry]) begin
      table_q[entry] = quarter_wave(entry);
    end
    branch = halfband_branch(cfg_hb_taps);
    centre = halfband_centre(cfg_hb_taps);
    for (int channel = 0; channel < 2; channel++) begin
      depth = (delay[channel] > DELAY_MAX) ? DELAY_MAX : delay[channel];
      lowest = first - depth / 2 - branch - 2;

      // Mix every frame that reaches the outputs
      mixed_i = new[last - lowest + 1];
      mixed_q = new[last - lowest + 1];
      for (int frame = lowest; frame <= last; frame++) begin
        reference = align[0];
        foreach (align[entry]) begin
          if (align[entry] <= frame) begin
            reference = align[entry];
          end
        end
        phase = 32'(longint'(ftw[channel]) * (frame - reference)) + (32'(poff[channel]) << 16);
        mixed_at_phase(channel, frame, phase, table_q, mixed_i[frame-lowest], mixed_q[frame-lowest]);
      end

      // Interpolate, the even branch summed and the odd one the centre tap
      even_i = new[last - lowest + 1];
      even_q = new[last - lowest + 1];
      odd_i = new[last - lowest + 1];
      odd_q = new[last - lowest + 1];
      for (int frame = lowest + branch; frame <= last; frame++) begin
        sum_i = 0;
        sum_q = 0;
        for (int tap = 0; tap < branch; tap++) begin
          sum_i += longint'(halfband_coefficient(cfg_hb_taps, tap)) * mixed_i[frame-lowest-tap];
          sum_q += longint'(halfband_coefficient(cfg_hb_taps, tap)) * mixed_q[frame-lowest-tap];
        end
        even_i[frame-lowest] = sat16((sum_i + (1 << 14)) >>> 15);
        even_q[frame-lowest] = sat16((sum_q + (1 << 14)) >>> 15);
        odd_i[frame-lowest] = mixed_i[frame-lowest-centre];
        odd_q[frame-lowest] = mixed_q[frame-lowest-centre];
      end

      // Delay the interleaved samples, even I and odd I, then even Q and odd Q
      for (int frame = first; frame <= last; frame++) begin
        for (int position = 0; position < 2; position++) begin
          index = 2 * (frame - lowest) + position - depth;
          sample[position] = (index % 2 == 0) ? even_i[index/2] : odd_i[index/2];
          sample[position+2] = (index % 2 == 0) ? even_q[index/2] : odd_q[index/2];
        end
        stream_out[frame][127-64*channel-:64] = {16'(sample[0]), 16'(sample[1]), 16'(sample[2]), 16'(sample[3])};
        stream_care[frame] = 1'b1;
      end
    end
  endfunction

  // Fill data frames with a case's input, repeated, as one segment
  function automatic void stream_fill(input duc_case source, input int first, input int count);
    for (int frame = first; frame < first + count; frame++) begin
      stream_in[frame] = source.in_frame[(frame-first)%source.frames];
    end
    segment_start.push_back(first);
    segment_end.push_back(first + count);
  endfunction

  // Expected transmit words of a channel at delay 0 when its samples before frame first_on entered while it was off
  function automatic logic [63:0] switched_link_words(input duc_case source, input int channel, input int frame,
                                                      input int first_on, input int table_q[256]);
    int mixed_i[];
    int mixed_q[];
    int branch;
    int centre;
    longint sum_i;
    longint sum_q;
    int odd_i;
    int odd_q;
    branch = halfband_branch(source.hb_taps);
    centre = halfband_centre(source.hb_taps);
    mixed_i = new[branch];
    mixed_q = new[branch];
    for (int tap = 0; tap < branch; tap++) begin
      if (frame - tap >= first_on) begin
        mixed_frame(source, channel, frame - tap, table_q, mixed_i[tap], mixed_q[tap]);
      end else begin
        mixed_i[tap] = 0;
        mixed_q[tap] = 0;
      end
    end

    // Sum the even branch, take the centre tap for the odd output
    sum_i = 0;
    sum_q = 0;
    for (int tap = 0; tap < branch; tap++) begin
      sum_i += longint'(halfband_coefficient(source.hb_taps, tap)) * mixed_i[tap];
      sum_q += longint'(halfband_coefficient(source.hb_taps, tap)) * mixed_q[tap];
    end
    odd_i = mixed_i[centre];
    odd_q = mixed_q[centre];
    return {pack_samples(sat16((sum_q + (1 << 14)) >>> 15), odd_q), pack_samples(sat16((sum_i + (1 << 14)) >>> 15),
                                                                                   odd_i)};
  endfunction

  // Link 1 words by data frame while a switch of channel 1 is observed
  bit switch_capture = 1'b0;
  logic [63:0] switch_words[int];

  always @(posedge core_clk) begin
    if (switch_capture && dac_state[1] == DAC_DATA && latency_first >= 0) begin
      switch_words[int'(cycle_now() - 1 - latency_first - session_read0)] = {dac_plain1[1], dac_plain0[1]};
    end
  end

  // Switch channel 1 off and on again in live traffic. Its output must follow the formulas with every sample that
  // entered while it was off taken as zero, from one switch frame on, wherever the load falls.
  task automatic check_channel_switch(input duc_case source);
    int table_q[256];
    int load_first;
    int load_last;
    int window_first;
    int window_last;
    int matched;
    int best;
    int best_count;
    int count;
    logic [63:0] expected;
    foreach (table_q[index]) begin
      table_q[index] = quarter_wave(index);
    end
    check_enable[1] = 1'b0;
    load_enables(ENABLES_ALL & ~5'(1 << CTRL_CH1_EN));
    wait_cycle(cycle_now() + 40);

    // Enable the channel and record link 1 around the load
    switch_words.delete();
    switch_capture = 1'b1;
    wait_cycle(cycle_now() + latency_first + 2 * halfband_branch(source.hb_taps));
    load_first = int'(cycle_now() - session_read0);
    load_enables(ENABLES_ALL);
    load_last = int'(cycle_now() - session_read0);
    window_first = load_first - 2 * halfband_branch(source.hb_taps);
    window_last = load_last + 2 * halfband_branch(source.hb_taps);
    wait_cycle(session_read0 + window_last + latency_first + 4);
    switch_capture = 1'b0;
    check_enable[1] = 1'b1;
    bench_note($sformatf("channel 1 switched on by a load during data frames %0d to %0d", load_first, load_last));

    // Check the bench's own datapath against the case where every sample counts
    for (int frame = window_first; frame <= window_last; frame++) begin
      if (stream_care[frame] && switched_link_words(source, 1, frame, 0, table_q) != expected_link_words(1, frame)) begin
        bench_error($sformatf("bench datapath differs from the case at data frame %0d", frame));
        return;
      end
    end

    // Find the switch frame that explains every recorded word. A frame read more than UNMAP_LATENCY cycles before
    // the UPDATE write reached the mixer while the channel was off.
    matched = -1;
    best = load_first;
    best_count = -1;
    for (int first_on = load_first - UNMAP_LATENCY; first_on <= window_last; first_on++) begin
      count = 0;
      for (int frame = window_first; frame <= window_last; frame++) begin
        if (switch_words.exists(frame) && switch_words[frame] == switched_link_words(source, 1, frame, first_on,
                                                                                     table_q)) begin
          count++;
        end
      end
      if (count > best_count) begin
        best = first_on;
        best_count = count;
      end
      if (count == window_last - window_first + 1 && matched < 0) begin
        matched = first_on;
      end
    end
    if (matched >= 0) begin
      bench_note($sformatf("channel 1 output follows the formulas from data frame %0d on", matched));
      return;
    end
    bench_error($sformatf("channel 1 output after the switch matches no switch frame, %0d of %0d words at best",
                          best_count, window_last - window_first + 1));
    for (int frame = window_first; frame <= window_last; frame++) begin
      expected = switched_link_words(source, 1, frame, best, table_q);
      if (!switch_words.exists(frame)) begin
        bench_error($sformatf("data frame %0d: no word recorded on link 1", frame));
      end else if (switch_words[frame] != expected) begin
        bench_error($sformatf("data frame %0d: link 1 I %h Q %h, expected I %h Q %h with the switch at frame %0d",
                              frame, switch_words[frame][31:0], switch_words[frame][63:32], expected[31:0],
                              expected[63:32], best));
      end
    end
  endtask

  // Channel 1 and link 1 off across a SYSREF, on again 1,001 cycles later
  task automatic run_gating();
    duc_case source;
    int sessions;
    int aligned;
    longint moved_c0;
    int compared;
    int checked;
    source = new("gating");
    place_segments(source, 12, 1024, 960);
    start_up();
    configure_case(source, ENABLES_ALL);
    sysref_pulse(2);
    wait_session(1, 2000);
    check_phase(source, 0);
    wait_markers(1);

    // Turn channel 1 off, so that link 1 carries zero samples
    check_enable[1] = 1'b0;
    load_enables(ENABLES_ALL & ~5'(1 << CTRL_CH1_EN));
    wait_cycle(cycle_now() + 40);
    repeat (200) begin
      @(posedge core_clk);
      if (dac_state[1] != DAC_DATA || {dac_plain1[1], dac_plain0[1]} != '0) begin
        bench_error($sformatf("link 1 sends %h %h with channel 1 off", dac_plain0[1], dac_plain1[1]));
        break;
      end
    end

    // Turn link 1 off too and move the alignment
    load_enables(ENABLES_ALL & ~5'((1 << CTRL_CH1_EN) | (1 << CTRL_LINK1_EN)));
    wait_cycle(cycle_now() + 20);
    link_zero_expected[1] = 1'b1;
    sessions = session_count;
    sysref_move();
    moved_c0 = lmfc_c0;
    wait_session(sessions + 1, 3000);

    // Turn both on 1,001 cycles after the SYSREF
    wait_cycle(moved_c0 - SYSREF_TO_LMFC + 1001);
    link_zero_expected[1] = 1'b0;
    aligned = dac_align_count[1];
    load_enables(ENABLES_ALL);
    wait_link_data(1);
    check_enable[1] = 1'b1;
    if (dac_align_count[1] < aligned + 4) begin
      bench_error("link 1 sent no /A/ after it was enabled");
    end

    // Compare channel 1 with channel 0
    compared = 0;
    repeat (600) begin
      @(posedge core_clk);
      if (dac_state[0] == DAC_DATA && dac_state[1] == DAC_DATA) begin
        compared++;
        if ({dac_plain1[1], dac_plain0[1]} != {dac_plain1[0], dac_plain0[0]}) begin
          bench_error($sformatf("link 1 %h %h differs from link 0 %h %h", dac_plain0[1], dac_plain1[1],
                                dac_plain0[0], dac_plain1[0]));
          break;
        end
      end
    end
    if (compared < 500) begin
      bench_error("links 0 and 1 not compared");
    end
    wait_markers(1);
    apb_expect(ADDR_IRQ_STATUS, 1 << IRQ_SYSREF_MOVED, 32'hFFFF_FFFF);

    // Switch channel 1 in live traffic with link 1 in DATA
    wait_cycle(cycle_now() + 100);
    check_channel_switch(source);
    checked = check_words[1];
    wait_cycle(cycle_now() + 200);
    if (check_words[1] < checked + 150) begin
      bench_error($sformatf("only %0d words of link 1 checked after the switch", check_words[1] - checked));
    end
  endtask

  // Lane buffer spacing from the clock edges, sampled at rising core edges. The receive clock gains or loses an
  // edge on the core clock in a slip cycle.
  longint edge_lead = 0;
  longint edge_lead_at_release = 0;
  longint slip_cycles[$];
  int tracked_session = 0;

  always @(posedge core_clk) begin
    longint lead;
    lead = rx_edges - cycle_now();
    if (lead != edge_lead) begin
      slip_cycles.push_back(cycle_now());
    end
    edge_lead = lead;
    if (session_count != tracked_session && cycle_now() == session_release) begin
      tracked_session = session_count;
      edge_lead_at_release = lead;
    end
  end

  // Spacing change since the release
  function automatic longint spacing_change();
    return edge_lead - edge_lead_at_release;
  endfunction

  // Cycles from a given cycle to the nearest slip
  function automatic longint nearest_slip(input longint cycle);
    longint nearest;
    nearest = 64'h7FFF_FFFF;
    foreach (slip_cycles[index]) begin
      if ((slip_cycles[index] - cycle) * (slip_cycles[index] - cycle) < nearest * nearest) begin
        nearest = slip_cycles[index] - cycle;
      end
    end
    return nearest;
  endfunction

  // Run until the drift restarts the receive link and check where it was flagged
  task automatic drift_session(input real ppm);
    longint change;
    longint direction;
    longint expected;
    longint slip;
    bit open_entry;
    int sessions;
    logic [31:0] value;
    sessions = session_count;
    wait_session(sessions + 1, 3000);
    while (tracked_session != session_count) begin
      @(negedge core_clk);
    end
    while (session_open && cycle_now() < session_release + 20000) begin
      @(negedge core_clk);
    end
    change = spacing_change();
    bench_note($sformatf("rx_clk at %0.0f ppm: restart %0d cycles after the release, spacing changed by %0d", ppm,
                         cycle_now() - session_release, change));

    // Expect exactly 3 entries, or 2 when a slip just before the release may have missed the crossed pointer
    direction = (ppm > 0.0) ? 1 : -1;
    expected = 3 * direction;
    slip = nearest_slip(session_release);
    open_entry = slip >= -8 && slip <= 2;
    if (open_entry) begin
      bench_note($sformatf("slip %0d cycles from the release, reference open by one entry", slip));
    end
    if (session_open) begin
      bench_error("no drift reported");
    end else if (change != expected && !(open_entry && change == 2 * direction)) begin
      bench_error($sformatf("drift reported at a spacing change of %0d entries, expected %0d", change, expected));
    end

    // Expect both lanes to report, since they share rx_clk and start at the same edge
    wait_cycle(cycle_now() + 40);
    apb_read(ADDR_IRQ_STATUS, value);
    if (value[IRQ_DRIFT1:IRQ_DRIFT0] != 2'b11 || value[IRQ_TX1_RESYNC:IRQ_LANE_LOST0] != '0) begin
      bench_error($sformatf("IRQ_STATUS %h after a drift, expected DRIFT0 and DRIFT1 alone", value));
    end
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  // Receive clock off frequency both ways
  task automatic run_drift();
    duc_case source;
    source = new("gating");
    place_segments(source, 8, 1024, 960);
    rx_period_ps = real'(core_period_ps) / (1.0 + 2000.0e-6);
    start_up();
    configure_case(source, ENABLES_ALL);
    sysref_pulse(2);
    drift_session(2000.0);

    // Slow the clock and release as close to the writer as the rule allows
    rx_period_ps = real'(core_period_ps) / (1.0 - 2000.0e-6);
    host_margin = 0;
    drift_session(-2000.0);
    rx_period_ps = real'(core_period_ps);
  endtask

  // Receive clock phase swept over a period at two RBD values
  task automatic run_phase();
    duc_case source;
    longint phases[14];
    int rbds[2];
    int sessions;
    source = new("passthrough");
    stream_reset(300);
    stream_place(source, 0, 64);
    phases[0] = 0;
    phases[1] = 1;
    phases[2] = core_period_ps - 1;
    for (int step = 1; step < 12; step++) begin
      phases[step+2] = core_period_ps * step / 12;
    end
    rbds = '{0, 21};
    start_up();
    configure_case(source, ENABLES_ALL);
    sysref_pulse(2);
    wait_session(1, 2000);
    wait_cycle(session_read0 + 100);
    foreach (rbds[setting]) begin
      stage(ADDR_LINK_CFG, {19'd0, 5'(rbds[setting]), 3'd0, 5'(cfg_k - 1)});
      load_shadows();
      foreach (phases[step]) begin
        host_margin = (step % 2 == 0) ? 0 : cfg_k - 2;
        sessions = session_count;
        rx_phase_request_ps = real'(phases[step]);
        rx_reset(4, 5, 1'b0);
        wait_session(sessions + 1, 3000);
        bench_note($sformatf("rx_clk edges %0d ps after core_clk edges, RBD %0d, release %0d cycles after c_R",
                             phases[step], cfg_rbd, 6 + host_margin));
        wait_cycle(session_read0 + 100);
      end
    end
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
    if (latency_count != 2 * (1 + 2 * 14)) begin
      bench_error($sformatf("%0d latencies measured", latency_count));
    end
  endtask

  // Watchdog
  longint watchdog_cycle = 40000;

  always @(negedge core_clk) begin
    if (cycle_now() > watchdog_cycle) begin
      bench_error("watchdog expired");
      finish_run();
    end
  end

  // Select and run the test
  initial begin
    string test;
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = longint'(period_ns * 1000.0);
    end
    rx_period_ps = real'(core_period_ps);
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("test %s, core_clk period %0d ps", test, core_period_ps);
    case (test)
      "workload": run_workload();
      "delay": run_delay();
      "apb": run_apb();
      "sysref": run_sysref();
      "resets": run_resets();
      "links": run_links();
      "ilas": run_ilas();
      "k": run_k();
      "tones": run_tones();
      "gating": run_gating();
      "drift": run_drift();
      "phase": run_phase();
      default: bench_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
