VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_skew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 291 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 291 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_delay_0 HB1xp67_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
- u_delay_1 HB1xp67_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
- u_late DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
- u_early DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 2160 0 ) N ;
- in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 3456 0 ) N ;
- out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 3240 0 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( u_delay_0 A ) ( u_early CLK ) ;
- clock_1 ( u_delay_0 Y ) ( u_delay_1 A ) ;
- clock_late ( u_delay_1 Y ) ( u_late CLK ) ;
- in_a ( PIN in_a ) ( u_late D ) ;
- out_b ( PIN out_b ) ( u_early QN ) ;
- late_out ( u_late QN ) ( u_early D ) ;
END NETS
END DESIGN
