# PE macros with the west scratchpad bank unmirrored (R0), which the floorplan check must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 128000 ) ;
COMPONENTS 4 ;
- u_lsu/u_bank0/u_macro fakeram_256x64 + FIXED ( 1080 1080 ) N ;
- u_lsu/u_bank1/u_macro fakeram_256x64 + FIXED ( 52200 1080 ) N ;
- u_field0/u_macro fakeram_32x46 + FIXED ( 23920 58320 ) FN ;
- u_field1/u_macro fakeram_32x46 + FIXED ( 40000 58320 ) N ;
END COMPONENTS
END DESIGN
