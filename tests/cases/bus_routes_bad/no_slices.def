VERSION 5.8 ;
DESIGN dcc_walker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_port_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
END COMPONENTS
NETS 1 ;
    - lane_bit ( u_tie L ) ( u_port_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1100 ) ( 2100 * ) ;
END NETS
END DESIGN
