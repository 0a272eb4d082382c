# ----------------------------------------------------------------------------
# rxdf_no_hold.def : two registers of a scan chain, no hold buffer
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdf_no_hold ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 2 ;
- u_regfile.ctrl_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_regfile.status_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
END COMPONENTS
NETS 1 ;
- chain ( u_regfile.ctrl_q$_DFF_P_ QN ) ( u_regfile.status_q$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
