# Deliberate fault for the partition utilization check: cells and taps fill 56.25% of the core.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_over_target ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
  - u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
  - u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;
  - u_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
  - u_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 810 0 ) N ;
  - u_buffer4 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
  - u_buffer5 BUFx2_ASAP7_75t_R + PLACED ( 270 270 ) FS ;
  - u_buffer6 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
  - u_buffer7 BUFx2_ASAP7_75t_R + PLACED ( 810 270 ) FS ;
  - u_inverter0 INVx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
  - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 162 540 ) N ;
  - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
  - fill1 FILLERxp5_ASAP7_75t_R + PLACED ( 54 810 ) FS ;
  - fill2 FILLERxp5_ASAP7_75t_R + PLACED ( 108 810 ) FS ;
  - fill3 FILLERxp5_ASAP7_75t_R + PLACED ( 162 810 ) FS ;
  - fill4 FILLERxp5_ASAP7_75t_R + PLACED ( 216 810 ) FS ;
  - fill5 FILLERxp5_ASAP7_75t_R + PLACED ( 270 810 ) FS ;
  - fill6 FILLERxp5_ASAP7_75t_R + PLACED ( 324 810 ) FS ;
  - fill7 FILLERxp5_ASAP7_75t_R + PLACED ( 378 810 ) FS ;
  - fill8 FILLERxp5_ASAP7_75t_R + PLACED ( 432 810 ) FS ;
  - fill9 FILLERxp5_ASAP7_75t_R + PLACED ( 486 810 ) FS ;
  - fill10 FILLERxp5_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
  - fill11 FILLERxp5_ASAP7_75t_R + PLACED ( 594 810 ) FS ;
  - fill12 FILLERxp5_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
  - fill13 FILLERxp5_ASAP7_75t_R + PLACED ( 702 810 ) FS ;
  - fill14 FILLERxp5_ASAP7_75t_R + PLACED ( 756 810 ) FS ;
  - fill15 FILLERxp5_ASAP7_75t_R + PLACED ( 810 810 ) FS ;
  - fill16 FILLERxp5_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
  - fill17 FILLERxp5_ASAP7_75t_R + PLACED ( 918 810 ) FS ;
  - fill18 FILLERxp5_ASAP7_75t_R + PLACED ( 972 810 ) FS ;
  - fill19 FILLERxp5_ASAP7_75t_R + PLACED ( 1026 810 ) FS ;
END COMPONENTS
END DESIGN
