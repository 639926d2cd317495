# Routed form of good.def, with fill, power nets and wires
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 12000 ) ;
COMPONENTS 25 ;
    - u_core.in_buf BUFx2_ASAP7_75t_R + PLACED ( 4000 5400 ) N ;
    - u_core.inverter INVx1_ASAP7_75t_R + PLACED ( 16000 10800 ) N ;
    - u_core.mux NAND2x1_ASAP7_75t_R + PLACED ( 22000 5400 ) N ;
    - u_core.data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 31000 8100 ) FS ;
    - u_core.u_memory fakeram7_256x32 + FIXED ( 36000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 39000 11340 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 500 11340 ) N ;
    - FILLER_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 38000 11340 ) N ;
    - FILLER_2 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 270 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 39500 270 ) FS ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 8000 2700 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 9350 2700 ) N ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 9674 2700 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 9998 2700 ) N ;
    - spare_c00_tie TIELOx1_ASAP7_75t_L + PLACED ( 10160 2700 ) N ;
    - spare_c01_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 28000 2700 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 29350 2700 ) N ;
    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 29674 2700 ) N ;
    - spare_c01_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 29998 2700 ) N ;
    - spare_c01_tie TIELOx1_ASAP7_75t_L + PLACED ( 30160 2700 ) N ;
    - spare_c02_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 18000 8100 ) N ;
    - spare_c02_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 19350 8100 ) N ;
    - spare_c02_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 19674 8100 ) N ;
    - spare_c02_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 19998 8100 ) N ;
    - spare_c02_tie TIELOx1_ASAP7_75t_L + PLACED ( 20160 8100 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 11952 ) S ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 5535 ) E ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -48 -12 ) ( 0 12 )
        + PLACED ( 40000 10125 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2700 ) ( 40000 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 8100 ) ( 40000 8100 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2970 ) ( 40000 2970 ) ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( u_core.data_reg CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( u_core.in_buf A ) + USE SIGNAL ;
    - data_out ( u_core.data_reg QN ) ( PIN data_out ) + USE SIGNAL ;
    - net_1 ( u_core.in_buf Y ) ( u_core.mux A ) ( u_core.inverter A ) + USE SIGNAL
      + ROUTED M2 ( 4216 5535 ) ( 22072 * )
      NEW M3 ( 16072 5535 ) ( * 10935 ) ;
    - net_2 ( u_core.inverter Y ) ( u_core.mux B ) + USE SIGNAL ;
    - net_3 ( u_core.mux Y ) ( u_core.data_reg D ) + USE SIGNAL
      + ROUTED M2 ( 22270 5535 ) ( 31100 * )
      NEW M3 ( 31100 5535 ) ( * 8235 ) ;
    - spare_c00_tie_lo ( spare_c00_tie L ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SE )
      ( spare_c00_flop_0 SI ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A )
      ( spare_c00_nand2_1 B ) + USE SIGNAL
      + ROUTED M1 ( 8090 2835 ) ( * 2935 )
      NEW M2 ( 8090 2935 ) ( 10250 * ) RECT ( -12 -9 12 9 ) ;
    - spare_c01_tie_lo ( spare_c01_tie L ) ( spare_c01_flop_0 CLK ) ( spare_c01_flop_0 D ) ( spare_c01_flop_0 SE )
      ( spare_c01_flop_0 SI ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) ( spare_c01_nand2_1 A )
      ( spare_c01_nand2_1 B ) + USE SIGNAL
      + ROUTED M1 ( 28090 2835 ) ( * 2935 )
      NEW M2 ( 28090 2935 ) ( 30250 * ) RECT ( -12 -9 12 9 ) ;
    - spare_c02_tie_lo ( spare_c02_tie L ) ( spare_c02_flop_0 CLK ) ( spare_c02_flop_0 D ) ( spare_c02_flop_0 SE )
      ( spare_c02_flop_0 SI ) ( spare_c02_nand2_0 A ) ( spare_c02_nand2_0 B ) ( spare_c02_nand2_1 A )
      ( spare_c02_nand2_1 B ) + USE SIGNAL
      + ROUTED M1 ( 18090 8235 ) ( * 8335 )
      NEW M2 ( 18090 8335 ) ( 20250 * ) RECT ( -12 -9 12 9 ) ;
END NETS
END DESIGN
