# Two inverters joined through the technology LEF's vias, which the GDS merge must keep
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_lef_vias ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 2 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( driver Y ) ( load A )
      + ROUTED M2 ( 1710 1026 ) ( 2808 * ) VIA12
      NEW M2 ( 1710 1026 ) VIA23
      NEW M3 ( 1710 1026 ) ( * 1530 ) VIA23 ;
END NETS
END DESIGN
