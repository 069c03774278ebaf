# Written by tests/cases/measure_layouts.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;

COMPONENTS 11 ;
    - write_register SDFHx1_ASAP7_75t_R + PLACED ( 10800 20250 ) N ;
    - pointer SDFHx1_ASAP7_75t_R + PLACED ( 10800 21330 ) N ;
    - scan_target SDFHx1_ASAP7_75t_R + PLACED ( 10800 22410 ) N ;
    - pointer_capture SDFHx1_ASAP7_75t_R + PLACED ( 48600 21330 ) N ;
    - read_side SDFHx1_ASAP7_75t_R + PLACED ( 48600 22410 ) N ;
    - bank fakeregfile_128x64 + PLACED ( 25000 2000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 16200 20250 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 43200 21330 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 16200 22410 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 16200 23490 ) N ;
    - read_delay HB1xp67_ASAP7_75t_R + PLACED ( 43200 22410 ) N ;
END COMPONENTS

PINS 2 ;
    - iclk + NET iclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 10000 ) N ;
    - eclk + NET eclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60000 10000 ) N ;
END PINS

NETS 12 ;
    - iclk ( PIN iclk ) ( write_register CLK ) ( pointer CLK ) ( scan_target CLK ) ( bank wclk ) + USE SIGNAL ;
    - eclk ( PIN eclk ) ( pointer_capture CLK ) ( read_side CLK ) ( bank rclk ) + USE SIGNAL ;
    - write_enable ( write_register QN ) ( hold1 A ) + USE SIGNAL ;
    - write_enable_held ( hold1 Y ) ( bank wen_in ) + USE SIGNAL ;
    - pointer_value ( pointer QN ) ( hold2 A ) + USE SIGNAL ;
    - pointer_held ( hold2 Y ) ( pointer_capture D ) + USE SIGNAL ;
    - captured ( pointer_capture QN ) ( hold3 A ) ( read_side D ) + USE SIGNAL ;
    - scan_hop ( hold3 Y ) ( scan_target SI ) + USE SIGNAL ;
    - target_value ( scan_target QN ) ( hold4 A ) + USE SIGNAL ;
    - target_held ( hold4 Y ) ( write_register D ) + USE SIGNAL ;
    - read_value ( read_side QN ) ( read_delay A ) + USE SIGNAL ;
    - read_held ( read_delay Y ) ( pointer D ) + USE SIGNAL ;
END NETS

END DESIGN
