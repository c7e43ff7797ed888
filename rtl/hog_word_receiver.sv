module hog_word_receiver #(
  parameter int WIDTH = 1,
  parameter int RESTART_CYCLES = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             request,
  input  logic [WIDTH-1:0] held,
  output logic             acknowledge,
  output logic [WIDTH-1:0] word,
  output logic             word_valid,
  output logic             taken
);

  localparam int COUNT_WIDTH = $clog2(RESTART_CYCLES + 2);

  logic                   request_sync;
  logic [COUNT_WIDTH-1:0] restart_count;
  logic                   take;

  hog_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A reset can cut an acknowledge short after a capture. Taking again
  // before the sender has answered that pulse would give it a second
  // acknowledge for one request, which it reads as the acknowledge of its
  // next word.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_count <= COUNT_WIDTH'(RESTART_CYCLES);
    end else if (restart_count != '0) begin
      restart_count <= restart_count - 1'b1;
    end
  end

  assign take = ~rst & request_sync & ~acknowledge & (restart_count == '0);

  // four-phase acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // held word, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (take) begin
      word <= held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      word_valid <= word_valid | take;
      taken <= take;
    end
  end

endmodule
