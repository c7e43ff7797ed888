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

  localparam int LATENCY = hog_pkg::LANE_LATENCY;

  function automatic logic [14:0] step_angle(input int step);
    case (step)
      0: step_angle = 15'd2304;
      1: step_angle = 15'd1360;
      2: step_angle = 15'd719;
      3: step_angle = 15'd365;
      4: step_angle = 15'd183;
      5: step_angle = 15'd92;
      6: step_angle = 15'd46;
      7: step_angle = 15'd23;
      8: step_angle = 15'd11;
      default: step_angle = 15'd6;
    endcase
  endfunction

  // keep only the low 15 - k bits of y after step k, because |y| stays below 2^(14-k) there
  function automatic logic [12:0] trim_y(input logic [12:0] value, input int steps);
    int spare;
    spare = steps < 2 ? 0 : steps - 2;
    trim_y = 13'($signed(13'(value << spare)) >>> spare);
  endfunction

  // valid pipeline
  logic [LATENCY-1:0] valid_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_stage[LATENCY-1];

  // position delay lines
  logic [13:1][2:0] dx_stage;
  logic [14:1][2:0] dy_stage;

  always_ff @(posedge clk) begin
    dx_stage <= {dx_stage[12:1], in_dx};
    dy_stage <= {dy_stage[13:1], in_dy};
  end

  // fold and quadrant
  logic       gx_negative;
  logic       gy_negative;
  logic       gx_zero;
  logic       gy_zero;
  logic [7:0] gx_abs;
  logic [7:0] gy_abs;
  logic       swap;
  logic [7:0] x_start;
  logic [7:0] y_start;

  assign gx_negative = in_gx[8];
  assign gy_negative = in_gy[8];
  assign gx_zero = in_gx == 9'd0;
  assign gy_zero = in_gy == 9'd0;
  assign gx_abs = gx_negative ? 8'(-in_gx) : in_gx[7:0];
  assign gy_abs = gy_negative ? 8'(-in_gy) : in_gy[7:0];

  // the folded vector lies in the second quadrant when gx and gy are nonzero and of opposite sign
  assign swap = gx_negative ? !(gy_negative || gy_zero) : gy_negative && !gx_zero;
  assign x_start = swap ? gy_abs : gx_abs;
  assign y_start = swap ? gx_abs : gy_abs;

  // first step, taken with y >= 0
  logic [8:0]        start_sum;
  logic signed [8:0] start_difference;

  assign start_sum = {1'b0, gx_abs} + {1'b0, gy_abs};
  assign start_difference = $signed({1'b0, y_start}) - $signed({1'b0, x_start});

  // vectoring steps
  logic [9:1][12:0] cordic_x;
  logic [9:1][12:0] cordic_y;
  logic [9:1][14:0] cordic_z;
  logic [9:1]       flat_stage;

  // z starts half a bin low so that it ends as theta - 512
  always_ff @(posedge clk) begin
    cordic_x[1] <= {1'b0, start_sum, 3'b000};
    cordic_y[1] <= {start_difference[8], start_difference, 3'b000};
    cordic_z[1] <= (swap ? 15'd4608 : 15'd0) + step_angle(0) - 15'd512;
    flat_stage[1] <= gy_zero;

    for (int k = 1; k < 9; k++) begin
      if ($signed(cordic_y[k]) < 0) begin
        cordic_x[k+1] <= cordic_x[k] - 13'($signed(cordic_y[k]) >>> k);
        cordic_y[k+1] <= trim_y(cordic_y[k] + (cordic_x[k] >> k), k + 1);
        cordic_z[k+1] <= cordic_z[k] - step_angle(k);
      end else begin
        cordic_x[k+1] <= cordic_x[k] + 13'($signed(cordic_y[k]) >>> k);
        cordic_y[k+1] <= trim_y(cordic_y[k] - (cordic_x[k] >> k), k + 1);
        cordic_z[k+1] <= cordic_z[k] + step_angle(k);
      end
    end
    flat_stage[9:2] <= flat_stage[8:1];
  end

  // last step and gain
  // |y| is below 512 before the last step, which then only adds the sign of y to x.
  // that step is folded into the gain product as x * 4975 + 8192 = (5x + 8) * 1024 - 145x.
  logic        last_negative;
  logic [14:0] last_angle;
  logic [14:0] gain_high;
  logic [19:0] gain_low;
  logic [10:0] angle;

  assign last_negative = $signed(cordic_y[9]) < 0;

  always_comb begin
    if (flat_stage[9]) begin
      last_angle = -15'd512;
    end else if (last_negative) begin
      last_angle = cordic_z[9] - step_angle(9);
    end else begin
      last_angle = cordic_z[9] + step_angle(9);
    end
  end

  always_ff @(posedge clk) begin
    gain_high <= {cordic_x[9], 2'b00} + 15'(cordic_x[9]) + (last_negative ? 15'd13 : 15'd8);
    gain_low <= {cordic_x[9], 7'd0} + 20'({cordic_x[9], 4'd0}) + 20'(cordic_x[9]) + (last_negative ? 20'd145 : 20'd0);
    angle <= 11'($signed(last_angle) >>> 4);
  end

  // magnitude and bins
  // a negative t wraps by 9216 = 9 * 1024, which adds 9 to the bin field alone
  logic [24:0]       gain_sum;
  logic [10:0]       magnitude;
  logic [5:0]        frac;
  logic [16:11][3:0] bin_stage;

  assign gain_sum = {gain_high, 10'd0} - 25'(gain_low);

  always_ff @(posedge clk) begin
    magnitude <= 11'(gain_sum >> 14);
    frac <= angle[5:0];
    bin_stage[11] <= angle[9:6] + (angle[10] ? 4'd9 : 4'd0);
    bin_stage[16:12] <= bin_stage[15:11];
  end

  assign out_bin = bin_stage[16];

  // bin weights 64 - frac and frac
  logic [13:0]      frac_low_product;
  logic [13:0]      frac_high_product;
  logic [10:0]      magnitude_delayed;
  logic [1:0][16:0] bin_product;

  always_ff @(posedge clk) begin
    frac_low_product <= 14'(magnitude) * 14'(frac[2:0]);
    frac_high_product <= 14'(magnitude) * 14'(frac[5:3]);
    magnitude_delayed <= magnitude;
  end

  always_ff @(posedge clk) begin
    bin_product[1] <= 17'(frac_low_product) + {frac_high_product, 3'b000};
    bin_product[0] <= {magnitude_delayed, 6'd0} - 17'(frac_low_product) - {frac_high_product, 3'b000};
  end

  // column weights 15 - 2dx and 2dx + 1
  logic [1:0][3:0]  column_weight;
  logic [3:0][20:0] column_product;

  assign column_weight[0] = {~dx_stage[13], 1'b1};
  assign column_weight[1] = {dx_stage[13], 1'b1};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < 2; h++) begin
        column_product[2*s+h] <= 21'(bin_product[h]) * 21'(column_weight[s]);
      end
    end
  end

  // row weights
  // both rows are formed from the product with dy, as b1 = 2dy + 1 and b0 = 15 - 2dy
  logic [3:0][23:0] row_product;
  logic [3:0][20:0] column_delayed;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      row_product[c] <= 24'(column_product[c]) * 24'(dy_stage[14]);
    end
    column_delayed <= column_product;
  end

  // votes with rounding
  logic [3:0][24:0] lower_row_sum;
  logic [3:0][24:0] upper_row_sum;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lower_row_sum[c] = {column_delayed[c], 4'd0} - 25'(column_delayed[c]) - {row_product[c], 1'b0} + 25'd8192;
      upper_row_sum[c] = 25'(column_delayed[c]) + {row_product[c], 1'b0} + 25'd8192;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < 2; h++) begin
        out_votes[11*(4*s+h) +: 11] <= 11'(lower_row_sum[2*s+h] >> 14);
        out_votes[11*(4*s+2+h) +: 11] <= 11'(upper_row_sum[2*s+h] >> 14);
      end
    end
  end

endmodule
