VERSION 5.8 ;
DESIGN bf_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - _00001_ AND2x2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - clkbuf_0_gclk BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 1080 0 ) N ;
    - g_beam\[0\].u_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - g_beam\[0\].value\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_lane.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( g_beam\[0\].u_gate.u_cell CLK ) ( u_lane.valid$_DFF_P_ CLK ) + USE CLOCK ;
    - gclk ( g_beam\[0\].u_gate.u_cell GCLK ) ( clkbuf_0_gclk A ) + USE CLOCK ;
    - clknet_0_gclk ( clkbuf_0_gclk Y ) ( g_beam\[0\].value\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - valid ( u_lane.valid$_DFF_P_ QN ) ( _00001_ A ) ( g_beam\[0\].u_gate.u_cell ENA ) + USE SIGNAL ;
    - value ( g_beam\[0\].value\[0\]$_DFF_P_ QN ) ( _00001_ B ) + USE SIGNAL ;
END NETS
END DESIGN
