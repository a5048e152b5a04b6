// ============================================================================
// scd_bd_kernel.sv   two-stage bounded-distance kernel
// ============================================================================

module scd_bd_kernel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [16:0] in_syndrome,
  output logic        out_valid,
  output logic        out_success,
  output logic [1:0]  out_count,
  output logic [7:0]  out_position_a,
  output logic [7:0]  out_position_b
);

  // --------------------------------------------------------------------------
  // Field tables
  // --------------------------------------------------------------------------

  // Exponent and logarithm of GF(2^8) on x^8+x^4+x^3+x^2+1.
  function automatic logic [255:0][7:0] build_exp_table();
    logic [255:0][7:0] table_value;
    logic [7:0]        element;
    table_value = '0;
    element = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[exponent] = element;
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1d : 8'h00);
    end
    return table_value;
  endfunction

  localparam logic [255:0][7:0] EXP_TABLE = build_exp_table();

  function automatic logic [255:0][7:0] build_log_table();
    logic [255:0][7:0] table_value;
    table_value = '0;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[EXP_TABLE[exponent]] = 8'(exponent);
    end
    return table_value;
  endfunction

  localparam logic [255:0][7:0] LOG_TABLE = build_log_table();

  // Quadratic roots, indexed by d = log(S3 / S1^3), with d = 255 standing
  // for S3 = 0. An entry holds {solvable, low, high}, where low and high
  // are 254 - log(y) for the two roots of y^2 + y = alpha^d + 1, ordered so
  // that low < high. Entry 0 is the single-error case, 254 in both fields.
  function automatic logic [255:0][16:0] build_root_table();
    logic [255:0][16:0] table_value;
    logic [7:0]         square;
    logic [7:0]         constant;
    int                 index;
    int                 first;
    int                 second;
    table_value = '0;
    for (int root = 1; root < 256; root++) begin
      square = EXP_TABLE[(2 * int'(LOG_TABLE[root])) % 255];
      constant = square ^ 8'(root);
      if (constant != 8'h00) begin
        index = (constant == 8'h01) ? 255 : int'(LOG_TABLE[constant ^ 8'h01]);
        first = (254 - int'(LOG_TABLE[root])) % 255;
        second = (254 - int'(LOG_TABLE[root ^ 1])) % 255;
        if (first < second) begin
          table_value[index] = {1'b1, 8'(first), 8'(second)};
        end else begin
          table_value[index] = {1'b1, 8'(second), 8'(first)};
        end
      end
    end
    table_value[0] = {1'b1, 8'd254, 8'd254};
    return table_value;
  endfunction

  localparam logic [255:0][16:0] ROOT_TABLE = build_root_table();

  // Sum mod 255 of two values in 0..255 that are not both 255, reduced to
  // 0..254, with the end-around carry in bit 8. The carry is set when the
  // plain sum reaches 255.
  function automatic logic [8:0] add_mod255(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] generate_bit;
    logic [7:0] propagate_bit;
    logic [7:0] generate_span;
    logic [7:0] propagate_span;
    logic [7:0] generate_next;
    logic [7:0] propagate_next;
    logic       end_carry;
    logic [7:0] carry;
    generate_bit = left & right;
    propagate_bit = left ^ right;
    generate_span = generate_bit;
    propagate_span = propagate_bit;
    for (int distance = 1; distance < 8; distance = distance * 2) begin
      generate_next = generate_span;
      propagate_next = propagate_span;
      for (int bit_index = distance; bit_index < 8; bit_index++) begin
        generate_next[bit_index] = generate_span[bit_index] | (propagate_span[bit_index] & generate_span[bit_index - distance]);
        propagate_next[bit_index] = propagate_span[bit_index] & propagate_span[bit_index - distance];
      end
      generate_span = generate_next;
      propagate_span = propagate_next;
    end
    end_carry = generate_span[7] | propagate_span[7];
    carry = {generate_span[6:0] | (propagate_span[6:0] & {7{end_carry}}), end_carry};
    return {end_carry, propagate_bit ^ carry};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: logarithms and root index
  // --------------------------------------------------------------------------

  logic [7:0] syndrome_s1;
  logic [7:0] syndrome_s3;
  logic       syndrome_parity;
  logic       s1_zero;
  logic       s3_zero;
  logic [7:0] log_s1;
  logic [7:0] log_s3;
  logic [7:0] negative_log_s1;
  logic [7:0] negative_log_s1_doubled;
  logic [7:0] partial_sum;
  logic [7:0] partial_carry;
  // The end-around carry of the index sum has no use here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] index_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign syndrome_s1 = in_syndrome[7:0];
  assign syndrome_s3 = in_syndrome[15:8];
  assign syndrome_parity = in_syndrome[16];
  assign s1_zero = (syndrome_s1 == 8'h00);
  assign s3_zero = (syndrome_s3 == 8'h00);

  assign log_s1 = LOG_TABLE[syndrome_s1];
  assign log_s3 = LOG_TABLE[syndrome_s3];

  // d = log(S3) - 3 log(S1) mod 255. Negation mod 255 is the complement and
  // doubling is a rotation, so one carry-save layer with a rotated carry
  // and one end-around adder form d.
  assign negative_log_s1 = ~log_s1;
  assign negative_log_s1_doubled = {negative_log_s1[6:0], negative_log_s1[7]};
  assign partial_sum = log_s3 ^ negative_log_s1 ^ negative_log_s1_doubled;
  assign partial_carry = (log_s3 & negative_log_s1) | (log_s3 & negative_log_s1_doubled) | (negative_log_s1 & negative_log_s1_doubled);
  assign index_sum = add_mod255(partial_sum, {partial_carry[6:0], partial_carry[7]});

  logic       stage1_clock;
  logic       kstage1_valid;
  logic [7:0] kstage1_negative_log_s1;
  logic [7:0] kstage1_root_index;
  logic       kstage1_s1_zero;
  logic       kstage1_s3_zero;
  logic       kstage1_parity;

  scd_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kstage1_valid <= 1'b0;
    end else begin
      kstage1_valid <= in_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    kstage1_negative_log_s1 <= negative_log_s1;
    kstage1_root_index <= index_sum[7:0];
    kstage1_s1_zero <= s1_zero;
    kstage1_s3_zero <= s3_zero;
    kstage1_parity <= syndrome_parity;
  end

  // --------------------------------------------------------------------------
  // Stage 2: roots, positions and result
  // --------------------------------------------------------------------------

  logic [7:0]  root_index;
  logic [16:0] root_entry;
  logic        solvable;
  logic [8:0]  low_sum;
  logic [8:0]  high_sum;
  logic        swap;
  logic        single;
  logic        success;
  logic [1:0]  count;
  logic [7:0]  position_a;
  logic [7:0]  position_b;

  // The S3 = 0 override waits for this stage to shorten the first.
  assign root_index = kstage1_s3_zero ? 8'd255 : kstage1_root_index;
  assign root_entry = ROOT_TABLE[root_index];
  assign solvable = root_entry[16];
  assign low_sum = add_mod255(root_entry[15:8], kstage1_negative_log_s1);
  assign high_sum = add_mod255(root_entry[7:0], kstage1_negative_log_s1);
  assign single = (root_index == 8'd0);

  // A root field below log(S1) wraps past zero. Only the low field can wrap
  // alone, and then the two positions swap.
  assign swap = high_sum[8] & ~low_sum[8];

  always_comb begin
    success = 1'b0;
    count = 2'd0;
    position_a = swap ? high_sum[7:0] : low_sum[7:0];
    position_b = swap ? low_sum[7:0] : high_sum[7:0];
    if (kstage1_s1_zero) begin
      success = kstage1_s3_zero;
      count = {1'b0, kstage1_parity & kstage1_s3_zero};
      position_a = 8'd255;
    end else if (single) begin
      success = 1'b1;
      count = kstage1_parity ? 2'd1 : 2'd2;
      position_b = 8'd255;
    end else if (solvable & ~kstage1_parity) begin
      success = 1'b1;
      count = 2'd2;
    end
  end

  logic       stage2_clock;
  logic       kstage2_valid;
  logic       kstage2_success;
  logic [1:0] kstage2_count;
  logic [7:0] kstage2_position_a;
  logic [7:0] kstage2_position_b;

  scd_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (kstage1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kstage2_valid <= 1'b0;
    end else begin
      kstage2_valid <= kstage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    kstage2_success <= success;
    kstage2_count <= count;
    kstage2_position_a <= position_a;
    kstage2_position_b <= position_b;
  end

  assign out_valid = kstage2_valid;
  assign out_success = kstage2_success;
  assign out_count = kstage2_count;
  assign out_position_a = kstage2_position_a;
  assign out_position_b = kstage2_position_b;

endmodule
