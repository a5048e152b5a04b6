// ============================================================================
// scd_chase_engine.sv   Chase pass over one codeword per row
// ============================================================================

module scd_chase_engine #(
  parameter int NUM_PATTERNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic         row_decode,
  input  logic [2:0]   row_block,
  input  logic [2:0]   row_bank,
  input  logic [3:0]   row_index,
  input  logic [511:0] row_llr,
  input  logic [511:0] diag_llr,
  input  logic [7:0]   diag_toggled,

  output logic         stage10_valid,
  output logic [2:0]   stage10_block,
  output logic [2:0]   stage10_bank,
  output logic [3:0]   stage10_row,
  output logic [511:0] stage10_row_llr,
  output logic [127:0] stage10_diag_sign,
  output logic [7:0]   stage10_diag_write,

  output logic         stage10_decode,
  output logic         stage10_success,
  output logic [16:0]  stage10_syndrome,
  output logic [2:0]   stage10_flip_count,
  output logic [135:0] stage10_cross_delta
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LRP_COUNT        = $clog2(NUM_PATTERNS);
  localparam int METRIC_WIDTH     = $clog2((LRP_COUNT + 2) * 7 + 1);
  localparam int WEIGHT_WIDTH     = $clog2(LRP_COUNT * 7 + 1);

  // Tree levels whose lists are registered at the end of stages 1 and 2.
  // Stage 2 also registers the order bits of the next level.
  localparam int STAGE1_LEVEL     = 3;
  localparam int STAGE2_LEVEL     = 6;

  // Kernels served by one copy of the stage 7 magnitudes, two lookups each
  localparam int GROUP_SIZE       = 4;
  localparam int MAGNITUDE_COPIES = (NUM_PATTERNS + GROUP_SIZE - 1) / GROUP_SIZE;

  // A lookup ends stage 8 as an OR of each quarter of the entries, and
  // stage 9 ORs the quarters.
  localparam int LOOKUP_PARTS     = 4;

  // --------------------------------------------------------------------------
  // Field tables
  // --------------------------------------------------------------------------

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

  // Column of position p: {P, S3, S1} = {1, alpha^(3(254-p)), alpha^(254-p)},
  // and {1, 0, 0} for the parity position 255.
  function automatic logic [255:0][16:0] build_column_table();
    logic [255:0][16:0] table_value;
    table_value = '0;
    for (int position = 0; position < 255; position++) begin
      table_value[position] = {1'b1, EXP_TABLE[(3 * (254 - position)) % 255], EXP_TABLE[254 - position]};
    end
    table_value[255] = {1'b1, 16'h0000};
    return table_value;
  endfunction

  localparam logic [255:0][16:0] COLUMN_TABLE = build_column_table();

  // Table reads are an OR of the entries under a one-hot select, so that
  // synthesis builds no ROM that it could retime across a stage register.
  // The select comes from two 16-way predecodes of the position, upper half
  // in bits 31:16.
  function automatic logic [31:0] predecode(input logic [7:0] position);
    logic [31:0] select;
    for (int value = 0; value < 16; value++) begin
      select[16 + value] = (position[7:4] == 4'(value));
      select[value] = (position[3:0] == 4'(value));
    end
    return select;
  endfunction

  function automatic logic [15:0] read_column(input logic [255:0] select);
    logic [15:0] result;
    result = '0;
    for (int position = 0; position < 256; position++) begin
      result = result | ({16{select[position]}} & COLUMN_TABLE[position][15:0]);
    end
    return result;
  endfunction

  // Column of the crossing codeword for a diagonal position, zero for a
  // row position. The kernel flips are read from their predecode lines,
  // in which each entry bit of an upper half is an OR of lower lines.
  function automatic logic [16:0] read_cross(input logic [23:0] select);
    logic [7:0]  upper;
    logic [15:0] lower;
    logic [16:0] result;
    upper = select[23:16];
    lower = select[15:0];
    result = '0;
    for (int half = 0; half < 8; half++) begin
      logic [16:0] entry;
      entry = '0;
      for (int low = 0; low < 16; low++) begin
        entry = entry | ({17{lower[low]}} & COLUMN_TABLE[128 + 16 * half + low]);
      end
      result = result | ({17{upper[half]}} & entry);
    end
    return result;
  endfunction

  function automatic logic [16:0] read_cross_decoded(input logic [127:0] select);
    logic [16:0] result;
    result = '0;
    for (int position = 0; position < 128; position++) begin
      result = result | ({17{select[position]}} & COLUMN_TABLE[128 + position]);
    end
    return result;
  endfunction

  // Syndrome bit b is the parity of the signs at the positions whose column
  // has bit b set.
  function automatic logic [16:0][255:0] build_syndrome_masks();
    logic [16:0][255:0] mask;
    for (int syndrome_bit = 0; syndrome_bit < 17; syndrome_bit++) begin
      for (int position = 0; position < 256; position++) begin
        mask[syndrome_bit][position] = COLUMN_TABLE[position][syndrome_bit];
      end
    end
    return mask;
  endfunction

  localparam logic [16:0][255:0] SYNDROME_MASK = build_syndrome_masks();

  // --------------------------------------------------------------------------
  // Position decode
  // --------------------------------------------------------------------------

  // One-hot select of a position from two 16-way predecodes. The enable
  // rides on the upper predecode.
  function automatic logic [255:0] position_select(input logic [7:0] position, input logic enable);
    logic [15:0]  upper;
    logic [15:0]  lower;
    logic [255:0] select;
    for (int index = 0; index < 16; index++) begin
      upper[index] = enable && (position[7:4] == 4'(index));
      lower[index] = (position[3:0] == 4'(index));
    end
    for (int entry = 0; entry < 256; entry++) begin
      select[entry] = upper[entry / 16] & lower[entry % 16];
    end
    return select;
  endfunction

  // An AND-OR select from the predecoded position, which takes about half
  // the cells of a 256:1 mux tree
  function automatic logic [LOOKUP_PARTS-1:0][2:0] lookup_magnitude(input logic [255:0][2:0] magnitude,
                                                                   input logic [31:0]         select);
    logic [LOOKUP_PARTS-1:0][2:0] value;
    value = '0;
    for (int entry = 0; entry < 256; entry++) begin
      logic hit;
      hit = select[16 + entry / 16] & select[entry % 16];
      value[entry * LOOKUP_PARTS / 256] = value[entry * LOOKUP_PARTS / 256] | ({3{hit}} & magnitude[entry]);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: syndrome and the first tree levels
  // --------------------------------------------------------------------------

  logic [1023:0]     position_llr;
  logic [255:0]      received_sign;
  logic [255:0][2:0] received_magnitude;
  logic [16:0]       received_syndrome;

  // Diagonal part in positions 0 to 127, row in 128 to 255
  assign position_llr = {row_llr, diag_llr};

  always_comb begin
    for (int position = 0; position < 256; position++) begin
      received_sign[position] = position_llr[4 * position + 3];
      received_magnitude[position] = position_llr[4 * position +: 3];
    end
  end

  always_comb begin
    for (int syndrome_bit = 0; syndrome_bit < 17; syndrome_bit++) begin
      received_syndrome[syndrome_bit] = ^(received_sign & SYNDROME_MASK[syndrome_bit]);
    end
  end

  // Tree of sorted lists: level l holds one list per group of 2^l positions,
  // min(LRP_COUNT, 2^l) entries long, with l-bit positions within the group.
  function automatic int list_length(input int level);
    return ((1 << level) < LRP_COUNT) ? (1 << level) : LRP_COUNT;
  endfunction

  localparam int STAGE1_NODES  = 256 >> STAGE1_LEVEL;
  localparam int STAGE1_LENGTH = list_length(STAGE1_LEVEL);
  localparam int STAGE2_NODES  = 256 >> STAGE2_LEVEL;
  localparam int STAGE2_LENGTH = list_length(STAGE2_LEVEL);
  localparam int ORDER_NODES   = STAGE2_NODES / 2;

  // The tree reads these registers through generate-block aliases, whose
  // names synthesis would otherwise give the flip-flops. The keep attribute
  // holds the stage names for the stage report.
  (* keep *) logic [STAGE1_NODES-1:0][STAGE1_LENGTH-1:0][2:0]              stage1_lrp_magnitude;
  (* keep *) logic [STAGE1_NODES-1:0][STAGE1_LENGTH-1:0][STAGE1_LEVEL-1:0] stage1_lrp_position;
  (* keep *) logic [STAGE2_NODES-1:0][STAGE2_LENGTH-1:0][2:0]              stage2_lrp_magnitude;
  (* keep *) logic [STAGE2_NODES-1:0][STAGE2_LENGTH-1:0][STAGE2_LEVEL-1:0] stage2_lrp_position;
  (* keep *) logic [ORDER_NODES-1:0][STAGE2_LENGTH-1:0][STAGE2_LENGTH-1:0] stage2_lrp_order;

  for (genvar level = 1; level <= 8; level++) begin : gen_level
    localparam int NODES  = 256 >> level;
    localparam int LENGTH = list_length(level);

    logic [NODES-1:0][LENGTH-1:0][2:0]       magnitude;
    logic [NODES-1:0][LENGTH-1:0][level-1:0] position;

    if (level == 1) begin : gen_pair
      // Pairs of positions in order, the left first on a tie
      always_comb begin
        for (int node = 0; node < NODES; node++) begin
          if (received_magnitude[2 * node] <= received_magnitude[2 * node + 1]) begin
            magnitude[node] = {received_magnitude[2 * node + 1], received_magnitude[2 * node]};
            position[node] = 2'b10;
          end else begin
            magnitude[node] = {received_magnitude[2 * node], received_magnitude[2 * node + 1]};
            position[node] = 2'b01;
          end
        end
      end
    end else begin : gen_merge
      localparam int INPUT_LENGTH = list_length(level - 1);

      logic [2*NODES-1:0][INPUT_LENGTH-1:0][2:0]            source_magnitude;
      logic [2*NODES-1:0][INPUT_LENGTH-1:0][level-2:0]      source_position;
      logic [NODES-1:0][INPUT_LENGTH-1:0][INPUT_LENGTH-1:0] order;
      logic [NODES-1:0][INPUT_LENGTH-1:0][INPUT_LENGTH-1:0] source_order;
      logic [2*NODES-1:0][INPUT_LENGTH-1:0][2:0]            compare_magnitude;

      // The order after stage 2 is compared ahead of the register.
      if (level - 1 == STAGE1_LEVEL) begin : gen_from_stage1
        assign source_magnitude = stage1_lrp_magnitude;
        assign source_position = stage1_lrp_position;
        assign compare_magnitude = stage1_lrp_magnitude;
        assign source_order = order;
      end else if (level - 1 == STAGE2_LEVEL) begin : gen_from_stage2
        assign source_magnitude = stage2_lrp_magnitude;
        assign source_position = stage2_lrp_position;
        assign compare_magnitude = gen_level[level-1].magnitude;
        assign source_order = stage2_lrp_order;
      end else begin : gen_direct
        assign source_magnitude = gen_level[level-1].magnitude;
        assign source_position = gen_level[level-1].position;
        assign compare_magnitude = gen_level[level-1].magnitude;
        assign source_order = order;
      end

      // Left entry i comes before right entry j when its magnitude is not
      // larger.
      always_comb begin
        for (int node = 0; node < NODES; node++) begin
          for (int left = 0; left < INPUT_LENGTH; left++) begin
            for (int right = 0; right < INPUT_LENGTH; right++) begin
              order[node][left][right] = (compare_magnitude[2 * node][left] <= compare_magnitude[2 * node + 1][right]);
            end
          end
        end
      end

      for (genvar node = 0; node < NODES; node++) begin : gen_node
        scd_lrp_merge #(
          .INPUT_LENGTH  (INPUT_LENGTH),
          .OUTPUT_LENGTH (LENGTH),
          .INPUT_WIDTH   (level - 1)
        ) u_merge (
          .left_first       (source_order[node]),
          .left_magnitude   (source_magnitude[2*node]),
          .left_position    (source_position[2*node]),
          .right_magnitude  (source_magnitude[2*node+1]),
          .right_position   (source_position[2*node+1]),
          .merged_magnitude (magnitude[node]),
          .merged_position  (position[node])
        );
      end
    end
  end

  logic              stage1_clock;
  logic              stage1_valid;
  logic              stage1_decode;
  logic [2:0]        stage1_block;
  logic [2:0]        stage1_bank;
  logic [3:0]        stage1_row;
  logic [7:0]        stage1_toggled;
  logic [255:0]      stage1_sign;
  logic [255:0][2:0] stage1_magnitude;
  logic [16:0]       stage1_syndrome;

  scd_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (row_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= row_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    stage1_decode <= row_decode;
    stage1_block <= row_block;
    stage1_bank <= row_bank;
    stage1_row <= row_index;
    stage1_toggled <= diag_toggled;
    stage1_sign <= received_sign;
    stage1_magnitude <= received_magnitude;
    stage1_syndrome <= received_syndrome;
    stage1_lrp_magnitude <= gen_level[STAGE1_LEVEL].magnitude;
    stage1_lrp_position <= gen_level[STAGE1_LEVEL].position;
  end

  // --------------------------------------------------------------------------
  // Stage 2: middle tree levels
  // --------------------------------------------------------------------------

  logic              stage2_clock;
  logic              stage2_valid;
  logic              stage2_decode;
  logic [2:0]        stage2_block;
  logic [2:0]        stage2_bank;
  logic [3:0]        stage2_row;
  logic [7:0]        stage2_toggled;
  logic [255:0]      stage2_sign;
  logic [255:0][2:0] stage2_magnitude;
  logic [16:0]       stage2_syndrome;

  scd_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    stage2_decode <= stage1_decode;
    stage2_block <= stage1_block;
    stage2_bank <= stage1_bank;
    stage2_row <= stage1_row;
    stage2_toggled <= stage1_toggled;
    stage2_sign <= stage1_sign;
    stage2_magnitude <= stage1_magnitude;
    stage2_syndrome <= stage1_syndrome;
    stage2_lrp_magnitude <= gen_level[STAGE2_LEVEL].magnitude;
    stage2_lrp_position <= gen_level[STAGE2_LEVEL].position;
    stage2_lrp_order <= gen_level[STAGE2_LEVEL+1].gen_merge.order;
  end

  // --------------------------------------------------------------------------
  // Stage 3: selection of the next level and the last tree levels
  // --------------------------------------------------------------------------

  logic                          stage3_clock;
  logic                          stage3_valid;
  logic                          stage3_decode;
  logic [2:0]                    stage3_block;
  logic [2:0]                    stage3_bank;
  logic [3:0]                    stage3_row;
  logic [7:0]                    stage3_toggled;
  logic [255:0]                  stage3_sign;
  logic [255:0][2:0]             stage3_magnitude;
  logic [16:0]                   stage3_syndrome;
  logic [LRP_COUNT-1:0][2:0]     stage3_lrp_magnitude;
  logic [LRP_COUNT-1:0][7:0]     stage3_lrp_position;
  logic [LRP_COUNT-1:0][31:0]    stage3_lrp_position_select;

  scd_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clock) begin
    stage3_decode <= stage2_decode;
    stage3_block <= stage2_block;
    stage3_bank <= stage2_bank;
    stage3_row <= stage2_row;
    stage3_toggled <= stage2_toggled;
    stage3_sign <= stage2_sign;
    stage3_magnitude <= stage2_magnitude;
    stage3_syndrome <= stage2_syndrome;
    stage3_lrp_magnitude <= gen_level[8].magnitude[0];
    stage3_lrp_position <= gen_level[8].position[0];
    for (int lrp = 0; lrp < LRP_COUNT; lrp++) begin
      stage3_lrp_position_select[lrp] <= predecode(gen_level[8].position[0][lrp]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: pattern syndromes and weights
  // --------------------------------------------------------------------------

  // The least-reliable positions and the pattern syndromes are registered
  // as predecode lines, and every line drives one row or column of a table
  // decode, to keep the registers within 16 loads.

  logic [LRP_COUNT-1:0][255:0]               lrp_select;
  logic [LRP_COUNT-1:0][16:0]                lrp_column;
  logic [NUM_PATTERNS-1:0][16:0]             pattern_syndrome;
  logic [NUM_PATTERNS-1:0][WEIGHT_WIDTH-1:0] pattern_weight;

  for (genvar lrp = 0; lrp < LRP_COUNT; lrp++) begin : gen_column
    scd_select_decode u_decode (
      .upper  (stage3_lrp_position_select[lrp][31:16]),
      .lower  (stage3_lrp_position_select[lrp][15:0]),
      .select (lrp_select[lrp])
    );

    assign lrp_column[lrp] = {1'b1, read_column(lrp_select[lrp])};
  end

  always_comb begin
    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
      pattern_syndrome[pattern] = stage3_syndrome;
      pattern_weight[pattern] = '0;
      for (int lrp = 0; lrp < LRP_COUNT; lrp++) begin
        if (pattern[lrp]) begin
          pattern_syndrome[pattern] = pattern_syndrome[pattern] ^ lrp_column[lrp];
          pattern_weight[pattern] = pattern_weight[pattern] + WEIGHT_WIDTH'(stage3_lrp_magnitude[lrp]);
        end
      end
    end
  end

  logic                                      stage4_clock;
  logic                                      stage4_valid;
  logic                                      stage4_decode;
  logic [2:0]                                stage4_block;
  logic [2:0]                                stage4_bank;
  logic [3:0]                                stage4_row;
  logic [7:0]                                stage4_toggled;
  logic [255:0]                              stage4_sign;
  logic [255:0][2:0]                         stage4_magnitude;
  logic [16:0]                               stage4_syndrome;
  logic [LRP_COUNT-1:0][7:0]                 stage4_lrp_position;
  logic [NUM_PATTERNS-1:0][31:0]             stage4_pattern_s1_select;
  logic [NUM_PATTERNS-1:0][31:0]             stage4_pattern_s3_select;
  logic [NUM_PATTERNS-1:0]                   stage4_pattern_parity;
  logic [NUM_PATTERNS-1:0][WEIGHT_WIDTH-1:0] stage4_weight;

  scd_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (stage3_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge stage4_clock) begin
    stage4_decode <= stage3_decode;
    stage4_block <= stage3_block;
    stage4_bank <= stage3_bank;
    stage4_row <= stage3_row;
    stage4_toggled <= stage3_toggled;
    stage4_sign <= stage3_sign;
    stage4_magnitude <= stage3_magnitude;
    stage4_syndrome <= stage3_syndrome;
    stage4_lrp_position <= stage3_lrp_position;
    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
      stage4_pattern_s1_select[pattern] <= predecode(pattern_syndrome[pattern][7:0]);
      stage4_pattern_s3_select[pattern] <= predecode(pattern_syndrome[pattern][15:8]);
      stage4_pattern_parity[pattern] <= pattern_syndrome[pattern][16];
    end
    stage4_weight <= pattern_weight;
  end

  // --------------------------------------------------------------------------
  // Stages 5 to 7: kernels
  // --------------------------------------------------------------------------

  logic [NUM_PATTERNS-1:0]       kernel_valid;
  logic [NUM_PATTERNS-1:0]       kernel_success;
  logic [NUM_PATTERNS-1:0][1:0]  kernel_count;
  logic [NUM_PATTERNS-1:0][7:0]  kernel_position_a;
  logic [NUM_PATTERNS-1:0][7:0]  kernel_position_b;
  logic [NUM_PATTERNS-1:0][31:0] kernel_select_a;
  logic [NUM_PATTERNS-1:0][31:0] kernel_select_b;

  // The kernel registers kstage1 to kstage3 are the stage 5 to 7
  // registers. A block that is not decoded leaves them unloaded, and its
  // kernel_valid stays low.
  for (genvar pattern = 0; pattern < NUM_PATTERNS; pattern++) begin : gen_pattern
    scd_bd_kernel u_kernel (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .in_valid           (stage4_valid & stage4_decode),
      .in_s1_select       (stage4_pattern_s1_select[pattern]),
      .in_s3_select       (stage4_pattern_s3_select[pattern]),
      .in_parity          (stage4_pattern_parity[pattern]),
      .kstage3_valid      (kernel_valid[pattern]),
      .kstage3_success    (kernel_success[pattern]),
      .kstage3_count      (kernel_count[pattern]),
      .kstage3_position_a (kernel_position_a[pattern]),
      .kstage3_position_b (kernel_position_b[pattern]),
      .kstage3_select_a   (kernel_select_a[pattern]),
      .kstage3_select_b   (kernel_select_b[pattern])
    );
  end

  logic                                      stage5_clock;
  logic                                      stage5_valid;
  logic                                      stage5_decode;
  logic [2:0]                                stage5_block;
  logic [2:0]                                stage5_bank;
  logic [3:0]                                stage5_row;
  logic [7:0]                                stage5_toggled;
  logic [255:0]                              stage5_sign;
  logic [255:0][2:0]                         stage5_magnitude;
  logic [16:0]                               stage5_syndrome;
  logic [LRP_COUNT-1:0][7:0]                 stage5_lrp_position;
  logic [NUM_PATTERNS-1:0][WEIGHT_WIDTH-1:0] stage5_weight;

  scd_clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (stage4_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage5_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge stage5_clock) begin
    stage5_decode <= stage4_decode;
    stage5_block <= stage4_block;
    stage5_bank <= stage4_bank;
    stage5_row <= stage4_row;
    stage5_toggled <= stage4_toggled;
    stage5_sign <= stage4_sign;
    stage5_magnitude <= stage4_magnitude;
    stage5_syndrome <= stage4_syndrome;
    stage5_lrp_position <= stage4_lrp_position;
    stage5_weight <= stage4_weight;
  end

  logic                                      stage6_clock;
  logic                                      stage6_valid;
  logic                                      stage6_decode;
  logic [2:0]                                stage6_block;
  logic [2:0]                                stage6_bank;
  logic [3:0]                                stage6_row;
  logic [7:0]                                stage6_toggled;
  logic [255:0]                              stage6_sign;
  logic [255:0][2:0]                         stage6_magnitude;
  logic [16:0]                               stage6_syndrome;
  logic [LRP_COUNT-1:0][7:0]                 stage6_lrp_position;
  logic [NUM_PATTERNS-1:0][WEIGHT_WIDTH-1:0] stage6_weight;

  scd_clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (stage5_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage6_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge stage6_clock) begin
    stage6_decode <= stage5_decode;
    stage6_block <= stage5_block;
    stage6_bank <= stage5_bank;
    stage6_row <= stage5_row;
    stage6_toggled <= stage5_toggled;
    stage6_sign <= stage5_sign;
    stage6_magnitude <= stage5_magnitude;
    stage6_syndrome <= stage5_syndrome;
    stage6_lrp_position <= stage5_lrp_position;
    stage6_weight <= stage5_weight;
  end

  logic                                      stage7_clock;
  logic                                      stage7_valid;
  logic                                      stage7_decode;
  logic [2:0]                                stage7_block;
  logic [2:0]                                stage7_bank;
  logic [3:0]                                stage7_row;
  logic [7:0]                                stage7_toggled;
  logic [255:0]                              stage7_sign;
  logic [16:0]                               stage7_syndrome;
  logic [LRP_COUNT-1:0][7:0]                 stage7_lrp_position;
  logic [NUM_PATTERNS-1:0][WEIGHT_WIDTH-1:0] stage7_weight;
  logic [MAGNITUDE_COPIES-1:0][255:0][2:0]   stage7_magnitude_copy;

  scd_clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (stage6_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage7_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge stage7_clock) begin
    stage7_decode <= stage6_decode;
    stage7_block <= stage6_block;
    stage7_bank <= stage6_bank;
    stage7_row <= stage6_row;
    stage7_toggled <= stage6_toggled;
    stage7_sign <= stage6_sign;
    stage7_syndrome <= stage6_syndrome;
    stage7_lrp_position <= stage6_lrp_position;
    stage7_weight <= stage6_weight;
  end

  // One copy of the magnitudes for every group of kernels keeps each bit
  // within 16 loads. Every copy has its own clock gate, which also keeps
  // synthesis from merging the copies (a keep attribute does not).
  for (genvar copy = 0; copy < MAGNITUDE_COPIES; copy++) begin : gen_copy
    logic copy_clock;

    scd_clock_gate u_gate_copy (
      .clk         (clk),
      .enable      (stage6_valid | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      stage7_magnitude_copy[copy] <= stage6_magnitude;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: magnitudes at the kernel flips
  // --------------------------------------------------------------------------

  logic [NUM_PATTERNS-1:0]                        pattern_success;
  logic [NUM_PATTERNS-1:0]                        has_flip_a;
  logic [NUM_PATTERNS-1:0]                        has_flip_b;
  logic [NUM_PATTERNS-1:0][LOOKUP_PARTS-1:0][2:0] flip_magnitude_a;
  logic [NUM_PATTERNS-1:0][LOOKUP_PARTS-1:0][2:0] flip_magnitude_b;

  // Each pattern gets its own block, because the synthesis front end unrolls
  // at most 4000 loop iterations in one block.
  for (genvar pattern = 0; pattern < NUM_PATTERNS; pattern++) begin : gen_lookup
    always_comb begin
      pattern_success[pattern] = kernel_valid[pattern] & kernel_success[pattern];
      has_flip_a[pattern] = (kernel_count[pattern] != 2'd0);
      has_flip_b[pattern] = (kernel_count[pattern] == 2'd2);
      flip_magnitude_a[pattern] = lookup_magnitude(stage7_magnitude_copy[pattern / GROUP_SIZE], kernel_select_a[pattern]);
      flip_magnitude_b[pattern] = lookup_magnitude(stage7_magnitude_copy[pattern / GROUP_SIZE], kernel_select_b[pattern]);
    end
  end

  logic                                           stage8_clock;
  logic                                           stage8_valid;
  logic                                           stage8_decode;
  logic [2:0]                                     stage8_block;
  logic [2:0]                                     stage8_bank;
  logic [3:0]                                     stage8_row;
  logic [7:0]                                     stage8_toggled;
  logic [255:0]                                   stage8_sign;
  logic [127:0][2:0]                              stage8_row_magnitude;
  logic [16:0]                                    stage8_syndrome;
  logic [LRP_COUNT-1:0][7:0]                      stage8_lrp_position;
  logic [LRP_COUNT-1:0][23:0]                     stage8_lrp_position_select;
  logic [NUM_PATTERNS-1:0]                        stage8_success;
  logic [NUM_PATTERNS-1:0][WEIGHT_WIDTH-1:0]      stage8_weight;
  logic [NUM_PATTERNS-1:0][LOOKUP_PARTS-1:0][2:0] stage8_flip_magnitude_a;
  logic [NUM_PATTERNS-1:0][LOOKUP_PARTS-1:0][2:0] stage8_flip_magnitude_b;
  logic [NUM_PATTERNS-1:0]                        stage8_has_flip_a;
  logic [NUM_PATTERNS-1:0]                        stage8_has_flip_b;
  logic [NUM_PATTERNS-1:0][7:0]                   stage8_position_a;
  logic [NUM_PATTERNS-1:0][7:0]                   stage8_position_b;

  scd_clock_gate u_gate_stage8 (
    .clk         (clk),
    .enable      (stage7_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage8_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
    end
  end

  always_ff @(posedge stage8_clock) begin
    stage8_decode <= stage7_decode;
    stage8_block <= stage7_block;
    stage8_bank <= stage7_bank;
    stage8_row <= stage7_row;
    stage8_toggled <= stage7_toggled;
    stage8_sign <= stage7_sign;
    stage8_row_magnitude <= stage7_magnitude_copy[0][255:128];
    stage8_syndrome <= stage7_syndrome;
    stage8_lrp_position <= stage7_lrp_position;
    for (int lrp = 0; lrp < LRP_COUNT; lrp++) begin
      stage8_lrp_position_select[lrp] <= 24'(predecode(stage7_lrp_position[lrp]));
    end
    stage8_success <= pattern_success;
    stage8_weight <= stage7_weight;
    stage8_flip_magnitude_a <= flip_magnitude_a;
    stage8_flip_magnitude_b <= flip_magnitude_b;
    stage8_has_flip_a <= has_flip_a;
    stage8_has_flip_b <= has_flip_b;
    stage8_position_a <= kernel_position_a;
    stage8_position_b <= kernel_position_b;
  end

  // --------------------------------------------------------------------------
  // Stage 9: metrics and winner
  // --------------------------------------------------------------------------

  logic [NUM_PATTERNS-1:0][2:0]              magnitude_a;
  logic [NUM_PATTERNS-1:0][2:0]              magnitude_b;
  logic [NUM_PATTERNS-1:0]                   cancel_a;
  logic [NUM_PATTERNS-1:0]                   cancel_b;
  logic [NUM_PATTERNS-1:0]                   keep_a;
  logic [NUM_PATTERNS-1:0]                   keep_b;
  logic [NUM_PATTERNS-1:0][LRP_COUNT-1:0]    lrp_include;
  logic [NUM_PATTERNS-1:0][METRIC_WIDTH-1:0] metric;
  logic [NUM_PATTERNS-1:0]                   winner;

  always_comb begin
    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
      magnitude_a[pattern] = '0;
      magnitude_b[pattern] = '0;
      for (int part = 0; part < LOOKUP_PARTS; part++) begin
        magnitude_a[pattern] = magnitude_a[pattern] | stage8_flip_magnitude_a[pattern][part];
        magnitude_b[pattern] = magnitude_b[pattern] | stage8_flip_magnitude_b[pattern][part];
      end
    end
  end

  // A kernel flip on a position of the pattern cancels both.
  always_comb begin
    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
      cancel_a[pattern] = 1'b0;
      cancel_b[pattern] = 1'b0;
      for (int lrp = 0; lrp < LRP_COUNT; lrp++) begin
        logic match_a;
        logic match_b;
        match_a = pattern[lrp] && stage8_has_flip_a[pattern] && (stage8_position_a[pattern] == stage8_lrp_position[lrp]);
        match_b = pattern[lrp] && stage8_has_flip_b[pattern] && (stage8_position_b[pattern] == stage8_lrp_position[lrp]);
        cancel_a[pattern] = cancel_a[pattern] | match_a;
        cancel_b[pattern] = cancel_b[pattern] | match_b;
        lrp_include[pattern][lrp] = pattern[lrp] && !match_a && !match_b;
      end
      keep_a[pattern] = stage8_has_flip_a[pattern] & ~cancel_a[pattern];
      keep_b[pattern] = stage8_has_flip_b[pattern] & ~cancel_b[pattern];
    end
  end

  // The metric adds the kernel flips off the pattern and takes back the
  // pattern positions that a kernel flip cancels.
  always_comb begin
    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
      logic [METRIC_WIDTH-1:0] term_a;
      logic [METRIC_WIDTH-1:0] term_b;
      term_a = '0;
      term_b = '0;
      if (keep_a[pattern]) begin
        term_a = METRIC_WIDTH'(magnitude_a[pattern]);
      end
      if (cancel_a[pattern]) begin
        term_a = -METRIC_WIDTH'(magnitude_a[pattern]);
      end
      if (keep_b[pattern]) begin
        term_b = METRIC_WIDTH'(magnitude_b[pattern]);
      end
      if (cancel_b[pattern]) begin
        term_b = -METRIC_WIDTH'(magnitude_b[pattern]);
      end
      metric[pattern] = METRIC_WIDTH'(stage8_weight[pattern]) + term_a + term_b;
    end
  end

  // Least metric wins, and a lower pattern wins a tie.
  always_comb begin
    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
      winner[pattern] = stage8_success[pattern];
      for (int other = 0; other < NUM_PATTERNS; other++) begin
        if (other < pattern) begin
          winner[pattern] = winner[pattern] & ~(stage8_success[other] & (metric[other] <= metric[pattern]));
        end
        if (other > pattern) begin
          winner[pattern] = winner[pattern] & ~(stage8_success[other] & (metric[other] < metric[pattern]));
        end
      end
    end
  end

  // Crossing columns of the candidate flips. The least-reliable positions
  // come predecoded, upper lines 0 to 7 for the diagonal part.
  logic [NUM_PATTERNS-1:0][23:0] cross_select_a;
  logic [NUM_PATTERNS-1:0][23:0] cross_select_b;
  logic [LRP_COUNT-1:0][127:0]   lrp_cross_select;
  logic [NUM_PATTERNS-1:0][16:0] cross_a;
  logic [NUM_PATTERNS-1:0][16:0] cross_b;
  logic [LRP_COUNT-1:0][16:0]    lrp_cross;

  always_comb begin
    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
      cross_select_a[pattern] = 24'(predecode(stage8_position_a[pattern]));
      cross_select_b[pattern] = 24'(predecode(stage8_position_b[pattern]));
      cross_a[pattern] = read_cross(cross_select_a[pattern]);
      cross_b[pattern] = read_cross(cross_select_b[pattern]);
    end
  end

  for (genvar lrp = 0; lrp < LRP_COUNT; lrp++) begin : gen_cross
    scd_select_decode #(
      .ROWS (8)
    ) u_decode (
      .upper  (stage8_lrp_position_select[lrp][23:16]),
      .lower  (stage8_lrp_position_select[lrp][15:0]),
      .select (lrp_cross_select[lrp])
    );

    assign lrp_cross[lrp] = read_cross_decoded(lrp_cross_select[lrp]);
  end

  logic                                   stage9_clock;
  logic                                   stage9_valid;
  logic                                   stage9_decode;
  logic [2:0]                             stage9_block;
  logic [2:0]                             stage9_bank;
  logic [3:0]                             stage9_row;
  logic [7:0]                             stage9_toggled;
  logic [255:0]                           stage9_sign;
  // Kept, so that the flip-flops take this name and not the write-back's
  (* keep *) logic [127:0][2:0]           stage9_row_magnitude;
  logic [16:0]                            stage9_syndrome;
  logic [LRP_COUNT-1:0][7:0]              stage9_lrp_position;
  logic [NUM_PATTERNS-1:0]                stage9_winner;
  logic [NUM_PATTERNS-1:0]                stage9_keep_a;
  logic [NUM_PATTERNS-1:0]                stage9_keep_b;
  logic [NUM_PATTERNS-1:0][7:0]           stage9_position_a;
  logic [NUM_PATTERNS-1:0][7:0]           stage9_position_b;
  logic [NUM_PATTERNS-1:0][LRP_COUNT-1:0] stage9_lrp_include;
  logic [NUM_PATTERNS-1:0][16:0]          stage9_cross_a;
  logic [NUM_PATTERNS-1:0][16:0]          stage9_cross_b;
  logic [LRP_COUNT-1:0][16:0]             stage9_lrp_cross;

  scd_clock_gate u_gate_stage9 (
    .clk         (clk),
    .enable      (stage8_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage9_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage9_valid <= 1'b0;
    end else begin
      stage9_valid <= stage8_valid;
    end
  end

  always_ff @(posedge stage9_clock) begin
    stage9_decode <= stage8_decode;
    stage9_block <= stage8_block;
    stage9_bank <= stage8_bank;
    stage9_row <= stage8_row;
    stage9_toggled <= stage8_toggled;
    stage9_sign <= stage8_sign;
    stage9_row_magnitude <= stage8_row_magnitude;
    stage9_syndrome <= stage8_syndrome;
    stage9_lrp_position <= stage8_lrp_position;
    stage9_winner <= winner;
    stage9_keep_a <= keep_a;
    stage9_keep_b <= keep_b;
    stage9_position_a <= stage8_position_a;
    stage9_position_b <= stage8_position_b;
    stage9_lrp_include <= lrp_include;
    stage9_cross_a <= cross_a;
    stage9_cross_b <= cross_b;
    stage9_lrp_cross <= lrp_cross;
  end

  // --------------------------------------------------------------------------
  // Stage 10: flip set, write-back and handover
  // --------------------------------------------------------------------------

  logic                 success;
  logic                 selected_keep_a;
  logic                 selected_keep_b;
  logic [7:0]           selected_position_a;
  logic [7:0]           selected_position_b;
  logic [LRP_COUNT-1:0] selected_lrp_include;
  logic [16:0]          selected_cross_a;
  logic [16:0]          selected_cross_b;

  always_comb begin
    success = |stage9_winner;
    selected_keep_a = 1'b0;
    selected_keep_b = 1'b0;
    selected_position_a = '0;
    selected_position_b = '0;
    selected_lrp_include = '0;
    selected_cross_a = '0;
    selected_cross_b = '0;
    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
      selected_keep_a = selected_keep_a | (stage9_winner[pattern] & stage9_keep_a[pattern]);
      selected_keep_b = selected_keep_b | (stage9_winner[pattern] & stage9_keep_b[pattern]);
      selected_position_a = selected_position_a | ({8{stage9_winner[pattern]}} & stage9_position_a[pattern]);
      selected_position_b = selected_position_b | ({8{stage9_winner[pattern]}} & stage9_position_b[pattern]);
      selected_lrp_include = selected_lrp_include | ({LRP_COUNT{stage9_winner[pattern]}} & stage9_lrp_include[pattern]);
      selected_cross_a = selected_cross_a | ({17{stage9_winner[pattern]}} & stage9_cross_a[pattern]);
      selected_cross_b = selected_cross_b | ({17{stage9_winner[pattern]}} & stage9_cross_b[pattern]);
    end
  end

  logic [255:0]       flip_mask;
  logic [255:0]       corrected_sign;
  logic [511:0]       corrected_row_llr;
  logic [7:0]         diag_write;
  logic [7:0][16:0]   cross_delta;
  logic [2:0]         flip_count;

  always_comb begin
    flip_mask = position_select(selected_position_a, selected_keep_a);
    flip_mask = flip_mask | position_select(selected_position_b, selected_keep_b);
    for (int lrp = 0; lrp < LRP_COUNT; lrp++) begin
      flip_mask = flip_mask | position_select(stage9_lrp_position[lrp], selected_lrp_include[lrp]);
    end
  end

  assign corrected_sign = stage9_sign ^ flip_mask;

  always_comb begin
    for (int column = 0; column < 128; column++) begin
      corrected_row_llr[4 * column + 3] = corrected_sign[128 + column];
      corrected_row_llr[4 * column +: 3] = stage9_row_magnitude[column];
    end
  end

  // Each flip lands in the tile column given by its position bits 7:4.
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic hit_a;
      logic hit_b;
      hit_a = selected_keep_a && (selected_position_a[7:4] == 4'(column));
      hit_b = selected_keep_b && (selected_position_b[7:4] == 4'(column));
      diag_write[column] = stage9_toggled[column] | hit_a | hit_b;
      cross_delta[column] = ({17{hit_a}} & selected_cross_a) ^ ({17{hit_b}} & selected_cross_b);
      for (int lrp = 0; lrp < LRP_COUNT; lrp++) begin
        logic hit_lrp;
        hit_lrp = selected_lrp_include[lrp] && (stage9_lrp_position[lrp][7:4] == 4'(column));
        diag_write[column] = diag_write[column] | hit_lrp;
        cross_delta[column] = cross_delta[column] ^ ({17{hit_lrp}} & stage9_lrp_cross[lrp]);
      end
    end
  end

  always_comb begin
    flip_count = 3'(selected_keep_a) + 3'(selected_keep_b);
    for (int lrp = 0; lrp < LRP_COUNT; lrp++) begin
      flip_count = flip_count + 3'(selected_lrp_include[lrp]);
    end
  end

  // The outputs are the stage 10 registers.
  logic stage10_clock;

  scd_clock_gate u_gate_stage10 (
    .clk         (clk),
    .enable      (stage9_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage10_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage10_valid <= 1'b0;
    end else begin
      stage10_valid <= stage9_valid;
    end
  end

  always_ff @(posedge stage10_clock) begin
    stage10_decode <= stage9_decode;
    stage10_block <= stage9_block;
    stage10_bank <= stage9_bank;
    stage10_row <= stage9_row;
    stage10_row_llr <= corrected_row_llr;
    stage10_diag_sign <= corrected_sign[127:0];
    stage10_diag_write <= diag_write;
    stage10_success <= success;
    stage10_syndrome <= success ? 17'd0 : stage9_syndrome;
    stage10_flip_count <= flip_count;
    stage10_cross_delta <= cross_delta;
  end

endmodule
