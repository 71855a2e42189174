VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outhaul_sync ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 801360 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_phase_ref.u_bank_a.u_mem RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 100000 400000 ) E ;
    - u_impulse.u_average.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 200000 20000 ) N + HALO 5000 5000 5000 5000 ;
    - u_lane0.ready_reg sg13g2_sdfrbpq_1 + PLACED ( 220000 15120 ) N ;
    - u_lane0.valid_reg sg13g2_sdfrbpq_1 + PLACED ( 240000 15120 ) N ;
END COMPONENTS
PINS 4 ;
    - chan0_valid + NET chan0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000220 400000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 500000 800360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 600000 100 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 650000 100 ) N ;
END PINS
NETS 5 ;
    - chan0_valid ( PIN chan0_valid ) ( u_lane0.valid_reg D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0.ready_reg SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - clk ( PIN clk ) ( u_lane0.ready_reg CLK ) ( u_lane0.valid_reg CLK ) ;
    - ready_q ( u_lane0.ready_reg Q ) ( u_lane0.valid_reg SCD ) ;
END NETS
END DESIGN
