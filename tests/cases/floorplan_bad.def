VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prn_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152000 0 ) ( 152000 128000 ) ( 0 128000 ) ;
COMPONENTS 4 ;
    - u_checkpoint.u_bank0.u_macro fakeregfile_128x64 + FIXED ( 40000 80000 ) S ;
    - u_history.u_bank0.u_macro fakeregfile_128x64 + FIXED ( 44000 80000 ) N ;
    - stage_q DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 50220 ) N ;
    - crowding INVx1_ASAP7_75t_R + PLACED ( 48600 80190 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 140004 0 ) N ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 30012 0 ) N ;
    - iq_valid + NET iq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( -20 0 ) ( 20 400 ) + PLACED ( 60000 127600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 60012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 61020 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -1000 -144 ) ( 1000 144 ) + FIXED ( 76000 1000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( stage_q CLK ) ( u_checkpoint.u_bank0.u_macro rclk ) ;
    - dec_valid ( PIN dec_valid ) ( stage_q D ) ;
    - iq_valid ( PIN iq_valid ) ( stage_q QN ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( crowding A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( crowding Y ) ;
END NETS
END DESIGN
