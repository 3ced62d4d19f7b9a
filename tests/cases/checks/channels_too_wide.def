# Deliberate fault for the channel width check: the partitions of each row stand 14.04 um apart.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_too_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 562680 278100 ) ;
COMPONENTS 8 ;
  - u_bank0 sf_bank + FIXED ( 8208 163080 ) N ;
  - u_bank1 sf_bank + FIXED ( 148284 163080 ) N ;
  - u_bank2 sf_bank + FIXED ( 288360 163080 ) N ;
  - u_bank3 sf_bank + FIXED ( 428436 163080 ) N ;
  - u_bank4 sf_bank + FIXED ( 8208 8100 ) FS ;
  - u_bank5 sf_bank + FIXED ( 148284 8100 ) FS ;
  - u_bank6 sf_bank + FIXED ( 288360 8100 ) FS ;
  - u_bank7 sf_bank + FIXED ( 428436 8100 ) FS ;
END COMPONENTS
END DESIGN
