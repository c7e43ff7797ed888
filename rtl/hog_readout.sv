module hog_readout (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         emit_a_valid,
  input  logic [143:0] emit_a_bins,
  input  logic [15:0]  emit_a_tag,
  input  logic [7:0]   emit_a_row,
  input  logic [7:0]   emit_a_col,
  input  logic         emit_a_last,
  input  logic         emit_b_valid,
  input  logic [143:0] emit_b_bins,
  input  logic [15:0]  emit_b_tag,
  input  logic [7:0]   emit_b_row,
  input  logic [7:0]   emit_b_col,
  input  logic         emit_b_last,

  output logic         fifo_pop,
  output logic         readout_busy,
  output logic         tag_error,

  output logic [143:0] hist_tdata,
  output logic [15:0]  hist_tuser,
  output logic         hist_tlast,
  output logic         hist_tvalid,
  input  logic         hist_tready
);

endmodule
