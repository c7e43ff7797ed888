module hog_linebuf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic        wr_sel,
  input  logic [8:0]  wr_word,
  input  logic [31:0] wr_data,

  input  logic        st_valid,
  input  logic [8:0]  st_word,
  input  logic        st_mid_sel,
  input  logic        st_top_copy,
  input  logic        st_bot_copy,
  input  logic [31:0] st_data,
  input  logic [10:0] st_y,
  input  logic        st_last_word,
  input  logic [7:0]  st_width,
  input  logic [7:0]  st_height,
  input  logic        st_row0_slot,

  output logic        lb_valid,
  output logic [31:0] lb_top,
  output logic [31:0] lb_mid,
  output logic [31:0] lb_bot,
  output logic [8:0]  lb_word,
  output logic [10:0] lb_y,
  output logic        lb_last_word,
  output logic [7:0]  lb_width,
  output logic [7:0]  lb_height,
  output logic        lb_row0_slot
);

  typedef struct packed {
    logic        mid_sel;
    logic        top_copy;
    logic        bot_copy;
    logic [31:0] data;
    logic [8:0]  word;
    logic [10:0] y;
    logic        last_word;
    logic [7:0]  width;
    logic [7:0]  height;
    logic        row0_slot;
  } step_t;

  // write port, one cycle after the beat so that the step's read of the same word comes first
  logic        write0;
  logic        write1;
  logic [8:0]  write_word;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write0 <= 1'b0;
      write1 <= 1'b0;
    end else begin
      write0 <= wr_valid && !wr_sel;
      write1 <= wr_valid && wr_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_word <= wr_word;
      write_data <= wr_data;
    end
  end

  // line buffers
  logic [31:0] read0;
  logic [31:0] read1;

  hog_sram_512x32 u_lb0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .rd_en   (st_valid),
    .rd_addr (st_word),
    .rd_data (read0),
    .wr_en   (write0),
    .wr_addr (write_word),
    .wr_data (write_data)
  );

  hog_sram_512x32 u_lb1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .rd_en   (st_valid),
    .rd_addr (st_word),
    .rd_data (read1),
    .wr_en   (write1),
    .wr_addr (write_word),
    .wr_data (write_data)
  );

  // read data registers, fed straight from dout1 because the data settle only after the falling edge
  logic [31:0] read0_q;
  logic [31:0] read1_q;

  always_ff @(posedge clk) begin
    read0_q <= read0;
    read1_q <= read1;
  end

  // step delay to the read data
  step_t       step1;
  step_t       step2;
  logic        step1_valid;
  logic        step2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      step1_valid <= 1'b0;
      step2_valid <= 1'b0;
    end else begin
      step1_valid <= st_valid;
      step2_valid <= step1_valid;
    end
  end

  always_ff @(posedge clk) begin
    step1.mid_sel <= st_mid_sel;
    step1.top_copy <= st_top_copy;
    step1.bot_copy <= st_bot_copy;
    step1.data <= st_data;
    step1.word <= st_word;
    step1.y <= st_y;
    step1.last_word <= st_last_word;
    step1.width <= st_width;
    step1.height <= st_height;
    step1.row0_slot <= st_row0_slot;
    step2 <= step1;
  end

  // line select and border copies
  logic [31:0] mid;
  logic [31:0] other;

  assign mid = step2.mid_sel ? read1_q : read0_q;
  assign other = step2.mid_sel ? read0_q : read1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_valid <= 1'b0;
    end else begin
      lb_valid <= step2_valid;
    end
  end

  always_ff @(posedge clk) begin
    lb_top <= step2.top_copy ? mid : other;
    lb_mid <= mid;
    lb_bot <= step2.bot_copy ? mid : step2.data;
    lb_word <= step2.word;
    lb_y <= step2.y;
    lb_last_word <= step2.last_word;
    lb_width <= step2.width;
    lb_height <= step2.height;
    lb_row0_slot <= step2.row0_slot;
  end

endmodule
