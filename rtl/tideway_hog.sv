module tideway_hog #(
  parameter int LANES = 4,
  parameter logic [5:0] NODE_ID = 6'd1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [31:0]  pix_tdata,
  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic         pix_tuser,
  input  logic         pix_tlast,

  output logic [143:0] hist_tdata,
  output logic [15:0]  hist_tuser,
  output logic         hist_tlast,
  output logic         hist_tvalid,
  input  logic         hist_tready,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic rst;
  logic rst_early;
  logic ring_rst;
  logic ring_rst_early;

  hog_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  hog_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst_early (ring_rst_early),
    .rst       (ring_rst)
  );

  // ring node and crossings
  logic        cfg_valid;
  logic        cfg_enable;
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_height;
  logic        stat_busy;
  logic [15:0] stat_frames;
  logic        evt_tag_error;
  logic        evt_frame_error;

  hog_ring #(
    .NODE_ID (NODE_ID),
    .LANES   (LANES)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_rst_early  (ring_rst_early),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst             (rst),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .stat_busy       (stat_busy),
    .stat_frames     (stat_frames),
    .evt_tag_error   (evt_tag_error),
    .evt_frame_error (evt_frame_error)
  );

  // pixel input
  logic        init_done;
  logic        credit_ok;
  logic [1:0]  slot_clean;
  logic        abandon_done;
  logic        reserve;
  logic        claim;
  logic        claim_slot;
  logic        abandon;
  logic [7:0]  abandon_width;
  logic        pix_frame_error;
  logic        input_busy;

  logic        wr_valid;
  logic        wr_sel;
  logic [8:0]  wr_word;
  logic [31:0] wr_data;

  logic        st_valid;
  logic [8:0]  st_word;
  logic        st_mid_sel;
  logic        st_top_copy;
  logic        st_bot_copy;
  logic [31:0] st_data;
  logic [10:0] st_y;
  logic        st_last_word;
  logic [7:0]  st_width;
  logic [7:0]  st_height;
  logic        st_row0_slot;

  hog_pix_in u_pix_in (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .pix_tdata       (pix_tdata),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (pix_tready),
    .pix_tuser       (pix_tuser),
    .pix_tlast       (pix_tlast),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .init_done       (init_done),
    .credit_ok       (credit_ok),
    .slot_clean      (slot_clean),
    .abandon_done    (abandon_done),
    .reserve         (reserve),
    .claim           (claim),
    .claim_slot      (claim_slot),
    .abandon         (abandon),
    .abandon_width   (abandon_width),
    .frame_error     (pix_frame_error),
    .input_busy      (input_busy),
    .wr_valid        (wr_valid),
    .wr_sel          (wr_sel),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .st_valid        (st_valid),
    .st_word         (st_word),
    .st_mid_sel      (st_mid_sel),
    .st_top_copy     (st_top_copy),
    .st_bot_copy     (st_bot_copy),
    .st_data         (st_data),
    .st_y            (st_y),
    .st_last_word    (st_last_word),
    .st_width        (st_width),
    .st_height       (st_height),
    .st_row0_slot    (st_row0_slot)
  );

  // line buffer
  logic        lb_valid;
  logic [31:0] lb_top;
  logic [31:0] lb_mid;
  logic [31:0] lb_bot;
  logic [8:0]  lb_word;
  logic [10:0] lb_y;
  logic        lb_last_word;
  logic [7:0]  lb_width;
  logic [7:0]  lb_height;
  logic        lb_row0_slot;

  hog_linebuf u_linebuf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_sel       (wr_sel),
    .wr_word      (wr_word),
    .wr_data      (wr_data),
    .st_valid     (st_valid),
    .st_word      (st_word),
    .st_mid_sel   (st_mid_sel),
    .st_top_copy  (st_top_copy),
    .st_bot_copy  (st_bot_copy),
    .st_data      (st_data),
    .st_y         (st_y),
    .st_last_word (st_last_word),
    .st_width     (st_width),
    .st_height    (st_height),
    .st_row0_slot (st_row0_slot),
    .lb_valid     (lb_valid),
    .lb_top       (lb_top),
    .lb_mid       (lb_mid),
    .lb_bot       (lb_bot),
    .lb_word      (lb_word),
    .lb_y         (lb_y),
    .lb_last_word (lb_last_word),
    .lb_width     (lb_width),
    .lb_height    (lb_height),
    .lb_row0_slot (lb_row0_slot)
  );

  // gradients
  logic        grad_valid;
  logic [35:0] grad_gx;
  logic [35:0] grad_gy;
  logic [11:0] grad_dx;
  logic [2:0]  grad_dy;
  logic [10:0] pos_y;
  logic [8:0]  pos_word;
  logic [7:0]  pos_width;
  logic [7:0]  pos_height;
  logic        pos_row0_slot;

  hog_grad u_grad (
    .clk           (clk),
    .rst           (rst),
    .lb_valid      (lb_valid),
    .lb_top        (lb_top),
    .lb_mid        (lb_mid),
    .lb_bot        (lb_bot),
    .lb_word       (lb_word),
    .lb_y          (lb_y),
    .lb_last_word  (lb_last_word),
    .lb_width      (lb_width),
    .lb_height     (lb_height),
    .lb_row0_slot  (lb_row0_slot),
    .grad_valid    (grad_valid),
    .grad_gx       (grad_gx),
    .grad_gy       (grad_gy),
    .grad_dx       (grad_dx),
    .grad_dy       (grad_dy),
    .pos_y         (pos_y),
    .pos_word      (pos_word),
    .pos_width     (pos_width),
    .pos_height    (pos_height),
    .pos_row0_slot (pos_row0_slot)
  );

  // lanes
  logic [3:0]  vote_valid;
  logic [15:0] vote_bin;
  logic [351:0] vote_value;

  hog_lane u_lane0 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (grad_valid),
    .in_gx     (grad_gx[8:0]),
    .in_gy     (grad_gy[8:0]),
    .in_dx     (grad_dx[2:0]),
    .in_dy     (grad_dy),
    .out_valid (vote_valid[0]),
    .out_bin   (vote_bin[3:0]),
    .out_votes (vote_value[87:0])
  );

  hog_lane u_lane1 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (grad_valid),
    .in_gx     (grad_gx[17:9]),
    .in_gy     (grad_gy[17:9]),
    .in_dx     (grad_dx[5:3]),
    .in_dy     (grad_dy),
    .out_valid (vote_valid[1]),
    .out_bin   (vote_bin[7:4]),
    .out_votes (vote_value[175:88])
  );

  hog_lane u_lane2 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (grad_valid),
    .in_gx     (grad_gx[26:18]),
    .in_gy     (grad_gy[26:18]),
    .in_dx     (grad_dx[8:6]),
    .in_dy     (grad_dy),
    .out_valid (vote_valid[2]),
    .out_bin   (vote_bin[11:8]),
    .out_votes (vote_value[263:176])
  );

  hog_lane u_lane3 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (grad_valid),
    .in_gx     (grad_gx[35:27]),
    .in_gy     (grad_gy[35:27]),
    .in_dx     (grad_dx[11:9]),
    .in_dy     (grad_dy),
    .out_valid (vote_valid[3]),
    .out_bin   (vote_bin[15:12]),
    .out_votes (vote_value[351:264])
  );

  // crossbar
  logic         upd_a_valid;
  logic         upd_a_first;
  logic         upd_a_emit;
  logic [7:0]   upd_a_col;
  logic [7:0]   upd_a_row;
  logic [7:0]   upd_a_emit_row;
  logic         upd_a_emit_last;
  logic [143:0] upd_a_delta;
  logic         upd_b_valid;
  logic         upd_b_first;
  logic         upd_b_emit;
  logic [7:0]   upd_b_col;
  logic [7:0]   upd_b_row;
  logic [7:0]   upd_b_emit_row;
  logic         upd_b_emit_last;
  logic [143:0] upd_b_delta;
  logic         row_done;
  logic         row_done_last;
  logic         row_done_slot;
  logic [7:0]   row_done_row;
  logic [7:0]   row_done_width;

  hog_xbar u_xbar (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .vote_valid      (vote_valid),
    .vote_bin        (vote_bin),
    .vote_value      (vote_value),
    .pos_valid       (grad_valid),
    .pos_y           (pos_y),
    .pos_word        (pos_word),
    .pos_width       (pos_width),
    .pos_height      (pos_height),
    .pos_row0_slot   (pos_row0_slot),
    .upd_a_valid     (upd_a_valid),
    .upd_a_first     (upd_a_first),
    .upd_a_emit      (upd_a_emit),
    .upd_a_col       (upd_a_col),
    .upd_a_row       (upd_a_row),
    .upd_a_emit_row  (upd_a_emit_row),
    .upd_a_emit_last (upd_a_emit_last),
    .upd_a_delta     (upd_a_delta),
    .upd_b_valid     (upd_b_valid),
    .upd_b_first     (upd_b_first),
    .upd_b_emit      (upd_b_emit),
    .upd_b_col       (upd_b_col),
    .upd_b_row       (upd_b_row),
    .upd_b_emit_row  (upd_b_emit_row),
    .upd_b_emit_last (upd_b_emit_last),
    .upd_b_delta     (upd_b_delta),
    .row_done        (row_done),
    .row_done_last   (row_done_last),
    .row_done_slot   (row_done_slot),
    .row_done_row    (row_done_row),
    .row_done_width  (row_done_width)
  );

  // control
  logic         op_a_valid;
  logic         op_a_first;
  logic         op_a_sweep;
  logic         op_a_emit;
  logic [7:0]   op_a_col;
  logic [7:0]   op_a_row;
  logic [7:0]   op_a_emit_row;
  logic         op_a_emit_last;
  logic [143:0] op_a_delta;
  logic         op_b_valid;
  logic         op_b_first;
  logic         op_b_sweep;
  logic         op_b_emit;
  logic [7:0]   op_b_col;
  logic [7:0]   op_b_row;
  logic [7:0]   op_b_emit_row;
  logic         op_b_emit_last;
  logic [143:0] op_b_delta;
  logic         fifo_pop;
  logic         readout_busy;
  logic         tag_error;

  hog_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .init_done       (init_done),
    .credit_ok       (credit_ok),
    .slot_clean      (slot_clean),
    .abandon_done    (abandon_done),
    .reserve         (reserve),
    .claim           (claim),
    .claim_slot      (claim_slot),
    .abandon         (abandon),
    .abandon_width   (abandon_width),
    .pix_frame_error (pix_frame_error),
    .input_busy      (input_busy),
    .upd_a_valid     (upd_a_valid),
    .upd_a_first     (upd_a_first),
    .upd_a_emit      (upd_a_emit),
    .upd_a_col       (upd_a_col),
    .upd_a_row       (upd_a_row),
    .upd_a_emit_row  (upd_a_emit_row),
    .upd_a_emit_last (upd_a_emit_last),
    .upd_a_delta     (upd_a_delta),
    .upd_b_valid     (upd_b_valid),
    .upd_b_first     (upd_b_first),
    .upd_b_emit      (upd_b_emit),
    .upd_b_col       (upd_b_col),
    .upd_b_row       (upd_b_row),
    .upd_b_emit_row  (upd_b_emit_row),
    .upd_b_emit_last (upd_b_emit_last),
    .upd_b_delta     (upd_b_delta),
    .row_done        (row_done),
    .row_done_last   (row_done_last),
    .row_done_slot   (row_done_slot),
    .row_done_row    (row_done_row),
    .row_done_width  (row_done_width),
    .op_a_valid      (op_a_valid),
    .op_a_first      (op_a_first),
    .op_a_sweep      (op_a_sweep),
    .op_a_emit       (op_a_emit),
    .op_a_col        (op_a_col),
    .op_a_row        (op_a_row),
    .op_a_emit_row   (op_a_emit_row),
    .op_a_emit_last  (op_a_emit_last),
    .op_a_delta      (op_a_delta),
    .op_b_valid      (op_b_valid),
    .op_b_first      (op_b_first),
    .op_b_sweep      (op_b_sweep),
    .op_b_emit       (op_b_emit),
    .op_b_col        (op_b_col),
    .op_b_row        (op_b_row),
    .op_b_emit_row   (op_b_emit_row),
    .op_b_emit_last  (op_b_emit_last),
    .op_b_delta      (op_b_delta),
    .fifo_pop        (fifo_pop),
    .readout_busy    (readout_busy),
    .tag_error       (tag_error),
    .stat_busy       (stat_busy),
    .stat_frames     (stat_frames),
    .evt_tag_error   (evt_tag_error),
    .evt_frame_error (evt_frame_error)
  );

  // histogram slots
  logic         emit_a_valid;
  logic [143:0] emit_a_bins;
  logic [15:0]  emit_a_tag;
  logic [7:0]   emit_a_row;
  logic [7:0]   emit_a_col;
  logic         emit_a_last;
  logic         emit_b_valid;
  logic [143:0] emit_b_bins;
  logic [15:0]  emit_b_tag;
  logic [7:0]   emit_b_row;
  logic [7:0]   emit_b_col;
  logic         emit_b_last;

  hog_slot u_slot_a (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .op_valid     (op_a_valid),
    .op_first     (op_a_first),
    .op_sweep     (op_a_sweep),
    .op_emit      (op_a_emit),
    .op_col       (op_a_col),
    .op_row       (op_a_row),
    .op_emit_row  (op_a_emit_row),
    .op_emit_last (op_a_emit_last),
    .op_delta     (op_a_delta),
    .emit_valid   (emit_a_valid),
    .emit_bins    (emit_a_bins),
    .emit_tag     (emit_a_tag),
    .emit_row     (emit_a_row),
    .emit_col     (emit_a_col),
    .emit_last    (emit_a_last)
  );

  hog_slot u_slot_b (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .op_valid     (op_b_valid),
    .op_first     (op_b_first),
    .op_sweep     (op_b_sweep),
    .op_emit      (op_b_emit),
    .op_col       (op_b_col),
    .op_row       (op_b_row),
    .op_emit_row  (op_b_emit_row),
    .op_emit_last (op_b_emit_last),
    .op_delta     (op_b_delta),
    .emit_valid   (emit_b_valid),
    .emit_bins    (emit_b_bins),
    .emit_tag     (emit_b_tag),
    .emit_row     (emit_b_row),
    .emit_col     (emit_b_col),
    .emit_last    (emit_b_last)
  );

  // readout
  hog_readout u_readout (
    .clk          (clk),
    .rst          (rst),
    .rst_early    (rst_early),
    .scan_en      (scan_en),
    .emit_a_valid (emit_a_valid),
    .emit_a_bins  (emit_a_bins),
    .emit_a_tag   (emit_a_tag),
    .emit_a_row   (emit_a_row),
    .emit_a_col   (emit_a_col),
    .emit_a_last  (emit_a_last),
    .emit_b_valid (emit_b_valid),
    .emit_b_bins  (emit_b_bins),
    .emit_b_tag   (emit_b_tag),
    .emit_b_row   (emit_b_row),
    .emit_b_col   (emit_b_col),
    .emit_b_last  (emit_b_last),
    .fifo_pop     (fifo_pop),
    .readout_busy (readout_busy),
    .tag_error    (tag_error),
    .hist_tdata   (hist_tdata),
    .hist_tuser   (hist_tuser),
    .hist_tlast   (hist_tlast),
    .hist_tvalid  (hist_tvalid),
    .hist_tready  (hist_tready)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
