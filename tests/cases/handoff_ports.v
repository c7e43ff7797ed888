module tideway_hog (clk,
    ring_clk,
    pix_tready,
    hist_tready,
    hist_tvalid,
    ring_in_valid,
    ring_out_valid,
    scan_en,
    scan_out);
 input clk;
 input ring_clk;
 output pix_tready;
 input hist_tready;
 output hist_tvalid;
 input ring_in_valid;
 output ring_out_valid;
 input scan_en;
 output [1:0] scan_out;
endmodule
