module hog_word_sender #(
  parameter int WIDTH = 1,
  parameter int RESTART_CYCLES = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] word,
  output logic             load,
  output logic             request,
  output logic [WIDTH-1:0] held,
  input  logic             acknowledge
);

  localparam int COUNT_WIDTH = $clog2(RESTART_CYCLES + 2);

  logic                   acknowledge_sync;
  logic [COUNT_WIDTH-1:0] restart_count;

  hog_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A reset can cut a request short while the far side's synchronizer still
  // shows it high. The first load after reset waits until that request and
  // any acknowledge it caused have drained, so the far side never takes a
  // word that is changing.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_count <= COUNT_WIDTH'(RESTART_CYCLES);
    end else if (restart_count != '0) begin
      restart_count <= restart_count - 1'b1;
    end
  end

  assign load = ~rst & ~request & ~acknowledge_sync & (restart_count == '0);

  // four-phase request
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held <= word;
    end
  end

endmodule
