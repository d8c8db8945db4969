# lane_pair floorplan that breaks the targets: the even column faces the wall, no keep-outs, pins off their edges, no scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 75168 108000 ) ;
COMPONENTS 4 ;
    - u_lane_even.g_bank[0].u_bank.u_ram fakeram7_128x64 + FIXED ( 0 64800 ) N ;
    - u_lane_even.g_bank[1].u_bank.u_ram fakeram7_128x64 + FIXED ( 0 86400 ) N ;
    - u_lane_odd.g_bank[0].u_bank.u_ram fakeram7_128x64 + FIXED ( 58448 40000 ) N ;
    - u_lane_odd.g_bank[1].u_bank.u_ram fakeram7_128x64 + FIXED ( 58448 61600 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 37572 107952 ) N ;
    - nb_lo_in[0] + NET nb_lo_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 50004 ) N ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 75168 20004 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 0 ) ( 16 64 )
        + PLACED ( 30012 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30108 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ;
    - nb_lo_in[0] ( PIN nb_lo_in[0] ) ;
    - bc_valid ( PIN bc_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
