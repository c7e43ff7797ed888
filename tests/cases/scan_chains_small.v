module tideway_hog (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire [31:0]  pix_tdata,
  input  wire         pix_tvalid,
  output wire         pix_tready,
  input  wire         pix_tuser,
  input  wire         pix_tlast,
  output wire [143:0] hist_tdata,
  output wire [15:0]  hist_tuser,
  output wire         hist_tlast,
  output wire         hist_tvalid,
  input  wire         hist_tready,
  input  wire         ring_in_valid,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [31:0]  ring_out_data,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  wire clk_tree;
  wire clk_gated;
  wire low;
  wire q00, q01, q01_buffered, q02;
  wire q20, q20_inverted, q20_restored, q21;
  wire q30, q31, q32, q33;
  wire q40, q41, q42;
  wire q50, q51, q60, q61;
  wire q70, q71, q72, q73, q74;
  wire enable_buffered;

  sky130_fd_sc_hd__clkbuf_4 clock_buffer (.A(clk), .X(clk_tree));
  sky130_fd_sc_hd__conb_1 tie (.LO(low));
  sky130_fd_sc_hd__sdlclkp_1 clock_gate (.CLK(clk), .GATE(low), .SCE(scan_en), .GCLK(clk_gated));
  sky130_fd_sc_hd__buf_2 enable_buffer (.A(scan_en), .X(enable_buffered));

  // chain 0 through a buffer, on the buffered clock
  sky130_fd_sc_hd__sdfxtp_1 f00 (.CLK(clk_tree), .D(pix_tdata[0]), .SCD(scan_in[0]), .SCE(enable_buffered), .Q(q00));
  sky130_fd_sc_hd__sdfxtp_1 f01 (.CLK(clk_tree), .D(q00), .SCD(q00), .SCE(enable_buffered), .Q(q01));
  sky130_fd_sc_hd__buf_2 link01 (.A(q01), .X(q01_buffered));
  sky130_fd_sc_hd__sdfxtp_1 f02 (.CLK(clk_tree), .D(q01), .SCD(q01_buffered), .SCE(enable_buffered), .Q(q02));
  sky130_fd_sc_hd__buf_1 out0 (.A(q02), .X(scan_out[0]));

  // chain 1, one flop
  sky130_fd_sc_hd__sdfxtp_1 f10 (.CLK(clk), .D(pix_tdata[1]), .SCD(scan_in[1]), .SCE(scan_en), .Q(scan_out[1]));

  // chain 2 through two inverters
  sky130_fd_sc_hd__sdfxtp_1 f20 (.CLK(clk), .D(low), .SCD(scan_in[2]), .SCE(scan_en), .Q(q20));
  sky130_fd_sc_hd__inv_2 link20 (.A(q20), .Y(q20_inverted));
  sky130_fd_sc_hd__clkinv_2 link21 (.A(q20_inverted), .Y(q20_restored));
  sky130_fd_sc_hd__sdfxtp_1 f21 (.CLK(clk), .D(q20), .SCD(q20_restored), .SCE(scan_en), .Q(q21));
  sky130_fd_sc_hd__buf_1 out2 (.A(q21), .X(scan_out[2]));

  // chain 3 behind the clock gate
  sky130_fd_sc_hd__sdfxtp_1 f30 (.CLK(clk_gated), .D(q33), .SCD(scan_in[3]), .SCE(scan_en), .Q(q30));
  sky130_fd_sc_hd__sdfxtp_1 f31 (.CLK(clk_gated), .D(q30), .SCD(q30), .SCE(scan_en), .Q(q31));
  sky130_fd_sc_hd__sdfxtp_1 f32 (.CLK(clk_gated), .D(q31), .SCD(q31), .SCE(scan_en), .Q(q32));
  sky130_fd_sc_hd__sdfxtp_1 f33 (.CLK(clk_gated), .D(q32), .SCD(q32), .SCE(scan_en), .Q(q33));
  sky130_fd_sc_hd__buf_1 out3 (.A(q33), .X(scan_out[3]));

  // chain 4, larger drives
  sky130_fd_sc_hd__sdfxtp_2 f40 (.CLK(clk), .D(q42), .SCD(scan_in[4]), .SCE(scan_en), .Q(q40));
  sky130_fd_sc_hd__sdfxtp_4 f41 (.CLK(clk), .D(q40), .SCD(q40), .SCE(scan_en), .Q(q41));
  sky130_fd_sc_hd__sdfxtp_1 f42 (.CLK(clk), .D(q41), .SCD(q41), .SCE(scan_en), .Q(q42));
  sky130_fd_sc_hd__buf_1 out4 (.A(q42), .X(scan_out[4]));

  // chains 5 and 6
  sky130_fd_sc_hd__sdfxtp_1 f50 (.CLK(clk), .D(q61), .SCD(scan_in[5]), .SCE(scan_en), .Q(q50));
  sky130_fd_sc_hd__sdfxtp_1 f51 (.CLK(clk), .D(q50), .SCD(q50), .SCE(scan_en), .Q(q51));
  sky130_fd_sc_hd__buf_1 out5 (.A(q51), .X(scan_out[5]));
  sky130_fd_sc_hd__sdfxtp_1 f60 (.CLK(clk), .D(q51), .SCD(scan_in[6]), .SCE(scan_en), .Q(q60));
  sky130_fd_sc_hd__sdfxtp_1 f61 (.CLK(clk), .D(q60), .SCD(q60), .SCE(scan_en), .Q(q61));
  sky130_fd_sc_hd__buf_1 out6 (.A(q61), .X(scan_out[6]));

  // chain 7 on the ring clock, a synchronizer inside
  sky130_fd_sc_hd__sdfxtp_1 f70 (.CLK(ring_clk), .D(ring_rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(q70));
  sky130_fd_sc_hd__sdfxtp_1 f71 (.CLK(ring_clk), .D(q70), .SCD(q70), .SCE(scan_en), .Q(q71));
  sky130_fd_sc_hd__sdfxtp_1 f72 (.CLK(ring_clk), .D(q71), .SCD(q71), .SCE(scan_en), .Q(q72));
  sky130_fd_sc_hd__sdfxtp_1 f73 (.CLK(ring_clk), .D(q72), .SCD(q72), .SCE(scan_en), .Q(q73));
  sky130_fd_sc_hd__sdfxtp_1 f74 (.CLK(ring_clk), .D(q73), .SCD(q73), .SCE(scan_en), .Q(q74));
  sky130_fd_sc_hd__buf_1 out7 (.A(q74), .X(scan_out[7]));

  assign pix_tready = low;
  assign hist_tdata = {144{low}};
  assign hist_tuser = {16{low}};
  assign hist_tlast = low;
  assign hist_tvalid = low;
  assign ring_out_valid = low;
  assign ring_out_data = {32{low}};

endmodule
