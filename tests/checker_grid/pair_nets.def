# Nets net475 and net105912 of route-5's top (its final DEF, flow of c6c169e), copied by hand with
# their pin lists left out; read by run.sh.
NETS 2 ;
    - net105912 + USE SIGNAL
      + ROUTED M3 ( 324909 15309 ) ( * 15543 )
      NEW M2 ( 324891 15543 ) ( 324909 * )
      NEW M2 ( 324909 15309 ) ( 326079 * )
      NEW M2 ( 324909 15543 ) VIA23
      NEW M2 ( 324909 15309 ) VIA23
      NEW M1 ( 324891 15543 ) VIA12
      NEW M1 ( 326079 15309 ) VIA12 ;
    - net475 + USE SIGNAL
      + ROUTED M2 ( 324945 15507 ) RECT ( -23 -9 -5 9 ) 
      NEW M3 ( 326889 11799 ) ( * 15039 )
      NEW M3 ( 325161 15039 ) ( * 15507 )
      NEW M2 ( 324945 15507 ) ( 325161 * )
      NEW M2 ( 326673 15039 ) ( 326889 * )
      NEW M2 ( 325161 15039 ) ( 326673 * )
      NEW M2 ( 326889 11799 ) ( 326943 * )
      NEW M2 ( 325161 15507 ) VIA23
      NEW M2 ( 326889 15039 ) VIA23
      NEW M2 ( 325161 15039 ) VIA23
      NEW M2 ( 326889 11799 ) VIA23
      NEW M1 ( 324945 15507 ) VIA12
      NEW M1 ( 326673 15039 ) VIA12
      NEW M1 ( 326943 11799 ) VIA12 ;
END NETS
