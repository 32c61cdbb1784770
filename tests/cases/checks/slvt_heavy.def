VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcm_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
- slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
- slvt_2 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
- lvt_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
- rvt_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
END COMPONENTS
END DESIGN
