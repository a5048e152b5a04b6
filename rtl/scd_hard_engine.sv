// ============================================================================
// scd_hard_engine.sv   syndrome window, hard decodes and toggle table
// ============================================================================

module scd_hard_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_accept,
  input  logic [4:0]   beat_index,
  input  logic [2:0]   beat_block,
  input  logic [2:0]   beat_bank,
  input  logic [3:0]   beat_history,

  input  logic         wb_valid,
  input  logic [2:0]   wb_block,
  input  logic [2:0]   wb_bank,
  input  logic [3:0]   wb_row,
  input  logic         ho_decode,
  input  logic [16:0]  ho_syndrome,
  input  logic [135:0] ho_cross_delta,

  input  logic         lookup_valid,
  input  logic [55:0]  lookup_address,
  output logic [127:0] lookup_mask,
  output logic [7:0]   lookup_hit,

  output logic         hard_apply,
  output logic [1:0]   hard_flip_count
);

  // --------------------------------------------------------------------------
  // Syndrome columns
  // --------------------------------------------------------------------------

  // Column of position p: {1, alpha^(3(254-p)), alpha^(254-p)}, and
  // {1, 0, 0} for the overall parity bit at p = 255.
  function automatic logic [255:0][16:0] build_column_table();
    logic [254:0][7:0]  power;
    logic [255:0][16:0] table_value;
    logic [7:0]         element;
    element = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      power[exponent] = element;
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1d : 8'h00);
    end
    for (int position = 0; position < 255; position++) begin
      table_value[position] = {1'b1, power[(3 * (254 - position)) % 255], power[254 - position]};
    end
    table_value[255] = {1'b1, 16'h0000};
    return table_value;
  endfunction

  localparam logic [255:0][16:0] COLUMN_TABLE = build_column_table();

  // --------------------------------------------------------------------------
  // Handover
  // --------------------------------------------------------------------------

  // The write-back stage is captured two cycles ahead of the rebuild. The
  // even tile columns are routed to their ports in the first cycle and the
  // odd ones in the second, which is also the rebuild cycle.
  logic         handover_even;
  logic         handover_odd;
  logic [2:0]   handover_block;
  logic [2:0]   handover_bank;
  logic [3:0]   handover_row;
  logic         handover_decode;
  logic [16:0]  handover_syndrome;
  logic [135:0] handover_delta;
  logic [7:0]   handover_flipped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handover_even <= 1'b0;
      handover_odd  <= 1'b0;
    end else begin
      handover_even <= wb_valid;
      handover_odd  <= handover_even;
    end
  end

  logic handover_clk;

  scd_clock_gate u_handover_gate (
    .clk         (clk),
    .enable      (wb_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    handover_block    <= wb_block;
    handover_bank     <= wb_bank;
    handover_row      <= wb_row;
    handover_decode   <= ho_decode;
    handover_syndrome <= ho_syndrome;
    handover_delta    <= ho_cross_delta;
    for (int c = 0; c < 8; c++) begin
      handover_flipped[c] <= |ho_cross_delta[17*c +: 17];
    end
  end

  // --------------------------------------------------------------------------
  // Visit sequencer (cycle A0)
  // --------------------------------------------------------------------------

  // Window writes that cancel each stage, checked further down
  logic [5:0][2:0] check_bank;
  logic [5:0][3:0] check_row;
  logic [5:0]      check_written;

  // Beat k of row r visits codeword n - FIRST_PASS (odd k) or n - SECOND_PASS
  // (even k), with n = 16B + r.
  localparam logic [4:0] FIRST_PASS  = 5'd8;
  localparam logic [4:0] SECOND_PASS = 5'd25;

  logic [3:0] beat_row;
  logic [4:0] visit_distance;
  logic [1:0] blocks_back;
  logic       visit_start;
  logic [2:0] start_bank;
  logic [2:0] start_tag;
  logic [3:0] start_row;

  assign beat_row       = beat_index[4:1];
  assign visit_distance = beat_index[0] ? FIRST_PASS : SECOND_PASS;
  assign blocks_back    = {1'b0, visit_distance[4]} + {1'b0, (beat_row < visit_distance[3:0])};
  assign visit_start    = beat_accept & (beat_history >= {2'b00, blocks_back});
  assign start_bank     = (beat_bank >= {1'b0, blocks_back}) ? beat_bank - {1'b0, blocks_back}
                                                             : beat_bank + 3'd6 - {1'b0, blocks_back};
  assign start_tag      = beat_block - {1'b0, blocks_back};
  assign start_row      = beat_row - visit_distance[3:0];

  logic       visit_valid;
  logic [2:0] visit_bank;
  logic [3:0] visit_row;
  logic [2:0] visit_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
    end else begin
      visit_valid <= visit_start;
    end
  end

  logic visit_clk;

  scd_clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (visit_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    visit_bank <= start_bank;
    visit_row  <= start_row;
    visit_tag  <= start_tag;
  end

  assign check_bank[0] = visit_bank;
  assign check_row[0]  = visit_row;

  // --------------------------------------------------------------------------
  // Slot read (cycle V)
  // --------------------------------------------------------------------------

  logic [16:0] window_syndrome;
  logic        window_valid;
  logic [2:0]  window_tag;

  logic        read_valid;
  logic [16:0] read_syndrome;
  logic        read_slot_valid;
  logic [2:0]  read_slot_tag;
  logic [2:0]  read_bank;
  logic [3:0]  read_row;
  logic [2:0]  read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= visit_valid & ~check_written[0];
    end
  end

  logic read_clk;

  scd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (visit_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_syndrome   <= window_syndrome;
    read_slot_valid <= window_valid;
    read_slot_tag   <= window_tag;
    read_bank       <= visit_bank;
    read_row        <= visit_row;
    read_tag        <= visit_tag;
  end

  assign check_bank[1] = read_bank;
  assign check_row[1]  = read_row;

  // --------------------------------------------------------------------------
  // Hard kernel (cycles V+1 to V+3)
  // --------------------------------------------------------------------------

  logic       kernel_start;
  logic       kernel_success;
  logic [1:0] kernel_count;
  logic [7:0] kernel_position_a;
  logic [7:0] kernel_position_b;

  assign kernel_start = read_valid & read_slot_valid & (read_slot_tag == read_tag);

  // The kernel takes each syndrome byte as two 16-way predecodes.
  function automatic logic [31:0] predecode(input logic [7:0] index);
    logic [31:0] select;
    for (int value = 0; value < 16; value++) begin
      select[16 + value] = (index[7:4] == 4'(value));
      select[value] = (index[3:0] == 4'(value));
    end
    return select;
  endfunction

  // The kernel's own valid is left open: the stage valids below also carry
  // the cancellations by window writes. The predecoded positions are not
  // used here.
  /* verilator lint_off PINCONNECTEMPTY */
  scd_bd_kernel u_kernel (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (kernel_start),
    .in_s1_select       (predecode(read_syndrome[7:0])),
    .in_s3_select       (predecode(read_syndrome[15:8])),
    .in_parity          (read_syndrome[16]),
    .kstage3_valid      (),
    .kstage3_success    (kernel_success),
    .kstage3_count      (kernel_count),
    .kstage3_position_a (kernel_position_a),
    .kstage3_position_b (kernel_position_b),
    .kstage3_select_a   (),
    .kstage3_select_b   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic       solve1_valid;
  logic [2:0] solve1_bank;
  logic [3:0] solve1_row;
  logic [2:0] solve1_tag;
  logic       solve2_valid;
  logic [2:0] solve2_bank;
  logic [3:0] solve2_row;
  logic [2:0] solve2_tag;
  logic       solve3_valid;
  logic [2:0] solve3_bank;
  logic [3:0] solve3_row;
  logic [2:0] solve3_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve1_valid <= 1'b0;
      solve2_valid <= 1'b0;
      solve3_valid <= 1'b0;
    end else begin
      solve1_valid <= kernel_start & ~check_written[1];
      solve2_valid <= solve1_valid & ~check_written[2];
      solve3_valid <= solve2_valid & ~check_written[3];
    end
  end

  logic solve1_clk;
  logic solve2_clk;
  logic solve3_clk;

  scd_clock_gate u_solve1_gate (
    .clk         (clk),
    .enable      (kernel_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (solve1_clk)
  );

  scd_clock_gate u_solve2_gate (
    .clk         (clk),
    .enable      (solve1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (solve2_clk)
  );

  scd_clock_gate u_solve3_gate (
    .clk         (clk),
    .enable      (solve2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (solve3_clk)
  );

  always_ff @(posedge solve1_clk) begin
    solve1_bank <= read_bank;
    solve1_row  <= read_row;
    solve1_tag  <= read_tag;
  end

  always_ff @(posedge solve2_clk) begin
    solve2_bank <= solve1_bank;
    solve2_row  <= solve1_row;
    solve2_tag  <= solve1_tag;
  end

  always_ff @(posedge solve3_clk) begin
    solve3_bank <= solve2_bank;
    solve3_row  <= solve2_row;
    solve3_tag  <= solve2_tag;
  end

  assign check_bank[2] = solve1_bank;
  assign check_row[2]  = solve1_row;
  assign check_bank[3] = solve2_bank;
  assign check_row[3]  = solve2_row;
  assign check_bank[4] = solve3_bank;
  assign check_row[4]  = solve3_row;

  // --------------------------------------------------------------------------
  // Flip mapping and table search (cycle V+4)
  // --------------------------------------------------------------------------

  logic found;

  assign found = solve3_valid & kernel_success & (kernel_count != 2'd0);

  logic [6:0] address_a;
  logic [6:0] address_b;
  logic [2:0] cross_bank_a;
  logic [2:0] cross_bank_b;
  logic [3:0] cross_row_a;
  logic [3:0] cross_row_b;
  logic [2:0] cross_tag_a;
  logic [2:0] cross_tag_b;

  scd_flip_mapper u_map_a (
    .row_part     (kernel_position_a[7]),
    .column       (kernel_position_a[6:4]),
    .slot_bank    (solve3_bank),
    .slot_row     (solve3_row),
    .slot_tag     (solve3_tag),
    .word_address (address_a),
    .cross_bank   (cross_bank_a),
    .cross_row    (cross_row_a),
    .cross_tag    (cross_tag_a)
  );

  scd_flip_mapper u_map_b (
    .row_part     (kernel_position_b[7]),
    .column       (kernel_position_b[6:4]),
    .slot_bank    (solve3_bank),
    .slot_row     (solve3_row),
    .slot_tag     (solve3_tag),
    .word_address (address_b),
    .cross_bank   (cross_bank_b),
    .cross_row    (cross_row_b),
    .cross_tag    (cross_tag_b)
  );

  // Toggle table search
  logic [7:0] search_match_a;
  logic [7:0] search_match_b;

  // Apply stage registers
  logic       apply_valid;
  logic [2:0] apply_bank;
  logic [3:0] apply_row;
  logic       apply_two;
  logic [7:0] apply_position_a;
  logic [7:0] apply_position_b;
  logic [6:0] apply_address_a;
  logic [6:0] apply_address_b;
  logic [7:0] apply_match_a;
  logic [7:0] apply_match_b;
  logic [2:0] apply_cross_bank_a;
  logic [2:0] apply_cross_bank_b;
  logic [3:0] apply_cross_row_a;
  logic [3:0] apply_cross_row_b;
  logic [2:0] apply_cross_tag_a;
  logic [2:0] apply_cross_tag_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= found & ~check_written[4];
    end
  end

  logic apply_clk;

  scd_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (found | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_bank         <= solve3_bank;
    apply_row          <= solve3_row;
    apply_two          <= kernel_count[1];
    apply_position_a   <= kernel_position_a;
    apply_position_b   <= kernel_position_b;
    apply_address_a    <= address_a;
    apply_address_b    <= address_b;
    apply_match_a      <= search_match_a;
    apply_match_b      <= search_match_b;
    apply_cross_bank_a <= cross_bank_a;
    apply_cross_bank_b <= cross_bank_b;
    apply_cross_row_a  <= cross_row_a;
    apply_cross_row_b  <= cross_row_b;
    apply_cross_tag_a  <= cross_tag_a;
    apply_cross_tag_b  <= cross_tag_b;
  end

  assign check_bank[5] = apply_bank;
  assign check_row[5]  = apply_row;

  // --------------------------------------------------------------------------
  // Hard crossing queue
  // --------------------------------------------------------------------------

  // The front entry is due in the current cycle, the back entry a cycle
  // later. An applied decode always finds the queue empty.
  logic        apply;
  logic        queue_valid;
  logic        queue_back_valid;
  logic [2:0]  queue_bank;
  logic [3:0]  queue_row;
  logic [16:0] queue_delta;
  logic        queue_target_ok;
  logic [2:0]  back_bank;
  logic [3:0]  back_row;
  logic [2:0]  back_tag;
  logic [7:0]  back_position;
  logic        cross_applied;

  // Next front entry: the back entry, or the lower flip of a decode applied
  // in this cycle
  logic        next_valid;
  logic [2:0]  next_bank;
  logic [3:0]  next_row;
  logic [2:0]  next_tag;
  logic [7:0]  next_position;
  logic [16:0] next_delta;

  assign next_valid    = apply | queue_back_valid;
  assign next_bank     = queue_back_valid ? back_bank : apply_cross_bank_a;
  assign next_row      = queue_back_valid ? back_row : apply_cross_row_a;
  assign next_tag      = queue_back_valid ? back_tag : apply_cross_tag_a;
  assign next_position = queue_back_valid ? back_position : apply_position_a;
  assign next_delta    = COLUMN_TABLE[{~next_position[7], next_position[6:0]}];

  // The target's valid bit and tag are judged a cycle early, with the
  // rebuild that lands at the end of this cycle folded in.
  logic       target_valid;
  logic [2:0] target_tag;
  logic       target_rebuilt;
  logic       next_target_ok;

  assign target_rebuilt = handover_odd & (handover_bank == next_bank) & (handover_row == next_row);
  assign next_target_ok = target_rebuilt ? (handover_decode & (handover_block == next_tag))
                                         : (target_valid & (target_tag == next_tag));

  // A rebuild of the target slot in the cycle the update is due overrides it
  // in the slot's data path and cancels any decode of the slot by itself, so
  // the update needs no check against it.
  assign cross_applied = queue_valid & queue_target_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid      <= 1'b0;
      queue_back_valid <= 1'b0;
    end else begin
      queue_valid      <= next_valid;
      queue_back_valid <= apply & apply_two;
    end
  end

  logic queue_clk;
  logic back_clk;

  scd_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (next_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  scd_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_bank      <= next_bank;
    queue_row       <= next_row;
    queue_delta     <= next_delta;
    queue_target_ok <= next_target_ok;
  end

  always_ff @(posedge back_clk) begin
    back_bank     <= apply_cross_bank_b;
    back_row      <= apply_cross_row_b;
    back_tag      <= apply_cross_tag_b;
    back_position <= apply_position_b;
  end

  // --------------------------------------------------------------------------
  // Apply (cycle A)
  // --------------------------------------------------------------------------

  logic same_word;
  logic insert_ready;

  // The block age and in-flight rules are kept by the visit schedule, so
  // they are not checked here.
  assign same_word = apply_two & (apply_position_a[7:4] == apply_position_b[7:4]);
  assign apply     = apply_valid & ~check_written[5] & ~queue_valid & insert_ready;

  assign hard_apply      = apply;
  assign hard_flip_count = {apply_two, ~apply_two};

  // --------------------------------------------------------------------------
  // Chase crossing ports
  // --------------------------------------------------------------------------

  // Port b carries the update into bank b. Its target block lies one to four
  // blocks behind the handed-over codeword, two tile columns per block.
  logic             port_load;
  logic [5:0]       port_next_applied;
  logic [5:0][3:0]  port_next_row;
  logic [5:0][16:0] port_next_delta;
  logic [5:0]       probe_valid;
  logic [5:0][2:0]  probe_tag;

  assign port_load = handover_even | handover_odd;

  for (genvar b = 0; b < 6; b++) begin : gen_port
    logic [3:0] bank_distance;
    logic [2:0] target_back;
    logic [1:0] pair;
    logic [2:0] column;
    logic [2:0] port_tag;
    logic       in_reach;

    assign bank_distance = {1'b0, handover_bank} + 4'(6 - b);
    assign target_back   = (bank_distance >= 4'd6) ? 3'(bank_distance - 4'd6) : bank_distance[2:0];
    assign in_reach      = (target_back != 3'd0) & (target_back <= 3'd4);
    assign pair          = 2'(target_back - 3'd1);
    assign column        = {pair, handover_odd};
    assign port_tag      = handover_block - target_back;

    assign port_next_row[b]   = handover_row + {1'b0, column};
    assign port_next_delta[b] = handover_delta[17*column +: 17];

    // Only a rebuild changes a slot's valid bit or tag, and none lands on
    // these targets before the update does, so the apply rule is judged a
    // cycle early.
    assign port_next_applied[b] = port_load & in_reach & handover_flipped[column]
                                & probe_valid[b] & (probe_tag[b] == port_tag);
  end

  logic [5:0]       port_applied;
  logic [5:0][3:0]  port_row;
  logic [5:0][16:0] port_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_applied <= '0;
    end else begin
      port_applied <= port_next_applied;
    end
  end

  logic port_clk;

  scd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_row   <= port_next_row;
    port_delta <= port_next_delta;
  end

  // --------------------------------------------------------------------------
  // Window writes against the decodes in flight
  // --------------------------------------------------------------------------

  // Checks 0 to 5 watch the slots of the decodes in cycles V to A. Hard own
  // updates are not checked because decodes in flight never share a slot.
  for (genvar k = 0; k < 6; k++) begin : gen_check
    logic rebuild_hit;
    logic cross_hit;
    logic chase_hit;

    assign rebuild_hit = handover_odd & (handover_bank == check_bank[k]) & (handover_row == check_row[k]);
    assign cross_hit   = cross_applied & (queue_bank == check_bank[k]) & (queue_row == check_row[k]);

    always_comb begin
      chase_hit = 1'b0;
      for (int b = 0; b < 6; b++) begin
        if (check_bank[k] == 3'(b)) begin
          chase_hit = port_applied[b] & (port_row[b] == check_row[k]);
        end
      end
    end

    assign check_written[k] = rebuild_hit | chase_hit | cross_hit;
  end

  // --------------------------------------------------------------------------
  // Syndrome window
  // --------------------------------------------------------------------------

  scd_syndrome_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rebuild_enable   (handover_odd),
    .rebuild_bank     (handover_bank),
    .rebuild_row      (handover_row),
    .rebuild_syndrome (handover_syndrome),
    .rebuild_valid    (handover_decode),
    .rebuild_tag      (handover_block),
    .chase_enable     (port_applied),
    .chase_row        (port_row),
    .chase_delta      (port_delta),
    .own_enable       (apply),
    .own_bank         (apply_bank),
    .own_row          (apply_row),
    .cross_enable     (cross_applied),
    .cross_bank       (queue_bank),
    .cross_row        (queue_row),
    .cross_delta      (queue_delta),
    .read_bank        (visit_bank),
    .read_row         (visit_row),
    .read_syndrome    (window_syndrome),
    .read_valid       (window_valid),
    .read_tag         (window_tag),
    .probe_row        (port_next_row),
    .probe_valid      (probe_valid),
    .probe_tag        (probe_tag),
    .target_bank      (next_bank),
    .target_row       (next_row),
    .target_valid     (target_valid),
    .target_tag       (target_tag)
  );

  // --------------------------------------------------------------------------
  // Toggle table
  // --------------------------------------------------------------------------

  scd_toggle_table u_toggle (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_address   (lookup_address),
    .lookup_mask      (lookup_mask),
    .lookup_hit       (lookup_hit),
    .search_column_a  (kernel_position_a[6:4]),
    .search_address_a (address_a),
    .search_column_b  (kernel_position_b[6:4]),
    .search_address_b (address_b),
    .search_match_a   (search_match_a),
    .search_match_b   (search_match_b),
    .insert_enable    (apply),
    .insert_two       (apply_two),
    .insert_same_word (same_word),
    .insert_column_a  (apply_position_a[6:4]),
    .insert_lane_a    (apply_position_a[3:0]),
    .insert_address_a (apply_address_a),
    .insert_match_a   (apply_match_a),
    .insert_column_b  (apply_position_b[6:4]),
    .insert_lane_b    (apply_position_b[3:0]),
    .insert_address_b (apply_address_b),
    .insert_match_b   (apply_match_b),
    .insert_ready     (insert_ready)
  );

endmodule
