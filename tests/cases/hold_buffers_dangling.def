# The same pair after a hold repair whose buffer drives nothing: capture_q/D has lost its driver
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
- u_gap0/launch_q SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- u_gap0/capture_q SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
- u_gap0/hold1 BUFx2_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( u_gap0/launch_q CLK ) ( u_gap0/capture_q CLK ) + USE CLOCK ;
- launch_qn ( u_gap0/launch_q QN ) ( u_gap0/hold1 A ) ;
- hold_net1 ( u_gap0/hold1 Y ) ;
END NETS
END DESIGN
