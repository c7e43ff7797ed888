VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tideway_hog ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 560000 ) ;
ROW ROW_0 unithd 5520 10880 N DO 3000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 546720 FS DO 3000 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_slot_a.u_bank0.u_sram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 20000 40000 ) W ;
    - u_slot_b.u_bank0.u_sram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 447500 40000 ) N ;
    - u_ring.held_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 450340 10880 ) N ;
    - u_ring.held_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 930000 40000 ) N ;
END COMPONENTS
PINS 2 ;
    - pix_tdata[0] + NET pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 300 280000 ) E ;
    - hist_tdata[0] + NET hist_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met5 ( -800 0 ) ( 800 1600 ) + PLACED ( 700000 0 ) N ;
END PINS
NETS 3 ;
    - pix_tdata[0] ( PIN pix_tdata[0] ) ( u_ring.held_q D ) + USE SIGNAL ;
    - u_ring.held ( u_ring.held_q Q ) ( u_ring.held_buffer A ) + USE SIGNAL
      + ROUTED met5 ( 460000 20000 ) ( 930000 * ) ;
    - hist_tdata[0] ( PIN hist_tdata[0] ) ( u_ring.held_buffer X ) + USE SIGNAL ;
END NETS
END DESIGN
