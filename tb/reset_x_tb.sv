// ============================================================================
// reset_x_tb.sv   four-state reset check of scd_top
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int  CORE_LOW_PS    = 471;
  localparam int  CORE_HIGH_PS   = 470;
  localparam int  APB_PERIOD_PS  = 10000;
  localparam int  APB_PHASE_PS   = 3300;
  localparam int  SETTLE_EDGES   = 2;
  localparam int  BEATS          = 32;
  localparam int  HISTORY_BLOCKS = 7;
  localparam int  MAX_BLOCKS     = 64;
  localparam int  APB_TIMEOUT    = 64;
  localparam int  ERROR_LIMIT    = 20;
  localparam real WATCHDOG_NS    = 20000.0;

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_FRAMING   = 12'h008;
  localparam logic [11:0] ADDR_CORRECTED = 12'h00C;
  localparam logic [11:0] ADDR_UNCORRECT = 12'h010;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  // Every input but the clocks and scan_en starts unknown.
  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'bx;
  logic [255:0] llr_in_data   = 'x;
  logic         llr_in_valid  = 1'bx;
  logic         llr_in_sob    = 1'bx;
  logic [63:0]  dec_out_data;
  logic         dec_out_valid;
  logic         dec_out_sob;
  logic         apb_pclk      = 1'b0;
  logic         apb_presetn   = 1'bx;
  logic         apb_psel      = 1'bx;
  logic         apb_penable   = 1'bx;
  logic         apb_pwrite    = 1'bx;
  logic [11:0]  apb_paddr     = 'x;
  logic [31:0]  apb_pwdata    = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = 'x;
  logic [15:0]  scan_out;

  scd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .llr_in_data   (llr_in_data),
    .llr_in_valid  (llr_in_valid),
    .llr_in_sob    (llr_in_sob),
    .dec_out_data  (dec_out_data),
    .dec_out_valid (dec_out_valid),
    .dec_out_sob   (dec_out_sob),
    .apb_pclk      (apb_pclk),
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

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int    error_count = 0;
  int    check_count = 0;
  string phase       = "power-up";

  task automatic finish_run();
    $display("reset-x: %0d checks, %0d errors", check_count, error_count);
    if (error_count == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns (%s): %s", $realtime, phase, message);
    if (error_count == ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  longint core_edges = 0;
  longint apb_edges  = 0;

  initial begin : core_clock
    forever begin
      #(CORE_LOW_PS / 1000.0);
      core_clk = 1'b1;
      core_edges++;
      #(CORE_HIGH_PS / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(APB_PHASE_PS / 1000.0);
    forever begin
      apb_pclk = 1'b1;
      apb_edges++;
      #(APB_PERIOD_PS / 2000.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD_PS / 2000.0);
    end
  end

  // --------------------------------------------------------------------------
  // Reset state as the specification gives it
  // --------------------------------------------------------------------------

  // A domain counts as settled from the second rising edge of its clock after
  // its reset rises. Until then its outputs may be unknown, except the ones
  // that the interface holds low in reset.
  bit     core_settled = 1'b0;
  bit     apb_settled  = 1'b0;
  longint core_release_edge;
  longint apb_release_edge;

  always @(negedge core_rst_n or posedge core_rst_n) begin
    core_settled      = 1'b0;
    core_release_edge = core_edges;
  end

  always @(negedge apb_presetn or posedge apb_presetn) begin
    apb_settled      = 1'b0;
    apb_release_edge = apb_edges;
  end

  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && core_edges >= core_release_edge + SETTLE_EDGES)
      core_settled = 1'b1;

  always @(posedge apb_pclk)
    if (apb_presetn === 1'b1 && apb_edges >= apb_release_edge + SETTLE_EDGES)
      apb_settled = 1'b1;

  // --------------------------------------------------------------------------
  // Output bookkeeping
  // --------------------------------------------------------------------------

  // Blocks are numbered from the last core reset. known_block marks the
  // blocks sent with known LLRs, whose output beats must carry known bits.
  bit known_block [MAX_BLOCKS];
  int blocks_sent    = 0;
  int beats_expected = 0;
  int beats_seen     = 0;
  int blocks_seen    = 0;

  always @(negedge core_rst_n) begin
    blocks_sent    = 0;
    beats_expected = 0;
    beats_seen     = 0;
    blocks_seen    = 0;
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin : core_monitor
    if (core_rst_n === 1'b0 || (core_rst_n === 1'b1 && !core_settled)) begin
      check_count++;
      if (dec_out_valid !== 1'b0 && core_edges > 0)
        fail($sformatf("dec_out_valid is %b while the core is in reset", dec_out_valid));
    end
    if (core_settled) begin
      check_count++;
      if ($isunknown(dec_out_valid) || $isunknown(dec_out_sob))
        fail($sformatf("dec_out_valid %b, dec_out_sob %b after the core reset", dec_out_valid, dec_out_sob));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %h", scan_out));
      if (dec_out_valid === 1'b1) begin
        if (dec_out_sob === 1'b1)
          blocks_seen++;
        beats_seen++;
        if (blocks_seen < 1 || blocks_seen > MAX_BLOCKS)
          fail("output beat outside the blocks that were sent");
        else if (known_block[blocks_seen - 1] && $isunknown(dec_out_data))
          fail($sformatf("dec_out_data %h in block %0d, which was sent with known LLRs",
                         dec_out_data, blocks_seen - 1));
      end
    end
  end

  always @(negedge apb_pclk) begin : apb_monitor
    if (apb_presetn === 1'b0 && apb_edges > 0) begin
      check_count++;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b while apb_presetn is low", apb_pready));
    end
    if (apb_settled) begin
      check_count++;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
        fail($sformatf("apb_pready %b, apb_pslverr %b after the APB reset", apb_pready, apb_pslverr));
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // Address, data and direction are unknown outside an access.
  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  task automatic apb_access(input  bit          write,
                            input  logic [11:0] address,
                            input  logic [31:0] write_data,
                            output logic [31:0] read_data,
                            output logic        error);
    int cycles;

    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;

    cycles = 0;
    forever begin
      @(negedge apb_pclk);
      #4;
      cycles++;
      if (apb_pready === 1'b1)
        break;
      if (cycles >= APB_TIMEOUT) begin
        fail($sformatf("access to 0x%03h did not complete in %0d cycles", address, APB_TIMEOUT));
        break;
      end
    end

    read_data = apb_prdata;
    error     = apb_pslverr;
    check_count++;
    if ($isunknown(error) || (!write && $isunknown(read_data)))
      fail($sformatf("%s of 0x%03h completed with apb_pslverr %b, apb_prdata %h",
                     write ? "write" : "read", address, error, read_data));
    @(posedge apb_pclk);
    #1;
    apb_idle();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted, input logic wanted_error);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 'x, value, error);
    check_count++;
    if (error !== wanted_error || value !== wanted)
      fail($sformatf("read of 0x%03h gave pslverr %b, data %h; expected %b, %h",
                     address, error, value, wanted_error, wanted));
  endtask

  // Counters may hold any known value
  task automatic read_known(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 'x, value, error);
    check_count++;
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h ended with pslverr %b", address, error));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic wanted_error);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, value, read_data, error);
    check_count++;
    if (error !== wanted_error)
      fail($sformatf("write of 0x%03h gave pslverr %b, expected %b", address, error, wanted_error));
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    logic        error;
    for (int poll = 0; poll < 16; poll++) begin
      apb_access(1'b0, ADDR_STATUS, 'x, value, error);
      if (value === 32'h1)
        return;
    end
    fail("STATUS.CORE_READY did not rise after the core reset");
  endtask

  task automatic read_counters(input string when);
    logic [31:0] corrected;
    logic [31:0] uncorrect;
    read_known(ADDR_CORRECTED, corrected);
    read_known(ADDR_UNCORRECT, uncorrect);
    $display("reset-x: %s: CORRECTED %0d, UNCORRECT %0d", when, corrected, uncorrect);
  endtask

  // --------------------------------------------------------------------------
  // LLR stream
  // --------------------------------------------------------------------------

  integer seed = 32'h5EED_0001;

  task automatic llr_unknown();
    llr_in_valid = 1'bx;
    llr_in_sob   = 1'bx;
    llr_in_data  = 'x;
  endtask

  task automatic llr_idle();
    llr_in_valid = 1'b0;
    llr_in_sob   = 1'b0;
    llr_in_data  = 'x;
  endtask

  // Beats are sent back to back. A stream cut short by stop_beats leaves the
  // last block unfinished, with the inputs as they were at its last beat.
  task automatic send_blocks(input int count, input bit known, input int stop_beats);
    int beats;
    beats = 0;
    for (int block = 0; block < count; block++) begin
      known_block[blocks_sent] = known;
      for (int beat = 0; beat < BEATS; beat++) begin
        if (stop_beats > 0 && beats == stop_beats)
          return;
        @(negedge core_clk);
        llr_in_valid = 1'b1;
        llr_in_sob   = (beat == 0);
        if (known) begin
          for (int word = 0; word < 8; word++)
            llr_in_data[32 * word +: 32] = $random(seed);
        end else begin
          llr_in_data = 'x;
        end
        if (beat == 0)
          blocks_sent++;
        if (blocks_sent > HISTORY_BLOCKS)
          beats_expected++;
        beats++;
      end
    end
    @(negedge core_clk);
    llr_idle();
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic check_output_count();
    core_cycles(12);
    check_count++;
    if (beats_seen != beats_expected)
      fail($sformatf("%0d output beats since the core reset, expected %0d", beats_seen, beats_expected));
    $display("reset-x: %s: %0d output beats in %0d blocks", phase, beats_seen, blocks_seen);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The LLR inputs stay unknown up to the second core edge after the release,
  // whose beats the specification ignores.
  task automatic core_reset_release();
    @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (SETTLE_EDGES)
      @(posedge core_clk);
    #0.1;
    llr_idle();
  endtask

  task automatic core_reset_assert();
    #0.13;
    llr_unknown();
    core_rst_n = 1'b0;
  endtask

  // The APB inputs stay unknown up to the second APB edge after the release,
  // before which the APB domain is still in reset.
  task automatic apb_reset_release();
    @(posedge apb_pclk);
    #2;
    apb_presetn = 1'b1;
    repeat (SETTLE_EDGES)
      @(posedge apb_pclk);
    #1;
    apb_idle();
  endtask

  task automatic apb_reset_assert();
    #0.37;
    apb_psel    = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
    apb_presetn = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Every scenario starts with both resets from power-up. Scenario "both"
  // then sends known and unknown LLRs, "core" and "apb" apply their own reset
  // alone while blocks arrive.
  string scenario;

  task automatic power_up();
    #2;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    repeat (5)
      @(posedge apb_pclk);
    fork
      apb_reset_release();
      begin
        #3.1;
        core_reset_release();
      end
    join

    wait_core_ready();
    expect_read(ADDR_CTRL,      32'h0, 1'b0);
    expect_read(ADDR_FRAMING,   32'h0, 1'b0);
    expect_read(ADDR_CORRECTED, 32'h0, 1'b0);
    expect_read(ADDR_UNCORRECT, 32'h0, 1'b0);
  endtask

  // Blocks with unknown LLRs are sent with decoding off, so that the counters
  // and every control output stay known.
  task automatic run_both();
    phase = "traffic after both resets";
    write_register(ADDR_CTRL, 32'h1, 1'b0);
    core_cycles(8);
    send_blocks(9, 1'b1, 0);
    write_register(ADDR_CTRL, 32'h0, 1'b0);
    core_cycles(8);
    send_blocks(2, 1'b0, 0);
    check_output_count();
    read_counters(phase);
    expect_read(ADDR_FRAMING, 32'h0, 1'b0);
  endtask

  // The reset falls in beat 13 of block 4, the first block that is decoded.
  task automatic run_core();
    phase = "core reset alone";
    write_register(ADDR_CTRL, 32'h1, 1'b0);
    core_cycles(8);
    send_blocks(5, 1'b1, 4 * BEATS + 13);
    core_reset_assert();
    repeat (3)
      @(posedge apb_pclk);
    expect_read(ADDR_STATUS,    32'h0, 1'b0);
    expect_read(ADDR_CORRECTED, 32'h0, 1'b1);
    write_register(ADDR_FRAMING, 32'h1, 1'b1);
    expect_read(ADDR_CTRL,      32'h1, 1'b0);
    core_reset_release();
    wait_core_ready();
    expect_read(ADDR_FRAMING,   32'h0, 1'b0);
    expect_read(ADDR_CORRECTED, 32'h0, 1'b0);
    expect_read(ADDR_UNCORRECT, 32'h0, 1'b0);
    send_blocks(8, 1'b1, 0);
    check_output_count();
    read_counters(phase);
  endtask

  // The APB reset falls while output beats are being sent.
  task automatic run_apb();
    phase = "APB reset alone";
    write_register(ADDR_CTRL, 32'h1, 1'b0);
    core_cycles(8);
    fork
      send_blocks(11, 1'b1, 0);
      begin
        core_cycles(8 * BEATS + 10);
        apb_reset_assert();
        repeat (4)
          @(posedge apb_pclk);
        apb_reset_release();
      end
    join
    expect_read(ADDR_CTRL,   32'h0, 1'b0);
    expect_read(ADDR_STATUS, 32'h1, 1'b0);
    check_output_count();
    read_counters(phase);
    expect_read(ADDR_FRAMING, 32'h0, 1'b0);
  endtask

  initial begin : main
    if (!$value$plusargs("scenario=%s", scenario)) begin
      fail("no +scenario=both|core|apb given");
      finish_run();
    end
    $display("reset-x: scenario %s", scenario);

    power_up();
    if (scenario == "both")
      run_both();
    else if (scenario == "core")
      run_core();
    else if (scenario == "apb")
      run_apb();
    else
      fail($sformatf("unknown scenario %s", scenario));

    finish_run();
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
