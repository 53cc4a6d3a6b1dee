VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO attn_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 160 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.9 80 100 80.024 ;
    END
  END clk
END attn_part

END LIBRARY
