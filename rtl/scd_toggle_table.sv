// ============================================================================
// scd_toggle_table.sv   pending hard flips, eight entries per tile column
// ============================================================================

module scd_toggle_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lookup_valid,
  input  logic [55:0]  lookup_address,
  output logic [127:0] lookup_mask,
  output logic [7:0]   lookup_hit,

  input  logic [2:0]   search_column_a,
  input  logic [6:0]   search_address_a,
  input  logic [2:0]   search_column_b,
  input  logic [6:0]   search_address_b,
  output logic [7:0]   search_match_a,
  output logic [7:0]   search_match_b,

  input  logic         insert_enable,
  input  logic         insert_two,
  input  logic         insert_same_word,
  input  logic [2:0]   insert_column_a,
  input  logic [3:0]   insert_lane_a,
  input  logic [6:0]   insert_address_a,
  input  logic [7:0]   insert_match_a,
  input  logic [2:0]   insert_column_b,
  input  logic [3:0]   insert_lane_b,
  input  logic [6:0]   insert_address_b,
  input  logic [7:0]   insert_match_b,
  output logic         insert_ready
);

  // --------------------------------------------------------------------------
  // Entry state, gathered by column
  // --------------------------------------------------------------------------

  logic [7:0][7:0]      entry_valid;
  logic [7:0][7:0][6:0] entry_address;

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  // The match is taken on the addresses alone. The apply cycle masks it with
  // the valid bits of that cycle, after the frees of the cycle before.
  logic [7:0][6:0] column_address_a;
  logic [7:0][6:0] column_address_b;

  assign column_address_a = entry_address[search_column_a];
  assign column_address_b = entry_address[search_column_b];

  for (genvar e = 0; e < 8; e++) begin : gen_search
    assign search_match_a[e] = (column_address_a[e] == search_address_a);
    assign search_match_b[e] = (column_address_b[e] == search_address_b);
  end

  // --------------------------------------------------------------------------
  // Capacity at the start of the apply cycle
  // --------------------------------------------------------------------------

  logic [7:0] valid_a;
  logic [7:0] valid_b;
  logic       hit_a;
  logic       hit_b;
  logic       need_a;
  logic       need_b;
  logic       same_column;

  assign valid_a     = entry_valid[insert_column_a];
  assign valid_b     = entry_valid[insert_column_b];
  assign hit_a       = |(insert_match_a & valid_a);
  assign hit_b       = |(insert_match_b & valid_b);
  assign need_a      = ~hit_a;
  assign need_b      = insert_two & ~hit_b & ~insert_same_word;
  assign same_column = (insert_column_a == insert_column_b);

  // Lowest and second lowest free entry of every column
  logic [7:0][7:0] first_free;
  logic [7:0][7:0] second_free;
  logic [7:0]      has_one_free;
  logic [7:0]      has_two_free;

  for (genvar c = 0; c < 8; c++) begin : gen_free
    logic [7:0] free;
    logic [7:0] rest;

    assign free            = ~entry_valid[c];
    assign first_free[c]   = free & ~(free - 8'd1);
    assign rest            = free & ~first_free[c];
    assign second_free[c]  = rest & ~(rest - 8'd1);
    assign has_one_free[c] = |free;
    assign has_two_free[c] = |rest;
  end

  always_comb begin
    insert_ready = (~need_a | has_one_free[insert_column_a])
                 & (~need_b | has_one_free[insert_column_b]);
    if (need_a & need_b & same_column) begin
      insert_ready = has_two_free[insert_column_a];
    end
  end

  // Entries that take each flip. Two flips to one word without an entry
  // share the entry of the first.
  logic [7:0] place_a;
  logic [7:0] place_b;
  logic       b_shares_a;
  logic       b_separate;

  assign b_shares_a = insert_two & insert_same_word & ~hit_a;
  assign b_separate = insert_two & ~b_shares_a;
  assign place_a    = hit_a ? (insert_match_a & valid_a) : first_free[insert_column_a];
  assign place_b    = hit_b ? (insert_match_b & valid_b)
                    : (need_a & same_column) ? second_free[insert_column_b]
                    : first_free[insert_column_b];

  logic [15:0] lane_bit_a;
  logic [15:0] lane_bit_b;

  assign lane_bit_a = 16'd1 << insert_lane_a;
  assign lane_bit_b = 16'd1 << insert_lane_b;

  // --------------------------------------------------------------------------
  // Columns and entries
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 8; c++) begin : gen_column

    logic [6:0]       read_address;
    logic [7:0]       read_hit;
    logic [7:0]       target_a;
    logic [7:0]       target_b;
    logic [7:0][15:0] hit_mask;

    // Entries that would take each flip. The insert enable, the apply
    // decision, reaches only the clock gates and the valid bits.
    assign read_address = lookup_address[7*c+6:7*c];
    assign target_a     = place_a & {8{insert_column_a == 3'(c)}};
    assign target_b     = (place_b & {8{b_separate & (insert_column_b == 3'(c))}})
                        | (target_a & {8{b_shares_a}});

    for (genvar e = 0; e < 8; e++) begin : gen_entry

      logic        valid;
      logic [6:0]  address;
      logic [15:0] mask;
      logic        takes;
      logic        land;
      logic        allocate;
      logic [15:0] lanes;

      assign read_hit[e] = lookup_valid & valid & (address == read_address);
      assign hit_mask[e] = mask & {16{read_hit[e]}};

      assign takes    = target_a[e] | target_b[e];
      assign land     = insert_enable & takes;
      assign allocate = takes & ~valid;
      assign lanes    = (lane_bit_a & {16{target_a[e]}}) | (lane_bit_b & {16{target_b[e]}});

      // Valid
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= land | (valid & ~read_hit[e]);
        end
      end

      // Word address
      logic address_clk;

      scd_clock_gate u_address_gate (
        .clk         (clk),
        .enable      ((insert_enable & allocate) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
      );

      always_ff @(posedge address_clk) begin
        address <= target_a[e] ? insert_address_a : insert_address_b;
      end

      // Toggle mask. A read never frees an entry in the cycle a flip lands
      // on it, because the visit schedule keeps flips away from the words
      // being read.
      logic mask_clk;

      scd_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (land | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      always_ff @(posedge mask_clk) begin
        mask <= (allocate ? 16'd0 : mask) ^ lanes;
      end

      assign entry_valid[c][e]   = valid;
      assign entry_address[c][e] = address;

    end

    // Lookup answer
    always_comb begin
      lookup_mask[16*c+15:16*c] = '0;
      for (int e = 0; e < 8; e++) begin
        lookup_mask[16*c+15:16*c] = lookup_mask[16*c+15:16*c] | hit_mask[e];
      end
    end

    assign lookup_hit[c] = |read_hit;

  end

endmodule
