// ============================================================================
// scd_top.sv   Moundridge-SCD decoder slice, top level
// ============================================================================

module scd_top #(
  parameter int NUM_PATTERNS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [255:0] llr_in_data,
  input  logic         llr_in_valid,
  input  logic         llr_in_sob,

  output logic [63:0]  dec_out_data,
  output logic         dec_out_valid,
  output logic         dec_out_sob,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  scd_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_rst_sync_n)
  );

  scd_sync u_apb_reset_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .d     (1'b1),
    .q     (apb_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Schedule from the row assembler (accept cycle)
  // --------------------------------------------------------------------------

  logic         enable_core;
  logic         beat_accept;
  logic [4:0]   beat_index;
  logic [2:0]   beat_block;
  logic [2:0]   beat_bank;
  logic [3:0]   beat_history;
  logic         beat_decode;
  logic         framing_error;

  logic         row_valid;
  logic         row_decode;
  logic [2:0]   row_block;
  logic [2:0]   row_bank;
  logic [3:0]   row_index;
  logic [511:0] row_llr;

  scd_row_assembler u_assembler (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .llr_in_data   (llr_in_data),
    .llr_in_valid  (llr_in_valid),
    .llr_in_sob    (llr_in_sob),
    .enable        (enable_core),
    .beat_accept   (beat_accept),
    .beat_index    (beat_index),
    .beat_block    (beat_block),
    .beat_bank     (beat_bank),
    .beat_history  (beat_history),
    .beat_decode   (beat_decode),
    .row_valid     (row_valid),
    .row_decode    (row_decode),
    .row_block     (row_block),
    .row_bank      (row_bank),
    .row_index     (row_index),
    .row_llr       (row_llr),
    .framing_error (framing_error)
  );

  // --------------------------------------------------------------------------
  // Tile store
  // --------------------------------------------------------------------------

  logic         lookup_valid;
  logic [55:0]  lookup_address;
  logic [127:0] lookup_mask;
  logic [7:0]   lookup_hit;

  logic         capture_diag_valid;
  logic         capture_output_valid;
  logic [511:0] capture_llr;
  logic [7:0]   capture_toggled;

  logic         wb_valid;
  logic [2:0]   wb_block;
  logic [2:0]   wb_bank;
  logic [3:0]   wb_row;
  logic [511:0] wb_row_llr;
  logic [127:0] wb_diag_sign;
  logic [7:0]   wb_diag_write;

  scd_tile_store u_store (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .beat_accept          (beat_accept),
    .beat_index           (beat_index),
    .beat_block           (beat_block),
    .lookup_valid         (lookup_valid),
    .lookup_address       (lookup_address),
    .lookup_mask          (lookup_mask),
    .lookup_hit           (lookup_hit),
    .capture_diag_valid   (capture_diag_valid),
    .capture_output_valid (capture_output_valid),
    .capture_llr          (capture_llr),
    .capture_toggled      (capture_toggled),
    .wb_valid             (wb_valid),
    .wb_block             (wb_block),
    .wb_row               (wb_row),
    .wb_row_llr           (wb_row_llr),
    .wb_diag_sign         (wb_diag_sign),
    .wb_diag_write        (wb_diag_write)
  );

  // --------------------------------------------------------------------------
  // Chase engine
  // --------------------------------------------------------------------------

  logic         ho_decode;
  logic         ho_success;
  logic [16:0]  ho_syndrome;
  logic [2:0]   ho_flip_count;
  logic [135:0] ho_cross_delta;

  scd_chase_engine #(
    .NUM_PATTERNS (NUM_PATTERNS)
  ) u_chase (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .row_valid           (row_valid),
    .row_decode          (row_decode),
    .row_block           (row_block),
    .row_bank            (row_bank),
    .row_index           (row_index),
    .row_llr             (row_llr),
    .diag_llr            (capture_llr),
    .diag_toggled        (capture_toggled),
    .stage10_valid       (wb_valid),
    .stage10_block       (wb_block),
    .stage10_bank        (wb_bank),
    .stage10_row         (wb_row),
    .stage10_row_llr     (wb_row_llr),
    .stage10_diag_sign   (wb_diag_sign),
    .stage10_diag_write  (wb_diag_write),
    .stage10_decode      (ho_decode),
    .stage10_success     (ho_success),
    .stage10_syndrome    (ho_syndrome),
    .stage10_flip_count  (ho_flip_count),
    .stage10_cross_delta (ho_cross_delta)
  );

  // --------------------------------------------------------------------------
  // Hard engine
  // --------------------------------------------------------------------------

  logic         hard_apply;
  logic [1:0]   hard_flip_count;

  scd_hard_engine u_hard (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .beat_accept     (beat_accept),
    .beat_index      (beat_index),
    .beat_block      (beat_block),
    .beat_bank       (beat_bank),
    .beat_history    (beat_history),
    .wb_valid        (wb_valid),
    .wb_block        (wb_block),
    .wb_bank         (wb_bank),
    .wb_row          (wb_row),
    .ho_decode       (ho_decode),
    .ho_syndrome     (ho_syndrome),
    .ho_cross_delta  (ho_cross_delta),
    .lookup_valid    (lookup_valid),
    .lookup_address  (lookup_address),
    .lookup_mask     (lookup_mask),
    .lookup_hit      (lookup_hit),
    .hard_apply      (hard_apply),
    .hard_flip_count (hard_flip_count)
  );

  // --------------------------------------------------------------------------
  // Output reader
  // --------------------------------------------------------------------------

  scd_output_reader u_output (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .beat_accept          (beat_accept),
    .beat_index           (beat_index),
    .beat_history         (beat_history),
    .capture_output_valid (capture_output_valid),
    .capture_llr          (capture_llr),
    .dec_out_data         (dec_out_data),
    .dec_out_valid        (dec_out_valid),
    .dec_out_sob          (dec_out_sob)
  );

  // --------------------------------------------------------------------------
  // APB registers and counters
  // --------------------------------------------------------------------------

  scd_apb_regs u_regs (
    .apb_clk          (apb_pclk),
    .apb_rst_n        (apb_rst_sync_n),
    .apb_rst_async_n  (apb_presetn),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .core_rst_async_n (core_rst_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .enable_core      (enable_core),
    .chase_valid      (wb_valid),
    .chase_decode     (ho_decode),
    .chase_success    (ho_success),
    .chase_flip_count (ho_flip_count),
    .hard_apply       (hard_apply),
    .hard_flip_count  (hard_flip_count),
    .framing_error    (framing_error)
  );

  // Scan chains are stitched after placement; the RTL drives the outputs low.
  assign scan_out = '0;

endmodule
