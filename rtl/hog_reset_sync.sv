module hog_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_early,
  output logic rst
);

  logic rst_n_sync;

  hog_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  // distribution flop, with the synchronized level one cycle ahead of it
  assign rst_early = ~rst_n_sync;

  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

endmodule
