VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196020 122580 ) ;
ROW ROW_0 asap7sc7p5t 20034 60750 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 20034 61020 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - g_bank\[0\].g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 89100 88980 ) FN ;
    - g_bank\[0\].g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 107470 88980 ) N ;
    - g_bank\[1\].g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 115830 88980 ) FN ;
    - g_bank\[1\].g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 134200 88980 ) N ;
    - g_bank\[2\].g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 142560 88980 ) N ;
    - g_bank\[2\].g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 160930 88980 ) N ;
    - g_bank\[3\].g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 169290 88980 ) FN ;
    - g_bank\[3\].g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 187660 88980 ) N ;
    - g_bank\[4\].g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 89100 0 ) FN ;
    - g_bank\[4\].g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 107470 0 ) N ;
    - g_bank\[5\].g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 115830 0 ) FN ;
    - g_bank\[5\].g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 134200 0 ) N ;
    - g_bank\[6\].g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 142560 0 ) FN ;
    - g_bank\[6\].g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 160930 0 ) N ;
    - g_bank\[7\].g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 169290 0 ) FN ;
    - g_bank\[7\].g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 187660 0 ) N ;
    - g_fifo_ram\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 0 33210 ) FN ;
    - g_fifo_ram\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 0 61210 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 20034 60750 ) N ;
    - u_drain.beat_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30024 60750 ) N ;
END COMPONENTS
PINS 5 ;
    - shot_data[0] + NET shot_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 3000 ) N ;
    - shot_data[1] + NET shot_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4000 ) N ;
    - dens_data[0] + NET dens_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 195920 40000 ) N ;
    - dens_data[1] + NET dens_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 195920 41000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -100 -12 ) ( 100 12 )
        + FIXED ( 20000 100 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 35000 0 ) ( 35000 122580 )
      NEW M8 1600 + SHAPE STRIPE ( 0 48000 ) ( 196020 48000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 60000 0 ) ( 60000 122580 )
      NEW M8 1600 + SHAPE STRIPE ( 0 73000 ) ( 196020 73000 ) ;
END SPECIALNETS
END DESIGN
