VERSION 5.8 ;
DESIGN off_layer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - clk_trunk ( root Y ) ( tap A ) + USE CLOCK
      + ROUTED M6 ( 1000 1000 ) ( 31000 * )
      NEW M4 ( 31000 1000 ) ( 61000 * ) ;
    - clk_local ( tap Y ) ( leaf A ) + USE CLOCK
      + ROUTED M2 ( 61000 1000 ) ( 63000 * ) ;
END NETS
END DESIGN
