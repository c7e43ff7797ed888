`timescale 1ns/1ps

module hog_lane_tb;

  import hog_model_pkg::*;

  localparam int LATENCY = hog_pkg::LANE_LATENCY;
  localparam int DEPTH = 64;
  localparam int RANDOM_BEATS = 200000;

  logic        clk;
  logic        rst;
  logic        in_valid;
  logic [8:0]  in_gx;
  logic [8:0]  in_gy;
  logic [2:0]  in_dx;
  logic [2:0]  in_dy;
  logic        out_valid;
  logic [3:0]  out_bin;
  logic [87:0] out_votes;

  hog_lane dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_gx     (in_gx),
    .in_gy     (in_gy),
    .in_dx     (in_dx),
    .in_dy     (in_dy),
    .out_valid (out_valid),
    .out_bin   (out_bin),
    .out_votes (out_votes)
  );

  int        errors;
  int        edges;
  int        checked;
  bit        started;
  bit        expected_valid [DEPTH];
  lane_out_t expected_out [DEPTH];
  int        expected_input [DEPTH][4];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (edge %0d)", message, edges);
    $error("%s", message);
  endfunction

  initial begin
    clk = 1'b0;
    forever #5.0 clk = ~clk;
  end

  // each edge checks the output against the input taken LATENCY edges before
  always @(posedge clk) begin
    int slot;
    int past;
    lane_out_t observed;
    string text;

    edges++;
    slot = edges % DEPTH;
    past = (edges - LATENCY) % DEPTH;

    if (started) begin
      observed = {out_bin, out_votes};
      if (out_valid !== expected_valid[past]) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, expected_valid[past]));
      end else if (out_valid && observed !== expected_out[past]) begin
        text = $sformatf("gx %0d gy %0d dx %0d dy %0d: bin %0d expected %0d",
                         expected_input[past][0], expected_input[past][1], expected_input[past][2],
                         expected_input[past][3], out_bin, expected_out[past].bin);
        for (int i = 0; i < 8; i++)
          if (out_votes[11 * i +: 11] !== expected_out[past].votes[11 * i +: 11])
            text = {text, $sformatf("; vote %0d expected %0d observed %0d", i,
                                    expected_out[past].votes[11 * i +: 11], out_votes[11 * i +: 11])};
        fail(text);
      end
      if (out_valid)
        checked++;
    end

    expected_valid[slot] = in_valid && !rst;
    expected_out[slot] = lane($signed(in_gx), $signed(in_gy), in_dx, in_dy);
    expected_input[slot][0] = $signed(in_gx);
    expected_input[slot][1] = $signed(in_gy);
    expected_input[slot][2] = in_dx;
    expected_input[slot][3] = in_dy;

    // a reset clears every valid bit in flight
    if (rst) begin
      foreach (expected_valid[i])
        expected_valid[i] = 1'b0;
      started = 1'b1;
    end
  end

  task automatic drive(bit valid, int gx, int gy, int dx, int dy);
    @(posedge clk);
    in_valid <= valid;
    in_gx <= gx[8:0];
    in_gy <= gy[8:0];
    in_dx <= dx[2:0];
    in_dy <= dy[2:0];
  endtask

  task automatic pulse_reset();
    @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
  endtask

  initial begin
    int offsets [3][2];
    int beats;

    errors = 0;
    edges = 0;
    checked = 0;
    started = 1'b0;
    foreach (expected_valid[i])
      expected_valid[i] = 1'b0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_gx = '0;
    in_gy = '0;
    in_dx = '0;
    in_dy = '0;

    if (self_test() != 0)
      fail("reference model disagrees with the specification's known answers");

    repeat (4)
      @(posedge clk);
    rst <= 1'b0;

    // every gradient at three cell positions
    offsets = '{'{0, 0}, '{7, 7}, '{3, 4}};
    foreach (offsets[k])
      for (int gx = -255; gx <= 255; gx++)
        for (int gy = -255; gy <= 255; gy++)
          drive(1'b1, gx, gy, offsets[k][0], offsets[k][1]);

    // random gradients, positions and gaps, with two resets in flight
    beats = 0;
    while (beats < RANDOM_BEATS) begin
      if (beats == RANDOM_BEATS / 3 || beats == 2 * RANDOM_BEATS / 3) begin
        drive(1'b1, 255, -255, 0, 0);
        pulse_reset();
      end
      drive($urandom_range(9, 0) != 0, $urandom_range(510, 0) - 255, $urandom_range(510, 0) - 255,
            $urandom_range(7, 0), $urandom_range(7, 0));
      beats++;
    end
    drive(1'b0, 0, 0, 0, 0);
    repeat (LATENCY + 4)
      @(posedge clk);

    $display("lane: %0d results checked", checked);
    if (checked < 3 * 511 * 511)
      fail($sformatf("only %0d results checked", checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
