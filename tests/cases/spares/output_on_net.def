VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 100000 ) ;
REGIONS 1 ;
    - north_band ( 0 97200 ) ( 80000 100000 ) ( 0 0 ) ( 80000 1080 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 24 ;
    - u_ctl\/u_macro fakeram_256x128 + FIXED ( 60000 8000 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20088 19980 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 20304 19980 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20574 19980 ) N ;
    - spare_00_sdfh_1 SDFHx1_ASAP7_75t_R + SOURCE DIST
      + PLACED ( 20952 19980 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20088 59940 ) N ;
    - spare_01_inv_1 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 20304 59940 ) N ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20574 59940 ) N ;
    - spare_01_sdfh_1 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 20952 59940 ) N ;
    - u_ctl\/mode_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 25110 ) N ;
    - u_ctl\/mode_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 50220 ) FS ;
    - u_ctl\/enable_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10044 40230 ) N ;
    - u_ctl\/u_cordic\/angle_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 90180 ) N ;
    - u_dsp\/acc_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40014 92070 ) N ;
    - u_dsp\/acc_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41094 92070 ) N ;
    - u_dsp\/acc_q\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 42174 92070 ) N ;
    - u_ctl\/ident_mux_16 AND2x2_ASAP7_75t_R + PLACED ( 45036 40230 ) N ;
    - u_ctl\/ident_mux_17 AND2x2_ASAP7_75t_R + PLACED ( 45036 40500 ) FS ;
    - eco2_revision_0_high TIEHIx1_ASAP7_75t_R + PLACED ( 44820 40230 ) N ;
    - eco2_revision_0_low TIELOx1_ASAP7_75t_R + PLACED ( 45414 40230 ) N ;
    - eco2_revision_1_high TIEHIx1_ASAP7_75t_R + PLACED ( 45414 40500 ) FS ;
    - eco2_revision_1_low TIELOx1_ASAP7_75t_R + PLACED ( 44820 40500 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 20250 19980 ) N ;
    - TAP_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 19980 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 45000 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_ctl\/mode_q\[0\]$_DFF_P_ CLK ) ( u_ctl\/mode_q\[1\]$_DFF_P_ CLK )
      ( u_ctl\/enable_q$_DFF_P_ CLK ) ( u_ctl\/u_cordic\/angle_q$_DFF_P_ CLK ) ( u_dsp\/acc_q\[0\]$_DFF_P_ CLK )
      ( u_dsp\/acc_q\[1\]$_DFF_P_ CLK ) ( u_dsp\/acc_q\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - spare_00_tie_low ( spare_00_tie L ) ( spare_00_inv_1 A ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B )
      ( spare_00_sdfh_1 CLK ) ( spare_00_sdfh_1 D ) ( spare_00_sdfh_1 SE ) ( spare_00_sdfh_1 SI ) + USE SIGNAL ;
    - spare_01_tie_low ( spare_01_tie L ) ( spare_01_inv_1 A ) ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B )
      ( spare_01_sdfh_1 CLK ) ( spare_01_sdfh_1 D ) ( spare_01_sdfh_1 SE ) ( spare_01_sdfh_1 SI ) + USE SIGNAL
      + ROUTED M1 ( 20169 60075 ) ( * 60165 )
      NEW M2 ( 20169 60165 ) ( 22221 * )
      NEW M1 ( 20169 60165 ) VIA12 ;
    - mode_0 ( u_ctl\/mode_q\[0\]$_DFF_P_ QN ) ( u_ctl\/ident_mux_16 B ) + USE SIGNAL ;
    - mode_1 ( u_ctl\/mode_q\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - enable ( u_ctl\/enable_q$_DFF_P_ QN ) ( u_ctl\/enable_q$_DFF_P_ D ) + USE SIGNAL ;
    - eco2_net_0 ( eco2_revision_0_high H ) ( u_ctl\/ident_mux_16 A ) + USE SIGNAL ;
    - eco2_net_1 ( eco2_revision_1_low L ) ( u_ctl\/ident_mux_17 A ) + USE SIGNAL ;
    - spare_drive ( spare_01_inv_1 Y ) ( u_ctl\/ident_mux_17 B ) + USE SIGNAL ;
    - eco2_unused_1 ( eco2_revision_1_high H ) + USE SIGNAL ;
END NETS
END DESIGN
