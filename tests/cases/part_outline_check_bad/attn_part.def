VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN attn_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56000 56000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 54000 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_first INVx1_ASAP7_75t_R + PLACED ( 2080 1080 ) FS ;
- u_second INVx1_ASAP7_75t_R + PLACED ( 3160 1080 ) FS ;
- u_third BUFx2_ASAP7_75t_R + PLACED ( 4240 54000 ) FS ;
END COMPONENTS
END DESIGN
