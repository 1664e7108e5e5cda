# A register pair in the strip's top before hold repair
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
- u_gap0/launch_q SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- u_gap0/capture_q SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( u_gap0/launch_q CLK ) ( u_gap0/capture_q CLK ) + USE CLOCK ;
- launch_qn ( u_gap0/launch_q QN ) ( u_gap0/capture_q D ) ;
END NETS
END DESIGN
