VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1000 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_buffer.gen_bank\[0\].u_bank.u_ram fakeregfile_128x64 + FIXED ( 10000 1080 ) N ;
    - u_buffer.gen_bank\[1\].u_bank.u_ram fakeregfile_128x64 + FIXED ( 30000 1080 ) N ;
    - u_compactor.word_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) FS ;
    - u_fill_loop.u_wptr_sync.meta_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) FS ;
END COMPONENTS

PINS 7 ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 9000 ) N ;
    - clk_otn + NET clk_otn + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10000 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 19988 ) N ;
    - col_data[0] + NET col_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 12 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 4000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 6000 ) N ;
END PINS

NETS 7 ;
    - clk_dsp ( PIN clk_dsp ) ( u_compactor.word_q\[0\]$_DFF_P_ CLK ) ;
    - clk_otn ( PIN clk_otn ) ( u_fill_loop.u_wptr_sync.meta_q\[0\]$_DFF_P_ CLK ) ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( u_compactor.word_q\[0\]$_DFF_P_ D ) ;
    - col_data[0] ( PIN col_data[0] ) ;
    - scan_en ( PIN scan_en ) ( u_compactor.word_q\[0\]$_DFF_P_ SE ) ( u_fill_loop.u_wptr_sync.meta_q\[0\]$_DFF_P_ SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_compactor.word_q\[0\]$_DFF_P_ SI ) ;
    - chain_link ( u_compactor.word_q\[0\]$_DFF_P_ QN ) ( u_fill_loop.u_wptr_sync.meta_q\[0\]$_DFF_P_ SI ) ;
END NETS

END DESIGN
