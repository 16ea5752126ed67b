VERSION 5.8 ;
DESIGN cbp_packer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 324000 162432 ) ;
END DESIGN
