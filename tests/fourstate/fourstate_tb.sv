// Four-state start-up testbench

`timescale 1ns / 1ps

module fourstate_tb;

  localparam realtime CORE_PERIOD = 7.27ns;
  localparam realtime RX_PERIOD = 7.27ns;
  localparam realtime RX_PHASE = 2.5ns;
  localparam realtime APB_PERIOD = 20ns;
  localparam int K = 16;
  localparam int DELAY = 512;

  // Unwritten delay SRAM entries are read until the write pointer has passed
  // all 256 entries, about 260 core cycles after the core reset. The links
  // must reach DATA before this bound, or the run proves nothing.
  localparam int UNWRITTEN_WINDOW = 250;

  // Zero frames follow from the delay line alone for this long after the
  // host's first payload frame.
  localparam int DELAY_CYCLES = DELAY / 2;

  localparam int MIN_ZERO_FRAMES = 64;
  localparam int RUN_CYCLES = 1000;

  localparam logic [11:0] ADDRESS_LINK_CFG = 12'h008;
  localparam logic [11:0] ADDRESS_DELAY0 = 12'h01C;
  localparam logic [11:0] ADDRESS_DELAY1 = 12'h020;
  localparam logic [11:0] ADDRESS_UPDATE = 12'h024;
  localparam logic [11:0] ADDRESS_STATUS = 12'h028;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h030;
  localparam logic [31:0] STATUS_ALL_UP = 32'h0000_003F;

  localparam logic [7:0] CHAR_K = 8'hBC;
  localparam logic [7:0] CHAR_R = 8'h1C;
  localparam logic [7:0] CHAR_A = 8'h7C;
  localparam logic [7:0] CHAR_Q = 8'h9C;

  // Ports of the block
  logic        rx_clk;
  logic        rx_rst_n;
  logic [31:0] rx_lane0_data;
  logic [3:0]  rx_lane0_charisk;
  logic [3:0]  rx_lane0_codeerr;
  logic [31:0] rx_lane1_data;
  logic [3:0]  rx_lane1_charisk;
  logic [3:0]  rx_lane1_codeerr;
  logic        rx_sync_n;
  logic        core_clk;
  logic        core_rst_n;
  logic        sysref;
  logic [1:0]  tx_sync_n;
  logic [31:0] tx_lane0_data;
  logic [3:0]  tx_lane0_charisk;
  logic [31:0] tx_lane1_data;
  logic [3:0]  tx_lane1_charisk;
  logic [31:0] tx_lane2_data;
  logic [3:0]  tx_lane2_charisk;
  logic [31:0] tx_lane3_data;
  logic [3:0]  tx_lane3_charisk;
  logic        apb_pclk;
  logic        apb_presetn;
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
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  wrench_duc dut (.*);

  // Run the three clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #(RX_PHASE);
    forever #(RX_PERIOD / 2) rx_clk = !rx_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD / 2) apb_pclk = !apb_pclk;
  end

  // Lane words seen at the transmit ports
  logic [3:0][31:0] tx_data;
  logic [3:0][3:0]  tx_charisk;

  assign tx_data = {tx_lane3_data, tx_lane2_data, tx_lane1_data, tx_lane0_data};
  assign tx_charisk = {tx_lane3_charisk, tx_lane2_charisk, tx_lane1_charisk, tx_lane0_charisk};

  // Checker state
  bit      core_armed;
  bit      apb_armed;
  int      unknown_count;
  int      error_count;
  int      core_cycle = -1;
  realtime payload_time = 1.0e9;  // no payload yet
  int      link_mode[4];
  int      ilas_start[4];
  int      first_data[4] = '{-1, -1, -1, -1};
  int      zero_frames[4];
  int      payload_frames[4];
  bit      links_up;

  // Report one failed check
  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("fourstate: %0t: %s", $realtime, message);
    end
  endtask

  // Flag an unknown bit on one output
  task automatic check_known(input string name, input logic [31:0] value, input int width);
    string bits;
    if ($isunknown(value)) begin
      unknown_count++;
      bits = $sformatf("%b", value);
      fail($sformatf("%s is %s", name, bits.substr(32 - width, 31)));
    end
  endtask

  // Check the core outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (core_armed) begin
      check_known("rx_sync_n", rx_sync_n, 1);
      for (int lane = 0; lane < 4; lane++) begin
        check_known($sformatf("tx_lane%0d_charisk", lane), tx_charisk[lane], 4);
        check_known($sformatf("tx_lane%0d_data", lane), tx_data[lane], 32);
      end
      check_known("scan_out", scan_out, 8);
    end
  end

  // Check the APB outputs in the middle of every APB cycle
  always @(negedge apb_pclk) begin
    if (apb_armed) begin
      check_known("apb_pready", apb_pready, 1);
      check_known("apb_pslverr", apb_pslverr, 1);
      check_known("apb_irq", apb_irq, 1);
      check_known("apb_prdata", apb_prdata, 32);
    end
  end

  // Count core cycles from the core reset release
  always @(posedge core_clk) begin
    if (core_cycle >= 0) begin
      core_cycle++;
    end
  end

  // Follow each transmit lane through CGS, ILAS and DATA
  // The ILAS starts with /R/ after /K/ and lasts 4 K frames, so DATA is found
  // from the ports alone.
  localparam int MODE_CGS = 0;
  localparam int MODE_ILAS = 1;
  localparam int MODE_DATA = 2;

  always @(negedge core_clk) begin
    logic [31:0] word;
    logic [3:0]  flags;
    for (int lane = 0; lane < 4; lane++) begin
      word = tx_data[lane];
      flags = tx_charisk[lane];
      if (flags === 4'hF && word === {4{CHAR_K}}) begin
        if (link_mode[lane] == MODE_DATA) begin
          fail($sformatf("tx lane %0d left DATA for /K/", lane));
        end
        link_mode[lane] = MODE_CGS;
      end else if (link_mode[lane] == MODE_CGS && flags[0] === 1'b1 && word[7:0] === CHAR_R) begin
        link_mode[lane] = MODE_ILAS;
        ilas_start[lane] = core_cycle;
      end
      if (link_mode[lane] == MODE_ILAS && core_cycle == ilas_start[lane] + 4 * K) begin
        link_mode[lane] = MODE_DATA;
        if (first_data[lane] < 0) begin
          first_data[lane] = core_cycle;
          $display("fourstate: tx lane %0d in DATA at core cycle %0d", lane, core_cycle);
        end
      end

      // Expect zero frames until the host's payload can have passed the delay line
      if (link_mode[lane] == MODE_DATA) begin
        if ($realtime < payload_time + DELAY_CYCLES * CORE_PERIOD) begin
          zero_frames[lane]++;
          if (word !== '0 || flags !== '0) begin
            fail($sformatf("tx lane %0d DATA frame %0d is %h charisk %b, expected zero", lane,
                           zero_frames[lane], word, flags));
          end
        end else if (word !== '0) begin
          payload_frames[lane]++;
        end
      end
    end
    links_up = first_data[0] >= 0 && first_data[1] >= 0 && first_data[2] >= 0 && first_data[3] >= 0;
  end

  // Host transmitter
  // It sends /K/ until SYNC~ is high and both transmit links are in DATA, then
  // one ILAS of 4 K frames and pseudo-random payload.
  int          host_frame = -1;
  logic [31:0] host_state0 = 32'h1234_5679;
  logic [31:0] host_state1 = 32'h8765_4321;

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] next_random(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'h0);
  endfunction

  // Build one ILAS frame
  function automatic logic [35:0] ilas_frame(input int frame);
    logic [31:0] data;
    logic [3:0]  charisk;
    int position;
    position = frame % K;
    data = {8'(4 * position + 3), 8'(4 * position + 2), 8'(4 * position + 1), 8'(4 * position)};
    charisk = 4'b0000;
    if (position == 0) begin
      data[7:0] = CHAR_R;
      charisk[0] = 1'b1;
    end
    if (position == 0 && frame / K == 1) begin
      data[15:8] = CHAR_Q;
      charisk[1] = 1'b1;
    end
    if (position == K - 1) begin
      data[31:24] = CHAR_A;
      charisk[3] = 1'b1;
    end
    return {charisk, data};
  endfunction

  always @(posedge rx_clk) begin
    logic [35:0] word;

    // Restart on a synchronization request
    if (rx_sync_n !== 1'b1) begin
      if (host_frame >= 0) begin
        fail("rx_sync_n fell after the host started its ILAS");
      end
      host_frame = -1;
    end else if (host_frame < 0 && links_up) begin
      host_frame = 0;
      $display("fourstate: host ILAS starts at %0t", $realtime);
    end

    // Choose the frame
    if (host_frame < 0) begin
      rx_lane0_data <= {4{CHAR_K}};
      rx_lane0_charisk <= 4'hF;
      rx_lane1_data <= {4{CHAR_K}};
      rx_lane1_charisk <= 4'hF;
    end else if (host_frame < 4 * K) begin
      word = ilas_frame(host_frame);
      rx_lane0_data <= word[31:0];
      rx_lane0_charisk <= word[35:32];
      rx_lane1_data <= word[31:0];
      rx_lane1_charisk <= word[35:32];
      host_frame++;
    end else begin
      if (host_frame == 4 * K) begin
        payload_time = $realtime;
        $display("fourstate: host payload starts at %0t", $realtime);
      end
      host_state0 = next_random(host_state0);
      host_state1 = next_random(host_state1);
      rx_lane0_data <= host_state0;
      rx_lane0_charisk <= 4'h0;
      rx_lane1_data <= host_state1;
      rx_lane1_charisk <= 4'h0;
      host_frame++;
    end
  end

  // Drive one APB transfer, changing inputs on falling edges
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_pclk);
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB %s of 0x%03h answered with PSLVERR", write ? "write" : "read", address));
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, write_data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    apb_transfer(1'b0, address, 32'h0, read_data);
  endtask

  // Stimulus
  initial begin
    logic [31:0] value;

    $timeformat(-9, 2, " ns", 0);

    // Drive every input to a known level
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    rx_lane0_data = {4{CHAR_K}};
    rx_lane0_charisk = 4'hF;
    rx_lane0_codeerr = 4'h0;
    rx_lane1_data = {4{CHAR_K}};
    rx_lane1_charisk = 4'hF;
    rx_lane1_codeerr = 4'h0;
    sysref = 1'b0;
    tx_sync_n = 2'b00;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Assert all three resets ahead of the first clock edge
    #1ns;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #1ns;
    core_armed = 1'b1;
    apb_armed = 1'b1;
    $display("fourstate: resets asserted at %0t, outputs checked from now on", $realtime);

    // Release the register file, the lane receivers and the core
    #100ns;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycle = 0;
    $display("fourstate: resets released at %0t", $realtime);

    // Wait for the automatic load of the reset values
    do begin
      apb_read(ADDRESS_UPDATE, value);
    end while (value[1] !== 1'b0);
    $display("fourstate: automatic load done by core cycle %0d", core_cycle);

    // Load both delays and a short multiframe
    // Every DATA frame must leave while unwritten delay entries can still be
    // read, so K is 16 to keep the ILAS short.
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_007F);
    apb_write(ADDRESS_LINK_CFG, K - 1);
    apb_write(ADDRESS_DELAY0, DELAY);
    apb_write(ADDRESS_DELAY1, DELAY);
    apb_write(ADDRESS_UPDATE, 32'h1);
    do begin
      apb_read(ADDRESS_UPDATE, value);
    end while (value[1] !== 1'b0);
    $display("fourstate: K = %0d and DELAY0 = DELAY1 = %0d loaded by core cycle %0d", K, DELAY, core_cycle);

    // Let both DACs release SYNC~, then align with one SYSREF
    tx_sync_n = 2'b11;
    @(negedge core_clk);
    sysref = 1'b1;
    repeat (4) @(negedge core_clk);
    sysref = 1'b0;
    $display("fourstate: SYSREF at core cycle %0d", core_cycle);

    // Run on until the payload has crossed the delay line
    wait (core_cycle >= RUN_CYCLES);
    apb_read(ADDRESS_STATUS, value);
    $display("fourstate: STATUS = 0x%08h at core cycle %0d", value, core_cycle);
    if (value !== STATUS_ALL_UP) begin
      fail($sformatf("STATUS reads 0x%08h, expected 0x%08h", value, STATUS_ALL_UP));
    end

    // Judge the run
    for (int lane = 0; lane < 4; lane++) begin
      $display("fourstate: tx lane %0d: DATA from core cycle %0d, %0d zero frames, %0d payload frames", lane,
               first_data[lane], zero_frames[lane], payload_frames[lane]);
      if (first_data[lane] < 0) begin
        fail($sformatf("tx lane %0d never reached DATA", lane));
      end else if (first_data[lane] > UNWRITTEN_WINDOW) begin
        fail($sformatf("tx lane %0d reached DATA at core cycle %0d, after unwritten entries can show",
                       lane, first_data[lane]));
      end
      if (zero_frames[lane] < MIN_ZERO_FRAMES) begin
        fail($sformatf("tx lane %0d sent only %0d zero DATA frames", lane, zero_frames[lane]));
      end
      if (payload_frames[lane] == 0) begin
        fail($sformatf("tx lane %0d sent no payload", lane));
      end
    end
    if (error_count == 0) begin
      $display("fourstate: PASS");
    end else begin
      $display("fourstate: FAIL %0d errors, %0d unknown output samples", error_count, unknown_count);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2 * RUN_CYCLES * CORE_PERIOD);
    $display("fourstate: FAIL timeout at %0t", $realtime);
    $finish;
  end

endmodule
