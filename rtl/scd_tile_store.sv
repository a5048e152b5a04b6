// ============================================================================
// scd_tile_store.sv   eight tile-column SRAMs, address map, toggle merge
// ============================================================================

module scd_tile_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_accept,
  input  logic [4:0]   beat_index,
  input  logic [2:0]   beat_block,

  output logic         lookup_valid,
  output logic [55:0]  lookup_address,
  input  logic [127:0] lookup_mask,
  input  logic [7:0]   lookup_hit,

  output logic         capture_diag_valid,
  output logic         capture_output_valid,
  output logic [511:0] capture_llr,
  output logic [7:0]   capture_toggled,

  input  logic         wb_valid,
  input  logic [2:0]   wb_block,
  input  logic [3:0]   wb_row,
  input  logic [511:0] wb_row_llr,
  input  logic [127:0] wb_diag_sign,
  input  logic [7:0]   wb_diag_write
);

  // --------------------------------------------------------------------------
  // Read schedule
  // --------------------------------------------------------------------------

  logic       read_diag;
  logic       read_output;
  logic [3:0] beat_row;
  logic [2:0] output_block;

  assign read_diag    = beat_accept & beat_index[0];
  assign read_output  = beat_accept & ~beat_index[0];
  assign beat_row     = beat_index[4:1];
  assign output_block = beat_block + 3'd1;

  // Read kind through the read and merge cycles
  logic lookup_diag;
  logic lookup_output;
  logic merge_diag;
  logic merge_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_diag          <= 1'b0;
      lookup_output        <= 1'b0;
      merge_diag           <= 1'b0;
      merge_output         <= 1'b0;
      capture_diag_valid   <= 1'b0;
      capture_output_valid <= 1'b0;
    end else begin
      lookup_diag          <= read_diag;
      lookup_output        <= read_output;
      merge_diag           <= lookup_diag;
      merge_output         <= lookup_output;
      capture_diag_valid   <= merge_diag;
      capture_output_valid <= merge_output;
    end
  end

  assign lookup_valid = lookup_diag | lookup_output;

  // --------------------------------------------------------------------------
  // Written block slots
  // --------------------------------------------------------------------------

  // The bit is set when the first row write is loaded, a cycle before it
  // reaches the macro. Nothing reads the slot in that cycle, because the
  // block that held it before has already left the output and the diagonals.

  logic [7:0] slot_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_written <= 8'd0;
    end else if (wb_valid) begin
      slot_written[wb_block] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Toggle lookup result
  // --------------------------------------------------------------------------

  logic [127:0] merge_mask;
  logic [7:0]   merge_hit;
  logic [7:0]   merge_written;
  logic         merge_clk;

  scd_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (lookup_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // --------------------------------------------------------------------------
  // Diagonal write hold
  // --------------------------------------------------------------------------

  // The row write takes the pins first, and the diagonal part of the
  // write-back waits here for one cycle.

  logic         diag_pending;
  logic [127:0] diag_sign;
  logic [7:0]   diag_write;
  logic [2:0]   diag_block;
  logic [3:0]   diag_row;
  logic         diag_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_pending <= 1'b0;
    end else begin
      diag_pending <= wb_valid;
    end
  end

  scd_clock_gate u_diag_gate (
    .clk         (clk),
    .enable      (wb_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (diag_clk)
  );

  always_ff @(posedge diag_clk) begin
    diag_sign  <= wb_diag_sign;
    diag_write <= wb_diag_write;
    diag_block <= wb_block;
    diag_row   <= wb_row;
  end

  // --------------------------------------------------------------------------
  // Tile columns
  // --------------------------------------------------------------------------

  logic capture_clk;

  scd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (merge_diag | merge_output | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_toggled <= merge_hit;
  end

  for (genvar c = 0; c < 8; c++) begin : gen_column

    // Read address
    logic [2:0] diag_read_block;
    logic [3:0] diag_read_row;
    logic [6:0] read_address;

    assign diag_read_block = beat_block - 3'(1 + c / 2);
    assign diag_read_row   = beat_row + 4'(c);
    assign read_address    = beat_index[0] ? {diag_read_block, diag_read_row}
                                           : {output_block, beat_row};

    // Write address and data
    logic [2:0]  diag_write_block;
    logic [3:0]  diag_write_row;
    logic [63:0] diag_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign diag_write_block = diag_block - 3'(1 + c / 2);
    assign diag_write_row   = diag_row + 4'(c);

    for (genvar j = 0; j < 16; j++) begin : gen_lane
      assign diag_data[4*j+3]   = diag_sign[16*c+j];
      assign diag_data[4*j+2:4*j] = 3'd0;
    end

    assign write_enable  = wb_valid | (diag_pending & diag_write[c]);
    assign write_address = wb_valid ? {wb_block, wb_row}
                                    : {diag_write_block, diag_write_row};
    assign write_data    = wb_valid ? wb_row_llr[64*c+63:64*c] : diag_data;
    assign write_mask    = wb_valid ? {64{1'b1}} : {16{4'b1000}};

    // SRAM and its pin registers
    logic [6:0]  read_address_q;
    logic [63:0] read_data;

    scd_sram_1r1w u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .read_enable    (beat_accept),
      .read_address   (read_address),
      .read_address_q (read_address_q),
      .read_data      (read_data),
      .write_enable   (write_enable),
      .write_address  (write_address),
      .write_data     (write_data),
      .write_mask     (write_mask)
    );

    assign lookup_address[7*c+6:7*c] = read_address_q;

    // Lookup result and slot state
    always_ff @(posedge merge_clk) begin
      merge_mask[16*c+15:16*c] <= lookup_mask[16*c+15:16*c];
      merge_hit[c]             <= lookup_hit[c];
      merge_written[c]         <= slot_written[read_address_q[6:4]];
    end

    // Toggle merge and empty-slot masking
    logic [63:0] toggle_bits;
    logic [63:0] merged_data;

    for (genvar j = 0; j < 16; j++) begin : gen_toggle
      assign toggle_bits[4*j+3]   = merge_mask[16*c+j];
      assign toggle_bits[4*j+2:4*j] = 3'd0;
    end

    assign merged_data = (read_data ^ toggle_bits) & {64{merge_written[c]}};

    always_ff @(posedge capture_clk) begin
      capture_llr[64*c+63:64*c] <= merged_data;
    end

  end

endmodule
