VERSION 5.8 ;
DESIGN pbu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 163296 164160 ) ;
END DESIGN
