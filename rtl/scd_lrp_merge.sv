// ============================================================================
// scd_lrp_merge.sv   merge of two least-reliable position lists
// ============================================================================

module scd_lrp_merge #(
  parameter int INPUT_LENGTH  = 2,
  parameter int OUTPUT_LENGTH = 2,
  parameter int INPUT_WIDTH   = 1
) (
  input  logic [INPUT_LENGTH-1:0][INPUT_LENGTH-1:0] left_first,
  input  logic [INPUT_LENGTH-1:0][2:0]              left_magnitude,
  input  logic [INPUT_LENGTH-1:0][INPUT_WIDTH-1:0]  left_position,
  input  logic [INPUT_LENGTH-1:0][2:0]              right_magnitude,
  input  logic [INPUT_LENGTH-1:0][INPUT_WIDTH-1:0]  right_position,
  output logic [OUTPUT_LENGTH-1:0][2:0]             merged_magnitude,
  output logic [OUTPUT_LENGTH-1:0][INPUT_WIDTH:0]   merged_position
);

  // Positions are local to the group, and the merge adds the side as the
  // new top bit. Both lists are sorted and every left position is below
  // every right one, so only magnitudes are compared and a tie puts the
  // left entry first. Bit j of left_first[i] tells whether left entry i
  // comes before right entry j. An entry past the end of a list counts as
  // infinite.

  // --------------------------------------------------------------------------
  // Order
  // --------------------------------------------------------------------------

  function automatic logic comes_first(
    input logic [INPUT_LENGTH-1:0][INPUT_LENGTH-1:0] order,
    input int                                        left,
    input int                                        right
  );
    if (left < 0) begin
      return 1'b1;
    end
    if (left >= INPUT_LENGTH || right < 0) begin
      return 1'b0;
    end
    if (right >= INPUT_LENGTH) begin
      return 1'b1;
    end
    return order[left][right];
  endfunction

  // --------------------------------------------------------------------------
  // Output selection
  // --------------------------------------------------------------------------

  // Output entry k is chosen by t, the number of left entries among the
  // first k outputs. Left entry t-1 is among them when it comes before
  // right entry k-t, and left entry t is not when right entry k-1-t comes
  // before it.
  always_comb begin
    merged_magnitude = '0;
    merged_position = '0;
    for (int entry = 0; entry < OUTPUT_LENGTH; entry++) begin
      for (int taken = 0; taken <= entry; taken++) begin
        logic count_reached;
        logic count_not_passed;
        logic selected;
        logic take_left;
        if (taken <= INPUT_LENGTH && entry - taken <= INPUT_LENGTH) begin
          count_reached = comes_first(left_first, taken - 1, entry - taken);
          count_not_passed = !comes_first(left_first, taken, entry - 1 - taken);
          selected = count_reached && count_not_passed;
          take_left = comes_first(left_first, taken, entry - taken);
          if (taken < INPUT_LENGTH) begin
            merged_magnitude[entry] = merged_magnitude[entry] | ({3{selected & take_left}} & left_magnitude[taken]);
            merged_position[entry] = merged_position[entry] | ({(INPUT_WIDTH + 1){selected & take_left}} & {1'b0, left_position[taken]});
          end
          if (entry - taken < INPUT_LENGTH) begin
            merged_magnitude[entry] = merged_magnitude[entry] | ({3{selected & ~take_left}} & right_magnitude[entry - taken]);
            merged_position[entry] = merged_position[entry] | ({(INPUT_WIDTH + 1){selected & ~take_left}} & {1'b1, right_position[entry - taken]});
          end
        end
      end
    end
  end

endmodule
