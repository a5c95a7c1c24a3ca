VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sqe_copy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 90000 ) ;
COMPONENTS 2 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 60000 4000 ) N ;
    - u_ingest_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_ingest_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 0 30000 ) ( 20000 30000 ) ;
END NETS
END DESIGN
