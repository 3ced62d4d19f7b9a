# Deliberate fault for the hold-buffer share check: two hold cells inserted at capture pins, not named by repair_timing, hold over 8% of the standard-cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_cells_at_capture_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
  - capture_hold HB2xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
  - capture_hold_1 HB2xp67_ASAP7_75t_L + PLACED ( 270 0 ) N ;
  - u_hold_enable BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
  - u_inverter0 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
  - u_inverter1 INVx1_ASAP7_75t_R + PLACED ( 162 270 ) FS ;
  - u_inverter2 INVx1_ASAP7_75t_R + PLACED ( 324 270 ) FS ;
  - u_inverter3 INVx1_ASAP7_75t_R + PLACED ( 486 270 ) FS ;
  - u_inverter4 INVx1_ASAP7_75t_R + PLACED ( 648 270 ) FS ;
  - u_inverter5 INVx1_ASAP7_75t_R + PLACED ( 810 270 ) FS ;
  - u_inverter6 INVx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
  - u_inverter7 INVx1_ASAP7_75t_R + PLACED ( 162 540 ) N ;
  - u_inverter8 INVx1_ASAP7_75t_R + PLACED ( 324 540 ) N ;
  - u_inverter9 INVx1_ASAP7_75t_R + PLACED ( 486 540 ) N ;
  - u_inverter10 INVx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
  - u_inverter11 INVx1_ASAP7_75t_R + PLACED ( 810 540 ) N ;
  - u_inverter12 INVx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
  - u_inverter13 INVx1_ASAP7_75t_R + PLACED ( 162 810 ) FS ;
  - u_inverter14 INVx1_ASAP7_75t_R + PLACED ( 324 810 ) FS ;
  - u_inverter15 INVx1_ASAP7_75t_R + PLACED ( 486 810 ) FS ;
  - u_inverter16 INVx1_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
  - u_inverter17 INVx1_ASAP7_75t_R + PLACED ( 810 810 ) FS ;
  - u_inverter18 INVx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
  - u_inverter19 INVx1_ASAP7_75t_L + PLACED ( 972 540 ) N ;
END COMPONENTS
END DESIGN
