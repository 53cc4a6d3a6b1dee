VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN attn_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 350000 ) ;
COMPONENTS 4 ;
- u_part_sw attn_part + PLACED ( 5000 5000 ) N ;
- u_part_nw attn_part + PLACED ( 5000 185000 ) N ;
- u_part_se attn_part + PLACED ( 145000 5000 ) FN ;
- u_part_ne attn_part + PLACED ( 145000 177000 ) FN ;
END COMPONENTS
END DESIGN
