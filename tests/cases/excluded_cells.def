VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN excluded_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 10880 ) ;
COMPONENTS 5 ;
    - u_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1380 2720 ) N ;
    - u_reset_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1380 5440 ) FS ;
    - u_delay sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 12420 2720 ) N ;
    - u_isolation sky130_fd_sc_hd__lpflow_inputiso0p_1 + PLACED ( 12420 5440 ) FS ;
    - u_tap sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 2720 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
