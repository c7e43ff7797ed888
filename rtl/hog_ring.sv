module hog_ring #(
  parameter logic [5:0] NODE_ID = 6'd1,
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        clk,
  input  logic        rst,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  input  logic        stat_busy,
  input  logic [15:0] stat_frames,
  input  logic        evt_tag_error,
  input  logic        evt_frame_error
);

endmodule
