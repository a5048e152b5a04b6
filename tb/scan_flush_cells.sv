// ============================================================================
// scan_flush_cells.sv   clock gate models for the scan flush
// ============================================================================

// The kit's Liberty gives the clock gates as a state table, which the Liberty
// reader skips. The enable is latched while CLK is low, with SE forcing it.
`define SCAN_FLUSH_ICG(name)                 \
  module name (                              \
    input  logic CLK,                        \
    input  logic ENA,                        \
    input  logic SE,                         \
    output logic GCLK                        \
  );                                         \
    logic open;                              \
    always_latch if (!CLK) open = ENA | SE;  \
    assign GCLK = CLK & open;                \
  endmodule

`define SCAN_FLUSH_ICG_FLAVOURS(size)         \
  `SCAN_FLUSH_ICG(ICG``size``_ASAP7_75t_L)    \
  `SCAN_FLUSH_ICG(ICG``size``_ASAP7_75t_R)    \
  `SCAN_FLUSH_ICG(ICG``size``_ASAP7_75t_SL)

`SCAN_FLUSH_ICG_FLAVOURS(x1)
`SCAN_FLUSH_ICG_FLAVOURS(x2)
`SCAN_FLUSH_ICG_FLAVOURS(x2p67DC)
`SCAN_FLUSH_ICG_FLAVOURS(x3)
`SCAN_FLUSH_ICG_FLAVOURS(x4)
`SCAN_FLUSH_ICG_FLAVOURS(x4DC)
`SCAN_FLUSH_ICG_FLAVOURS(x5)
`SCAN_FLUSH_ICG_FLAVOURS(x5p33DC)
`SCAN_FLUSH_ICG_FLAVOURS(x6p67DC)
`SCAN_FLUSH_ICG_FLAVOURS(x8DC)

`undef SCAN_FLUSH_ICG_FLAVOURS
`undef SCAN_FLUSH_ICG
