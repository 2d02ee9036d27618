VERSION 5.8 ;
DESIGN rectangle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 218700 145800 ) ;
END DESIGN
