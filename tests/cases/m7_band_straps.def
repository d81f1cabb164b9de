VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_band_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
TRACKS X 16 DO 468 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - u_driver BUFx2_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
    - u_load BUFx2_ASAP7_75t_L + PLACED ( 27000 1080 ) N ;
END COMPONENTS
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 8000 0 ) ( 11744 10000 ) ;
    - LAYER M7 RECT ( 12288 0 ) ( 22000 10000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD + ROUTED M7 544 + SHAPE STRIPE ( 12016 0 ) ( 12016 10000 )
      + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - crossing ( u_driver Y ) ( u_load A )
      + ROUTED M6 ( 2000 5024 ) ( 25024 5024 ) VIA67
        NEW M7 ( 25024 5024 ) ( 25024 8016 )
      + USE SIGNAL ;
END NETS
END DESIGN
