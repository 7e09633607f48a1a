// ===========================================================================
// dbr_combiner.v : lane sum, rounding, saturation and output register
// ===========================================================================

module dbr_combiner #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                strobe,
  input  wire [22*LANES-1:0] lane_out,
  output reg  [15:0]         beam_i,
  output reg  [15:0]         beam_q,
  output reg                 beam_valid,
  output reg                 beam_saturated
);

  localparam PAIRS = (LANES + 1) / 2;

  reg  [1:0]          strobes_seen;
  reg  [18:0]         phase;
  reg  [22*LANES-1:0] entry;
  reg  [LANES-1:0]    entry_nonzero;
  reg  [23*PAIRS-1:0] pair;
  reg  [PAIRS-1:0]    pair_nonzero;
  reg  [23:0]         total;
  reg                 total_nonzero;
  reg  [23:0]         total_next;
  reg  [15:0]         held_i;
  reg                 held_i_saturated;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [24:0]         rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [18:0]         scaled;
  wire                limited;
  wire [15:0]         saturated;

  // ---------------------------------------------------------------------------
  // Sample timing
  // ---------------------------------------------------------------------------

  // Output n is timed from the strobe of sample n + 2, so the first two
  // strobes after reset start no output.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobes_seen <= 2'd0;
    end else if (strobe && strobes_seen != 2'd2) begin
      strobes_seen <= strobes_seen + 2'd1;
    end
  end

  // phase[0] marks cycle 4 of output n, and phase[j] follows it by j cycles.
  // Lanes time their output from the same strobe, so this stays aligned
  // across a stretch.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 19'd0;
    end else begin
      phase <= {phase[17:0], strobe & (strobes_seen == 2'd2)};
    end
  end

  // ---------------------------------------------------------------------------
  // Lane entry, GI in cycle 19 and GQ in cycle 20
  // ---------------------------------------------------------------------------

  // Each register below loads only when its new value or its old value is
  // nonzero, so disabled lanes leave the adders still.
  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_entry
      wire lane_nonzero = |lane_out[22*k +: 22];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry[22*k +: 22] <= 22'd0;
          entry_nonzero[k]  <= 1'b0;
        end else if (lane_nonzero || entry_nonzero[k]) begin
          entry[22*k +: 22] <= lane_out[22*k +: 22];
          entry_nonzero[k]  <= lane_nonzero;
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Pair sums, cycles 20 and 21
  // ---------------------------------------------------------------------------

  generate
    for (k = 0; k < PAIRS; k = k + 1) begin : g_pair
      wire [22:0] first_term;
      wire [22:0] second_term;
      wire        pair_input_nonzero;

      assign first_term = {entry[22*(2*k)+21], entry[22*(2*k) +: 22]};

      if (2*k + 1 < LANES) begin : g_two
        assign second_term        = {entry[22*(2*k+1)+21], entry[22*(2*k+1) +: 22]};
        assign pair_input_nonzero = entry_nonzero[2*k] | entry_nonzero[2*k+1];
      end else begin : g_one
        assign second_term        = 23'd0;
        assign pair_input_nonzero = entry_nonzero[2*k];
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pair[23*k +: 23] <= 23'd0;
          pair_nonzero[k]  <= 1'b0;
        end else if (pair_input_nonzero || pair_nonzero[k]) begin
          pair[23*k +: 23] <= first_term + second_term;
          pair_nonzero[k]  <= pair_input_nonzero;
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Lane sum, cycles 21 and 22
  // ---------------------------------------------------------------------------

  integer j;

  always @(*) begin
    total_next = 24'd0;
    for (j = 0; j < PAIRS; j = j + 1) begin
      total_next = total_next + {pair[23*j+22], pair[23*j +: 23]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total         <= 24'd0;
      total_nonzero <= 1'b0;
    end else if (|pair_nonzero || total_nonzero) begin
      total         <= total_next;
      total_nonzero <= |pair_nonzero;
    end
  end

  // ---------------------------------------------------------------------------
  // Round half up, saturate, output register
  // ---------------------------------------------------------------------------

  assign rounded = {total[23], total} + 25'd32;
  assign scaled  = rounded[24:6];

  assign limited   = !(scaled[18:15] == 4'b0000 || scaled[18:15] == 4'b1111);
  assign saturated = limited ? (scaled[18] ? 16'h8000 : 16'h7fff) : scaled[15:0];

  // I waits one cycle for Q
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i           <= 16'd0;
      held_i_saturated <= 1'b0;
    end else if (phase[17]) begin
      held_i           <= saturated;
      held_i_saturated <= limited;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_i <= 16'd0;
      beam_q <= 16'd0;
    end else if (phase[18]) begin
      beam_i <= held_i;
      beam_q <= saturated;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= phase[18];
    end
  end

  // High in the beam_valid cycle of a limited sample only
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_saturated <= 1'b0;
    end else begin
      beam_saturated <= phase[18] & (held_i_saturated | limited);
    end
  end

endmodule
