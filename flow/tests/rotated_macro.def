VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atyrau_fdeq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2500000 2500000 ) ;
ROW ROW_0 CoreSite 360480 361620 N DO 3654 STEP 480 0 ;
ROW ROW_1 CoreSite 360480 365400 FS DO 3654 STEP 480 0 ;
COMPONENTS 1 ;
    - u_core.u_bin.u_chan.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 360480 1200000 ) E ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
