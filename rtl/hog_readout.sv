module hog_readout (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic         emit_a_valid,
  input  logic [143:0] emit_a_bins,
  input  logic [15:0]  emit_a_tag,
  input  logic [7:0]   emit_a_row,
  input  logic [7:0]   emit_a_col,
  input  logic         emit_a_last,
  input  logic         emit_b_valid,
  input  logic [143:0] emit_b_bins,
  input  logic [15:0]  emit_b_tag,
  input  logic [7:0]   emit_b_row,
  input  logic [7:0]   emit_b_col,
  input  logic         emit_b_last,

  output logic         fifo_pop,
  output logic         readout_busy,
  output logic         tag_error,

  output logic [143:0] hist_tdata,
  output logic [15:0]  hist_tuser,
  output logic         hist_tlast,
  output logic         hist_tvalid,
  input  logic         hist_tready
);

  localparam int DEPTH = hog_pkg::FIFO_DEPTH;
  localparam int INDEX_BITS = 5;

  // emission select
  logic         write;
  logic [7:0]   write_row;
  logic [15:0]  write_tag;
  logic [160:0] write_entry;

  assign write = emit_a_valid || emit_b_valid;
  assign write_row = emit_b_valid ? emit_b_row : emit_a_row;
  assign write_tag = emit_b_valid ? emit_b_tag : emit_a_tag;
  assign write_entry = emit_b_valid ? {emit_b_last, emit_b_row, emit_b_col, emit_b_bins}
                                    : {emit_a_last, emit_a_row, emit_a_col, emit_a_bins};

  one_slot_emits: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(emit_a_valid && emit_b_valid));

  // tag check
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= write && (write_tag != {8'h80, write_row});
    end
  end

  // storage
  logic [INDEX_BITS-1:0] write_index;
  logic [DEPTH-1:0]      read_select;
  logic [INDEX_BITS:0]   fill;
  logic [160:0]          entry [DEPTH];
  logic                  fifo_read;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [160:0] entry_data;

    hog_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && (write_index == INDEX_BITS'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_entry;
    end

    assign entry[e] = entry_data;
  end

  // the read pointer is one-hot, so that each entry's select is a flop beside it and
  // the head is an AND-OR tree with no decoder or wide select net
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_select <= DEPTH'(1);
      fill <= '0;
    end else begin
      if (write) begin
        write_index <= write_index + 1'b1;
      end
      if (fifo_read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill <= fill + {{INDEX_BITS{1'b0}}, write} - {{INDEX_BITS{1'b0}}, fifo_read};
    end
  end

  fifo_size: assert property (@(posedge clk) DEPTH == (1 << INDEX_BITS));
  fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write && (fill == (INDEX_BITS+1)'(DEPTH))));

  // output skid buffer
  // the spare register loads the FIFO head whenever it is empty, so hist_tready only
  // enables the main register and the two valid bits
  logic         main_valid;
  logic         main_load;
  logic         spare_valid;
  logic [159:0] main_entry;
  logic         main_last;
  logic [160:0] spare_entry;
  logic [160:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {161{read_select[e]}});
    end
  end
  assign fifo_read = (fill != '0) && !spare_valid;
  assign main_load = !main_valid || hist_tready;

  // the output stage clears a cycle ahead of the reset, so hist_tvalid is low in its first cycle
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= spare_valid || fifo_read;
      spare_valid <= 1'b0;
    end else if (fifo_read) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_entry <= spare_valid ? spare_entry[159:0] : head[159:0];
    end
  end

  // hist_tlast is a control output, so its flop takes the reset and loads only with a beat
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      main_last <= 1'b0;
    end else if (main_load) begin
      main_last <= spare_valid ? spare_entry[160] : (fifo_read && head[160]);
    end
  end

  // the spare register is read only after a FIFO read that the main register could not take,
  // so it loads only on FIFO reads
  logic spare_clock;

  hog_clock_gate u_gate_spare (
    .clk     (clk),
    .enable  (fifo_read),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_entry <= head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_pop <= 1'b0;
    end else begin
      fifo_pop <= main_valid && hist_tready;
    end
  end

  // outputs
  assign hist_tvalid = main_valid;
  assign hist_tdata = main_entry[143:0];
  assign hist_tuser = main_entry[159:144];
  assign hist_tlast = main_last;
  assign readout_busy = (fill != '0) || main_valid || spare_valid;

endmodule
