# Deliberately bad floorplan of the top, for tests/check_floorplan.py to reject:
# u_bst1 stands upright, u_cmb1 stops 5 um short of the east core edge, a cell sits in the
# halo of u_fft0, one blockage of the burst row is missing, the result pins lie west of the
# sample pins, scan_en is on met5, and only two scan chains are stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kimono_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3610080 2412640 ) ;
ROW ROW_0 unithd 10120 10880 N DO 7804 BY 1 STEP 460 0 ;
ROW ROW_878 unithd 10120 2399040 N DO 7804 BY 1 STEP 460 0 ;
COMPONENTS 18 ;
    - u_bst0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 627440 261120 ) FS ;
    - u_bst1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1390580 261120 ) N ;
    - u_bst2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2153720 261120 ) FS ;
    - u_bst3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2916860 261120 ) FS ;
    - u_cmb0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2153720 1534080 ) N ;
    - u_cmb1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2911860 1534080 ) N ;
    - u_code_store.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 2004260 ) N ;
    - u_fft0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 627440 810560 ) N ;
    - u_fft1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1390580 810560 ) N ;
    - u_fft2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2153720 810560 ) N ;
    - u_fft3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2916860 810560 ) N ;
    - u_refine acq_refine + FIXED ( 550160 1928480 ) N ;
    - u_rep0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 627440 1534080 ) N ;
    - u_rep1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1390580 1534080 ) N ;
    - u_fft0.stray sky130_fd_sc_hd__buf_2 + PLACED ( 628000 808480 ) N ;
    - chain0_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100000 100640 ) N ;
    - chain0_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120000 100640 ) N ;
    - chain1_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 140000 100640 ) N ;
END COMPONENTS
PINS 17 ;
    - clk_axi + NET clk_axi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 15410 245 ) N ;
    - rst_axi_n + NET rst_axi_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 25990 245 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 161230 245 ) N ;
    - axi_irq + NET axi_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1142410 245 ) N ;
    - code_valid + NET code_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2175570 245 ) N ;
    - code_ready + NET code_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2186150 245 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2196270 245 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2206850 245 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2217430 245 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2227550 245 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2238130 245 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2248710 245 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2405110 245 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2415690 245 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2906050 245 ) N ;
    - result_ready + NET result_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 3584090 245 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 3594670 245 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT + SOFT RECT ( 1310540 1534080 ) ( 1390580 1950620 ) ;
    - PLACEMENT + SOFT RECT ( 2073680 261120 ) ( 2153720 677660 ) ;
    - PLACEMENT + SOFT RECT ( 2073680 1534080 ) ( 2153720 1950620 ) ;
    - PLACEMENT + SOFT RECT ( 2836820 261120 ) ( 2916860 677660 ) ;
    - PLACEMENT + SOFT RECT ( 2836820 1534080 ) ( 2916860 1950620 ) ;
END BLOCKAGES
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SCD ) ;
    - c0a ( chain0_a Q ) ( chain0_b SCD ) ;
    - c0b ( chain0_b Q ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SCD ) ;
    - c1a ( chain1_a Q ) ( PIN scan_out[1] ) ;
    - clk_core ( PIN clk_core ) ( chain0_a CLK ) ( chain0_b CLK ) ( chain1_a CLK ) ;
END NETS
END DESIGN
