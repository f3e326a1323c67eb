VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prune_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - drive sky130_fd_sc_hd__inv_2 + PLACED ( 2760 2720 ) N ;
    - load sky130_fd_sc_hd__nand2_1 + PLACED ( 9200 2720 ) N ;
END COMPONENTS
NETS 1 ;
    - joined ( drive Y ) ( load A ) + USE SIGNAL
      + ROUTED met1 ( 3450 3910 ) ( 10300 * )
      NEW met1 ( 3450 3910 ) DIAGONAL ( 10300 4420 )
      NEW li1 ( 3450 3910 ) L1M1_PR
      NEW li1 ( 10300 3910 ) L1M1_PR ;
END NETS
END DESIGN
