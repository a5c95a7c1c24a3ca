VERSION 5.8 ;
DESIGN tarazed_sqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
COMPONENTS 7 ;
    - u_copy sqe_copy + FIXED ( 0 40000 ) N ;
    - u_slice0 sqe_slice + FIXED ( 0 100000 ) N ;
    - u_slice1 sqe_slice + FIXED ( 30000 100000 ) N ;
    - u_slice2 sqe_slice + FIXED ( 60000 100000 ) N ;
    - u_slice3 sqe_slice + FIXED ( 90000 100000 ) N ;
    - u_tsense tsense + FIXED ( 60000 10000 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 70000 10000 ) N ;
END COMPONENTS
END DESIGN
