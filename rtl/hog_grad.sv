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

  // held word
  logic        held_pending;
  logic [15:0] held_high;
  logic [26:0] held_gx;
  logic [8:0]  held_edge;
  logic [35:0] held_gy;
  logic [8:0]  held_word;
  logic [10:0] held_y;
  logic        held_last;
  logic [7:0]  held_width;
  logic [7:0]  held_height;
  logic        held_row0_slot;

  // differences that the arriving word completes on its own
  logic        row_start;
  logic [7:0]  left_in;
  logic [39:0] line_in;
  logic [35:0] gy_in;
  logic [26:0] gx_in;
  logic [8:0]  edge_in;

  assign row_start = (lb_word == 9'd0);
  assign left_in = row_start ? lb_mid[7:0] : held_high[15:8];
  assign line_in = {lb_mid, left_in};

  for (genvar k = 0; k < 4; k++) begin : g_vertical
    assign gy_in[9*k +: 9] = {1'b0, lb_bot[8*k +: 8]} - {1'b0, lb_top[8*k +: 8]};
  end

  for (genvar k = 0; k < 3; k++) begin : g_horizontal
    assign gx_in[9*k +: 9] = {1'b0, line_in[8*k+16 +: 8]} - {1'b0, line_in[8*k +: 8]};
  end

  // pixel W is pixel W-1 again, so lane 3 of the last word needs no neighbour
  assign edge_in = {1'b0, lb_mid[31:24]} - {1'b0, lb_mid[23:16]};

  // emission once the right neighbour is known
  logic        successor;
  logic        emit;

  assign successor = lb_valid && !row_start;
  assign emit = held_pending && (held_last || successor);

  // a held word that sees a new row begin before its neighbour belonged to an abandoned frame and is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      held_pending <= 1'b0;
    end else if (lb_valid) begin
      held_pending <= 1'b1;
    end else if (emit) begin
      held_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lb_valid) begin
      held_high <= lb_mid[31:16];
      held_gx <= gx_in;
      held_edge <= edge_in;
      held_gy <= gy_in;
      held_word <= lb_word;
      held_y <= lb_y;
      held_last <= lb_last_word;
      held_width <= lb_width;
      held_height <= lb_height;
      held_row0_slot <= lb_row0_slot;
    end
  end

  // lane 3 from the next word
  logic [8:0]  gx_right;

  assign gx_right = {1'b0, lb_mid[7:0]} - {1'b0, held_high[7:0]};

  // output
  always_ff @(posedge clk) begin
    if (rst) begin
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      grad_gx <= {held_last ? held_edge : gx_right, held_gx};
      grad_gy <= held_gy;
      grad_dx <= {!held_word[0], 2'd3, !held_word[0], 2'd2, !held_word[0], 2'd1, !held_word[0], 2'd0};
      grad_dy <= {!held_y[2], held_y[1:0]};
      pos_y <= held_y;
      pos_word <= held_word;
      pos_width <= held_width;
      pos_height <= held_height;
      pos_row0_slot <= held_row0_slot;
    end
  end

  in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) successor |-> (held_pending && !held_last && lb_word == held_word + 9'd1 && lb_y == held_y));

endmodule
