module hog_xbar (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   vote_valid,
  input  logic [15:0]  vote_bin,
  input  logic [351:0] vote_value,

  input  logic         pos_valid,
  input  logic [10:0]  pos_y,
  input  logic [8:0]   pos_word,
  input  logic [7:0]   pos_width,
  input  logic [7:0]   pos_height,
  input  logic         pos_row0_slot,

  output logic         upd_a_valid,
  output logic         upd_a_first,
  output logic         upd_a_emit,
  output logic [7:0]   upd_a_col,
  output logic [7:0]   upd_a_row,
  output logic [7:0]   upd_a_emit_row,
  output logic         upd_a_emit_last,
  output logic [143:0] upd_a_delta,

  output logic         upd_b_valid,
  output logic         upd_b_first,
  output logic         upd_b_emit,
  output logic [7:0]   upd_b_col,
  output logic [7:0]   upd_b_row,
  output logic [7:0]   upd_b_emit_row,
  output logic         upd_b_emit_last,
  output logic [143:0] upd_b_delta,

  output logic         row_done,
  output logic         row_done_last,
  output logic         row_done_slot,
  output logic [7:0]   row_done_row,
  output logic [7:0]   row_done_width
);

endmodule
