// ============================================================================
// scan_flush_tb.sv   shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  // Chain lengths, inversion parities and source ports from the trace
  `include "scan_chains.svh"

  localparam int PERIOD_NS = 10;
  localparam int MARGIN    = 64;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------

  logic         clock = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [255:0] llr_in_data = '0;
  logic         llr_in_valid = 1'b0;
  logic         llr_in_sob = 1'b0;
  logic [63:0]  dec_out_data;
  logic         dec_out_valid;
  logic         dec_out_sob;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  scd_top dut (
    .core_clk      (clock),
    .core_rst_n    (core_rst_n),
    .llr_in_data   (llr_in_data),
    .llr_in_valid  (llr_in_valid),
    .llr_in_sob    (llr_in_sob),
    .dec_out_data  (dec_out_data),
    .dec_out_valid (dec_out_valid),
    .dec_out_sob   (dec_out_sob),
    .apb_pclk      (clock),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus streams
  // ---------------------------------------------------------------------------

  // One xorshift stream per chain, so that a chain fed from another chain's
  // port shows as a mismatch. The echo replays a stream for the check.
  logic [31:0] stream [SCAN_CHAINS];
  logic [31:0] echo   [SCAN_CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (scan_length(chain) > longest) longest = scan_length(chain);
    end
    return longest;
  endfunction

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------

  int checked    [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int unknowns   [SCAN_CHAINS];
  int first_bad  [SCAN_CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;

    longest = longest_chain();
    cycles  = 2 * longest + MARGIN;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      stream[chain]     = 32'h9e3779b9 ^ ((chain + 1) * 32'h85ebca6b);
      echo[chain]       = stream[chain];
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
    end

    // Resets asserted for four cycles with scan_en already high
    repeat (4) begin
      #(PERIOD_NS / 2) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
    end
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    repeat (2) begin
      #(PERIOD_NS / 2) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
    end

    // Bit n enters before rising edge n and leaves a chain of L flops after
    // edge n + L - 1, inverted once for each inverting stage on the way.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        stream[chain] = xorshift(stream[chain]);
        scan_in[chain] = stream[chain][0];
      end
      #(PERIOD_NS / 2) clock = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        logic expected;
        if (scan_length(chain) < 1 || cycle < scan_length(chain) - 1) continue;
        echo[chain] = xorshift(echo[chain]);
        expected = echo[chain][0] ^ scan_inverted(chain);
        checked[chain]++;
        if ($isunknown(scan_out[chain])) unknowns[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = cycle;
        end
      end
      #(PERIOD_NS / 4) clock = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (scan_length(chain) < 1) begin
        $display("scan_flush: chain %2d no traced chain FAIL", chain);
        failed++;
      end else if (mismatches[chain] != 0 || checked[chain] <= longest) begin
        $display("scan_flush: chain %2d length %4d inverted %0d from scan_in[%0d]: %0d of %0d bits wrong, %0d unknown, first at cycle %0d FAIL",
                 chain, scan_length(chain), scan_inverted(chain), scan_source(chain),
                 mismatches[chain], checked[chain], unknowns[chain], first_bad[chain]);
        failed++;
      end else begin
        $display("scan_flush: chain %2d length %4d inverted %0d: %0d of %0d bits right PASS",
                 chain, scan_length(chain), scan_inverted(chain), checked[chain], checked[chain]);
      end
    end
    if (failed != 0) begin
      $display("scan_flush: flush FAIL, %0d of %0d chains wrong after %0d shift cycles",
               failed, SCAN_CHAINS, cycles);
      $fatal(1, "scan flush failed");
    end
    $display("scan_flush: flush PASS, %0d chains, %0d shift cycles", SCAN_CHAINS, cycles);
    $finish;
  end

endmodule
