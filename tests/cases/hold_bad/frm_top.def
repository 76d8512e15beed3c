VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - hold_macro_0 HB4xp67_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold_macro_1 HB4xp67_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - hold_scan_0 HB2xp67_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - hold12 HB1xp67_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
END COMPONENTS
END DESIGN
