# ============================================================================
# placed.def : placed slice fragment with a broken scan chain
# ============================================================================
# Chain 0 stops at its first flop, whose QN reaches no SI, and the second
# flop's SE pin is left off scan_en; check_floorplan must fail both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iotlb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191538 111780 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3507 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 1080 110430 N DO 3507 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- first SDFHx1_ASAP7_75t_L + PLACED ( 180000 1080 ) FS ;
- second SDFHx1_ASAP7_75t_L + PLACED ( 181000 1080 ) FS ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 191496 50012 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 191496 51020 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 191496 52028 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 191496 53036 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( first CLK ) ( second CLK ) ;
- scan_en ( PIN scan_en ) ( first SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
- dangling ( first QN ) ;
- scan_out[0] ( PIN scan_out[0] ) ( second QN ) ;
END NETS
END DESIGN
