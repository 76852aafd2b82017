VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_violation ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 3 ;
    - inside_driver BUFx2_ASAP7_75t_L + PLACED ( 27000 17010 ) N ;
    - outside_driver BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - outside_load BUFx2_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
END COMPONENTS
NETS 2 ;
    - keepout_wire ( outside_driver Y ) ( outside_load A )
      + ROUTED M3 ( 2250 2268 ) ( 2250 18000 ) NEW M2 ( 2250 18000 ) ( 28000 18000 ) VIA23 ;
    - top_metal_wire ( outside_load Y ) ( inside_driver A )
      + ROUTED M8 ( 5000 5000 ) ( 15000 5000 ) ;
END NETS
END DESIGN
