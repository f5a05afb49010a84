# ============================================================================
# scripts_targets_bad.def : top outline that misses every target
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iotlb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 476928 ) ( 252048 476928 ) ( 252048 236928 ) ( 332048 236928 ) ( 332048 0 ) ;
COMPONENTS 8 ;
    - u_slice0 iotlb_slice + FIXED ( 4992 4992 ) N ;
    - u_slice1 iotlb_slice + FIXED ( 4992 129072 ) N ;
    - u_slice2 iotlb_slice + FIXED ( 4992 253152 ) N ;
    - u_slice3 iotlb_slice + FIXED ( 4992 377232 ) N ;
    - cell_a INVx1_ASAP7_75t_SL + PLACED ( 200664 133650 ) FS ;
    - cell_b INVx1_ASAP7_75t_SL + PLACED ( 202392 121500 ) N ;
    - cell_c INVx1_ASAP7_75t_L + PLACED ( 231822 37800 ) N ;
    - cell_d INVx1_ASAP7_75t_L + PLACED ( 233658 37530 ) FS ;
END COMPONENTS
END DESIGN
