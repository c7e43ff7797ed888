`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLOCK_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RING_PHASE = 3.0;
  localparam int RESET_CYCLES = 4;
  localparam int RING_CYCLES_AFTER = 100;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire         pix_tready;
  wire [143:0] hist_tdata;
  wire [15:0]  hist_tuser;
  wire         hist_tlast;
  wire         hist_tvalid;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [7:0]   scan_out;

  tideway_hog dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_tdata      (32'd0),
    .pix_tvalid     (1'b0),
    .pix_tready     (pix_tready),
    .pix_tuser      (1'b0),
    .pix_tlast      (1'b0),
    .hist_tdata     (hist_tdata),
    .hist_tuser     (hist_tuser),
    .hist_tlast     (hist_tlast),
    .hist_tvalid    (hist_tvalid),
    .hist_tready    (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // both resets from time 0, each for its minimum of four cycles of its own clock
  initial begin
    #(RESET_CYCLES * CLOCK_PERIOD) rst_n = 1'b1;
  end

  initial begin
    #(RING_PHASE + RESET_CYCLES * RING_PERIOD) ring_rst_n = 1'b1;
  end

  // The synchronized reset acts from the third edge of its clock, so every
  // output is checked from the fourth edge on, at each falling edge.
  int clock_edges = 0;
  int ring_edges = 0;
  always @(posedge clk) clock_edges++;
  always @(posedge ring_clk) ring_edges++;

  string names [12] = '{"pix_tready", "hist_tvalid", "hist_tlast", "ring_out_valid", "scan_out[0]", "scan_out[1]",
                        "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  int    unknown [12];
  realtime first_unknown [12];
  int    checks [12];

  task automatic sample(int index, logic value);
    checks[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge clk)
    if (clock_edges >= RESET_CYCLES) begin
      sample(0, pix_tready);
      sample(1, hist_tvalid);
      sample(2, hist_tlast);
    end

  // Scan outputs are checked once both resets have acted, since a chain may
  // end on a flop of either clock.
  always @(negedge ring_clk)
    if (ring_edges >= RESET_CYCLES) begin
      sample(3, ring_out_valid);
      for (int chain = 0; chain < 8; chain++)
        sample(4 + chain, scan_out[chain]);
    end

  initial begin
    automatic int failed = 0;
    wait (ring_rst_n === 1'b1);
    repeat (RING_CYCLES_AFTER) @(posedge ring_clk);
    @(negedge ring_clk);
    for (int index = 0; index < 12; index++) begin
      if (unknown[index] == 0)
        $display("PASS %s: known in all %0d samples after the reset acted", names[index], checks[index]);
      else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples, the first at %0.1f ns", names[index], unknown[index], checks[index],
                 first_unknown[index]);
      end
    end
    $display("xcheck: %0d passed, %0d failed", 12 - failed, failed);
    if (failed)
      $error("%0d control outputs are unknown after the reset", failed);
    $finish;
  end

endmodule
