module hog_pix_in (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tuser,
  input  logic        pix_tlast,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,

  input  logic        init_done,
  input  logic        credit_ok,
  input  logic [1:0]  slot_clean,
  input  logic        abandon_done,
  output logic        reserve,
  output logic        claim,
  output logic        claim_slot,
  output logic        abandon,
  output logic [7:0]  abandon_width,
  output logic        frame_error,
  output logic        input_busy,

  output logic        wr_valid,
  output logic        wr_sel,
  output logic [8:0]  wr_word,
  output logic [31:0] wr_data,

  output logic        st_valid,
  output logic [8:0]  st_word,
  output logic        st_mid_sel,
  output logic        st_top_copy,
  output logic        st_bot_copy,
  output logic [31:0] st_data,
  output logic [10:0] st_y,
  output logic        st_last_word,
  output logic [7:0]  st_width,
  output logic [7:0]  st_height,
  output logic        st_row0_slot
);

endmodule
