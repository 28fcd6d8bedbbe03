VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vor_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_1 asap7sc7p5t 0 99730 N DO 100 BY 1 STEP 1000 0 ;
COMPONENTS 4 ;
- g_bank\[0\].u_bank.g_set\[0\].u_ram.u_ram fakeram_256x64 + PLACED ( 5000 5000 ) N ;
- g_bank\[2\].u_bank.g_set\[0\].u_ram.u_ram fakeram_256x64 + PLACED ( 41720 5000 ) N ;
- u_a BUFx2_ASAP7_75t_SL + PLACED ( 80000 80000 ) N ;
- u_b BUFx2_ASAP7_75t_SL + PLACED ( 81000 80000 ) N ;
END COMPONENTS
PINS 2 ;
- sm_wr_valid + NET sm_wr_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 50000 0 ) N ;
- rb_valid + NET rb_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -12 0 ) ( 12 24 ) + PLACED ( 60000 0 ) N ;
END PINS
END DESIGN
