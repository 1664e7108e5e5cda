VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
END M1

SITE core
  CLASS CORE ;
  SIZE 0.1 BY 1.0 ;
END core

MACRO flop
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  SITE core ;
  PIN CK DIRECTION INPUT ; PORT LAYER M1 ; RECT 0.0 0.1 0.05 0.15 ; END END CK
  PIN D DIRECTION INPUT ; PORT LAYER M1 ; RECT 0.0 0.3 0.05 0.35 ; END END D
  PIN Q DIRECTION OUTPUT ; PORT LAYER M1 ; RECT 0.95 0.5 1.0 0.55 ; END END Q
END flop

MACRO block
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
  PIN clk DIRECTION INPUT ; PORT LAYER M1 ; RECT 0.0 1.0 0.05 1.05 ; END END clk
  PIN in DIRECTION INPUT ; PORT LAYER M1 ; RECT 0.0 2.0 0.05 2.05 ; END END in
  PIN thru_in DIRECTION INPUT ; PORT LAYER M1 ; RECT 0.0 3.0 0.05 3.05 ; END END thru_in
  PIN out DIRECTION OUTPUT ; PORT LAYER M1 ; RECT 9.95 1.0 10.0 1.05 ; END END out
  PIN out_merged DIRECTION OUTPUT ; PORT LAYER M1 ; RECT 9.95 2.0 10.0 2.05 ; END END out_merged
  PIN thru_out DIRECTION OUTPUT ; PORT LAYER M1 ; RECT 9.95 3.0 10.0 3.05 ; END END thru_out
END block

END LIBRARY
