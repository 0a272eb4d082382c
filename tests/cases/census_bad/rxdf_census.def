# ----------------------------------------------------------------------------
# rxdf_census.def : hold buffer that feeds nothing, cell of no origin
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdf_census ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2160 ) ;
COMPONENTS 5 ;
- u_regfile.ctrl_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_regfile.status_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
- spare_gate NAND2x1_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
END COMPONENTS
NETS 3 ;
- ctrl ( u_regfile.ctrl_q$_DFF_P_ QN ) ( hold1 A ) ( hold2 A ) + USE SIGNAL ;
- chain ( hold1 Y ) ( u_regfile.status_q$_DFF_P_ SI ) + USE SIGNAL ;
- open ( hold2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
