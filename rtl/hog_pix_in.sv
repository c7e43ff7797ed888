module hog_pix_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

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

  // skid buffer
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_user;
  logic        spare_last;
  logic        accept;
  logic        take;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic        run;

  assign run = init_done && cfg_valid;
  assign accept = pix_tvalid && pix_tready;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (take) begin
      head_valid_next = spare_valid || accept;
      spare_valid_next = 1'b0;
    end else if (accept) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  // the skid buffer clears a cycle ahead of the reset, so pix_tready is low in its first cycle
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      pix_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      pix_tready <= run && !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take && spare_valid) begin
      head_data <= spare_data;
      head_user <= spare_user;
      head_last <= spare_last;
    end else if (accept && (take || !head_valid)) begin
      head_data <= pix_tdata;
      head_user <= pix_tuser;
      head_last <= pix_tlast;
    end
    if (accept && head_valid && !take) begin
      spare_data <= pix_tdata;
      spare_user <= pix_tuser;
      spare_last <= pix_tlast;
    end
  end

  // frame position
  logic        frame_active;
  logic        abandon_wait;
  logic [8:0]  word;
  logic [7:0]  cell_row;
  logic [2:0]  row_line;
  logic [10:0] grad_row;
  logic        first_word;
  logic        line_first;
  logic        line_one;
  logic        line_five;
  logic        line_reserves;
  logic        line_last;
  logic        word_last;

  // geometry of the frame at the input
  logic [7:0]  frame_width;
  logic [7:0]  frame_height;
  logic [7:0]  last_pair;
  logic [7:0]  last_cell_row;
  logic        row0_slot;
  logic        next_row0_slot;

  // end-of-frame line
  logic        eof_active;
  logic [8:0]  eof_word;
  logic        eof_word_last;
  logic [7:0]  eof_width;
  logic [7:0]  eof_height;
  logic [7:0]  eof_last_pair;
  logic [7:0]  eof_last_cell_row;
  logic        eof_row0_slot;

  // input conditions
  logic        reserve_beat;
  logic        line_one_start;
  logic        line_five_start;
  logic        row0_clean;
  logic        row1_clean;
  logic        hold;
  logic        frame_take;
  logic        start_take;
  logic        frame_end;
  logic        abandon_fire;

  // word[0] is tested first, so that before the first frame the compare never reads an unloaded last_pair
  assign word_last = word[0] && (word[8:1] == last_pair);
  assign eof_word_last = eof_word[0] && (eof_word[8:1] == eof_last_pair);

  assign reserve_beat = line_reserves && !word[0];
  assign line_one_start = line_one && first_word;
  assign line_five_start = line_five && first_word;
  assign row0_clean = row0_slot ? slot_clean[1] : slot_clean[0];
  assign row1_clean = row0_slot ? slot_clean[0] : slot_clean[1];

  // a start of frame inside an active frame waits for the abandonment
  assign hold = frame_active && (head_user
                                 || (reserve_beat && !credit_ok)
                                 || (line_one_start && (eof_active || !row0_clean))
                                 || (line_five_start && !row1_clean));

  assign take = head_valid && run && !abandon_wait && !hold;
  assign start_take = take && !frame_active && head_user;
  assign frame_take = take && (frame_active || (head_user && cfg_enable));
  assign frame_end = frame_take && line_last && word_last;

  // the abandonment waits for a running end-of-frame line, so every step before it has been given
  assign abandon_fire = head_valid && head_user && frame_active && !eof_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      abandon_wait <= 1'b0;
      next_row0_slot <= 1'b0;
    end else begin
      if (start_take) begin
        frame_active <= cfg_enable;
      end else if (frame_end) begin
        frame_active <= 1'b0;
        next_row0_slot <= row0_slot ^ frame_height[0];
      end else if (abandon_fire) begin
        frame_active <= 1'b0;
        abandon_wait <= 1'b1;
        next_row0_slot <= 1'b0;
      end
      if (abandon_done) begin
        abandon_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      frame_width <= cfg_width;
      frame_height <= cfg_height;
      last_pair <= cfg_width - 8'd1;
      last_cell_row <= cfg_height - 8'd1;
      row0_slot <= next_row0_slot;
    end
  end

  // counters rest at line 0, word 0 outside a frame
  logic [8:0]  word_next;
  logic [7:0]  cell_row_next;
  logic [2:0]  row_line_next;
  logic [8:0]  eof_word_next;

  assign word_next = word + 9'd1;
  assign cell_row_next = cell_row + 8'd1;
  assign row_line_next = row_line + 3'd1;
  assign eof_word_next = eof_word + 9'd1;

  always_ff @(posedge clk) begin
    if (rst || frame_end || abandon_fire) begin
      word <= 9'd0;
      first_word <= 1'b1;
      cell_row <= 8'd0;
      row_line <= 3'd0;
      line_first <= 1'b1;
      line_one <= 1'b0;
      line_five <= 1'b0;
      line_reserves <= 1'b0;
      line_last <= 1'b0;
    end else if (frame_take) begin
      if (word_last) begin
        word <= 9'd0;
        first_word <= 1'b1;
        row_line <= row_line_next;
        if (row_line == 3'd7) begin
          cell_row <= cell_row_next;
        end
        line_first <= 1'b0;
        line_one <= line_first;
        line_five <= (cell_row == 8'd0) && (row_line == 3'd4);
        line_reserves <= (row_line == 3'd4) && (cell_row != 8'd0) && (cell_row < last_cell_row);
        line_last <= (row_line == 3'd6) && (cell_row == last_cell_row);
      end else begin
        word <= word_next;
        first_word <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take && word_last) begin
      grad_row <= {cell_row, row_line};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eof_active <= 1'b0;
      eof_word <= 9'd0;
    end else if (frame_end) begin
      eof_active <= 1'b1;
      eof_word <= 9'd0;
    end else if (eof_active) begin
      eof_active <= !eof_word_last;
      eof_word <= eof_word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      eof_width <= frame_width;
      eof_height <= frame_height;
      eof_last_pair <= last_pair;
      eof_last_cell_row <= last_cell_row;
      eof_row0_slot <= row0_slot;
    end
  end

  // control outputs
  assign reserve = take && frame_active && reserve_beat;
  assign claim = take && frame_active && (line_one_start || line_five_start);
  assign claim_slot = row0_slot ^ line_five;
  assign abandon_width = frame_width;
  // The control's mode leaves run a cycle after an abandonment starts and returns two cycles before
  // the waiting beat's frame is active, so the wait and that beat's take are busy here.
  assign input_busy = frame_active || eof_active || abandon_wait || (start_take && cfg_enable);

  always_ff @(posedge clk) begin
    if (rst) begin
      abandon <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      abandon <= abandon_fire;
      frame_error <= abandon_fire || (frame_take && (head_last != word_last));
    end
  end

  // line buffer write
  assign wr_valid = frame_take;
  assign wr_sel = row_line[0];
  assign wr_word = word;
  assign wr_data = head_data;

  // gradient step
  assign st_valid = eof_active || (frame_take && !line_first);
  assign st_word = eof_active ? eof_word : word;
  assign st_y = eof_active ? {eof_last_cell_row, 3'b111} : grad_row;
  assign st_mid_sel = st_y[0];
  assign st_top_copy = !eof_active && line_one;
  assign st_bot_copy = eof_active;
  assign st_data = head_data;
  assign st_last_word = eof_active ? eof_word_last : word_last;
  assign st_width = eof_active ? eof_width : frame_width;
  assign st_height = eof_active ? eof_height : frame_height;
  assign st_row0_slot = eof_active ? eof_row0_slot : row0_slot;

  no_step_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(eof_active && frame_take && !line_first));
  no_overfill: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(accept && spare_valid));
  no_take_while_abandoning: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(abandon_wait && frame_active));

endmodule
