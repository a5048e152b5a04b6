// ============================================================================
// scd_tb.sv   self-checking testbench of scd_top
// ============================================================================

`timescale 1ns / 1ps

module scd_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int  MAX_CYCLES     = 1 << 17;
  localparam int  ERROR_LIMIT    = 8;
  localparam int  TAIL_CYCLES    = 20;
  localparam int  APB_TIMEOUT    = 200;
  localparam int  READ_INTERVAL  = 256;
  localparam int  READ_QUIET     = 256;
  localparam int  READ_SETTLE    = 64;
  localparam int  OUTPUT_DELAY   = 4;
  localparam int  BLIND_EDGES    = 2;
  localparam int  BEATS          = 32;
  localparam int  HISTORY_BLOCKS = 7;

  localparam real DEFAULT_PERIOD = 0.941;
  localparam int  APB_PERIOD_PS  = 10000;
  localparam int  APB_PHASE_PS   = 3300;
  localparam real PREAMBLE_NS    = 60.0;

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_FRAMING   = 12'h008;
  localparam logic [11:0] ADDR_CORRECTED = 12'h00C;
  localparam logic [11:0] ADDR_UNCORRECT = 12'h010;

  localparam logic [3:0] CMD_NONE    = 4'd0;
  localparam logic [3:0] CMD_ENABLE  = 4'd1;
  localparam logic [3:0] CMD_DISABLE = 4'd2;
  localparam logic [3:0] CMD_RESET   = 4'd3;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic [255:0] llr_in_data   = '0;
  logic         llr_in_valid  = 1'b0;
  logic         llr_in_sob    = 1'b0;
  logic [63:0]  dec_out_data;
  logic         dec_out_valid;
  logic         dec_out_sob;
  logic         apb_pclk      = 1'b0;
  logic         apb_presetn   = 1'b0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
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
  // Run state
  // --------------------------------------------------------------------------

  string       test_name;
  real         core_period_ns = DEFAULT_PERIOD;
  int          error_count  = 0;
  bit          run_finished = 1'b0;

  longint      core_edges   = 0;
  longint      apb_edges    = 0;

  logic [263:0] stimulus [MAX_CYCLES];
  logic [67:0]  expected [MAX_CYCLES];
  logic [31:0]  final_values [4];
  int           cycle_count         = 0;
  bit           playback_active     = 1'b0;
  bit           playback_done       = 1'b0;
  bit           traffic_seen        = 1'b0;
  longint       playback_first_edge = 0;

  logic [3:0]   command_queue [$];
  bit           apb_busy            = 1'b0;
  bit           follow_core_reset   = 1'b0;
  int           judged_resets       = 0;
  bit           read_request        = 1'b0;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  // The simulator stops at the end of the time step, so the caller is held
  // here and no later message can follow the verdict.
  task automatic finish_run();
    if (!run_finished) begin
      run_finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $finish;
    end
    forever
      #1000;
  endtask

  task automatic fail(input string message);
    if (run_finished)
      return;
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic check_value(input string what, input logic [31:0] actual, input logic [31:0] wanted);
    if (actual !== wanted)
      fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, wanted, actual));
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The core clock is split into whole picoseconds so that its period stays
  // exact at the simulator's 1 ps resolution.
  initial begin : core_clock
    int period_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = DEFAULT_PERIOD;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;

    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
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
  // APB master
  // --------------------------------------------------------------------------

  // Every access starts from the time of the call, so a caller can place the
  // setup phase in the first APB cycle after an event. Outputs are sampled
  // 1 ns before each rising edge and inputs change 1 ns after it.
  task automatic apb_lock();
    while (apb_busy)
      @(apb_busy);
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  task automatic apb_after_edge();
    @(posedge apb_pclk);
    #1;
  endtask

  task automatic apb_before_edge();
    @(negedge apb_pclk);
    #4;
  endtask

  task automatic apb_access(input  bit          write,
                            input  logic [11:0] address,
                            input  logic [31:0] write_data,
                            output logic [31:0] read_data,
                            output logic        error,
                            output int          access_cycles,
                            output longint      done_edge);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write_data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_after_edge();

    apb_penable   = 1'b1;
    access_cycles = 0;
    forever begin
      apb_before_edge();
      access_cycles++;
      read_data = apb_prdata;
      error     = apb_pslverr;
      done_edge = apb_edges + 1;
      if (apb_pready === 1'b1) begin
        #2;
        break;
      end
      if (access_cycles >= APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h did not complete in %0d cycles", address, APB_TIMEOUT));
        finish_run();
      end
      #2;
    end

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(input  logic [11:0] address,
                          output logic [31:0] read_data,
                          output logic        error,
                          output int          access_cycles);
    longint done_edge;
    apb_access(1'b0, address, 32'h0, read_data, error, access_cycles, done_edge);
  endtask

  task automatic apb_write(input  logic [11:0] address,
                           input  logic [31:0] write_data,
                           output logic        error,
                           output int          access_cycles);
    logic [31:0] read_data;
    longint      done_edge;
    apb_access(1'b1, address, write_data, read_data, error, access_cycles, done_edge);
  endtask

  // Read or write with the expected response, data and access cycles
  // (0 accepts any number of cycles).
  task automatic expect_read(input string       what,
                             input logic [11:0] address,
                             input logic [31:0] wanted,
                             input logic        wanted_error,
                             input int          wanted_cycles);
    logic [31:0] read_data;
    logic        error;
    int          cycles;
    apb_read(address, read_data, error, cycles);
    if (error !== wanted_error)
      fail($sformatf("%s: read of 0x%03h pslverr %b, expected %b", what, address, error, wanted_error));
    check_value($sformatf("%s: read of 0x%03h", what, address), read_data, wanted);
    if (wanted_cycles != 0 && cycles != wanted_cycles)
      fail($sformatf("%s: read of 0x%03h took %0d access cycles, expected %0d",
                     what, address, cycles, wanted_cycles));
  endtask

  task automatic expect_write(input string       what,
                              input logic [11:0] address,
                              input logic [31:0] write_data,
                              input logic        wanted_error,
                              input int          wanted_cycles);
    logic error;
    int   cycles;
    apb_write(address, write_data, error, cycles);
    if (error !== wanted_error)
      fail($sformatf("%s: write of 0x%03h pslverr %b, expected %b", what, address, error, wanted_error));
    if (wanted_cycles != 0 && cycles != wanted_cycles)
      fail($sformatf("%s: write of 0x%03h took %0d access cycles, expected %0d",
                     what, address, cycles, wanted_cycles));
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    logic        error;
    int          cycles;
    for (int poll = 0; poll < 16; poll++) begin
      apb_read(ADDR_STATUS, value, error, cycles);
      if (value[0])
        return;
    end
    fail("CORE_READY did not rise after core_rst_n rose");
  endtask

  // --------------------------------------------------------------------------
  // APB protocol monitor
  // --------------------------------------------------------------------------

  // Checks start at the fourth APB edge, once the reset has acted even from
  // a random start.
  initial begin : apb_monitor
    forever begin
      apb_before_edge();
      if (apb_edges < 3)
        continue;
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
      if (apb_pready === 1'b1 && apb_pslverr === 1'b1 && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata 0x%08h with apb_pslverr", apb_prdata));
      if (apb_pready === 1'b1 && !apb_presetn)
        fail("apb_pready high while apb_presetn is low");
    end
  end

  // --------------------------------------------------------------------------
  // Framing and output prediction
  // --------------------------------------------------------------------------

  // The accepted beats are tracked from the input side alone. A beat accepted
  // at edge e of block B >= 7 predicts an output beat after edge e + 4, and
  // a core reset seen at an edge clears what is still in the pipeline.
  bit          reset_seen        = 1'b0;
  int          reset_edges       = 0;
  real         core_fall_ns      = 0.0;
  int          blind_edges       = BLIND_EDGES;
  int          expected_beat     = 0;
  longint      block_number      = -1;
  bit          framing_predicted = 1'b0;
  bit          predicted_valid [8] = '{default: 1'b0};
  bit          predicted_sob [8]   = '{default: 1'b0};

  always @(posedge core_clk) begin : predictor
    int slot;

    slot = int'((core_edges + OUTPUT_DELAY) % 8);
    predicted_valid[slot] = 1'b0;
    predicted_sob[slot]   = 1'b0;

    if (!core_rst_n) begin
      if (reset_edges < 4)
        reset_edges++;
      else
        reset_seen = 1'b1;
      blind_edges       = BLIND_EDGES;
      expected_beat     = 0;
      block_number      = -1;
      framing_predicted = 1'b0;
      for (int i = 0; i < 8; i++) begin
        predicted_valid[i] = 1'b0;
        predicted_sob[i]   = 1'b0;
      end
    end else if (blind_edges > 0) begin
      blind_edges--;
    end else if (llr_in_valid) begin
      if (expected_beat == 0 && !llr_in_sob) begin
        framing_predicted = 1'b1;
      end else begin
        if (expected_beat == 0)
          block_number++;
        else if (llr_in_sob)
          framing_predicted = 1'b1;
        if (block_number >= HISTORY_BLOCKS) begin
          predicted_valid[slot] = 1'b1;
          predicted_sob[slot]   = (expected_beat == 0);
        end
        expected_beat = (expected_beat + 1) % BEATS;
      end
    end

    core_edges++;
  end

  // --------------------------------------------------------------------------
  // Output checks and vector playback
  // --------------------------------------------------------------------------

  int          output_count    = 0;
  longint      last_sob_edge   = -1;
  longint      sob_spacing_max = 0;
  int          sob_count       = 0;
  longint      compared_beats  = 0;

  task automatic check_outputs(input longint edge_index);
    int slot;
    slot = int'(edge_index % 8);

    if ($isunknown(dec_out_valid)) begin
      fail($sformatf("cycle %0d: dec_out_valid is unknown", edge_index - playback_first_edge));
      return;
    end

    if (!core_rst_n) begin
      output_count  = 0;
      last_sob_edge = -1;
    end

    if (dec_out_valid !== predicted_valid[slot]) begin
      fail($sformatf("cycle %0d: dec_out_valid %b, but the input beat four edges earlier predicts %b",
                     edge_index - playback_first_edge, dec_out_valid, predicted_valid[slot]));
    end else if (dec_out_valid && dec_out_sob !== predicted_sob[slot]) begin
      fail($sformatf("cycle %0d: dec_out_sob %b, but the input beat four edges earlier predicts %b",
                     edge_index - playback_first_edge, dec_out_sob, predicted_sob[slot]));
    end

    if (dec_out_valid) begin
      if (dec_out_sob) begin
        if (output_count != 0 && output_count != BEATS)
          fail($sformatf("cycle %0d: dec_out_sob after %0d beats of an output block",
                         edge_index - playback_first_edge, output_count));
        if (last_sob_edge >= 0 && edge_index - last_sob_edge > sob_spacing_max)
          sob_spacing_max = edge_index - last_sob_edge;
        last_sob_edge = edge_index;
        sob_count++;
        output_count = 1;
      end else begin
        if (output_count == 0)
          fail($sformatf("cycle %0d: output beat without dec_out_sob at a block start", edge_index - playback_first_edge));
        else if (output_count >= BEATS)
          fail($sformatf("cycle %0d: output block longer than %0d beats", edge_index - playback_first_edge, BEATS));
        output_count++;
      end
    end
  endtask

  task automatic compare_vector(input int cycle);
    logic [67:0] wanted;
    wanted = expected[cycle];

    if (dec_out_valid !== wanted[65]) begin
      fail($sformatf("cycle %0d: dec_out_valid expected %b, got %b", cycle, wanted[65], dec_out_valid));
    end else if (dec_out_valid) begin
      compared_beats++;
      if (dec_out_sob !== wanted[64])
        fail($sformatf("cycle %0d: dec_out_sob expected %b, got %b", cycle, wanted[64], dec_out_sob));
      if (dec_out_data !== wanted[63:0])
        fail($sformatf("cycle %0d: dec_out_data expected %016h, got %016h (differs in %016h)",
                       cycle, wanted[63:0], dec_out_data, wanted[63:0] ^ dec_out_data));
    end
  endtask

  task automatic drive_line(input int cycle);
    logic [263:0] line;
    line         = stimulus[cycle];
    core_rst_n   = line[258];
    llr_in_valid = line[257];
    llr_in_sob   = line[256];
    llr_in_data  = line[255:0];
    if (line[257])
      traffic_seen = 1'b1;
  endtask

  task automatic drive_idle();
    llr_in_valid = 1'b0;
    llr_in_sob   = 1'b0;
    llr_in_data  = '0;
  endtask

  // A counter read is started only where no APB command and no core reset
  // lies near, so that it neither delays a command nor meets a reset.
  function automatic bit quiet_window(input int cycle);
    int first;
    int last;
    first = (cycle > READ_SETTLE) ? cycle - READ_SETTLE : 0;
    last  = (cycle + READ_QUIET < cycle_count) ? cycle + READ_QUIET : cycle_count - 1;
    for (int i = first; i <= last; i++) begin
      if (stimulus[i][263:260] != CMD_NONE || !stimulus[i][258])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin : output_side
    longint edge_index;
    int     cycle;

    edge_index = core_edges - 1;
    if (reset_seen)
      check_outputs(edge_index);

    if (playback_active) begin
      cycle = int'(edge_index - playback_first_edge);
      compare_vector(cycle);

      if (stimulus[cycle][263:260] != CMD_NONE)
        command_queue.push_back(stimulus[cycle][263:260]);
      if (cycle % READ_INTERVAL == READ_INTERVAL / 2 && quiet_window(cycle))
        read_request = 1'b1;

      if (cycle + 1 < cycle_count) begin
        drive_line(cycle + 1);
      end else begin
        drive_idle();
        playback_active = 1'b0;
        playback_done   = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB side of the vector runs
  // --------------------------------------------------------------------------

  // Last value read of CORRECTED (0) and UNCORRECT (1), -1 after a core reset
  longint counter_last [2] = '{-1, -1};
  int     counter_reads    = 0;

  always @(negedge core_rst_n) begin
    core_fall_ns    = $realtime;
    counter_last[0] = -1;
    counter_last[1] = -1;
  end

  task automatic check_counter(input int index, input logic [31:0] value);
    longint last;
    last = counter_last[index];
    counter_last[index] = longint'(value);
    counter_reads++;
    if (last >= 0 && longint'(value) < last)
      fail($sformatf("%s fell from %0d to %0d without a core reset",
                     (index == 0) ? "CORRECTED" : "UNCORRECT", last, value));
  endtask

  task automatic read_counters(input string what);
    logic [31:0] value;
    logic        error;
    int          cycles;

    apb_read(ADDR_CORRECTED, value, error, cycles);
    if (error)
      fail($sformatf("%s: CORRECTED read ended with apb_pslverr", what));
    else
      check_counter(0, value);

    apb_read(ADDR_UNCORRECT, value, error, cycles);
    if (error)
      fail($sformatf("%s: UNCORRECT read ended with apb_pslverr", what));
    else
      check_counter(1, value);
  endtask

  // Commands of the vectors start 1 ns after the first APB edge that follows
  // the core edge of their line.
  task automatic run_command(input logic [3:0] command);
    logic        error;
    logic [31:0] read_data;
    int          cycles;
    longint      done_edge;
    longint      release_edge;

    case (command)
      CMD_ENABLE, CMD_DISABLE: begin
        apb_write(ADDR_CTRL, (command == CMD_ENABLE) ? 32'h1 : 32'h0, error, cycles);
        if (error || cycles != 1)
          fail($sformatf("CTRL write: pslverr %b after %0d access cycles, expected 0 after 1",
                         error, cycles));
      end
      CMD_RESET: begin
        apb_presetn = 1'b0;
        repeat (5)
          @(posedge apb_pclk);
        #3;
        release_edge = apb_edges;
        apb_presetn  = 1'b1;
        apb_access(1'b1, ADDR_CTRL, 32'h1, read_data, error, cycles, done_edge);
        if (error || done_edge < release_edge + 3 || done_edge > release_edge + 4)
          fail($sformatf("CTRL write in the first cycle after apb_presetn rose: pslverr %b, done %0d edges after the rise, expected 0, 3 or 4",
                         error, done_edge - release_edge));
      end
      default: fail($sformatf("unknown APB command %0d in the vectors", command));
    endcase
  endtask

  initial begin : command_side
    logic [3:0] command;
    wait (playback_active);
    forever begin
      apb_after_edge();
      if (command_queue.size() > 0 && !apb_busy) begin
        command = command_queue.pop_front();
        apb_lock();
        run_command(command);
        apb_unlock();
      end else if (read_request && !apb_busy) begin
        read_request = 1'b0;
        apb_lock();
        read_counters("mid-traffic");
        apb_unlock();
      end
    end
  end

  // The read starts in the APB cycle in which core_rst_n rises and must end
  // with pslverr in its first access cycle. A core reset shorter than two APB
  // cycles may never show on CORE_READY, so pslverr is not judged then, and
  // the run fails if no reset was judged. Only resets in mid-traffic are
  // followed, because the first release meets the enable write of the vectors.
  initial begin : core_reset_follow
    logic [31:0] value;
    logic        error;
    int          cycles;
    longint      now_ps;
    real         reset_ns;

    forever begin
      @(posedge core_rst_n);
      if (!follow_core_reset || !traffic_seen)
        continue;
      reset_ns = $realtime - core_fall_ns;

      if (apb_busy) begin
        fail("APB busy when core_rst_n rose, so the first-cycle access could not start");
        continue;
      end

      // A start on an APB edge would race it, so it moves on by 1 ps
      apb_lock();
      now_ps = longint'($realtime * 1000.0);
      if ((now_ps - APB_PHASE_PS) % APB_PERIOD_PS == 0)
        #0.001;
      apb_read(ADDR_CORRECTED, value, error, cycles);
      if (reset_ns >= 2.0 * APB_PERIOD_PS / 1000.0) begin
        judged_resets++;
        if (error !== 1'b1 || value !== 32'h0 || cycles != 1)
          fail($sformatf("CORRECTED read in the first APB cycle after core_rst_n rose: pslverr %b, data 0x%08h after %0d access cycles, expected pslverr 1, data 0 after 1",
                         error, value, cycles));
        $display("core_rst_n rose in mid-traffic: CORRECTED read in the first APB cycle ended with pslverr %b after %0d access cycles",
                 error, cycles);
      end else begin
        if (value !== 32'h0)
          fail($sformatf("CORRECTED read in the first APB cycle after core_rst_n rose returned 0x%08h, expected 0", value));
        $display("core_rst_n rose in mid-traffic after %0.1f ns low, under two APB cycles, so pslverr %b after %0d access cycles was not judged",
                 reset_ns, error, cycles);
      end

      wait_core_ready();
      read_counters("after core reset");
      apb_unlock();
    end
  end

  // --------------------------------------------------------------------------
  // Vector run
  // --------------------------------------------------------------------------

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    string base;

    // Vector folder from +cases=DIR, tests/cases by default
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    base = {folder, "/", test_name};

    if (!file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"}) ||
        !file_exists({base, ".final.hex"})) begin
      fail($sformatf("vector files %s.{in,out,final}.hex are missing", base));
      finish_run();
    end

    // Bit 259 of a stimulus line and bit 67 of an expected line are zero in
    // the files, so a set bit marks a line that the file did not fill.
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = {4'h0, 1'b1, 259'h0};
      expected[i] = {1'b1, 67'h0};
    end
    foreach (final_values[i])
      final_values[i] = 32'hFFFF_FFFF;

    $readmemh({base, ".final.hex"}, final_values);
    cycle_count = int'(final_values[0]);
    if (cycle_count < 1 || cycle_count >= MAX_CYCLES) begin
      fail($sformatf("%s.final.hex gives %0d cycles, outside 1 to %0d", base, cycle_count, MAX_CYCLES - 1));
      finish_run();
    end

    $readmemh({base, ".in.hex"}, stimulus);
    $readmemh({base, ".out.hex"}, expected);
    if (stimulus[cycle_count - 1][259] || !stimulus[cycle_count][259] ||
        expected[cycle_count - 1][67] || !expected[cycle_count][67]) begin
      fail($sformatf("%s.in.hex or .out.hex does not hold exactly %0d lines", base, cycle_count));
      finish_run();
    end
    $display("test %s: %0d cycles at %0.3f ns", test_name, cycle_count, core_period_ns);
  endtask

  task automatic run_case();
    logic [31:0] value;
    logic        error;
    int          cycles;

    load_case();
    follow_core_reset = (test_name == "core_reset");

    // Both resets are asserted in the preamble, and the APB reset is released
    // early so that the APB side is idle when the first line is driven.
    #15;
    apb_presetn = 1'b1;
    while ($realtime < PREAMBLE_NS)
      @(negedge core_clk);

    @(negedge core_clk);
    drive_line(0);
    playback_first_edge = core_edges;
    playback_active     = 1'b1;

    wait (playback_done);
    repeat (TAIL_CYCLES)
      @(negedge core_clk);
    while (command_queue.size() > 0 || read_request)
      @(negedge core_clk);

    apb_lock();
    apb_read(ADDR_CORRECTED, value, error, cycles);
    if (error)
      fail("final CORRECTED read ended with apb_pslverr");
    check_value("final CORRECTED", value, final_values[1]);
    apb_read(ADDR_UNCORRECT, value, error, cycles);
    if (error)
      fail("final UNCORRECT read ended with apb_pslverr");
    check_value("final UNCORRECT", value, final_values[2]);
    apb_read(ADDR_FRAMING, value, error, cycles);
    if (error)
      fail("final FRAMING read ended with apb_pslverr");
    check_value("final FRAMING", value, {31'h0, final_values[3][0]});
    if (value[0] !== framing_predicted)
      fail($sformatf("final FRAMING is %b, but the input framing predicts %b", value[0], framing_predicted));
    apb_unlock();

    $display("test %s: %0d output beats compared, %0d output blocks, %0d counter reads",
             test_name, compared_beats, sob_count, counter_reads);
    if (follow_core_reset && judged_resets == 0)
      fail("no core reset in mid-traffic lasted two APB cycles, so the first-cycle CORRECTED read was never judged");
    if (test_name == "workload") begin
      if (sob_count < 2)
        fail("fewer than two output blocks, so no block spacing was measured");
      $display("FIGURE cycles_per_block %0d", sob_spacing_max);
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed APB run
  // --------------------------------------------------------------------------

  // Core reset is changed on a falling core edge just after an APB edge + 3 ns,
  // which keeps the second core edge after it clear of the APB edges.
  task automatic core_reset_at_apb_offset(input logic level);
    apb_after_edge();
    #2;
    @(negedge core_clk);
    core_rst_n = level;
  endtask

  task automatic stray_beat();
    @(negedge core_clk);
    llr_in_valid = 1'b1;
    llr_in_sob   = 1'b0;
    llr_in_data  = {8{32'hA5C3_0F96}};
    @(negedge core_clk);
    drive_idle();
    repeat (8)
      @(negedge core_clk);
  endtask

  task automatic run_apb_test();
    logic [31:0] value;
    logic        error;
    int          cycles;
    longint      done_edge;
    longint      release_edge;

    apb_lock();

    // Access waiting in APB reset. The reset is released on the second edge
    // after apb_presetn rises, so the access can complete on the third edge,
    // or on the fourth where pready is registered.
    while (apb_edges < 3)
      apb_after_edge();
    fork
      apb_access(1'b0, ADDR_CTRL, 32'h0, value, error, cycles, done_edge);
      begin
        apb_after_edge();
        #2;
        release_edge = apb_edges;
        apb_presetn  = 1'b1;
      end
    join
    if (error || value !== 32'h0 || done_edge < release_edge + 3 || done_edge > release_edge + 4)
      fail($sformatf("read started in APB reset: pslverr %b, data 0x%08h, done %0d edges after apb_presetn rose, expected 0, 0, 3 or 4",
                     error, value, done_edge - release_edge));

    // Register map with the core in reset
    expect_read ("reset value", ADDR_CTRL,      32'h0, 1'b0, 1);
    expect_read ("core in reset", ADDR_STATUS,    32'h0, 1'b0, 1);
    expect_read ("core in reset", ADDR_FRAMING,   32'h0, 1'b1, 1);
    expect_read ("core in reset", ADDR_CORRECTED, 32'h0, 1'b1, 1);
    expect_read ("core in reset", ADDR_UNCORRECT, 32'h0, 1'b1, 1);
    expect_write("core in reset", ADDR_FRAMING,   32'h1, 1'b1, 1);
    expect_write("core in reset", ADDR_CORRECTED, 32'h0, 1'b1, 1);

    expect_read ("unmapped", 12'h014, 32'h0, 1'b1, 1);
    expect_read ("unmapped", 12'h018, 32'h0, 1'b1, 1);
    expect_read ("unmapped", 12'h800, 32'h0, 1'b1, 1);
    expect_read ("unmapped", 12'hFFC, 32'h0, 1'b1, 1);
    expect_write("unmapped", 12'h014, 32'hFFFF_FFFF, 1'b1, 1);
    expect_write("unmapped", 12'hFFF, 32'hFFFF_FFFF, 1'b1, 1);

    expect_write("CTRL", ADDR_CTRL, 32'h1, 1'b0, 1);
    expect_read ("CTRL", ADDR_CTRL, 32'h1, 1'b0, 1);
    expect_read ("CTRL byte offset", 12'h003, 32'h1, 1'b0, 1);
    expect_write("CTRL", ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, 1);
    expect_read ("CTRL unused bits", ADDR_CTRL, 32'h0, 1'b0, 1);
    expect_write("CTRL", 12'h002, 32'hFFFF_FFFF, 1'b0, 1);
    expect_read ("CTRL unused bits", ADDR_CTRL, 32'h1, 1'b0, 1);
    expect_write("STATUS read-only", ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, 1);
    expect_read ("STATUS read-only", ADDR_STATUS, 32'h0, 1'b0, 1);

    // Access in the first cycle after core_rst_n rises
    core_reset_at_apb_offset(1'b1);
    expect_read("first cycle after core reset", ADDR_CORRECTED, 32'h0, 1'b1, 1);
    wait_core_ready();
    expect_read ("out of core reset", ADDR_CORRECTED, 32'h0, 1'b0, 0);
    expect_read ("out of core reset", ADDR_UNCORRECT, 32'h0, 1'b0, 0);
    expect_read ("out of core reset", ADDR_FRAMING,   32'h0, 1'b0, 0);
    expect_write("read-only counter", ADDR_CORRECTED, 32'hFFFF_FFFF, 1'b0, 0);
    expect_write("read-only counter", ADDR_UNCORRECT, 32'hFFFF_FFFF, 1'b0, 0);
    expect_read ("read-only counter", ADDR_CORRECTED, 32'h0, 1'b0, 0);
    expect_read ("read-only counter", ADDR_UNCORRECT, 32'h0, 1'b0, 0);

    // CORE_READY edges. A read whose access phase ends on the second APB edge
    // after the change still sees the old value, and one ending on the fourth
    // sees the new. The third is left open because read data may be taken at
    // the setup edge.
    core_reset_at_apb_offset(1'b0);
    expect_read("CORE_READY two edges after core_rst_n falls", ADDR_STATUS, 32'h1, 1'b0, 1);
    core_reset_at_apb_offset(1'b1);
    expect_read("CORE_READY two edges after release", ADDR_STATUS, 32'h0, 1'b0, 1);
    wait_core_ready();

    core_reset_at_apb_offset(1'b0);
    repeat (2)
      apb_after_edge();
    expect_read("CORE_READY four edges after core_rst_n falls", ADDR_STATUS, 32'h0, 1'b0, 1);
    core_reset_at_apb_offset(1'b1);
    repeat (2)
      apb_after_edge();
    expect_read("CORE_READY four edges after release", ADDR_STATUS, 32'h1, 1'b0, 1);

    // Core reset under a core-domain access
    apb_after_edge();
    fork
      apb_read(ADDR_CORRECTED, value, error, cycles);
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    if (error !== 1'b1 || value !== 32'h0 || cycles > 3)
      fail($sformatf("core reset during a CORRECTED read: pslverr %b, data 0x%08h after %0d access cycles, expected 1, 0 within 3",
                     error, value, cycles));
    core_reset_at_apb_offset(1'b1);
    wait_core_ready();
    repeat (4)
      @(negedge core_clk);

    // FRAMING is write-one-to-clear, and a discarded beat sets it
    stray_beat();
    expect_read ("discarded beat", ADDR_FRAMING, 32'h1, 1'b0, 0);
    expect_write("FRAMING write 0", ADDR_FRAMING, 32'h0, 1'b0, 0);
    expect_read ("FRAMING write 0", ADDR_FRAMING, 32'h1, 1'b0, 0);
    expect_write("FRAMING write 0", ADDR_FRAMING, 32'hFFFF_FFFE, 1'b0, 0);
    expect_read ("FRAMING write 0", ADDR_FRAMING, 32'h1, 1'b0, 0);
    expect_write("FRAMING write 1", ADDR_FRAMING, 32'h1, 1'b0, 0);
    expect_read ("FRAMING write 1", ADDR_FRAMING, 32'h0, 1'b0, 0);
    stray_beat();
    expect_read ("second discarded beat", ADDR_FRAMING, 32'h1, 1'b0, 0);
    core_reset_at_apb_offset(1'b0);
    repeat (4)
      @(negedge core_clk);
    core_reset_at_apb_offset(1'b1);
    wait_core_ready();
    expect_read ("FRAMING after core reset", ADDR_FRAMING, 32'h0, 1'b0, 0);

    // APB reset alone keeps the core state
    stray_beat();
    expect_read("before APB reset", ADDR_FRAMING, 32'h1, 1'b0, 0);
    expect_write("before APB reset", ADDR_CTRL, 32'h1, 1'b0, 1);
    apb_after_edge();
    #2;
    apb_presetn = 1'b0;
    repeat (5)
      @(posedge apb_pclk);
    #3;
    release_edge = apb_edges;
    apb_presetn  = 1'b1;
    apb_access(1'b0, ADDR_CTRL, 32'h0, value, error, cycles, done_edge);
    if (error || value !== 32'h0 || done_edge < release_edge + 3 || done_edge > release_edge + 4)
      fail($sformatf("CTRL read in the first cycle after apb_presetn rose: pslverr %b, data 0x%08h, done %0d edges after the rise, expected 0, 0, 3 or 4",
                     error, value, done_edge - release_edge));
    wait_core_ready();
    expect_read("APB reset alone", ADDR_FRAMING, 32'h1, 1'b0, 0);

    apb_after_edge();
    #2;
    apb_presetn = 1'b0;
    repeat (5)
      @(posedge apb_pclk);
    #3;
    release_edge = apb_edges;
    apb_presetn  = 1'b1;
    apb_access(1'b1, ADDR_CTRL, 32'h1, value, error, cycles, done_edge);
    if (error || done_edge < release_edge + 3 || done_edge > release_edge + 4)
      fail($sformatf("CTRL write in the first cycle after apb_presetn rose: pslverr %b, done %0d edges after the rise, expected 0, 3 or 4",
                     error, done_edge - release_edge));
    expect_read("CTRL written after APB reset", ADDR_CTRL, 32'h1, 1'b0, 1);
    wait_core_ready();

    // APB reset under a core-domain access. The abandoned read of FRAMING
    // (1) must not answer the next read of CORRECTED (0), which may end with
    // pslverr while CORE_READY is synchronized again.
    apb_after_edge();
    apb_paddr   = ADDR_FRAMING;
    apb_pwrite  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_after_edge();
    apb_penable = 1'b1;
    apb_before_edge();
    if (apb_pready === 1'b1)
      fail("FRAMING read completed in its first access cycle, so no handshake was pending at the APB reset");
    #2;
    apb_presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (5)
      @(posedge apb_pclk);
    #3;
    apb_presetn = 1'b1;
    apb_read(ADDR_CORRECTED, value, error, cycles);
    if (value !== 32'h0)
      fail($sformatf("CORRECTED read after an APB reset under a FRAMING read returned 0x%08h, expected 0", value));
    wait_core_ready();
    expect_read("after APB reset under a core access", ADDR_CORRECTED, 32'h0, 1'b0, 0);
    expect_read("after APB reset under a core access", ADDR_FRAMING, 32'h1, 1'b0, 0);

    apb_unlock();
  endtask

  // --------------------------------------------------------------------------
  // Main sequence and watchdog
  // --------------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      error_count = 1;
      finish_run();
    end

    if (test_name == "apb")
      run_apb_test();
    else
      run_case();

    finish_run();
  end

  // The limit is the case length plus a margin of 2,000 core cycles and
  // 20 us, which is far longer than any run that makes progress.
  initial begin : watchdog
    real limit_ns;
    #1;
    limit_ns = 20000.0 + (cycle_count + 2000) * core_period_ns;
    if (test_name == "apb")
      limit_ns = 40000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
