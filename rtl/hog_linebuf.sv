module hog_linebuf (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_valid,
  input  logic        wr_sel,
  input  logic [8:0]  wr_word,
  input  logic [31:0] wr_data,

  input  logic        st_valid,
  input  logic [8:0]  st_word,
  input  logic        st_mid_sel,
  input  logic        st_top_copy,
  input  logic        st_bot_copy,
  input  logic [31:0] st_data,
  input  logic [10:0] st_y,
  input  logic        st_last_word,
  input  logic [7:0]  st_width,
  input  logic [7:0]  st_height,
  input  logic        st_row0_slot,

  output logic        lb_valid,
  output logic [31:0] lb_top,
  output logic [31:0] lb_mid,
  output logic [31:0] lb_bot,
  output logic [8:0]  lb_word,
  output logic [10:0] lb_y,
  output logic        lb_last_word,
  output logic [7:0]  lb_width,
  output logic [7:0]  lb_height,
  output logic        lb_row0_slot
);

endmodule
