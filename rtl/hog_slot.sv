module hog_slot (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         op_valid,
  input  logic         op_first,
  input  logic         op_sweep,
  input  logic         op_emit,
  input  logic [7:0]   op_col,
  input  logic [7:0]   op_row,
  input  logic [7:0]   op_emit_row,
  input  logic         op_emit_last,
  input  logic [143:0] op_delta,
  output logic         emit_valid,
  output logic [143:0] emit_bins,
  output logic [15:0]  emit_tag,
  output logic [7:0]   emit_row,
  output logic [7:0]   emit_col,
  output logic         emit_last
);

  localparam int BANKS = 5;
  localparam int TRANSPORT_STAGES = 2;
  localparam int BANK_LATENCY = 4;
  localparam int EMIT_DELAY = 2 * TRANSPORT_STAGES + BANK_LATENCY;

  // bank 4 carries the tag as its upper lane
  logic [15:0]  tag_delta;
  logic [159:0] op_word;

  assign tag_delta = (op_first && !op_sweep) ? {1'b1, 7'b0, op_row} : 16'h0;
  assign op_word = {tag_delta, op_delta};

  // transport to the banks
  // Every bank has its own copy of the column and flags, placed along its own route.
  // Synthesis must keep these equal registers apart.
  logic [BANKS-1:0]       stage1_valid;
  logic [BANKS-1:0]       stage1_first;
  logic [BANKS-1:0][7:0]  stage1_col;
  logic [BANKS-1:0][31:0] stage1_delta;
  logic [BANKS-1:0]       stage2_valid;
  logic [BANKS-1:0]       stage2_first;
  logic [BANKS-1:0][7:0]  stage2_col;
  logic [BANKS-1:0][31:0] stage2_delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
    end else begin
      stage1_valid <= {BANKS{op_valid}};
      stage2_valid <= stage1_valid;
    end
    for (int k = 0; k < BANKS; k++) begin
      stage1_first[k] <= op_first;
      stage1_col[k] <= op_col;
      stage1_delta[k] <= op_word[32*k +: 32];
      stage2_first[k] <= stage1_first[k];
      stage2_col[k] <= stage1_col[k];
      stage2_delta[k] <= stage1_delta[k];
    end
  end

  // banks
  logic [BANKS-1:0]       old_valid;
  logic [BANKS-1:0][31:0] old_data;

  hog_bank u_bank0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .op_valid    (stage2_valid[0]),
    .op_first    (stage2_first[0]),
    .op_col      (stage2_col[0]),
    .op_delta_lo (stage2_delta[0][15:0]),
    .op_delta_hi (stage2_delta[0][31:16]),
    .old_valid   (old_valid[0]),
    .old_data    (old_data[0])
  );

  hog_bank u_bank1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .op_valid    (stage2_valid[1]),
    .op_first    (stage2_first[1]),
    .op_col      (stage2_col[1]),
    .op_delta_lo (stage2_delta[1][15:0]),
    .op_delta_hi (stage2_delta[1][31:16]),
    .old_valid   (old_valid[1]),
    .old_data    (old_data[1])
  );

  hog_bank u_bank2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .op_valid    (stage2_valid[2]),
    .op_first    (stage2_first[2]),
    .op_col      (stage2_col[2]),
    .op_delta_lo (stage2_delta[2][15:0]),
    .op_delta_hi (stage2_delta[2][31:16]),
    .old_valid   (old_valid[2]),
    .old_data    (old_data[2])
  );

  hog_bank u_bank3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .op_valid    (stage2_valid[3]),
    .op_first    (stage2_first[3]),
    .op_col      (stage2_col[3]),
    .op_delta_lo (stage2_delta[3][15:0]),
    .op_delta_hi (stage2_delta[3][31:16]),
    .old_valid   (old_valid[3]),
    .old_data    (old_data[3])
  );

  hog_bank u_bank4 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .op_valid    (stage2_valid[4]),
    .op_first    (stage2_first[4]),
    .op_col      (stage2_col[4]),
    .op_delta_lo (stage2_delta[4][15:0]),
    .op_delta_hi (stage2_delta[4][31:16]),
    .old_valid   (old_valid[4]),
    .old_data    (old_data[4])
  );

  // transport back
  // Each stage loads only when an emission's old word reaches it. A gate a bank keeps
  // the gated clocks local to each return route.
  logic [EMIT_DELAY-1:0]  delay_valid;
  logic [BANKS-1:0][31:0] return1_data;
  logic [BANKS-1:0][31:0] return2_data;

  for (genvar k = 0; k < BANKS; k++) begin : g_return
    logic return1_clock;
    logic return2_clock;

    hog_clock_gate u_gate_return1 (
      .clk     (clk),
      .enable  (delay_valid[TRANSPORT_STAGES+BANK_LATENCY-1]),
      .scan_en (scan_en),
      .gclk    (return1_clock)
    );

    hog_clock_gate u_gate_return2 (
      .clk     (clk),
      .enable  (delay_valid[TRANSPORT_STAGES+BANK_LATENCY]),
      .scan_en (scan_en),
      .gclk    (return2_clock)
    );

    logic [31:0] return1;
    logic [31:0] return2;

    always_ff @(posedge return1_clock) begin
      return1 <= old_data[k];
    end

    always_ff @(posedge return2_clock) begin
      return2 <= return1;
    end

    assign return1_data[k] = return1;
    assign return2_data[k] = return2;
  end

  logic [32*BANKS-1:0] return_word;

  assign return_word = return2_data;
  assign emit_bins = return_word[143:0];
  assign emit_tag = return_word[159:144];

  // emission fields
  // The fields shift only while an emission is in flight. A field whose valid bit is
  // low is never read, so a stopped line loses nothing.
  logic [EMIT_DELAY-1:0][7:0] delay_row;
  logic [EMIT_DELAY-1:0][7:0] delay_col;
  logic [EMIT_DELAY-1:0]      delay_last;
  logic                       fields_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[EMIT_DELAY-2:0], op_valid && op_emit};
    end
  end

  hog_clock_gate u_gate_fields (
    .clk     (clk),
    .enable  ((op_valid && op_emit) || (|delay_valid[EMIT_DELAY-2:0])),
    .scan_en (scan_en),
    .gclk    (fields_clock)
  );

  always_ff @(posedge fields_clock) begin
    delay_row <= {delay_row[EMIT_DELAY-2:0], op_emit_row};
    delay_col <= {delay_col[EMIT_DELAY-2:0], op_col};
    delay_last <= {delay_last[EMIT_DELAY-2:0], op_emit_last};
  end

  assign emit_valid = delay_valid[EMIT_DELAY-1];
  assign emit_row = delay_row[EMIT_DELAY-1];
  assign emit_col = delay_col[EMIT_DELAY-1];
  assign emit_last = delay_last[EMIT_DELAY-1];

  // old words line up with the emission fields
  emit_has_old_word: assert property (@(posedge clk) disable iff (rst !== 1'b0) !delay_valid[TRANSPORT_STAGES+BANK_LATENCY-1] || (&old_valid));

endmodule
