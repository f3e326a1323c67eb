# Deliberately bad partition: its scan pins sit on the north edge, and it has no chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_refine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3049800 397120 ) ;
ROW ROW_0 unithd 2760 2720 N DO 6618 BY 1 STEP 460 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1500000 396875 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1502760 396875 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
