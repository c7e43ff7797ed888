module hog_grad (
  input  logic        clk,
  input  logic        rst,

  input  logic        lb_valid,
  input  logic [31:0] lb_top,
  input  logic [31:0] lb_mid,
  input  logic [31:0] lb_bot,
  input  logic [8:0]  lb_word,
  input  logic [10:0] lb_y,
  input  logic        lb_last_word,
  input  logic [7:0]  lb_width,
  input  logic [7:0]  lb_height,
  input  logic        lb_row0_slot,

  output logic        grad_valid,
  output logic [35:0] grad_gx,
  output logic [35:0] grad_gy,
  output logic [11:0] grad_dx,
  output logic [2:0]  grad_dy,
  output logic [10:0] pos_y,
  output logic [8:0]  pos_word,
  output logic [7:0]  pos_width,
  output logic [7:0]  pos_height,
  output logic        pos_row0_slot
);

endmodule
