// ============================================================================
// scd_sram_1r1w.sv   register-file macro with its pin registers
// ============================================================================

module scd_sram_1r1w (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [6:0]  read_address_q,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // Every macro input is driven straight from one of these flops, with no
  // logic between, to let the flops be placed beside the macro pins.

  logic        read_enable_q;
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;

  logic        read_clk;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q  <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q  <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  scd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address_q <= read_address;
  end

  scd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
    write_mask_q    <= write_mask;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  (write_mask_q)
  );

endmodule
