VERSION 5.8 ;
DESIGN cmap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 86400 ) ;
TRACKS X 480 DO 209 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 205 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 209 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 205 STEP 420 LAYER Metal5 ;
VIAS 1 ;
    - stack_2_3 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 12  ;
END VIAS
NONDEFAULTRULES 1 ;
    - wide
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal4 WIDTH 200 SPACING 560
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - u_part_sw cmap_part + FIXED ( 0 3600 ) N ;
    - u_part_nw cmap_part + FIXED ( 0 46800 ) N ;
    - u_part_se cmap_part + FIXED ( 57600 3600 ) FN ;
    - u_part_ne cmap_part + FIXED ( 57600 46800 ) FN ;
    - buffer_0 sg13g2_inv_1 + PLACED ( 46080 18900 ) N ;
    - buffer_1 sg13g2_inv_1 + PLACED ( 48000 26460 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal2 0 + SHAPE STRIPE ( 54000 25000 ) stack_2_3 ;
END SPECIALNETS
NETS 2 ;
    - net_a ( buffer_0 A ) ( buffer_1 Y ) ;
    - clk_trunk ( buffer_0 Y ) ( buffer_1 A ) + NONDEFAULTRULE wide ;
END NETS
END DESIGN
