// ============================================================================
// scd_bd_kernel.sv   three-stage bounded-distance kernel
// ============================================================================

module scd_bd_kernel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_s1_select,
  input  logic [31:0] in_s3_select,
  input  logic        in_parity,
  output logic        kstage3_valid,
  output logic        kstage3_success,
  output logic [1:0]  kstage3_count,
  output logic [7:0]  kstage3_position_a,
  output logic [7:0]  kstage3_position_b,
  output logic [31:0] kstage3_select_a,
  output logic [31:0] kstage3_select_b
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

  // Minus one and minus three times the logarithm, both mod 255 in 0..254
  function automatic logic [255:0][15:0] build_s1_table();
    logic [255:0][15:0] table_value;
    for (int value = 0; value < 256; value++) begin
      table_value[value] = {8'((3 * (255 - int'(LOG_TABLE[value]))) % 255),
                            8'((255 - int'(LOG_TABLE[value])) % 255)};
    end
    return table_value;
  endfunction

  localparam logic [255:0][15:0] S1_TABLE = build_s1_table();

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

  // --------------------------------------------------------------------------
  // Table access and arithmetic
  // --------------------------------------------------------------------------

  // A table read is an OR of the entries under a one-hot select.
  function automatic logic [15:0] read_s1(input logic [255:0] select);
    logic [15:0] result;
    result = '0;
    for (int entry = 0; entry < 256; entry++) begin
      result = result | ({16{select[entry]}} & S1_TABLE[entry]);
    end
    return result;
  endfunction

  function automatic logic [7:0] read_log(input logic [255:0] select);
    logic [7:0] result;
    result = '0;
    for (int entry = 0; entry < 256; entry++) begin
      result = result | ({8{select[entry]}} & LOG_TABLE[entry]);
    end
    return result;
  endfunction

  // The root table is read as a select by the upper index half among
  // functions of the lower half, which maps to fewer levels behind the
  // adder. Entry 255 is reached only through the S3 = 0 override.
  function automatic logic [16:0] read_root(input logic [7:0] index, input logic s3_zero);
    logic [16:0] result;
    result = s3_zero ? ROOT_TABLE[255] : 17'd0;
    for (int upper = 0; upper < 16; upper++) begin
      if (index[7:4] == 4'(upper) && !s3_zero) begin
        result = result | ROOT_TABLE[16 * upper + int'(index[3:0])];
      end
    end
    return result;
  endfunction

  // Sums mod 255 of two values in 0..255 that are not both 255, reduced to
  // 0..254, with the end-around carry in bit 8. The carry is set when the
  // plain sum reaches 255. The Kogge-Stone prefix runs in steps, so that
  // its first steps can sit in front of a register.
  function automatic logic [15:0] prefix_step(input logic [7:0] generate_span, input logic [7:0] propagate_span,
                                              input int distance);
    logic [7:0] generate_next;
    logic [7:0] propagate_next;
    generate_next = generate_span;
    propagate_next = propagate_span;
    for (int bit_index = distance; bit_index < 8; bit_index++) begin
      generate_next[bit_index] = generate_span[bit_index] | (propagate_span[bit_index] & generate_span[bit_index - distance]);
      propagate_next[bit_index] = propagate_span[bit_index] & propagate_span[bit_index - distance];
    end
    return {generate_next, propagate_next};
  endfunction

  function automatic logic [8:0] finish_mod255(input logic [7:0] generate_span, input logic [7:0] propagate_span,
                                               input logic [7:0] propagate_bit);
    logic       end_carry;
    logic [7:0] carry;
    end_carry = generate_span[7] | propagate_span[7];
    carry = {generate_span[6:0] | (propagate_span[6:0] & {7{end_carry}}), end_carry};
    return {end_carry, propagate_bit ^ carry};
  endfunction

  function automatic logic [8:0] add_mod255(input logic [7:0] generate_bit, input logic [7:0] propagate_bit);
    logic [15:0] span;
    span = {generate_bit, propagate_bit};
    for (int distance = 1; distance < 8; distance = distance * 2) begin
      span = prefix_step(span[15:8], span[7:0], distance);
    end
    return finish_mod255(span[15:8], span[7:0], propagate_bit);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: logarithms
  // --------------------------------------------------------------------------

  logic [255:0] s1_select;
  logic [255:0] s3_select;
  logic [15:0]  s1_entry;
  logic [7:0]   log_s3;
  logic [7:0]   negative_log_s1;
  logic [7:0]   negative_log_s1_tripled;
  logic [15:0]  index_span;

  scd_select_decode u_s1_decode (
    .upper  (in_s1_select[31:16]),
    .lower  (in_s1_select[15:0]),
    .select (s1_select)
  );

  scd_select_decode u_s3_decode (
    .upper  (in_s3_select[31:16]),
    .lower  (in_s3_select[15:0]),
    .select (s3_select)
  );

  assign s1_entry = read_s1(s1_select);
  assign negative_log_s1 = s1_entry[7:0];
  assign negative_log_s1_tripled = s1_entry[15:8];
  assign log_s3 = read_log(s3_select);

  // First prefix step of d = log(S3) - 3 log(S1)
  always_comb begin
    index_span = {log_s3 & negative_log_s1_tripled, log_s3 ^ negative_log_s1_tripled};
    index_span = prefix_step(index_span[15:8], index_span[7:0], 1);
  end

  logic       stage1_clock;
  logic       kstage1_valid;
  logic [7:0] kstage1_negative_log_s1;
  logic [7:0] kstage1_index_generate;
  logic [7:0] kstage1_index_propagate;
  logic [7:0] kstage1_index_half_sum;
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
    kstage1_index_generate <= index_span[15:8];
    kstage1_index_propagate <= index_span[7:0];
    kstage1_index_half_sum <= log_s3 ^ negative_log_s1_tripled;
    kstage1_s1_zero <= s1_select[0];
    kstage1_s3_zero <= s3_select[0];
    kstage1_parity <= in_parity;
  end

  // --------------------------------------------------------------------------
  // Stage 2: root index and roots
  // --------------------------------------------------------------------------

  // The end-around carry of the index sum has no use here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]   index_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  index_prefix;
  logic [16:0]  root_entry;
  logic [7:0]   low_generate;
  logic [7:0]   low_propagate;
  logic [7:0]   high_generate;
  logic [7:0]   high_propagate;

  always_comb begin
    index_prefix = {kstage1_index_generate, kstage1_index_propagate};
    for (int distance = 2; distance < 8; distance = distance * 2) begin
      index_prefix = prefix_step(index_prefix[15:8], index_prefix[7:0], distance);
    end
  end

  assign index_sum = finish_mod255(index_prefix[15:8], index_prefix[7:0], kstage1_index_half_sum);
  assign root_entry = read_root(index_sum[7:0], kstage1_s3_zero);

  // Bit terms of the position sums, root field plus -log(S1)
  assign low_generate = root_entry[15:8] & kstage1_negative_log_s1;
  assign low_propagate = root_entry[15:8] ^ kstage1_negative_log_s1;
  assign high_generate = root_entry[7:0] & kstage1_negative_log_s1;
  assign high_propagate = root_entry[7:0] ^ kstage1_negative_log_s1;

  logic       stage2_clock;
  logic       kstage2_valid;
  logic [7:0] kstage2_low_generate;
  logic [7:0] kstage2_low_propagate;
  logic [7:0] kstage2_high_generate;
  logic [7:0] kstage2_high_propagate;
  logic       kstage2_solvable;
  logic       kstage2_single;
  logic       kstage2_s1_zero;
  logic       kstage2_s3_zero;
  logic       kstage2_parity;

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
    kstage2_low_generate <= low_generate;
    kstage2_low_propagate <= low_propagate;
    kstage2_high_generate <= high_generate;
    kstage2_high_propagate <= high_propagate;
    kstage2_solvable <= root_entry[16];
    kstage2_single <= (index_sum[7:0] == 8'h00) & ~kstage1_s3_zero;
    kstage2_s1_zero <= kstage1_s1_zero;
    kstage2_s3_zero <= kstage1_s3_zero;
    kstage2_parity <= kstage1_parity;
  end

  // --------------------------------------------------------------------------
  // Stage 3: positions and result
  // --------------------------------------------------------------------------

  logic [8:0] low_sum;
  logic [8:0] high_sum;
  logic       swap;
  logic       success;
  logic [1:0] count;
  logic [7:0] position_a;
  logic [7:0] position_b;

  assign low_sum = add_mod255(kstage2_low_generate, kstage2_low_propagate);
  assign high_sum = add_mod255(kstage2_high_generate, kstage2_high_propagate);

  // A root field below log(S1) wraps past zero. Only the low field can wrap
  // alone, and then the two positions swap.
  assign swap = high_sum[8] & ~low_sum[8];

  always_comb begin
    success = 1'b0;
    count = 2'd0;
    position_a = swap ? high_sum[7:0] : low_sum[7:0];
    position_b = swap ? low_sum[7:0] : high_sum[7:0];
    if (kstage2_s1_zero) begin
      success = kstage2_s3_zero;
      count = {1'b0, kstage2_parity & kstage2_s3_zero};
      position_a = 8'd255;
    end else if (kstage2_single) begin
      success = 1'b1;
      count = kstage2_parity ? 2'd1 : 2'd2;
      position_b = 8'd255;
    end else if (kstage2_solvable & ~kstage2_parity) begin
      success = 1'b1;
      count = 2'd2;
    end
  end

  // Positions as two 16-way predecodes each, upper half in bits 31:16, for
  // the lookups behind the kernel
  function automatic logic [31:0] predecode(input logic [7:0] position);
    logic [31:0] select;
    for (int value = 0; value < 16; value++) begin
      select[16 + value] = (position[7:4] == 4'(value));
      select[value] = (position[3:0] == 4'(value));
    end
    return select;
  endfunction

  logic stage3_clock;

  scd_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (kstage2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kstage3_valid <= 1'b0;
    end else begin
      kstage3_valid <= kstage2_valid;
    end
  end

  always_ff @(posedge stage3_clock) begin
    kstage3_success <= success;
    kstage3_count <= count;
    kstage3_position_a <= position_a;
    kstage3_position_b <= position_b;
    kstage3_select_a <= predecode(position_a);
    kstage3_select_b <= predecode(position_b);
  end

endmodule
