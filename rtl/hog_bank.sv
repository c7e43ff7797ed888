module hog_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        op_valid,
  input  logic        op_first,
  input  logic [7:0]  op_col,
  input  logic [15:0] op_delta_lo,
  input  logic [15:0] op_delta_hi,
  output logic        old_valid,
  output logic [31:0] old_data
);

endmodule
