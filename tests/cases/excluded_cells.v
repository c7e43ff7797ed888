module excluded_cells (
  input  wire       clk,
  input  wire [3:0] a,
  input  wire [1:0] s,
  output wire       y,
  output wire       q
);

  wire mux_out;
  wire held;

  sky130_fd_sc_hd__mux4_1 u_mux (
    .A0 (a[0]),
    .A1 (a[1]),
    .A2 (a[2]),
    .A3 (a[3]),
    .S0 (s[0]),
    .S1 (s[1]),
    .X  (mux_out)
  );

  sky130_fd_sc_hd__dlxtp_1 u_latch (
    .D    (mux_out),
    .GATE (clk),
    .Q    (held)
  );

  sky130_fd_sc_hd__buf_16 u_driver (
    .A (held),
    .X (y)
  );

  sky130_fd_sc_hd__dfxtp_1 u_flop (
    .CLK (clk),
    .D   (mux_out),
    .Q   (q)
  );

endmodule
