module hog_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_first,
  input  logic [7:0]  op_col,
  input  logic [15:0] op_delta_lo,
  input  logic [15:0] op_delta_hi,
  output logic        old_valid,
  output logic [31:0] old_data
);

  // issue stage
  logic        issue_valid;
  logic        issue_read;
  logic        issue_first;
  logic [7:0]  issue_col;
  logic [31:0] issue_delta;
  logic        issue_near;
  logic        issue_forward;
  logic        issue_from_sum;
  logic        issue_from_write;

  // read stage
  logic        read_valid;
  logic        read_first;
  logic [7:0]  read_col;
  logic [31:0] read_delta;
  logic        read_near;
  logic        read_forward;
  logic        read_from_sum;
  logic        read_from_write;

  // data stage
  logic        data_valid;
  logic [7:0]  data_col;
  logic [31:0] data_delta;
  logic [31:0] data_word;
  logic        data_near;
  logic        data_add_sum;
  logic        data_add_word;

  // sum stage
  logic        sum_valid;
  logic [7:0]  sum_col;
  logic [31:0] sum_word;
  logic [31:0] old_word;

  // write stage and history
  logic        write_en;
  logic [7:0]  write_col;
  logic [31:0] write_data;
  logic [31:0] history_data;

  logic [31:0] rd_data;

  // compare with the operations in flight
  logic match_1;
  logic match_2;
  logic match_3;
  logic match_4;

  assign match_1 = issue_valid && (op_col == issue_col);
  assign match_2 = read_valid && (op_col == read_col);
  assign match_3 = data_valid && (op_col == data_col);
  assign match_4 = sum_valid && (op_col == sum_col);

  // A matched operation skips the read. Its word comes from forwarding, and a match
  // four back writes the same address on the edge at which the read would be latched.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      issue_valid <= op_valid;
      issue_read <= op_valid && !(match_1 || match_2 || match_3 || match_4);
    end
    issue_first <= op_first;
    issue_col <= op_col;
    issue_delta <= {op_delta_hi, op_delta_lo};
    issue_near <= match_1;
    issue_forward <= match_2 || match_3 || match_4;
    issue_from_sum <= match_2;
    issue_from_write <= match_3;
  end

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
    read_first <= issue_first;
    read_col <= issue_col;
    read_delta <= issue_delta;
    read_near <= issue_near;
    read_forward <= issue_forward;
    read_from_sum <= issue_from_sum;
    read_from_write <= issue_from_write;
  end

  // youngest of the sums two to four operations back
  logic [31:0] forward_word;

  always_comb begin
    if (read_from_sum) begin
      forward_word = sum_word;
    end else if (read_from_write) begin
      forward_word = write_data;
    end else begin
      forward_word = history_data;
    end
  end

  // data stage
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
    data_col <= read_col;
    data_delta <= read_delta;
    data_near <= read_near;
    data_add_sum <= read_valid && read_near && !read_first;
    data_add_word <= read_valid && !read_near && !read_first;
    if (read_forward) begin
      data_word <= forward_word;
    end else begin
      data_word <= rd_data;
    end
  end

  // update loop
  // A first touch clears both select terms, and the adder then passes the deltas alone.
  logic [31:0] base_word;
  logic [16:0] total_lo;
  logic [16:0] total_hi;
  logic [31:0] next_sum;

  assign base_word = ({32{data_add_sum}} & sum_word) | ({32{data_add_word}} & data_word);
  assign total_lo = {1'b0, base_word[15:0]} + {1'b0, data_delta[15:0]};
  assign total_hi = {1'b0, base_word[31:16]} + {1'b0, data_delta[31:16]};

  // saturate at 65,535
  assign next_sum[15:0] = total_lo[15:0] | {16{total_lo[16]}};
  assign next_sum[31:16] = total_hi[15:0] | {16{total_hi[16]}};

  // sum stage
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= data_valid;
    end
    sum_col <= data_col;
    sum_word <= next_sum;
  end

  // the old word leaves only with an emission, and only a first touch emits. A
  // first touch is the data stage's valid operation that adds to neither term.
  logic old_clock;

  hog_clock_gate u_gate_old (
    .clk     (clk),
    .enable  (data_valid && !(data_add_sum || data_add_word)),
    .scan_en (scan_en),
    .gclk    (old_clock)
  );

  always_ff @(posedge old_clock) begin
    if (data_near) begin
      old_word <= sum_word;
    end else begin
      old_word <= data_word;
    end
  end

  assign old_valid = sum_valid;
  assign old_data = old_word;

  // write stage and history
  always_ff @(posedge clk) begin
    if (rst) begin
      write_en <= 1'b0;
    end else begin
      write_en <= sum_valid;
    end
    write_col <= sum_col;
    write_data <= sum_word;
    history_data <= write_data;
  end

  // cell memory
  hog_sram_256x32 u_sram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .rd_en   (issue_read),
    .rd_addr (issue_col),
    .rd_data (rd_data),
    .wr_en   (write_en),
    .wr_addr (write_col),
    .wr_data (write_data)
  );

endmodule
