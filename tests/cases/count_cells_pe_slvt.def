# Ten placed PE cells and a tap, four of the cells SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 128000 ) ;
COMPONENTS 11 ;
- cell0 INVx1_ASAP7_75t_SL + PLACED ( 2000 2160 ) N ;
- cell1 NAND2xp5_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
- cell2 BUFx2_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
- cell3 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
- cell4 SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
- cell5 NOR2x1_ASAP7_75t_SL + PLACED ( 7000 2160 ) N ;
- cell6 INVx2_ASAP7_75t_SL + PLACED ( 8000 2160 ) N ;
- cell7 XOR2x1_ASAP7_75t_SL + PLACED ( 9000 2160 ) N ;
- cell8 TAPCELL_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
- cell9 TIELOx1_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
- cell10 AND2x2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
END COMPONENTS
END DESIGN
