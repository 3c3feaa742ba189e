# The die grown by 5 um in x after RTL freeze, past the fixed outline.
# expect outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsurugi_pss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240116 167940 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
