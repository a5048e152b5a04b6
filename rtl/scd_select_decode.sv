// ============================================================================
// scd_select_decode.sv   one-hot table select from two predecodes
// ============================================================================

module scd_select_decode #(
  parameter int ROWS = 16
) (
  input  logic [ROWS-1:0]    upper,
  input  logic [15:0]        lower,
  output logic [16*ROWS-1:0] select
);

  // Entry 16r + c is upper line r and lower line c. The gates are kit cells,
  // so that every predecode line drives exactly one row or column of them.
  // Synthesis would otherwise fold the rows into the table logic behind them
  // and load each line with several copies of its decode.
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    for (genvar column = 0; column < 16; column++) begin : gen_column
      AND2x2_ASAP7_75t_R u_and (
        .A (upper[row]),
        .B (lower[column]),
        .Y (select[16 * row + column])
      );
    end
  end

endmodule
