VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 247320 72765 ) ;
COMPONENTS 4 ;
    - spare_c00_tie0 TIELOx1_ASAP7_75t_L + FIXED ( 14094 12690 ) N ;
    - spare_c00_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 14256 12690 ) N ;
    - spare_c00_inv0 INVx2_ASAP7_75t_L + FIXED ( 14580 12690 ) N ;
    - spare_c00_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 14796 12690 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_c00_tie0 ( spare_c00_tie0 L ) ( spare_c00_nand0 A ) ( spare_c00_inv0 A )
      ( spare_c00_flop0 D ) ( spare_c00_flop0 SE ) ( spare_c00_flop0 SI ) + USE SIGNAL ;
    - clk_dsp ( spare_c00_flop0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
