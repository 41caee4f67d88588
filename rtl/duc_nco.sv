// Channel NCO

module duc_nco
  import duc_pkg::*;
(
  input  logic                         clk,
  input  logic                         gated_clk,
  input  logic                         rst_n,
  input  logic                         ch_enable,
  input  logic [PHASE_WIDTH-1:0]       ftw,
  input  logic [POFF_WIDTH-1:0]        poff,
  input  logic                         sysref_align,
  output logic signed [TRIG_WIDTH-1:0] sine,
  output logic signed [TRIG_WIDTH-1:0] cosine
);

  localparam int HALF_WIDTH = PHASE_WIDTH / 2;
  localparam int TABLE_INDEX_WIDTH = 8;
  localparam int MAGNITUDE_WIDTH = TRIG_WIDTH - 1;

  logic [HALF_WIDTH-1:0]        phase_low;
  logic                         low_carry;
  logic [HALF_WIDTH-1:0]        phase_high;
  logic [HALF_WIDTH-1:0]        ftw_high_delayed;
  logic                         align_delayed;
  logic [HALF_WIDTH:0]          low_sum;
  logic [HALF_WIDTH-1:0]        high_sum;
  logic [HALF_WIDTH-1:0]        offset_phase;
  logic [1:0]                   quadrant;
  logic [TABLE_INDEX_WIDTH-1:0] table_index;
  logic [TABLE_INDEX_WIDTH-1:0] sine_index;
  logic [TABLE_INDEX_WIDTH-1:0] cosine_index;
  logic                         sine_negative;
  logic                         cosine_negative;
  logic [MAGNITUDE_WIDTH-1:0]   sine_magnitude;
  logic [MAGNITUDE_WIDTH-1:0]   cosine_magnitude;
  logic signed [TRIG_WIDTH-1:0] sine_positive;
  logic signed [TRIG_WIDTH-1:0] cosine_positive;
  logic signed [TRIG_WIDTH-1:0] sine_next;
  logic signed [TRIG_WIDTH-1:0] cosine_next;

  // Add the two halves
  assign low_sum = {1'b0, phase_low} + {1'b0, ftw[HALF_WIDTH-1:0]};
  assign high_sum = phase_high + ftw_high_delayed + HALF_WIDTH'(low_carry);

  // The upper half adds its FTW and carry one cycle after the lower half, so
  // phase_high holds the upper half of the logical phase of the previous cycle
  // and is cleared one cycle after phase_low. The upper FTW half is delayed
  // with the carry, so that an FTW change adds one whole word to the phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= '0;
      low_carry <= 1'b0;
      phase_high <= '0;
      ftw_high_delayed <= '0;
      align_delayed <= 1'b0;
    end else begin
      if (sysref_align) begin
        phase_low <= '0;
        low_carry <= 1'b0;
      end else begin
        phase_low <= low_sum[HALF_WIDTH-1:0];
        low_carry <= low_sum[HALF_WIDTH];
      end
      if (align_delayed) begin
        phase_high <= '0;
      end else begin
        phase_high <= high_sum;
      end
      ftw_high_delayed <= ftw[PHASE_WIDTH-1:HALF_WIDTH];
      align_delayed <= sysref_align;
    end
  end

  // Add the phase offset and mirror the index in odd quadrants
  assign offset_phase = phase_high + poff;
  assign quadrant = offset_phase[HALF_WIDTH-1:HALF_WIDTH-2];
  assign table_index = offset_phase[HALF_WIDTH-3:HALF_WIDTH-2-TABLE_INDEX_WIDTH];

  // Reset the indexes to those of phase zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_index <= '0;
      cosine_index <= '1;
      sine_negative <= 1'b0;
      cosine_negative <= 1'b0;
    end else begin
      sine_index <= quadrant[0] ? ~table_index : table_index;
      cosine_index <= quadrant[0] ? table_index : ~table_index;
      sine_negative <= quadrant[1];
      cosine_negative <= quadrant[1] ^ quadrant[0];
    end
  end

  duc_sine_rom u_sine_rom (
    .index     (sine_index),
    .magnitude (sine_magnitude)
  );

  duc_sine_rom u_cosine_rom (
    .index     (cosine_index),
    .magnitude (cosine_magnitude)
  );

  // Apply the quadrant signs
  assign sine_positive = {1'b0, sine_magnitude};
  assign cosine_positive = {1'b0, cosine_magnitude};
  assign sine_next = sine_negative ? -sine_positive : sine_positive;
  assign cosine_next = cosine_negative ? -cosine_positive : cosine_positive;

  // Send zero while the channel is disabled
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= '0;
      cosine <= '0;
    end else if (ch_enable) begin
      sine <= sine_next;
      cosine <= cosine_next;
    end else begin
      sine <= '0;
      cosine <= '0;
    end
  end

endmodule
