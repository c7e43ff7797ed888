module hog_xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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

  localparam int DELAY = hog_pkg::LANE_LATENCY;

  // position delay
  logic [DELAY-1:0] delay_valid;
  logic [36:0]      delay_position [DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], pos_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_position[0] <= {pos_y, pos_word, pos_width, pos_height, pos_row0_slot};
    for (int i = 1; i < DELAY; i++) begin
      delay_position[i] <= delay_position[i-1];
    end
  end

  logic        word_valid;
  logic [10:0] word_y;
  logic [8:0]  word_index;
  logic [7:0]  word_width;
  logic [7:0]  word_height;
  logic        word_row0_slot;

  assign word_valid = delay_valid[DELAY-1];
  assign {word_y, word_index, word_width, word_height, word_row0_slot} = delay_position[DELAY-1];

  votes_aligned: assert property (@(posedge clk) disable iff (rst !== 1'b0) vote_valid == {4{word_valid}});

  // group and row decode
  logic [7:0] word_col;
  logic [7:0] word_width_last;
  logic       word_last;
  logic [7:0] word_lower_row;
  logic       word_final_rows;

  assign word_col = word_index[8:1];
  assign word_width_last = word_width - 8'd1;
  assign word_last = word_index[0] && (word_col == word_width_last);
  assign word_lower_row = word_y[10:3] + {7'd0, word_y[2]};
  assign word_final_rows = word_y[10:3] == (word_height - 8'd1);

  logic       group_valid;
  logic       group_store;
  logic       group_merge;
  logic       group_issue;
  logic       group_left_only;
  logic [7:0] group_col;
  logic       group_edge;
  logic [7:0] group_lower_row;
  logic       group_lower_valid;
  logic       group_upper_valid;
  logic       group_lower_first;
  logic       group_lower_slot;
  logic       group_row_done;
  logic       group_row_done_last;
  logic [7:0] group_width;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= word_valid;
    end
  end

  // an odd word waits for its partner, except the last word of a line, which forms
  // group C alone, as word 0 forms group 0
  always_ff @(posedge clk) begin
    group_store <= word_index[0] && !word_last;
    group_merge <= !word_index[0] && (word_index != 9'd0);
    group_issue <= !word_index[0] || word_last;
    group_left_only <= word_last;
    group_col <= word_col;
    group_edge <= word_col == word_width_last;
    group_lower_row <= word_lower_row;
    group_lower_valid <= word_lower_row < word_height;
    group_upper_valid <= word_y[10:2] != 9'd0;
    group_lower_first <= (word_y == 11'd0) || (word_y[2:0] == 3'd4);
    group_lower_slot <= word_row0_slot ^ word_lower_row[0];
    group_row_done <= word_last && word_final_rows && (word_y[1:0] == 2'd3);
    group_row_done_last <= word_y[2];
    group_width <= word_width;
  end

  // bin select
  logic [8:0]  take_lower [4];
  logic [8:0]  take_upper [4];
  logic [10:0] lane_vote [4][4][9];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar b = 0; b < 9; b++) begin : g_bin
      assign take_lower[k][b] = vote_bin[4*k +: 4] == 4'(b);
      assign take_upper[k][b] = vote_bin[4*k +: 4] == 4'((b + 8) % 9);

      for (genvar c = 0; c < 4; c++) begin : g_cell
        assign lane_vote[k][c][b] = (vote_value[88*k + 22*c +: 11] & {11{take_lower[k][b]}})
                                  | (vote_value[88*k + 22*c + 11 +: 11] & {11{take_upper[k][b]}});
      end
    end
  end

  // lane pair sums
  logic [11:0] pair_sum [2][4][9];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 9; b++) begin
          pair_sum[p][c][b] <= {1'b0, lane_vote[2*p][c][b]} + {1'b0, lane_vote[2*p+1][c][b]};
        end
      end
    end
  end

  // group sums
  logic [12:0] held_sum [4][9];
  logic [13:0] group_sum [4][9];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 9; b++) begin
        group_sum[c][b] = {2'b00, pair_sum[0][c][b]}
                        + {2'b00, pair_sum[1][c][b]}
                        + ({1'b0, held_sum[c][b]} & {14{group_merge}});
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_held
    logic held_clock;

    hog_clock_gate u_gate_held (
      .clk     (clk),
      .enable  (group_valid && group_store),
      .scan_en (scan_en),
      .gclk    (held_clock)
    );

    logic [12:0] held [9];

    always_ff @(posedge held_clock) begin
      for (int b = 0; b < 9; b++) begin
        held[b] <= group_sum[c][b][12:0];
      end
    end

    assign held_sum[c] = held;
  end

  // slot steering
  // cell index c is 2s + t: the left cells are 0 and 1, and the lower row is odd
  logic        slot_lower [2];
  logic [7:0]  slot_row [2];
  logic        slot_row_valid [2];
  logic        early_valid [2];
  logic        late_valid [2];
  logic        late_first [2];
  logic        late_emit [2];
  logic [13:0] early_delta [2][9];
  logic [13:0] late_delta [2][9];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      slot_lower[x] = group_lower_slot == x[0];
      slot_row[x] = slot_lower[x] ? group_lower_row : group_lower_row - 8'd1;
      slot_row_valid[x] = slot_lower[x] ? group_lower_valid : group_upper_valid;
      early_valid[x] = group_valid && group_merge && slot_row_valid[x];
      late_valid[x] = group_valid && group_issue && slot_row_valid[x];
      late_first[x] = slot_lower[x] && group_lower_first && !group_left_only;
      late_emit[x] = late_first[x] && (group_lower_row >= 8'd2);
      for (int b = 0; b < 9; b++) begin
        early_delta[x][b] = group_sum[{1'b0, slot_lower[x]}][b];
        late_delta[x][b] = group_sum[{!group_left_only, slot_lower[x]}][b];
      end
    end
  end

  // a one-word group issues in the late position, so group C never meets the right
  // cell of group C-1
  logic        hold_valid [2];
  logic        hold_first [2];
  logic        hold_emit [2];
  logic [7:0]  hold_row [2];
  logic [13:0] hold_delta [2][9];
  logic [7:0]  hold_col;
  logic        hold_edge;
  logic        hold_row_done;
  logic        hold_row_done_last;
  logic        hold_row_done_slot;
  logic [7:0]  hold_row_done_row;
  logic [7:0]  hold_width;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid[0] <= 1'b0;
      hold_valid[1] <= 1'b0;
      hold_row_done <= 1'b0;
    end else begin
      hold_valid[0] <= late_valid[0];
      hold_valid[1] <= late_valid[1];
      hold_row_done <= group_valid && group_row_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      hold_first[x] <= late_first[x];
      hold_emit[x] <= late_emit[x];
      hold_row[x] <= slot_row[x];
      hold_delta[x] <= late_delta[x];
    end
    hold_col <= group_col;
    hold_edge <= group_edge;
    hold_row_done_last <= group_row_done_last;
    hold_row_done_slot <= !group_lower_slot;
    hold_row_done_row <= group_lower_row - 8'd1;
    hold_width <= group_width;
  end

  // early and late operations never meet, because a merge follows a stored word
  no_issue_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(group_valid && group_merge && (hold_valid[0] || hold_valid[1] || hold_row_done)));

  // issue registers
  logic        issue_valid [2];
  logic        issue_first [2];
  logic        issue_emit [2];
  logic [7:0]  issue_row [2];
  logic [13:0] issue_delta [2][9];
  logic [7:0]  issue_col;
  logic        issue_last;
  logic        early_now;

  assign early_now = group_valid && group_merge;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid[0] <= 1'b0;
      issue_valid[1] <= 1'b0;
      row_done <= 1'b0;
    end else begin
      issue_valid[0] <= early_now ? early_valid[0] : hold_valid[0];
      issue_valid[1] <= early_now ? early_valid[1] : hold_valid[1];
      row_done <= hold_row_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (early_now) begin
        issue_first[x] <= 1'b0;
        issue_emit[x] <= 1'b0;
        issue_row[x] <= slot_row[x];
        issue_delta[x] <= early_delta[x];
      end else begin
        issue_first[x] <= hold_first[x];
        issue_emit[x] <= hold_emit[x];
        issue_row[x] <= hold_row[x];
        issue_delta[x] <= hold_delta[x];
      end
    end
    issue_col <= early_now ? group_col - 8'd1 : hold_col;
    issue_last <= !early_now && hold_edge;
    row_done_last <= hold_row_done_last;
    row_done_slot <= hold_row_done_slot;
    row_done_row <= hold_row_done_row;
    row_done_width <= hold_width;
  end

  // outputs
  assign upd_a_valid = issue_valid[0];
  assign upd_a_first = issue_first[0];
  assign upd_a_emit = issue_emit[0];
  assign upd_a_col = issue_col;
  assign upd_a_row = issue_row[0];
  assign upd_a_emit_row = issue_row[0] - 8'd2;
  assign upd_a_emit_last = issue_last;

  assign upd_b_valid = issue_valid[1];
  assign upd_b_first = issue_first[1];
  assign upd_b_emit = issue_emit[1];
  assign upd_b_col = issue_col;
  assign upd_b_row = issue_row[1];
  assign upd_b_emit_row = issue_row[1] - 8'd2;
  assign upd_b_emit_last = issue_last;

  for (genvar b = 0; b < 9; b++) begin : g_delta
    assign upd_a_delta[16*b +: 16] = {2'b00, issue_delta[0][b]};
    assign upd_b_delta[16*b +: 16] = {2'b00, issue_delta[1][b]};
  end

endmodule
