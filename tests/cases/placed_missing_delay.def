# ============================================================================
# placed_missing_delay.def : two flip-flops, one input without a delay
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- first sg13g2_dfrbpq_1 + PLACED ( 9600 3780 ) N ;
- second sg13g2_dfrbpq_1 + PLACED ( 28800 3780 ) N ;
END COMPONENTS
PINS 6 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL ;
- b + NET b + DIRECTION INPUT + USE SIGNAL ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
- first_q + NET first_q + DIRECTION OUTPUT + USE SIGNAL ;
- second_q + NET second_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER ;
- VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
- a ( PIN a ) ( first D ) + USE SIGNAL ;
- b ( PIN b ) ( second D ) + USE SIGNAL ;
- clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE CLOCK ;
- rst_n ( PIN rst_n ) ( first RESET_B ) ( second RESET_B ) + USE SIGNAL ;
- first_q ( PIN first_q ) ( first Q ) + USE SIGNAL ;
- second_q ( PIN second_q ) ( second Q ) + USE SIGNAL ;
END NETS
END DESIGN
