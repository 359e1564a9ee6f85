VERSION 5.8 ;
DESIGN case ;
COMPONENTS 6 ;
    - clk_tap BUFx12f_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_unit.gate ICGx3_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit.flop_a SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit.flop_b SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit.flop_c SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( clk_tap A ) ;
    - clk_tap_net ( clk_tap Y ) ( u_unit.gate CLK ) ( u_unit.flop_c CLK ) ;
    - gated ( u_unit.gate GCLK ) ( u_unit.flop_a CLK ) ( u_unit.flop_b CLK ) ;
END NETS
END DESIGN
