VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 380000 120000 ) ;
COMPONENTS 6 ;
    - u_part0 channels_bad_partition + FIXED ( 10000 65000 ) N ;
    - u_part1 channels_bad_partition + FIXED ( 129720 65000 ) N ;
    - u_part2 channels_bad_partition + FIXED ( 251720 65000 ) N ;
    - u_part3 channels_bad_partition + FIXED ( 10000 0 ) FS ;
    - u_part4 channels_bad_partition + FIXED ( 129720 0 ) FS ;
    - u_part5 channels_bad_partition + FIXED ( 249720 0 ) FS ;
END COMPONENTS
END DESIGN
