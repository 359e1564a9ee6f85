VERSION 5.8 ;
DESIGN tiny ;
UNITSDISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
- u_a.clkgate_0 ICGx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_a.r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_a.r1 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_w.u_icg ICGx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- clkbuf_1 BUFx12_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 2 ;
- g0 ( u_a.clkgate_0 GCLK ) ( u_a.r0 CLK ) ( u_a.r1 CLK ) + USE CLOCK ;
- g1 ( u_w.u_icg GCLK ) ( clkbuf_1 A ) + USE CLOCK ;
END NETS
END DESIGN
