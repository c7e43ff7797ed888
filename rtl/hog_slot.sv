module hog_slot (
  input  logic         clk,
  input  logic         rst,
  input  logic         op_valid,
  input  logic         op_first,
  input  logic         op_sweep,
  input  logic         op_emit,
  input  logic [7:0]   op_col,
  input  logic [7:0]   op_row,
  input  logic [7:0]   op_emit_row,
  input  logic         op_emit_last,
  input  logic [143:0] op_delta,
  output logic         emit_valid,
  output logic [143:0] emit_bins,
  output logic [15:0]  emit_tag,
  output logic [7:0]   emit_row,
  output logic [7:0]   emit_col,
  output logic         emit_last
);

endmodule
