VERSION 5.8 ;
DESIGN adana_mtk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2991360 1995840 ) ;
COMPONENTS 5 ;
    - decap_0 sg13g2_decap_8 + FIXED ( 20160 15120 ) N ;
    - decap_1 sg13g2_decap_4 + FIXED ( 23520 15120 ) N ;
    - u_trk/decap_2 sg13g2_decap_8 + FIXED ( 400320 300720 ) FS ;
    - u_trk/decap_3 sg13g2_decap_8 + FIXED ( 403680 300720 ) FS ;
    - u_trk/FILLER_0_1 sg13g2_fill_8 + PLACED ( 407040 300720 ) FS ;
END COMPONENTS
END DESIGN
