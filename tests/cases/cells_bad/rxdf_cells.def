# ----------------------------------------------------------------------------
# rxdf_cells.def : six cells, half SLVT, a third hold buffers
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdf_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2160 ) ;
COMPONENTS 6 ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- hold2 BUFx4_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- u_logic_a NAND2x1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- u_logic_b NOR2x1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
- u_logic_c INVx2_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
- u_logic_d NAND2x1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
