module hog_ctrl (
  input  logic         clk,
  input  logic         rst,

  output logic         init_done,
  output logic         credit_ok,
  output logic [1:0]   slot_clean,
  output logic         abandon_done,
  input  logic         reserve,
  input  logic         claim,
  input  logic         claim_slot,
  input  logic         abandon,
  input  logic [7:0]   abandon_width,
  input  logic         pix_frame_error,
  input  logic         input_busy,

  input  logic         upd_a_valid,
  input  logic         upd_a_first,
  input  logic         upd_a_emit,
  input  logic [7:0]   upd_a_col,
  input  logic [7:0]   upd_a_row,
  input  logic [7:0]   upd_a_emit_row,
  input  logic         upd_a_emit_last,
  input  logic [143:0] upd_a_delta,
  input  logic         upd_b_valid,
  input  logic         upd_b_first,
  input  logic         upd_b_emit,
  input  logic [7:0]   upd_b_col,
  input  logic [7:0]   upd_b_row,
  input  logic [7:0]   upd_b_emit_row,
  input  logic         upd_b_emit_last,
  input  logic [143:0] upd_b_delta,
  input  logic         row_done,
  input  logic         row_done_last,
  input  logic         row_done_slot,
  input  logic [7:0]   row_done_row,
  input  logic [7:0]   row_done_width,

  output logic         op_a_valid,
  output logic         op_a_first,
  output logic         op_a_sweep,
  output logic         op_a_emit,
  output logic [7:0]   op_a_col,
  output logic [7:0]   op_a_row,
  output logic [7:0]   op_a_emit_row,
  output logic         op_a_emit_last,
  output logic [143:0] op_a_delta,
  output logic         op_b_valid,
  output logic         op_b_first,
  output logic         op_b_sweep,
  output logic         op_b_emit,
  output logic [7:0]   op_b_col,
  output logic [7:0]   op_b_row,
  output logic [7:0]   op_b_emit_row,
  output logic         op_b_emit_last,
  output logic [143:0] op_b_delta,

  input  logic         fifo_pop,
  input  logic         readout_busy,
  input  logic         tag_error,

  output logic         stat_busy,
  output logic [15:0]  stat_frames,
  output logic         evt_tag_error,
  output logic         evt_frame_error
);

  localparam logic [5:0] DEPTH = 6'(hog_pkg::FIFO_DEPTH);
  localparam logic [7:0] DRAIN_LAST = 8'(hog_pkg::DRAIN_CYCLES - 1);

  typedef enum logic [2:0] {
    MODE_INIT,
    MODE_RUN,
    MODE_DRAIN,
    MODE_SETTLE,
    MODE_FINISH_A,
    MODE_FINISH_B,
    MODE_CLEAR,
    MODE_RELEASE
  } mode_t;

  mode_t mode;

  // crossbar operations by slot
  logic [1:0]   upd_valid;
  logic [1:0]   upd_first;
  logic [1:0]   upd_emit;
  logic [1:0]   upd_emit_last;
  logic [7:0]   upd_col [2];
  logic [7:0]   upd_row [2];
  logic [7:0]   upd_emit_row [2];
  logic [143:0] upd_delta [2];

  assign upd_valid = {upd_b_valid, upd_a_valid};
  assign upd_first = {upd_b_first, upd_a_first};
  assign upd_emit = {upd_b_emit, upd_a_emit};
  assign upd_emit_last = {upd_b_emit_last, upd_a_emit_last};
  assign upd_col[0] = upd_a_col;
  assign upd_col[1] = upd_b_col;
  assign upd_row[0] = upd_a_row;
  assign upd_row[1] = upd_b_row;
  assign upd_emit_row[0] = upd_a_emit_row;
  assign upd_emit_row[1] = upd_b_emit_row;
  assign upd_delta[0] = upd_a_delta;
  assign upd_delta[1] = upd_b_delta;

  // sweep engine
  logic       sweep_active;
  logic       sweep_both;
  logic       sweep_slot;
  logic       sweep_emit;
  logic       sweep_mark_clean;
  logic       sweep_count_frame;
  logic [7:0] sweep_col;
  logic [7:0] sweep_end;
  logic [7:0] sweep_row;
  logic [1:0] sweep_target;
  logic       sweep_blocked;
  logic       sweep_credit;
  logic       sweep_issue;
  logic       sweep_at_end;
  logic       sweep_final;

  assign sweep_target = sweep_both ? 2'b11 : {sweep_slot, !sweep_slot};
  assign sweep_blocked = |(sweep_target & upd_valid);
  assign sweep_issue = sweep_active && !sweep_blocked && (!sweep_emit || sweep_credit);
  assign sweep_at_end = sweep_col >= sweep_end;
  assign sweep_final = sweep_issue && sweep_at_end;

  // row sweep queue
  logic       queue_valid;
  logic       queue_last;
  logic       queue_slot;
  logic [7:0] queue_row;
  logic [7:0] queue_width;
  logic       row_mode;
  logic       row_start;
  logic       queue_take;
  logic       queue_fill;

  assign row_mode = (mode == MODE_RUN) || (mode == MODE_DRAIN) || (mode == MODE_SETTLE);
  assign row_start = row_mode && !sweep_active && (queue_valid || row_done);
  assign queue_take = row_mode && !sweep_active && queue_valid;
  assign queue_fill = row_done && !(row_start && !queue_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else if (queue_fill) begin
      queue_valid <= 1'b1;
    end else if (queue_take) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_fill) begin
      queue_last <= row_done_last;
      queue_slot <= row_done_slot;
      queue_row <= row_done_row;
      queue_width <= row_done_width;
    end
  end

  // emission tracking per slot, width of an abandoned frame
  logic [1:0] track_active;
  logic [7:0] track_row [2];
  logic [7:0] track_next [2];
  logic [7:0] held_width;

  // sweep start
  logic       start;
  logic       start_both;
  logic       start_slot;
  logic       start_emit;
  logic       start_mark_clean;
  logic       start_count_frame;
  logic [7:0] start_col;
  logic [7:0] start_end;
  logic [7:0] start_row;

  always_comb begin
    start = 1'b0;
    start_both = 1'b0;
    start_slot = 1'b0;
    start_emit = 1'b1;
    start_mark_clean = 1'b0;
    start_count_frame = 1'b0;
    start_col = 8'd0;
    start_end = held_width - 8'd1;
    start_row = 8'd0;
    case (mode)
      MODE_RUN, MODE_DRAIN, MODE_SETTLE: begin
        start = row_start;
        start_slot = queue_valid ? queue_slot : row_done_slot;
        start_mark_clean = 1'b1;
        start_count_frame = queue_valid ? queue_last : row_done_last;
        start_end = (queue_valid ? queue_width : row_done_width) - 8'd1;
        start_row = queue_valid ? queue_row : row_done_row;
      end
      MODE_FINISH_A: begin
        start = !sweep_active && track_active[0];
        start_col = track_next[0];
        start_row = track_row[0];
      end
      MODE_FINISH_B: begin
        start = !sweep_active && track_active[1];
        start_slot = 1'b1;
        start_col = track_next[1];
        start_row = track_row[1];
      end
      MODE_CLEAR: begin
        start = !sweep_active;
        start_both = 1'b1;
        start_emit = 1'b0;
        start_mark_clean = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // the reset state of the engine is the clearing of both slots
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_both <= 1'b1;
      sweep_slot <= 1'b0;
      sweep_emit <= 1'b0;
      sweep_mark_clean <= 1'b1;
      sweep_count_frame <= 1'b0;
      sweep_col <= 8'd0;
      sweep_end <= 8'd255;
    end else if (start) begin
      sweep_active <= 1'b1;
      sweep_both <= start_both;
      sweep_slot <= start_slot;
      sweep_emit <= start_emit;
      sweep_mark_clean <= start_mark_clean;
      sweep_count_frame <= start_count_frame;
      sweep_col <= start_col;
      sweep_end <= start_end;
    end else if (sweep_final) begin
      sweep_active <= 1'b0;
    end else if (sweep_issue) begin
      sweep_col <= sweep_col + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sweep_row <= start_row;
    end
  end

  // abandonment
  logic [7:0] drain_count;
  logic       drain_end;

  assign drain_end = (mode == MODE_DRAIN) && (drain_count == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_INIT;
    end else begin
      case (mode)
        MODE_INIT: begin
          if (sweep_final) begin
            mode <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (abandon) begin
            mode <= MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          if (drain_end) begin
            mode <= MODE_SETTLE;
          end
        end
        MODE_SETTLE: begin
          if (!sweep_active && !queue_valid && !row_done) begin
            mode <= MODE_FINISH_A;
          end
        end
        MODE_FINISH_A: begin
          if (!sweep_active) begin
            mode <= MODE_FINISH_B;
          end
        end
        MODE_FINISH_B: begin
          if (!sweep_active) begin
            mode <= MODE_CLEAR;
          end
        end
        MODE_CLEAR: begin
          if (!sweep_active) begin
            mode <= MODE_RELEASE;
          end
        end
        default: begin
          if (!sweep_active) begin
            mode <= MODE_RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (mode == MODE_RUN)) begin
      drain_count <= DRAIN_LAST;
    end else if (drain_count != 8'd0) begin
      drain_count <= drain_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (abandon) begin
      held_width <= abandon_width;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      abandon_done <= 1'b0;
    end else begin
      if ((mode == MODE_INIT) && sweep_final) begin
        init_done <= 1'b1;
      end
      abandon_done <= (mode == MODE_RELEASE) && !sweep_active;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_clean <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (claim && (claim_slot == s[0])) begin
          slot_clean[s] <= 1'b0;
        end else if (sweep_final && sweep_mark_clean && sweep_target[s]) begin
          slot_clean[s] <= 1'b1;
        end
      end
    end
  end

  // operation select
  logic [1:0]   next_valid;
  logic [1:0]   next_first;
  logic [1:0]   next_sweep;
  logic [1:0]   next_emit;
  logic [1:0]   next_emit_last;
  logic [7:0]   next_col [2];
  logic [7:0]   next_row [2];
  logic [7:0]   next_emit_row [2];
  logic [143:0] next_delta [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_valid[s] = upd_valid[s] || (sweep_issue && sweep_target[s]);
      next_first[s] = upd_valid[s] ? upd_first[s] : 1'b1;
      next_sweep[s] = !upd_valid[s];
      next_emit[s] = upd_valid[s] ? upd_emit[s] : sweep_emit;
      next_emit_last[s] = upd_valid[s] ? upd_emit_last[s] : sweep_at_end;
      next_col[s] = upd_valid[s] ? upd_col[s] : sweep_col;
      next_row[s] = upd_valid[s] ? upd_row[s] : sweep_row;
      next_emit_row[s] = upd_valid[s] ? upd_emit_row[s] : sweep_row;
      next_delta[s] = upd_valid[s] ? upd_delta[s] : 144'd0;
    end
  end

  logic [1:0]   op_valid;
  logic [1:0]   op_first;
  logic [1:0]   op_sweep;
  logic [1:0]   op_emit;
  logic [1:0]   op_emit_last;
  logic [7:0]   op_col [2];
  logic [7:0]   op_row [2];
  logic [7:0]   op_emit_row [2];
  logic [143:0] op_delta [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 2'b00;
    end else begin
      op_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_first <= next_first;
    op_sweep <= next_sweep;
    op_emit <= next_emit;
    op_emit_last <= next_emit_last;
    op_col <= next_col;
    op_row <= next_row;
    op_emit_row <= next_emit_row;
    op_delta <= next_delta;
  end

  assign op_a_valid = op_valid[0];
  assign op_a_first = op_first[0];
  assign op_a_sweep = op_sweep[0];
  assign op_a_emit = op_emit[0];
  assign op_a_col = op_col[0];
  assign op_a_row = op_row[0];
  assign op_a_emit_row = op_emit_row[0];
  assign op_a_emit_last = op_emit_last[0];
  assign op_a_delta = op_delta[0];

  assign op_b_valid = op_valid[1];
  assign op_b_first = op_first[1];
  assign op_b_sweep = op_sweep[1];
  assign op_b_emit = op_emit[1];
  assign op_b_col = op_col[1];
  assign op_b_row = op_row[1];
  assign op_b_emit_row = op_emit_row[1];
  assign op_b_emit_last = op_emit_last[1];
  assign op_b_delta = op_delta[1];

  // tracking is taken from the operation being issued, not from the op registers, so
  // the finish states see a sweep's last column in the cycle after it ends
  always_ff @(posedge clk) begin
    if (rst) begin
      track_active <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (next_valid[s] && next_emit[s]) begin
          track_active[s] <= !next_emit_last[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (next_valid[s] && next_emit[s]) begin
        track_row[s] <= next_emit_row[s];
        track_next[s] <= next_col[s] + 8'd1;
      end
    end
  end

  // credit
  // a beat reserved at the input whose word never reaches the crossbar (the gradient
  // unit drops the last held word of an abandoned frame) would keep its entry for
  // ever, so reservations that no first touch has used are released when the drain ends
  logic [5:0] reserved;
  logic [5:0] reserved_next;
  logic [5:0] touch_pending;
  logic [5:0] touch_pending_next;
  logic       touch_emit;
  logic       sweep_reserve;

  assign touch_emit = |(upd_valid & upd_emit);
  assign sweep_reserve = sweep_issue && sweep_emit;
  assign sweep_credit = (reserved + {5'd0, reserve}) < DEPTH;
  assign touch_pending_next = touch_pending + {5'd0, reserve} - {5'd0, touch_emit};
  assign reserved_next = reserved + {5'd0, reserve} + {5'd0, sweep_reserve} - {5'd0, fifo_pop}
                       - (drain_end ? touch_pending_next : 6'd0);

  // an input reservation may take the last entry; a sweep in the same cycle then waits
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 6'd0;
      touch_pending <= 6'd0;
      credit_ok <= 1'b0;
    end else begin
      reserved <= reserved_next;
      touch_pending <= drain_end ? 6'd0 : touch_pending_next;
      credit_ok <= reserved_next < DEPTH;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_frames <= 16'd0;
      stat_busy <= 1'b0;
      evt_tag_error <= 1'b0;
      evt_frame_error <= 1'b0;
    end else begin
      if (sweep_final && sweep_count_frame) begin
        stat_frames <= stat_frames + 16'd1;
      end
      stat_busy <= input_busy || readout_busy || sweep_active || queue_valid || (mode != MODE_RUN);
      evt_tag_error <= tag_error;
      evt_frame_error <= pix_frame_error;
    end
  end

  // schedule checks
  sweep_slot_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sweep_active && sweep_blocked));
  one_emission: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(&(op_valid & op_emit)));
  one_touch_emission: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(&(upd_valid & upd_emit)));
  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_fill && queue_valid && !queue_take));
  row_done_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0) !row_done || row_mode);
  abandon_in_run: assert property (@(posedge clk) disable iff (rst !== 1'b0) !abandon || (mode == MODE_RUN));
  claim_clean: assert property (@(posedge clk) disable iff (rst !== 1'b0) !claim || slot_clean[claim_slot]);
  credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) reserved <= DEPTH);
  credit_release: assert property (@(posedge clk) disable iff (rst !== 1'b0) !fifo_pop || (reserved != 6'd0));
  touch_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) !touch_emit || reserve || (touch_pending != 6'd0));

endmodule
