# ============================================================================
# floorplan.def : slice floorplan with a mirrored TLB column and a stray pin
# ============================================================================
# The left TLB column stands in R0 (pins away from the compare channel) and
# fab_req_valid sits on the east edge; check_floorplan must fail both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iotlb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191538 111780 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3507 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 1080 110430 N DO 3507 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- way_0 fakeram_256x64 + FIXED ( 21168 8640 ) N ;
- way_1 fakeram_256x64 + FIXED ( 21168 60480 ) N ;
- way_2 fakeram_256x64 + FIXED ( 57888 8640 ) N ;
- way_3 fakeram_256x64 + FIXED ( 57888 60480 ) N ;
- buffer_0 fakeram7_64x256 + FIXED ( 142128 4320 ) N ;
- buffer_1 fakeram7_64x256 + FIXED ( 142128 60480 ) N ;
END COMPONENTS
PINS 3 ;
- fab_req_valid + NET fab_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 191496 30012 ) N ;
- fab_req_ready + NET fab_req_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 30012 ) N ;
- xb_req_valid + NET xb_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 191496 90012 ) N ;
END PINS
NETS 3 ;
- fab_req_valid ( PIN fab_req_valid ) ;
- fab_req_ready ( PIN fab_req_ready ) ;
- xb_req_valid ( PIN xb_req_valid ) ;
END NETS
END DESIGN
