VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kimono_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via5_6_1600_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  + ROWCOL 2 1  ;
END VIAS
COMPONENTS 1 ;
    - u_refine acq_refine + FIXED ( 40000 120000 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) ( * VDD ) + USE POWER
      + ROUTED met5 3200 + SHAPE STRIPE ( 0 65280 ) ( 200000 65280 )
      NEW met5 3200 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )
      NEW met4 0 + SHAPE STRIPE ( 13570 65280 ) via5_6_1600_3200_2_1_1600_1600
    ;
    - VSS ( PIN VSS ) ( * VGND ) ( * VSS ) + USE GROUND
      + ROUTED met5 3200 + SHAPE STRIPE ( 0 38080 ) ( 200000 38080 )
      NEW met5 3200 + SHAPE STRIPE ( 0 92480 ) ( 200000 92480 )
      NEW met4 0 + SHAPE STRIPE ( 27140 38080 ) via5_6_1600_3200_2_1_1600_1600
    ;
END SPECIALNETS
END DESIGN
