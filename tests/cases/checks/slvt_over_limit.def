# Deliberate fault for the SLVT share check: 3 of 8 standard cells are SLVT (37.5%).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
  - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
  - u_fast1 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
  - u_fast2 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
  - u_slow0 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
  - u_slow1 INVx1_ASAP7_75t_R + PLACED ( 162 270 ) FS ;
  - u_slow2 INVx1_ASAP7_75t_R + PLACED ( 324 270 ) FS ;
  - u_slow3 INVx1_ASAP7_75t_R + PLACED ( 486 270 ) FS ;
  - u_slow4 INVx1_ASAP7_75t_R + PLACED ( 648 270 ) FS ;
  - tap0 TAPCELL_ASAP7_75t_SL + PLACED ( 972 0 ) N ;
  - tap1 TAPCELL_ASAP7_75t_SL + PLACED ( 972 270 ) FS ;
  - tap2 TAPCELL_ASAP7_75t_SL + PLACED ( 972 540 ) N ;
  - tap3 TAPCELL_ASAP7_75t_SL + PLACED ( 972 810 ) FS ;
  - fill0 FILLERxp5_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
  - fill1 FILLERxp5_ASAP7_75t_SL + PLACED ( 54 540 ) N ;
  - fill2 FILLERxp5_ASAP7_75t_SL + PLACED ( 108 540 ) N ;
  - fill3 FILLERxp5_ASAP7_75t_SL + PLACED ( 162 540 ) N ;
  - fill4 FILLERxp5_ASAP7_75t_SL + PLACED ( 216 540 ) N ;
  - fill5 FILLERxp5_ASAP7_75t_SL + PLACED ( 270 540 ) N ;
  - fill6 FILLERxp5_ASAP7_75t_SL + PLACED ( 324 540 ) N ;
  - fill7 FILLERxp5_ASAP7_75t_SL + PLACED ( 378 540 ) N ;
  - fill8 FILLERxp5_ASAP7_75t_SL + PLACED ( 432 540 ) N ;
  - fill9 FILLERxp5_ASAP7_75t_SL + PLACED ( 486 540 ) N ;
  - decap0 DECAPx2_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
END COMPONENTS
END DESIGN
