# ============================================================================
# placed.def  Layout with planted floorplan and scan faults
# ============================================================================

# Planted faults: bank 0 of destination 1 turned R90 and so out of the
# north row, bank 0 of destination 2 at R180, destinations 2 and 3 swapped
# in the south row, a scan flop and the north row of sites inside macro
# halos, in0_valid on the east edge, in1_valid on M8, no supply mesh, two
# chains of unequal length, and a change of domain without a lockup latch.
# The same file stands for the floorplan, whose utilization is then far
# under the target.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hvx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 109566 142020 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1989 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 140670 FS DO 1989 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - g_dest\[0\].u_queue.g_bank\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 61624 112464 ) FN ;
    - g_dest\[0\].u_queue.g_bank\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 96456 112464 ) N ;
    - g_dest\[1\].u_queue.g_bank\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 17896 112464 ) W ;
    - g_dest\[1\].u_queue.g_bank\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 52680 112464 ) N ;
    - g_dest\[2\].u_queue.g_bank\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 61624 5424 ) S ;
    - g_dest\[2\].u_queue.g_bank\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 96456 5424 ) N ;
    - g_dest\[3\].u_queue.g_bank\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 17896 5424 ) FN ;
    - g_dest\[3\].u_queue.g_bank\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 52680 5424 ) N ;
    - scan_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - scan_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 60000 120000 ) N ;
END COMPONENTS
PINS 7 ;
    - in0_valid + NET in0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 109554 130000 ) N ;
    - in1_valid + NET in1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 100000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12000 12 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 13000 12 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 14000 12 ) N ;
END PINS
NETS 8 ;
    - in0_valid ( PIN in0_valid ) ;
    - in1_valid ( PIN in1_valid ) ;
    - scan_en ( PIN scan_en ) ( scan_flop_0 SE ) ( scan_flop_1 SE ) ( scan_flop_2 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) ;
    - scan_link_0 ( scan_flop_0 QN ) ( scan_flop_1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_flop_1 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_flop_2 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_flop_2 QN ) ;
END NETS
END DESIGN
