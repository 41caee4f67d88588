// SYSREF capture and LMFC counter

module duc_lmfc
  import duc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sysref,
  input  logic [K_WIDTH-1:0] k_minus_1,
  input  logic               k_changed,
  input  logic               config_loaded,
  output logic [K_WIDTH-1:0] lmfc_count,
  output logic               lmfc_valid,
  output logic [1:0]         sysref_nco,
  output logic [1:0]         sysref_tx,
  output logic               event_sysref_moved
);

  logic       sysref_capture;
  logic       sysref_previous;
  logic [1:0] settle_count;
  logic       settled;
  logic       sysref_edge;
  logic [1:0] nco_stage;
  logic [1:0] tx_stage;
  logic       lmfc_stage;
  logic       lmfc_align;
  logic       moved;
  logic       restore_pending;
  logic       multiframe_end;

  // Capture at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sysref_capture <= 1'b0;
      sysref_previous <= 1'b0;
    end else begin
      sysref_capture <= sysref;
      sysref_previous <= sysref_capture;
    end
  end

  // Count the first cycles after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // The first two samples after reset only serve as the low reference
  assign settled = settle_count == 2'd3;

  // Detect the rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sysref_edge <= 1'b0;
    end else begin
      sysref_edge <= settled && sysref_capture && !sysref_previous;
    end
  end

  // Distribute one copy per consumer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_stage <= '0;
      tx_stage <= '0;
      lmfc_stage <= 1'b0;
    end else begin
      nco_stage <= {2{sysref_edge}};
      tx_stage <= {2{sysref_edge}};
      lmfc_stage <= sysref_edge;
    end
  end

  // Drive the consumers in the cycle before alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sysref_nco <= '0;
      sysref_tx <= '0;
      lmfc_align <= 1'b0;
    end else begin
      sysref_nco <= nco_stage;
      sysref_tx <= tx_stage;
      lmfc_align <= lmfc_stage;
    end
  end

  // Count frames of the multiframe
  assign multiframe_end = lmfc_count >= k_minus_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lmfc_count <= '0;
    end else if (lmfc_align || multiframe_end) begin
      lmfc_count <= '0;
    end else begin
      lmfc_count <= lmfc_count + 1'b1;
    end
  end

  // Record an alignment that moved a valid LMFC
  // Only the LMFC phase counts. The NCO accumulators restart at 0 on every
  // SYSREF, so their phase alone never clears LMFC valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= lmfc_align && lmfc_valid && !multiframe_end;
    end
  end

  // Track LMFC valid
  // After a core reset the shadows hold reset values until the first load, so
  // a SYSREF before that load aligns the count but cannot set valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lmfc_valid <= 1'b0;
      restore_pending <= 1'b0;
    end else if (k_changed) begin
      lmfc_valid <= 1'b0;
      restore_pending <= 1'b0;
    end else if (lmfc_align && !lmfc_valid && config_loaded) begin
      lmfc_valid <= 1'b1;
      restore_pending <= 1'b0;
    end else if (moved) begin
      lmfc_valid <= 1'b0;
      restore_pending <= 1'b1;
    end else if (restore_pending && multiframe_end) begin
      lmfc_valid <= 1'b1;
      restore_pending <= 1'b0;
    end
  end

  // Report a moving SYSREF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_sysref_moved <= 1'b0;
    end else begin
      event_sysref_moved <= moved;
    end
  end

endmodule
