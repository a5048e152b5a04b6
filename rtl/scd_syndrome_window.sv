// ============================================================================
// scd_syndrome_window.sv   96 syndrome slots with capped write ports
// ============================================================================

module scd_syndrome_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             rebuild_enable,
  input  logic [2:0]       rebuild_bank,
  input  logic [3:0]       rebuild_row,
  input  logic [16:0]      rebuild_syndrome,
  input  logic             rebuild_valid,
  input  logic [2:0]       rebuild_tag,

  input  logic [5:0]       chase_enable,
  input  logic [5:0][3:0]  chase_row,
  input  logic [5:0][16:0] chase_delta,

  input  logic             own_enable,
  input  logic [2:0]       own_bank,
  input  logic [3:0]       own_row,

  input  logic             cross_enable,
  input  logic [2:0]       cross_bank,
  input  logic [3:0]       cross_row,
  input  logic [16:0]      cross_delta,

  input  logic [2:0]       read_bank,
  input  logic [3:0]       read_row,
  output logic [16:0]      read_syndrome,
  output logic             read_valid,
  output logic [2:0]       read_tag,

  input  logic [5:0][3:0]  probe_row,
  output logic [5:0]       probe_valid,
  output logic [5:0][2:0]  probe_tag,

  input  logic [2:0]       target_bank,
  input  logic [3:0]       target_row,
  output logic             target_valid,
  output logic [2:0]       target_tag
);

  // --------------------------------------------------------------------------
  // Slot contents, gathered for the read ports
  // --------------------------------------------------------------------------

  logic [5:0][15:0][16:0] all_syndrome;
  logic [5:0][15:0]       all_valid;
  logic [5:0][15:0][2:0]  all_tag;

  // --------------------------------------------------------------------------
  // Visit read and slot state probes
  // --------------------------------------------------------------------------

  logic [5:0][16:0] bank_read_syndrome;
  logic [5:0]       bank_read_valid;
  logic [5:0][2:0]  bank_read_tag;
  logic [5:0]       bank_target_valid;
  logic [5:0][2:0]  bank_target_tag;

  for (genvar b = 0; b < 6; b++) begin : gen_read
    logic read_select;
    logic target_select;

    assign read_select           = (read_bank == 3'(b));
    assign bank_read_syndrome[b] = all_syndrome[b][read_row] & {17{read_select}};
    assign bank_read_valid[b]    = all_valid[b][read_row] & read_select;
    assign bank_read_tag[b]      = all_tag[b][read_row] & {3{read_select}};

    assign target_select        = (target_bank == 3'(b));
    assign bank_target_valid[b] = all_valid[b][target_row] & target_select;
    assign bank_target_tag[b]   = all_tag[b][target_row] & {3{target_select}};

    assign probe_valid[b] = all_valid[b][probe_row[b]];
    assign probe_tag[b]   = all_tag[b][probe_row[b]];
  end

  always_comb begin
    read_syndrome = '0;
    read_valid    = 1'b0;
    read_tag      = '0;
    target_valid  = 1'b0;
    target_tag    = '0;
    for (int b = 0; b < 6; b++) begin
      read_syndrome = read_syndrome | bank_read_syndrome[b];
      read_valid    = read_valid | bank_read_valid[b];
      read_tag      = read_tag | bank_read_tag[b];
      target_valid  = target_valid | bank_target_valid[b];
      target_tag    = target_tag | bank_target_tag[b];
    end
  end

  // --------------------------------------------------------------------------
  // Banks and slots
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 6; b++) begin : gen_bank

    // Bank write selects
    logic        rebuild_in_bank;
    logic        own_in_bank;
    logic        cross_in_bank;
    logic        cross_meets_chase;
    logic        cross_alone;
    logic [16:0] chase_merged;

    assign rebuild_in_bank = rebuild_enable & (rebuild_bank == 3'(b));
    assign own_in_bank     = (own_bank == 3'(b));
    assign cross_in_bank   = cross_enable & (cross_bank == 3'(b));

    // A hard and a Chase crossing update to one slot are folded into the
    // Chase delta here, so that every slot selects at most one delta.
    assign cross_meets_chase = cross_in_bank & chase_enable[b] & (chase_row[b] == cross_row);
    assign cross_alone       = cross_in_bank & ~cross_meets_chase;
    assign chase_merged      = chase_delta[b] ^ (cross_delta & {17{cross_meets_chase}});

    for (genvar r = 0; r < 16; r++) begin : gen_row

      // Slot write selects. The own update only opens the clock gate: a
      // decode that meets another write in its slot is never applied, so
      // the data path needs no apply decision.
      logic        rebuild_here;
      logic        own_slot;
      logic        chase_here;
      logic        cross_here;
      logic        keep;
      logic [16:0] delta;
      logic [16:0] syndrome;
      logic        valid;
      logic [2:0]  tag;

      assign rebuild_here = rebuild_in_bank & (rebuild_row == 4'(r));
      assign own_slot     = own_in_bank & (own_row == 4'(r));
      assign chase_here   = chase_enable[b] & (chase_row[b] == 4'(r));
      assign cross_here   = cross_alone & (cross_row == 4'(r));
      assign keep         = ~rebuild_here & ~(own_slot & ~chase_here & ~cross_here);
      assign delta        = (chase_merged & {17{chase_here}}) | (cross_delta & {17{cross_here}});

      // Syndrome
      logic syndrome_clk;

      scd_clock_gate u_syndrome_gate (
        .clk         (clk),
        .enable      (rebuild_here | (own_enable & own_slot) | chase_here | cross_here | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (syndrome_clk)
      );

      always_ff @(posedge syndrome_clk) begin
        syndrome <= (rebuild_syndrome & {17{rebuild_here}}) | ((syndrome ^ delta) & {17{keep}});
      end

      // Valid and tag
      logic state_clk;

      scd_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (rebuild_here | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      always_ff @(posedge state_clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= rebuild_valid;
        end
      end

      always_ff @(posedge state_clk) begin
        tag <= rebuild_tag;
      end

      assign all_syndrome[b][r] = syndrome;
      assign all_valid[b][r]    = valid;
      assign all_tag[b][r]      = tag;

    end

  end

endmodule
