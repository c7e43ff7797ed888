module hog_sram_256x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // port 0 only writes, port 1 only reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

  // the macro latches both ports on the same edge
  no_read_during_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wr_en && rd_en && (wr_addr == rd_addr)));

endmodule
