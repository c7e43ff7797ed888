module hog_sram_256x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // clock gates
  // A port is clocked in the cycles that select it and in the cycle after, and
  // throughout a reset. The macro deselects a port only at a clock edge, and a
  // read port left selected keeps its wordline open, so a later write to that
  // row would be lost. The edge after each access closes it.
  logic write_last;
  logic read_last;
  logic write_clock;
  logic read_clock;

  always_ff @(posedge clk) begin
    write_last <= wr_en;
    read_last <= rd_en;
  end

  hog_clock_gate u_gate_write (
    .clk     (clk),
    .enable  (wr_en || write_last || rst),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  hog_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (rd_en || read_last || rst),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  // port 0 only writes, port 1 only reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (read_clock),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

  // a row that a port left selected is never written
  logic                read_held;
  logic [7:1]          read_row;

  always_ff @(posedge clk) begin
    if (rd_en || read_last || rst) begin
      read_held <= rd_en;
      read_row <= rd_addr[7:1];
    end
  end

  no_write_into_held_row: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(wr_en && read_held && !(rd_en || read_last) && (wr_addr[7:1] == read_row)));

  // the macro latches both ports on the same edge
  no_read_during_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wr_en && rd_en && (wr_addr == rd_addr)));

endmodule
