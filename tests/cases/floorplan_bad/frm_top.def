# ---------------------------------------------------------------------------
# frm_top.def    Placed layout that breaks the floorplan targets
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 FS DO 5370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 2270 N DO 5370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2000 2540 FS DO 5370 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_buffer_0.u_ram fakeram_256x128 + FIXED ( 40000 60000 ) E ;
    - u_buffer_1.u_ram fakeram_256x128 + FIXED ( 60000 64000 ) N ;
    - u_descriptors.u_ram fakeram_256x64 + FIXED ( 200000 64000 ) N ;
    - u_decode.rx_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 3000 2000 ) FS ;
    - u_gearbox.out_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 6000 2000 ) FS ;
    - u_spare_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 9000 2270 ) N ;
    - clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 12000 2270 ) N ;
    - hold_0 BUFx2_ASAP7_75t_R + PLACED ( 15000 2270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2000 2000 ) FS ;
END COMPONENTS
PINS 6 ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 2000 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 140 )
        + PLACED ( 4000 0 ) N ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 3000 150000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 8000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 140 )
        + PLACED ( 9000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 10000 0 ) N ;
END PINS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_core_leaf ( clkbuf_0 Y ) ( u_decode.rx_q_reg CLK ) + USE CLOCK ;
    - clk_fab ( PIN clk_fab ) ( u_gearbox.out_q_reg CLK ) ( u_spare_q_reg CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_decode.rx_q_reg SI ) + USE SIGNAL ;
    - chain_0_1 ( u_decode.rx_q_reg QN ) ( hold_0 A ) + USE SIGNAL ;
    - chain_0_2 ( hold_0 Y ) ( u_gearbox.out_q_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( u_gearbox.out_q_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M8 ( 6100 2100 ) ( 9000 2100 ) ;
    - scan_en ( PIN scan_en ) ( u_decode.rx_q_reg SE ) ( u_gearbox.out_q_reg SE ) ( u_spare_q_reg SE ) + USE SIGNAL ;
END NETS
END DESIGN
