VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zuera_rg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 182520 ) ( 91260 182520 ) ( 91260 82080 ) ( 200880 82080 ) ( 200880 0 ) ;
COMPONENTS 2 ;
    - u_bank0.u_closed fakeram_256x64 + FIXED ( 2000 110000 ) FN ;
    - u_bank0.u_window fakeregfile_64x64 + FIXED ( 2000 80000 ) FN ;
END COMPONENTS
PINS 3 ;
    - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20000 ) N ;
    - link0_valid + NET link0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 91248 120000 ) N ;
    - link4_valid + NET link4_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 82068 ) N ;
END PINS
END DESIGN
