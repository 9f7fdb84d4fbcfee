# ============================================================================
# spares.def   Three spare clusters, a revision group and logic
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36000 24000 ) ;
REGIONS 1 ;
    - east_fence ( 25000 2000 ) ( 36000 6000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 78 ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 2000 3240 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 3400 3240 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 4800 3240 ) N ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 6200 3240 ) N ;
    - spare_c00_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 7600 3240 ) N ;
    - spare_c00_buf_1 BUFx4f_ASAP7_75t_L + FIXED ( 9000 3240 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 2000 3510 ) FS ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 3400 3510 ) FS ;
    - spare_c00_aoi21_0 AOI21x1_ASAP7_75t_L + FIXED ( 4800 3510 ) FS ;
    - spare_c00_oai21_0 OAI21x1_ASAP7_75t_L + FIXED ( 6200 3510 ) FS ;
    - spare_c00_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 7600 3510 ) FS ;
    - spare_c00_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 9000 3510 ) FS ;
    - spare_c00_xor2_0 XOR2x1_ASAP7_75t_L + FIXED ( 2000 3780 ) N ;
    - spare_c00_xnor2_0 XNOR2x1_ASAP7_75t_L + FIXED ( 3400 3780 ) N ;
    - spare_c00_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 4800 3780 ) N ;
    - spare_c00_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 6200 3780 ) N ;
    - spare_c00_icg_0 ICGx1_ASAP7_75t_L + FIXED ( 7600 3780 ) N ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 26000 3240 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 27400 3240 ) N ;
    - spare_c01_inv_0 INVx1_ASAP7_75t_L + FIXED ( 28800 3240 ) N ;
    - spare_c01_inv_1 INVx2_ASAP7_75t_L + FIXED ( 30200 3240 ) N ;
    - spare_c01_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 31600 3240 ) N ;
    - spare_c01_buf_1 BUFx4f_ASAP7_75t_L + FIXED ( 33000 3240 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 26000 3510 ) FS ;
    - spare_c01_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 27400 3510 ) FS ;
    - spare_c01_aoi21_0 AOI21x1_ASAP7_75t_L + FIXED ( 28800 3510 ) FS ;
    - spare_c01_oai21_0 OAI21x1_ASAP7_75t_L + FIXED ( 30200 3510 ) FS ;
    - spare_c01_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 31600 3510 ) FS ;
    - spare_c01_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 33000 3510 ) FS ;
    - spare_c01_xor2_0 XOR2x1_ASAP7_75t_L + FIXED ( 26000 3780 ) N ;
    - spare_c01_xnor2_0 XNOR2x1_ASAP7_75t_L + FIXED ( 27400 3780 ) N ;
    - spare_c01_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 28800 3780 ) N ;
    - spare_c01_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 30200 3780 ) N ;
    - spare_c01_icg_0 ICGx1_ASAP7_75t_L + FIXED ( 31600 3780 ) N ;
    - spare_c02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 14000 19980 ) N ;
    - spare_c02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 15400 19980 ) N ;
    - spare_c02_inv_0 INVx1_ASAP7_75t_L + FIXED ( 16800 19980 ) N ;
    - spare_c02_inv_1 INVx2_ASAP7_75t_L + FIXED ( 18200 19980 ) N ;
    - spare_c02_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 19600 19980 ) N ;
    - spare_c02_buf_1 BUFx4f_ASAP7_75t_L + FIXED ( 21000 19980 ) N ;
    - spare_c02_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 14000 20250 ) FS ;
    - spare_c02_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 15400 20250 ) FS ;
    - spare_c02_aoi21_0 AOI21x1_ASAP7_75t_L + FIXED ( 16800 20250 ) FS ;
    - spare_c02_oai21_0 OAI21x1_ASAP7_75t_L + FIXED ( 18200 20250 ) FS ;
    - spare_c02_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 19600 20250 ) FS ;
    - spare_c02_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 21000 20250 ) FS ;
    - spare_c02_xor2_0 XOR2x1_ASAP7_75t_L + FIXED ( 14000 20520 ) N ;
    - spare_c02_xnor2_0 XNOR2x1_ASAP7_75t_L + FIXED ( 15400 20520 ) N ;
    - spare_c02_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 16800 20520 ) N ;
    - spare_c02_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 18200 20520 ) N ;
    - spare_c02_icg_0 ICGx1_ASAP7_75t_L + FIXED ( 19600 20520 ) N ;
    - u_regs.u_ahb.u_revision.g_bit\[0\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 15000 540 ) N ;
    - u_regs.u_ahb.u_revision.g_bit\[0\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 15162 540 ) N ;
    - u_regs.u_ahb.u_revision.g_bit\[1\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 15324 540 ) N ;
    - u_regs.u_ahb.u_revision.g_bit\[1\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 15486 540 ) N ;
    - u_regs.u_ahb.u_revision.g_bit\[2\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 15648 540 ) N ;
    - u_regs.u_ahb.u_revision.g_bit\[2\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 15810 540 ) N ;
    - u_regs.u_ahb.u_revision.g_bit\[3\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 15972 540 ) N ;
    - u_regs.u_ahb.u_revision.g_bit\[3\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 16134 540 ) N ;
    - u_regs.u_ahb.u_revision.g_bit\[4\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 15000 810 ) FS ;
    - u_regs.u_ahb.u_revision.g_bit\[4\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 15162 810 ) FS ;
    - u_regs.u_ahb.u_revision.g_bit\[5\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 15324 810 ) FS ;
    - u_regs.u_ahb.u_revision.g_bit\[5\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 15540 810 ) FS ;
    - u_regs.u_ahb.u_revision.g_bit\[6\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 15756 810 ) FS ;
    - u_regs.u_ahb.u_revision.g_bit\[6\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 15918 810 ) FS ;
    - u_regs.u_ahb.u_revision.g_bit\[7\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 16080 810 ) FS ;
    - u_regs.u_ahb.u_revision.g_bit\[7\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 16242 810 ) FS ;
    - u_id_lo AO22x1_ASAP7_75t_L + PLACED ( 16000 1080 ) N ;
    - u_id_hi AO22x1_ASAP7_75t_L + PLACED ( 17000 1080 ) N ;
    - u_in0 BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_in1 BUFx2_ASAP7_75t_L + PLACED ( 34000 1080 ) N ;
    - u_mid NAND2x1_ASAP7_75t_L + PLACED ( 18000 10800 ) N ;
    - u_top0 AND2x2_ASAP7_75t_L + PLACED ( 8000 22140 ) N ;
    - u_top1 AND2x2_ASAP7_75t_L + PLACED ( 28000 22140 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 11880 ) N ;
    - u_clkbuf BUFx4f_ASAP7_75t_L + PLACED ( 12000 11880 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 100 23220 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 35800 23220 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 13000 ) N ;
END PINS
NETS 23 ;
    - clk ( PIN clk ) ( u_clkbuf A ) + USE CLOCK ;
    - clknet_0_clk ( u_clkbuf Y ) ( spare_c00_sdfh_0 CLK ) ( spare_c01_sdfh_0 CLK ) ( u_flop CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( spare_c02_sdfh_0 CLK ) + USE CLOCK ;
    - spare_c00_hi ( spare_c00_tiehi H ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_aoi21_0 A1 ) ( spare_c00_aoi21_0 A2 ) ( spare_c00_aoi21_0 B ) ( spare_c00_aoi22_0 A1 ) ( spare_c00_aoi22_0 A2 ) ( spare_c00_aoi22_0 B1 ) ( spare_c00_aoi22_0 B2 ) ( spare_c00_xnor2_0 A ) ( spare_c00_xnor2_0 B ) ( spare_c00_ao22_0 A1 ) ( spare_c00_ao22_0 A2 ) ( spare_c00_ao22_0 B1 ) ( spare_c00_ao22_0 B2 ) + USE SIGNAL ;
    - spare_c00_lo ( spare_c00_tielo L ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_buf_0 A ) ( spare_c00_buf_1 A ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_oai21_0 A1 ) ( spare_c00_oai21_0 A2 ) ( spare_c00_oai21_0 B ) ( spare_c00_oai22_0 A1 ) ( spare_c00_oai22_0 A2 ) ( spare_c00_oai22_0 B1 ) ( spare_c00_oai22_0 B2 ) ( spare_c00_xor2_0 A ) ( spare_c00_xor2_0 B ) ( spare_c00_sdfh_0 D ) ( spare_c00_sdfh_0 SE ) ( spare_c00_sdfh_0 SI ) ( spare_c00_icg_0 ENA ) ( spare_c00_icg_0 SE ) ( spare_c00_icg_0 CLK ) + USE SIGNAL ;
    - spare_c01_hi ( spare_c01_tiehi H ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) ( spare_c01_aoi21_0 A1 ) ( spare_c01_aoi21_0 A2 ) ( spare_c01_aoi21_0 B ) ( spare_c01_aoi22_0 A1 ) ( spare_c01_aoi22_0 A2 ) ( spare_c01_aoi22_0 B1 ) ( spare_c01_aoi22_0 B2 ) ( spare_c01_xnor2_0 A ) ( spare_c01_xnor2_0 B ) ( spare_c01_ao22_0 A1 ) ( spare_c01_ao22_0 A2 ) ( spare_c01_ao22_0 B1 ) ( spare_c01_ao22_0 B2 ) + USE SIGNAL ;
    - spare_c01_lo ( spare_c01_tielo L ) ( spare_c01_inv_0 A ) ( spare_c01_inv_1 A ) ( spare_c01_buf_0 A ) ( spare_c01_buf_1 A ) ( spare_c01_nor2_0 A ) ( spare_c01_nor2_0 B ) ( spare_c01_oai21_0 A1 ) ( spare_c01_oai21_0 A2 ) ( spare_c01_oai21_0 B ) ( spare_c01_oai22_0 A1 ) ( spare_c01_oai22_0 A2 ) ( spare_c01_oai22_0 B1 ) ( spare_c01_oai22_0 B2 ) ( spare_c01_xor2_0 A ) ( spare_c01_xor2_0 B ) ( spare_c01_sdfh_0 D ) ( spare_c01_sdfh_0 SE ) ( spare_c01_sdfh_0 SI ) ( spare_c01_icg_0 ENA ) ( spare_c01_icg_0 SE ) ( spare_c01_icg_0 CLK ) + USE SIGNAL ;
    - spare_c02_hi ( spare_c02_tiehi H ) ( spare_c02_nand2_0 A ) ( spare_c02_nand2_0 B ) ( spare_c02_aoi21_0 A1 ) ( spare_c02_aoi21_0 A2 ) ( spare_c02_aoi21_0 B ) ( spare_c02_aoi22_0 A1 ) ( spare_c02_aoi22_0 A2 ) ( spare_c02_aoi22_0 B1 ) ( spare_c02_aoi22_0 B2 ) ( spare_c02_xnor2_0 A ) ( spare_c02_xnor2_0 B ) ( spare_c02_ao22_0 A1 ) ( spare_c02_ao22_0 A2 ) ( spare_c02_ao22_0 B1 ) ( spare_c02_ao22_0 B2 ) + USE SIGNAL ;
    - spare_c02_lo ( spare_c02_tielo L ) ( spare_c02_inv_0 A ) ( spare_c02_inv_1 A ) ( spare_c02_buf_0 A ) ( spare_c02_buf_1 A ) ( spare_c02_nor2_0 A ) ( spare_c02_nor2_0 B ) ( spare_c02_oai21_0 A1 ) ( spare_c02_oai21_0 A2 ) ( spare_c02_oai21_0 B ) ( spare_c02_oai22_0 A1 ) ( spare_c02_oai22_0 A2 ) ( spare_c02_oai22_0 B1 ) ( spare_c02_oai22_0 B2 ) ( spare_c02_xor2_0 A ) ( spare_c02_xor2_0 B ) ( spare_c02_sdfh_0 D ) ( spare_c02_sdfh_0 SE ) ( spare_c02_sdfh_0 SI ) ( spare_c02_icg_0 ENA ) ( spare_c02_icg_0 SE ) ( spare_c02_icg_0 CLK ) + USE SIGNAL ;
    - spare_c00_inv_0_y ( spare_c00_inv_0 Y ) + USE SIGNAL ;
    - u_regs.u_ahb.u_revision.revision\[0\] ( u_regs.u_ahb.u_revision.g_bit\[0\].u_high H ) ( u_id_lo A1 ) + USE SIGNAL ;
    - u_regs.u_ahb.u_revision.revision\[1\] ( u_regs.u_ahb.u_revision.g_bit\[1\].u_low L ) ( u_id_lo A2 ) + USE SIGNAL ;
    - u_regs.u_ahb.u_revision.revision\[2\] ( u_regs.u_ahb.u_revision.g_bit\[2\].u_high H ) ( u_id_lo B1 ) + USE SIGNAL ;
    - u_regs.u_ahb.u_revision.revision\[3\] ( u_regs.u_ahb.u_revision.g_bit\[3\].u_low L ) ( u_id_lo B2 ) + USE SIGNAL ;
    - u_regs.u_ahb.u_revision.revision\[4\] ( u_regs.u_ahb.u_revision.g_bit\[4\].u_low L ) ( u_id_hi A1 ) + USE SIGNAL ;
    - u_regs.u_ahb.u_revision.revision\[5\] ( u_regs.u_ahb.u_revision.g_bit\[5\].u_low L ) ( u_id_hi A2 ) + USE SIGNAL ;
    - u_regs.u_ahb.u_revision.revision\[6\] ( u_regs.u_ahb.u_revision.g_bit\[6\].u_low L ) ( u_id_hi B1 ) + USE SIGNAL ;
    - u_regs.u_ahb.u_revision.revision\[7\] ( u_regs.u_ahb.u_revision.g_bit\[7\].u_low L ) ( u_id_hi B2 ) + USE SIGNAL ;
    - _r0_ ( u_regs.u_ahb.u_revision.g_bit\[0\].u_low L ) + USE SIGNAL ;
    - _r2_ ( u_regs.u_ahb.u_revision.g_bit\[2\].u_low L ) + USE SIGNAL ;
    - n_in0 ( u_in0 Y ) ( u_mid A ) + USE SIGNAL ;
    - n_in1 ( u_in1 Y ) ( u_mid B ) + USE SIGNAL ;
    - n_mid ( u_mid Y ) ( u_top0 A ) ( u_top1 A ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 18100 10935 ) ( 8100 * ) VIA12
      NEW M3 ( 8100 10935 ) ( * 22275 ) ;
END NETS
GROUPS 1 ;
    - east_fence spare_c01_* + REGION east_fence ;
END GROUPS
END DESIGN
