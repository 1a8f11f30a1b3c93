# ----------------------------------------------------------------------
# cdr_quad_bad.def        top breaking orientation, pin side and layer
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdr_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 2 ;
    - u_mon fakeram_256x64 + PLACED ( 10000 4000 ) FS ;
    - u_gain fakeram7_128x64 + PLACED ( 60000 4000 ) N ;
END COMPONENTS
PINS 3 ;
    - nb_in[0] + NET nb_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 30012 59808 ) N ;
    - nb_out[0] + NET nb_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 119808 30012 ) N ;
    - rp_req + NET rp_req + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -40 0 ) ( 40 320 ) + PLACED ( 60036 59680 ) N ;
END PINS
NETS 3 ;
    - nb_in[0] ( PIN nb_in[0] ) ;
    - nb_out[0] ( PIN nb_out[0] ) ;
    - rp_req ( PIN rp_req ) ;
END NETS
END DESIGN
