// ============================================================================
// scd_flip_mapper.sv   flipped position to stored word and crossing codeword
// ============================================================================

module scd_flip_mapper (
  input  logic       row_part,
  input  logic [2:0] column,
  input  logic [2:0] slot_bank,
  input  logic [3:0] slot_row,
  input  logic [2:0] slot_tag,
  output logic [6:0] word_address,
  output logic [2:0] cross_bank,
  output logic [3:0] cross_row,
  output logic [2:0] cross_tag
);

  logic [2:0] pair;
  logic [2:0] block_offset;
  logic [3:0] diagonal_row;
  logic [3:0] bank_up;
  logic [3:0] bank_down;

  assign pair = {1'b0, column[2:1]} + 3'd1;

  // Stored bit
  assign diagonal_row = slot_row + {1'b0, column};
  assign block_offset = row_part ? 3'd0 : pair;
  assign word_address = {slot_tag - block_offset, row_part ? slot_row : diagonal_row};

  // Crossing codeword, pair blocks later for a row bit and earlier for a
  // diagonal bit
  assign bank_up   = {1'b0, slot_bank} + {1'b0, pair};
  assign bank_down = {1'b0, slot_bank} - {1'b0, pair};

  always_comb begin
    if (row_part) begin
      cross_bank = (bank_up >= 4'd6) ? 3'(bank_up - 4'd6) : bank_up[2:0];
      cross_row  = slot_row - {1'b0, column};
      cross_tag  = slot_tag + pair;
    end else begin
      cross_bank = bank_down[3] ? 3'(bank_down + 4'd6) : bank_down[2:0];
      cross_row  = diagonal_row;
      cross_tag  = slot_tag - pair;
    end
  end

endmodule
