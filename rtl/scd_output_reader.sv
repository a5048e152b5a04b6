// ============================================================================
// scd_output_reader.sv   output beats of the oldest block
// ============================================================================

module scd_output_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_accept,
  input  logic [4:0]   beat_index,
  input  logic [3:0]   beat_history,

  input  logic         capture_output_valid,
  // Only the sign of each LLR is sent
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] capture_llr,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [63:0]  dec_out_data,
  output logic         dec_out_valid,
  output logic         dec_out_sob
);

  // --------------------------------------------------------------------------
  // Beat delay line
  // --------------------------------------------------------------------------

  // An output beat leaves four cycles after its input beat, in step with the
  // capture of the even beat's output read.

  logic       send_beat;
  logic [2:0] send_stage;
  logic [2:0] sob_stage;
  logic [2:0] upper_stage;

  assign send_beat = beat_accept & (beat_history >= 4'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_stage <= 3'd0;
    end else begin
      send_stage <= {send_stage[1:0], send_beat};
    end
  end

  always_ff @(posedge clk) begin
    sob_stage   <= {sob_stage[1:0], beat_index == 5'd0};
    upper_stage <= {upper_stage[1:0], beat_index[0]};
  end

  // --------------------------------------------------------------------------
  // Signs of the captured row
  // --------------------------------------------------------------------------

  logic [63:0] lower_signs;
  logic [63:0] upper_signs;

  for (genvar c = 0; c < 4; c++) begin : gen_column
    for (genvar j = 0; j < 16; j++) begin : gen_lane
      assign lower_signs[16*c+j] = capture_llr[64*c+4*j+3];
      assign upper_signs[16*c+j] = capture_llr[64*(c+4)+4*j+3];
    end
  end

  // Upper half, held for the odd beat
  logic [63:0] upper_hold;
  logic        upper_clk;

  scd_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (capture_output_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_hold <= upper_signs;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic data_clk;
  logic valid_q;

  scd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send_stage[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dec_out_data <= upper_stage[2] ? upper_hold : lower_signs;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= 1'b0;
      dec_out_sob <= 1'b0;
    end else begin
      valid_q     <= send_stage[2];
      dec_out_sob <= send_stage[2] & sob_stage[2];
    end
  end

  // The register alone would hold a valid beat until the first edge in reset.
  // The synchronized reset also clears the port at once to avoid that.
  assign dec_out_valid = valid_q & rst_n;

endmodule
