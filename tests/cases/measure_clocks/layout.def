# Written by tests/cases/measure_layouts.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 60000 ) ;

COMPONENTS 12 ;
    - iclk_root BUFx2_ASAP7_75t_R + PLACED ( 5400 20250 ) N ;
    - ingress_input SDFHx1_ASAP7_75t_R + PLACED ( 8100 20250 ) N ;
    - iclk_chain0 BUFx2_ASAP7_75t_R + PLACED ( 6480 21330 ) N ;
    - iclk_chain1 BUFx2_ASAP7_75t_R + PLACED ( 7560 21330 ) N ;
    - iclk_chain2 BUFx2_ASAP7_75t_R + PLACED ( 8640 21330 ) N ;
    - iclk_chain3 BUFx2_ASAP7_75t_R + PLACED ( 9720 21330 ) N ;
    - iclk_chain4 BUFx2_ASAP7_75t_R + PLACED ( 10800 21330 ) N ;
    - iclk_chain5 BUFx2_ASAP7_75t_R + PLACED ( 11880 21330 ) N ;
    - ingress_credit SDFHx1_ASAP7_75t_R + PLACED ( 140400 21330 ) N ;
    - eclk_root BUFx2_ASAP7_75t_R + PLACED ( 135000 40500 ) N ;
    - egress_ready SDFHx1_ASAP7_75t_R + PLACED ( 137700 40500 ) N ;
    - egress_output SDFHx1_ASAP7_75t_R + PLACED ( 137700 40770 ) N ;
END COMPONENTS

PINS 6 ;
    - iclk + NET iclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 20250 ) N ;
    - in0_valid + NET in0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 21600 ) N ;
    - in0_credit + NET in0_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 22950 ) N ;
    - eclk + NET eclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 150000 40500 ) N ;
    - out0_ready + NET out0_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 150000 41850 ) N ;
    - out0_valid + NET out0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 150000 43200 ) N ;
END PINS

NETS 16 ;
    - iclk ( PIN iclk ) ( iclk_root A ) + USE SIGNAL ;
    - in0_valid ( PIN in0_valid ) ( ingress_input D ) + USE SIGNAL ;
    - in0_credit ( PIN in0_credit ) ( ingress_credit QN ) + USE SIGNAL ;
    - eclk ( PIN eclk ) ( eclk_root A ) + USE SIGNAL ;
    - out0_ready ( PIN out0_ready ) ( egress_ready D ) + USE SIGNAL ;
    - out0_valid ( PIN out0_valid ) ( egress_output QN ) + USE SIGNAL ;
    - iclk_leaf ( iclk_root Y ) ( ingress_input CLK ) ( iclk_chain0 A ) + USE SIGNAL ;
    - iclk_chain_net0 ( iclk_chain0 Y ) ( iclk_chain1 A ) + USE SIGNAL ;
    - iclk_chain_net1 ( iclk_chain1 Y ) ( iclk_chain2 A ) + USE SIGNAL ;
    - iclk_chain_net2 ( iclk_chain2 Y ) ( iclk_chain3 A ) + USE SIGNAL ;
    - iclk_chain_net3 ( iclk_chain3 Y ) ( iclk_chain4 A ) + USE SIGNAL ;
    - iclk_chain_net4 ( iclk_chain4 Y ) ( iclk_chain5 A ) + USE SIGNAL ;
    - iclk_chain_net5 ( iclk_chain5 Y ) ( ingress_credit CLK ) + USE SIGNAL ;
    - staged ( ingress_input QN ) ( ingress_credit D ) + USE SIGNAL ;
    - eclk_leaf ( eclk_root Y ) ( egress_ready CLK ) ( egress_output CLK ) + USE SIGNAL ;
    - ready_held ( egress_ready QN ) ( egress_output D ) + USE SIGNAL ;
END NETS

END DESIGN
