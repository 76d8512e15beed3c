VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 926 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 926 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - first_flop SDFHx1_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - second_flop SDFHx1_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
    - third_flop SDFHx1_ASAP7_75t_SL + PLACED ( 9000 2160 ) N ;
    - loose_flop SDFHx1_ASAP7_75t_SL + PLACED ( 12000 2160 ) N ;
    - chain_inverter INVx1_ASAP7_75t_SL + PLACED ( 15000 2160 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2052 2160 ) N ;
END COMPONENTS
END DESIGN
