// ============================================================================
// scd_row_assembler.sv   input registers, framing and row assembly
// ============================================================================

module scd_row_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] llr_in_data,
  input  logic         llr_in_valid,
  input  logic         llr_in_sob,
  input  logic         enable,

  output logic         beat_accept,
  output logic [4:0]   beat_index,
  output logic [2:0]   beat_block,
  output logic [2:0]   beat_bank,
  output logic [3:0]   beat_history,
  output logic         beat_decode,

  output logic         row_valid,
  output logic         row_decode,
  output logic [2:0]   row_block,
  output logic [2:0]   row_bank,
  output logic [3:0]   row_index,
  output logic [511:0] row_llr,

  output logic         framing_error
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Beats sampled on the two edges that release the reset synchronizer are
  // dropped by the synchronous reset of the valid flop.

  logic [255:0] in_data;
  logic         in_valid;
  logic         in_sob;

  always_ff @(posedge clk) begin
    in_data <= llr_in_data;
    in_sob  <= llr_in_sob;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= llr_in_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic [4:0] expect_index;
  logic [2:0] block_number;
  logic [2:0] bank_number;
  logic [3:0] history;
  logic [2:0] eligible_count;
  logic       block_decode;

  logic       first_beat;
  logic       last_beat;
  logic       discard;
  logic       misplaced_sob;
  logic       start_decode;

  assign first_beat    = (expect_index == 5'd0);
  assign last_beat     = (expect_index == 5'd31);
  assign discard       = in_valid & first_beat & ~in_sob;
  assign misplaced_sob = in_valid & ~first_beat & in_sob;
  assign start_decode  = eligible_count[2] & enable;

  assign beat_accept  = in_valid & ~discard;
  assign beat_index   = expect_index;
  assign beat_block   = block_number;
  assign beat_bank    = bank_number;
  assign beat_history = history;
  assign beat_decode  = first_beat ? start_decode : block_decode;

  logic framing_clk;

  scd_clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  // A discarded beat restarts the eligibility count and leaves the block
  // numbering alone, which keeps the output sequence running.
  always_ff @(posedge framing_clk) begin
    if (!rst_n) begin
      expect_index   <= 5'd0;
      block_number   <= 3'd0;
      bank_number    <= 3'd0;
      history        <= 4'd0;
      eligible_count <= 3'd0;
      block_decode   <= 1'b0;
    end else if (discard) begin
      eligible_count <= 3'd0;
    end else begin
      expect_index <= expect_index + 5'd1;
      if (first_beat) begin
        block_decode <= start_decode;
        if (!eligible_count[2]) begin
          eligible_count <= eligible_count + 3'd1;
        end
      end
      if (last_beat) begin
        block_number <= block_number + 3'd1;
        bank_number  <= (bank_number == 3'd5) ? 3'd0 : bank_number + 3'd1;
        if (history != 4'd15) begin
          history <= history + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= discard | misplaced_sob;
    end
  end

  // --------------------------------------------------------------------------
  // Row assembly
  // --------------------------------------------------------------------------

  logic even_accept;
  logic odd_accept;

  assign even_accept = beat_accept & ~expect_index[0];
  assign odd_accept  = beat_accept & expect_index[0];

  // Lower half
  logic [255:0] lower_half;
  logic         lower_clk;

  scd_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (even_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_half <= in_data;
  end

  // Assembled row, loaded as the row completes
  logic [511:0] assembled_llr;
  logic         assembled_decode;
  logic [2:0]   assembled_block;
  logic [2:0]   assembled_bank;
  logic [3:0]   assembled_index;
  logic         assembled_clk;

  scd_clock_gate u_assembled_gate (
    .clk         (clk),
    .enable      (odd_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (assembled_clk)
  );

  always_ff @(posedge assembled_clk) begin
    assembled_llr    <= {in_data, lower_half};
    assembled_decode <= beat_decode;
    assembled_block  <= block_number;
    assembled_bank   <= bank_number;
    assembled_index  <= expect_index[4:1];
  end

  // Row delay line
  logic row_read;
  logic row_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_read  <= 1'b0;
      row_merge <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      row_read  <= odd_accept;
      row_merge <= row_read;
      row_valid <= row_merge;
    end
  end

  // Row output register, loaded at the end of the merge cycle. Odd beats are
  // at least two cycles apart, which keeps the assembled row stable through
  // the read cycle.
  logic output_clk;

  scd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (row_merge | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    row_llr    <= assembled_llr;
    row_decode <= assembled_decode;
    row_block  <= assembled_block;
    row_bank   <= assembled_bank;
    row_index  <= assembled_index;
  end

endmodule
