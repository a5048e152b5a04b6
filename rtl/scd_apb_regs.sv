// ============================================================================
// scd_apb_regs.sv   APB registers, counters and clock-domain crossings
// ============================================================================

module scd_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_rst_async_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_async_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // The byte offset and the upper write data bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        enable_core,

  input  logic        chase_valid,
  input  logic        chase_decode,
  input  logic        chase_success,
  input  logic [2:0]  chase_flip_count,
  input  logic        hard_apply,
  input  logic [1:0]  hard_flip_count,
  input  logic        framing_error
);

  localparam logic [1:0] SELECT_FRAMING   = 2'd0;
  localparam logic [1:0] SELECT_CORRECTED = 2'd1;
  localparam logic [1:0] SELECT_UNCORRECT = 2'd2;

  // ==========================================================================
  // APB domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers into the APB domain
  // --------------------------------------------------------------------------

  // Both are cleared by the raw APB reset and track the core again by the
  // time the synchronized reset releases. An access after an APB reset then
  // waits for an acknowledge that is still high.

  logic core_ack;
  logic ack_seen;
  logic core_ready;

  scd_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_async_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  scd_sync u_ready_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_async_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [9:0] word_address;
  logic       select_ctrl;
  logic       select_status;
  logic       select_core;
  logic       select_unmapped;
  logic [1:0] core_select;

  assign word_address    = apb_paddr[11:2];
  assign select_ctrl     = (word_address == 10'd0);
  assign select_status   = (word_address == 10'd1);
  assign select_core     = (word_address >= 10'd2) & (word_address <= 10'd4);
  assign select_unmapped = (word_address >= 10'd5);
  assign core_select     = 2'(word_address - 10'd2);

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  // The response is registered. A local access completes in its first
  // access cycle and a core access once the acknowledge is seen. An access
  // whose setup phase fell inside the APB reset starts from its access phase.

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        busy;
  logic        core_request;
  logic        ctrl_enable;
  logic [31:0] core_word;

  logic        start;
  logic        local_response;
  logic        error_response;
  logic        begin_request;
  logic        abort;
  logic        acknowledged;
  logic        respond;
  logic        ctrl_write;

  assign start          = apb_psel & ~busy & ~pready_q;
  assign local_response = start & ~(select_core & core_ready);
  assign error_response = start & (select_unmapped | (select_core & ~core_ready));
  assign begin_request  = start & select_core & core_ready;
  assign abort          = busy & ~core_ready;
  assign acknowledged   = busy & core_ready & core_request & ack_seen;
  assign respond        = local_response | abort | acknowledged;
  assign ctrl_write     = apb_psel & apb_penable & apb_pwrite & pready_q & select_ctrl;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pready_q     <= 1'b0;
      pslverr_q    <= 1'b0;
      busy         <= 1'b0;
      core_request <= 1'b0;
      ctrl_enable  <= 1'b0;
    end else begin
      pready_q  <= respond;
      pslverr_q <= error_response | abort;
      if (begin_request) begin
        busy <= 1'b1;
      end else if (abort | acknowledged) begin
        busy <= 1'b0;
      end
      if (abort | acknowledged) begin
        core_request <= 1'b0;
      end else if ((begin_request | busy) & ~ack_seen) begin
        core_request <= 1'b1;
      end
      if (ctrl_write) begin
        ctrl_enable <= apb_pwdata[0];
      end
    end
  end

  // Read data
  logic        prdata_clk;
  logic [31:0] local_word;

  always_comb begin
    local_word = 32'd0;
    if (select_ctrl) begin
      local_word[0] = ctrl_enable;
    end else if (select_status) begin
      local_word[0] = core_ready;
    end
  end

  scd_clock_gate u_prdata_gate (
    .clk         (apb_clk),
    .enable      (respond | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!apb_rst_n) begin
      prdata_q <= 32'd0;
    end else if (error_response | abort) begin
      prdata_q <= 32'd0;
    end else if (acknowledged) begin
      prdata_q <= core_word;
    end else begin
      prdata_q <= local_word;
    end
  end

  // Request held for the core
  logic [1:0] request_select;
  logic       request_write;
  logic       request_clear;
  logic       request_clk;

  scd_clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (begin_request | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_select <= core_select;
    request_write  <= apb_pwrite;
    request_clear  <= apb_pwdata[0];
  end

  // The register alone would hold pready high until the first edge in an APB
  // reset. The synchronized reset also clears the port at once to avoid that.
  assign apb_pready  = pready_q & apb_rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers into the core
  // --------------------------------------------------------------------------

  logic request_seen;

  scd_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_async_n),
    .d     (core_request),
    .q     (request_seen)
  );

  scd_sync u_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_async_n),
    .d     (ctrl_enable),
    .q     (enable_core)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic capture;
  logic framing_clear;

  assign capture       = request_seen & ~core_ack;
  assign framing_clear = capture & request_write & request_clear & (request_select == SELECT_FRAMING);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Counters and framing status
  // --------------------------------------------------------------------------

  logic        framing_sticky;
  logic [3:0]  corrected_step;
  logic        uncorrect_step;
  logic [2:0]  chase_bits;
  logic [1:0]  hard_bits;

  assign chase_bits = (chase_valid & chase_decode & chase_success) ? chase_flip_count : 3'd0;
  assign hard_bits  = hard_apply ? hard_flip_count : 2'd0;

  // Each counter is kept as two 16-bit halves with the carry between them
  // registered, which halves the carry chain. The count is then
  // 65536 * (high + carry) + low, and the word returned to the APB side
  // adds the pending carry back in.

  logic [15:0] corrected_low;
  logic [15:0] corrected_high;
  logic        corrected_carry;
  logic [16:0] corrected_sum;
  logic [15:0] uncorrect_low;
  logic [15:0] uncorrect_high;
  logic        uncorrect_carry;
  logic [16:0] uncorrect_sum;

  assign corrected_sum = {1'b0, corrected_low} + 17'(corrected_step);
  assign uncorrect_sum = {1'b0, uncorrect_low} + 17'(uncorrect_step);

  // Steps are registered to keep the engines' outputs off the adders.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_step  <= 4'd0;
      uncorrect_step  <= 1'b0;
      corrected_carry <= 1'b0;
      uncorrect_carry <= 1'b0;
      framing_sticky  <= 1'b0;
    end else begin
      corrected_step  <= 4'(chase_bits) + 4'(hard_bits);
      uncorrect_step  <= chase_valid & chase_decode & ~chase_success;
      corrected_carry <= corrected_sum[16];
      uncorrect_carry <= uncorrect_sum[16];
      framing_sticky  <= framing_error | (framing_sticky & ~framing_clear);
    end
  end

  // Corrected bits
  logic corrected_low_clk;
  logic corrected_high_clk;

  scd_clock_gate u_corrected_low_gate (
    .clk         (core_clk),
    .enable      ((corrected_step != 4'd0) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (corrected_low_clk)
  );

  always_ff @(posedge corrected_low_clk) begin
    if (!core_rst_n) begin
      corrected_low <= 16'd0;
    end else begin
      corrected_low <= corrected_sum[15:0];
    end
  end

  scd_clock_gate u_corrected_high_gate (
    .clk         (core_clk),
    .enable      (corrected_carry | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (corrected_high_clk)
  );

  always_ff @(posedge corrected_high_clk) begin
    if (!core_rst_n) begin
      corrected_high <= 16'd0;
    end else begin
      corrected_high <= corrected_high + 16'd1;
    end
  end

  // Uncorrectable codewords
  logic uncorrect_low_clk;
  logic uncorrect_high_clk;

  scd_clock_gate u_uncorrect_low_gate (
    .clk         (core_clk),
    .enable      (uncorrect_step | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (uncorrect_low_clk)
  );

  always_ff @(posedge uncorrect_low_clk) begin
    if (!core_rst_n) begin
      uncorrect_low <= 16'd0;
    end else begin
      uncorrect_low <= uncorrect_sum[15:0];
    end
  end

  scd_clock_gate u_uncorrect_high_gate (
    .clk         (core_clk),
    .enable      (uncorrect_carry | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (uncorrect_high_clk)
  );

  always_ff @(posedge uncorrect_high_clk) begin
    if (!core_rst_n) begin
      uncorrect_high <= 16'd0;
    end else begin
      uncorrect_high <= uncorrect_high + 16'd1;
    end
  end

  logic [31:0] corrected_count;
  logic [31:0] uncorrect_count;

  assign corrected_count = {corrected_high + 16'(corrected_carry), corrected_low};
  assign uncorrect_count = {uncorrect_high + 16'(uncorrect_carry), uncorrect_low};

  // --------------------------------------------------------------------------
  // Word returned to the APB domain
  // --------------------------------------------------------------------------

  // The word has no reset and its gate stays shut in reset. It holds still
  // while the APB side samples it, even if the core enters reset during the
  // handshake.

  logic core_word_clk;

  scd_clock_gate u_core_word_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (core_word_clk)
  );

  always_ff @(posedge core_word_clk) begin
    case (request_select)
      SELECT_FRAMING:   core_word <= {31'd0, framing_sticky};
      SELECT_CORRECTED: core_word <= corrected_count;
      SELECT_UNCORRECT: core_word <= uncorrect_count;
      default:          core_word <= 32'd0;
    endcase
  end

endmodule
