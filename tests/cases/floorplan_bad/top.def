VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tarazed_sqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 370656 278100 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 6784 BY 1 STEP 54 0 ;
ROW ROW_1000 asap7sc7p5t 2160 272160 FS DO 6784 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_slice0 sqe_slice + FIRM ( 2160 155790 ) N ;
    - u_slice1 sqe_slice + FIRM ( 92016 155790 ) N ;
    - u_slice2 sqe_slice + FIRM ( 192240 155790 ) N ;
    - u_slice3 sqe_slice + FIRM ( 282528 155790 ) N ;
    - u_copy sqe_copy + FIRM ( 119664 21870 ) N ;
    - u_tsense tsense + FIRM ( 40000 40000 ) N ;
    - u_bind_ram fakeram7_256x32 + FIRM ( 31968 52110 ) N ;
    - sync_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - sync_b SDFHx1_ASAP7_75t_R + PLACED ( 11000 30000 ) N ;
    - sens_flop SDFHx1_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 45000 45000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60000 ) N ;
    - sens_clk + NET sens_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 61000 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 370656 60000 ) N ;
    - cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M8 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 62000 ) N ;
    - dop0_valid + NET dop0_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 370656 200000 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 63000 ) N ;
    - scan_out[20] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 64000 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 65000 ) N ;
    - scan_out[21] + NET tied + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 66000 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 36000 36000 ) ( 68000 62000 ) ;
    - LAYER M1 RECT ( 36000 36000 ) ( 68000 62000 ) ;
    - LAYER M2 RECT ( 36000 36000 ) ( 68000 62000 ) ;
END BLOCKAGES
NETS 8 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - core_clock ( clock_buffer Y ) ( sync_a CLK ) ( sync_b CLK ) + USE CLOCK ;
    - sens_clk ( PIN sens_clk ) ( sens_flop CLK ) + USE CLOCK ;
    - sens_data ( sens_flop QN ) ( sync_b D ) ;
    - scan_in[20] ( PIN scan_in[20] ) ( sync_a SI ) ;
    - chain_mid ( sync_a QN ) ( sync_b SI ) ;
    - chain_end ( sync_b QN ) ( PIN scan_out[20] ) ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_slice0 scan_in[0] ) ;
END NETS
END DESIGN
