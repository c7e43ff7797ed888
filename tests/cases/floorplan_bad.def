VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tideway_hog ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 560000 ) ;
ROW ROW_0 unithd 5520 10880 N DO 3000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 546720 FS DO 3000 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_slot_a.u_bank0.u_sram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 20000 40000 ) W ;
    - u_slot_b.u_bank0.u_sram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 447500 40000 ) N ;
    - u_ring.held_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 450340 10880 ) N ;
    - u_ring.held_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 930000 40000 ) N ;
    - u_chain.first sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 960000 546720 ) FS ;
    - u_chain.ring sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 980000 546720 ) FS ;
    - u_rst_core.u_sync.stage1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1000000 546720 ) FS ;
    - u_chain.out_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 1020000 546720 ) FS ;
    - u_chain.lone sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1040000 546720 ) FS ;
END COMPONENTS
PINS 10 ;
    - pix_tdata[0] + NET pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 280000 ) E ;
    - hist_tdata[0] + NET hist_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met5 ( -800 0 ) ( 800 1600 ) + PLACED ( 700000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 300000 ) E ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 302000 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 304000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 306000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 308000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 310000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 312000 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 314000 ) E ;
END PINS
NETS 14 ;
    - pix_tdata[0] ( PIN pix_tdata[0] ) ( u_ring.held_q D ) ( u_chain.first D ) ( u_chain.ring D )
      ( u_chain.lone D ) + USE SIGNAL ;
    - u_ring.held ( u_ring.held_q Q ) ( u_ring.held_buffer A ) + USE SIGNAL
      + ROUTED met5 ( 460000 20000 ) ( 930000 * ) ;
    - hist_tdata[0] ( PIN hist_tdata[0] ) ( u_ring.held_buffer X ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_chain.first CLK ) ( u_rst_core.u_sync.stage1 CLK ) ( u_chain.lone CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_chain.ring CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_rst_core.u_sync.stage1 D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_chain.first SCE ) ( u_chain.ring SCE ) ( u_rst_core.u_sync.stage1 SCE )
      ( u_chain.lone SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain.first SCD ) ( u_chain.lone SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - u_chain.first_q ( u_chain.first Q ) ( u_chain.ring SCD ) + USE SIGNAL ;
    - u_chain.ring_q ( u_chain.ring Q ) ( u_rst_core.u_sync.stage1 SCD ) + USE SIGNAL ;
    - u_chain.stage1_q ( u_rst_core.u_sync.stage1 Q ) ( u_chain.out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain.out_buffer X ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain.lone Q ) + USE SIGNAL ;
END NETS
END DESIGN
