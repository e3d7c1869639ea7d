VERSION 5.8 ;
DESIGN clock_wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - root sg13g2_buf_16 + PLACED ( 8000 48000 ) N ;
    - leaf_a sg13g2_buf_4 + PLACED ( 88000 48000 ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 18000 18000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 28000 38000 ) N ;
END COMPONENTS
NETS 3 ;
    - trunk ( root X ) ( leaf_a A ) + USE CLOCK
      + ROUTED Metal4 ( 10000 50000 ) ( 90000 * )
      NEW Metal3 ( 10000 50000 ) Via3_YX
      NEW Metal3 ( 90000 50000 ) Via3_YX ;
    - leaf ( leaf_a X ) ( flop_a CLK ) + USE CLOCK
      + ROUTED Metal2 ( 20000 20000 ) ( * 30000 )
      NEW Metal2 ( 20000 20000 ) RECT ( -100 -570 100 0 ) ;
    - data ( flop_a Q ) ( flop_b D ) + USE SIGNAL
      + ROUTED Metal2 ( 30000 20000 ) ( * 40000 ) ;
END NETS
END DESIGN
