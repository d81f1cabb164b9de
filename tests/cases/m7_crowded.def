VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
TRACKS X 16 DO 468 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - u_driver BUFx2_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
    - u_load BUFx2_ASAP7_75t_L + PLACED ( 27000 1080 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 10000 0 ) ( 13000 10000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD + ROUTED M7 8000 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M7 8000 + SHAPE STRIPE ( 25000 0 ) ( 25000 10000 )
      + USE POWER ;
    - VSS + ROUTED M7 4000 + SHAPE STRIPE ( 15000 0 ) ( 15000 10000 )
      + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - crossing ( u_driver Y ) ( u_load A )
      + ROUTED M6 ( 2000 5024 ) ( 18024 5024 ) VIA67
        NEW M7 ( 18024 5024 ) ( 18024 8016 )
      + USE SIGNAL ;
END NETS
END DESIGN
