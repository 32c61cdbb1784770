VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224640 901050 ) ;
COMPONENTS 16 ;
- u_port0 tcm_port + FIXED ( 0 4320 ) FS ;
- u_port1 tcm_port + FIXED ( 0 174440 ) FS ;
- u_port2 tcm_port + FIXED ( 0 595680 ) N ;
- u_port3 tcm_port + FIXED ( 0 750930 ) N ;
- u_trace0_0 fakeram7_256x256 + FIXED ( 0 329560 ) FN ;
- u_trace0_1 fakeram7_256x256 + FIXED ( 0 418120 ) FN ;
- u_trace0_2 fakeram7_256x256 + FIXED ( 0 506680 ) FN ;
- u_trace1_0 fakeram7_256x256 + FIXED ( 38220 329560 ) FN ;
- u_trace1_1 fakeram7_256x256 + FIXED ( 38220 418120 ) FN ;
- u_trace1_2 fakeram7_256x256 + FIXED ( 38220 506680 ) FN ;
- u_trace2_0 fakeram7_256x256 + FIXED ( 153040 329560 ) N ;
- u_trace2_1 fakeram7_256x256 + FIXED ( 153040 418120 ) N ;
- u_trace2_2 fakeram7_256x256 + FIXED ( 153040 506680 ) N ;
- u_trace3_0 fakeram7_256x256 + FIXED ( 191390 329560 ) N ;
- u_trace3_1 fakeram7_256x256 + FIXED ( 191390 418120 ) N ;
- u_trace3_2 fakeram7_256x256 + FIXED ( 191390 506680 ) N ;
END COMPONENTS
PINS 4 ;
- fsync + NET fsync + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 0 ) ( 36 500 ) + PLACED ( 250 450000 ) E ;
- sec_tick + NET sec_tick + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 0 ) ( 36 500 ) + PLACED ( 250 451000 ) E ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 0 ) ( 36 500 ) + PLACED ( 250 452000 ) E ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 0 ) ( 36 500 ) + PLACED ( 250 453000 ) E ;
END PINS
SPECIALNETS 2 ;
- VDD + USE POWER ;
- VSS + USE GROUND ;
END SPECIALNETS
NETS 4 ;
- fsync ( PIN fsync ) + USE SIGNAL ;
- sec_tick ( PIN sec_tick ) + USE SIGNAL ;
- scan_in[8] ( PIN scan_in[8] ) + USE SIGNAL ;
- scan_out[8] ( PIN scan_out[8] ) + USE SIGNAL ;
END NETS
END DESIGN
