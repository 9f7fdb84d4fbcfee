VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN net_routes_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 210000 ) ;
COMPONENTS 5 ;
    - u_drive BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_load INVx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - u_scan SDFHx1_ASAP7_75t_L + PLACED ( 1000 7020 ) N ;
    - u_far_drive BUFx2_ASAP7_75t_L + PLACED ( 99757 199785 ) N ;
    - u_far_load INVx1_ASAP7_75t_L + PLACED ( 109973 199865 ) N ;
END COMPONENTS
NETS 2 ;
    - feed ( u_drive Y ) ( u_load A ) ( u_scan SI ) + USE SIGNAL
      + ROUTED M1 ( 1243 1215 ) VIA12
      NEW M2 TAPER ( 1243 1215 9 ) MASK 1 ( 11027 * 9 ) VIA12
      NEW M2 ( 11027 1215 ) RECT ( -70 0 70 140 )
      NEW M2 ( 5000 1215 ) VIA23 ( 5000 7170 ) VIA23 ( 1513 7170 ) VIA12
      NEW M2 ( 2000 1215 ) VIA23 ( * 3000 ) VIA34 ( 4000 3000 ) VIRTUAL ( 6000 3000 ) ( 8000 * ) ;
    - far ( u_far_drive Y ) ( u_far_load A ) + USE SIGNAL
      + ROUTED M2 ( 100000 200000 ) ( 110000 * )
      NEW M3 ( 110000 200000 ) RECT ( -70 0 70 140 )
      NEW M1 ( 100000 200000 ) VIA12
      NEW M1 ( 110000 200000 ) VIA12 ;
END NETS
END DESIGN
