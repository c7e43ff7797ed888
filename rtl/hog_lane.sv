module hog_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [8:0]  in_gx,
  input  logic [8:0]  in_gy,
  input  logic [2:0]  in_dx,
  input  logic [2:0]  in_dy,
  output logic        out_valid,
  output logic [3:0]  out_bin,
  output logic [87:0] out_votes
);

endmodule
