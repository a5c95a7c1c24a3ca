VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tarazed_sqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
COMPONENTS 5 ;
    - u_tsense tsense + FIXED ( 50000 50000 ) N ;
    - u_copy sqe_copy + FIXED ( 78000 20000 ) N ;
    - u_halo_buf BUFx2_ASAP7_75t_R + PLACED ( 75000 55000 ) N ;
    - u_clock_buf BUFx4_ASAP7_75t_R + PLACED ( 78000 60000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 60000 ) N ;
    - sens_clk + NET sens_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 55000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_clock_buf A ) + USE CLOCK
      + ROUTED M4 ( 0 60000 ) ( 30000 60000 ) ;
    - clk_leaf ( u_clock_buf Y ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 40000 60000 ) ( 100000 60000 ) ;
    - sens_clk ( PIN sens_clk ) ( u_tsense clk ) + USE CLOCK
      + ROUTED M6 ( 0 55000 ) ( 50000 55000 ) ;
END NETS
END DESIGN
