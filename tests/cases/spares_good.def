VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 132 STEP 54 270 ;
COMPONENTS 60 ;
    - u_line0.u_macro fakeregfile_32x46 + FIXED ( 20000 10800 ) FN + HALO 2000 2000 2000 2000 ;
    - u_line1.u_macro fakeregfile_32x46 + FIXED ( 30400 10800 ) N + HALO 2000 2000 2000 2000 ;
    - u_line2.u_macro fakeregfile_32x46 + FIXED ( 50000 10800 ) FN + HALO 2000 2000 2000 2000 ;
    - u_line3.u_macro fakeregfile_32x46 + FIXED ( 60400 10800 ) N + HALO 2000 2000 2000 2000 ;
    - reg_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - reg_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - reg_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
    - reg_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 12420 4320 ) N ;
    - reg_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 20520 3240 ) N ;
    - reg_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 20520 4320 ) N ;
    - reg_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 28620 3240 ) N ;
    - reg_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 28620 4320 ) N ;
    - reg_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 36720 3240 ) N ;
    - reg_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 36720 4320 ) N ;
    - reg_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 44820 3240 ) N ;
    - reg_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 44820 4320 ) N ;
    - reg_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 52920 3240 ) N ;
    - reg_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 52920 4320 ) N ;
    - reg_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 61020 3240 ) N ;
    - reg_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 61020 4320 ) N ;
    - reg_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 69120 3240 ) N ;
    - reg_8_1 SDFHx1_ASAP7_75t_R + PLACED ( 69120 4320 ) N ;
    - spare_g000_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 6480 8100 ) N ;
    - spare_g000_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 7830 8100 ) N ;
    - spare_g000_tie_lo TIELOx1_ASAP7_75t_R + FIXED ( 9180 8100 ) N ;
    - spare_g000_tie_hi TIEHIx1_ASAP7_75t_R + FIXED ( 9342 8100 ) N ;
    - spare_g000_inv2_0 INVx2_ASAP7_75t_SL + FIXED ( 9504 8100 ) N ;
    - spare_g000_inv2_1 INVx2_ASAP7_75t_SL + FIXED ( 9720 8100 ) N ;
    - spare_g000_buf4_0 BUFx4_ASAP7_75t_SL + FIXED ( 6480 8370 ) FS ;
    - spare_g000_buf4_1 BUFx4_ASAP7_75t_SL + FIXED ( 6858 8370 ) FS ;
    - spare_g000_nand2_0 NAND2x1_ASAP7_75t_SL + FIXED ( 7236 8370 ) FS ;
    - spare_g000_nand2_1 NAND2x1_ASAP7_75t_SL + FIXED ( 7560 8370 ) FS ;
    - spare_g000_nor2_0 NOR2x1_ASAP7_75t_SL + FIXED ( 7884 8370 ) FS ;
    - spare_g000_nor2_1 NOR2x1_ASAP7_75t_SL + FIXED ( 8208 8370 ) FS ;
    - spare_g000_aoi22 AOI22x1_ASAP7_75t_SL + FIXED ( 8532 8370 ) FS ;
    - spare_g000_oai22 OAI22x1_ASAP7_75t_SL + FIXED ( 9072 8370 ) FS ;
    - spare_g000_ao22 AO22x1_ASAP7_75t_SL + FIXED ( 9612 8370 ) FS ;
    - spare_g000_xor2 XOR2x1_ASAP7_75t_SL + FIXED ( 10098 8370 ) FS ;
    - spare_g001_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 40500 14040 ) N ;
    - spare_g001_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 41850 14040 ) N ;
    - spare_g001_tie_lo TIELOx1_ASAP7_75t_R + FIXED ( 43200 14040 ) N ;
    - spare_g001_tie_hi TIEHIx1_ASAP7_75t_R + FIXED ( 43362 14040 ) N ;
    - spare_g001_inv2_0 INVx2_ASAP7_75t_SL + FIXED ( 43524 14040 ) N ;
    - spare_g001_inv2_1 INVx2_ASAP7_75t_SL + FIXED ( 43740 14040 ) N ;
    - spare_g001_buf4_0 BUFx4_ASAP7_75t_SL + FIXED ( 40500 14310 ) FS ;
    - spare_g001_buf4_1 BUFx4_ASAP7_75t_SL + FIXED ( 40878 14310 ) FS ;
    - spare_g001_nand2_0 NAND2x1_ASAP7_75t_SL + FIXED ( 41256 14310 ) FS ;
    - spare_g001_nand2_1 NAND2x1_ASAP7_75t_SL + FIXED ( 41580 14310 ) FS ;
    - spare_g001_nor2_0 NOR2x1_ASAP7_75t_SL + FIXED ( 41904 14310 ) FS ;
    - spare_g001_nor2_1 NOR2x1_ASAP7_75t_SL + FIXED ( 42228 14310 ) FS ;
    - spare_g001_aoi22 AOI22x1_ASAP7_75t_SL + FIXED ( 42552 14310 ) FS ;
    - spare_g001_oai22 OAI22x1_ASAP7_75t_SL + FIXED ( 43092 14310 ) FS ;
    - spare_g001_ao22 AO22x1_ASAP7_75t_SL + FIXED ( 43632 14310 ) FS ;
    - spare_g001_xor2 XOR2x1_ASAP7_75t_SL + FIXED ( 44118 14310 ) FS ;
    - u_ingress.key_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 14040 ) N ;
    - u_ingress.key_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2700 ) N ;
    - g_engine\[0\].u_engine.count_q\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 5940 ) N ;
    - g_engine\[1\].u_engine.color_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 44820 24300 ) N ;
    - u_control.ring_state_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 74520 20250 ) N ;
    - plain_sync_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 70200 30240 ) N ;
END COMPONENTS
PINS 31 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 6000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 7000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 8000 ) N ;
    - ts_value[0] + NET ts_value[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 40000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 41000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 11000 0 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 0 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 13000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 15000 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 16000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 24500 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 25000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 25500 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 26000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 26500 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 27000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 27500 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 28000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 28500 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 29000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 29500 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30500 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 31000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 31500 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 32500 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 33000 0 ) N ;
END PINS
NETS 33 ;
    - core_clk ( PIN core_clk ) ( reg_0_0 CLK ) ( reg_0_1 CLK ) ( reg_1_0 CLK ) ( reg_1_1 CLK ) ( reg_2_0 CLK ) ( reg_2_1 CLK ) ( reg_3_0 CLK ) ( reg_3_1 CLK ) ( reg_4_0 CLK ) ( reg_4_1 CLK ) ( reg_5_0 CLK ) ( reg_5_1 CLK ) ( reg_6_0 CLK ) ( reg_6_1 CLK ) ( reg_7_0 CLK ) ( reg_7_1 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( reg_8_0 CLK ) ( reg_8_1 CLK ) ( plain_sync_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( reg_0_0 SE ) ( reg_0_1 SE ) ( reg_1_0 SE ) ( reg_1_1 SE ) ( reg_2_0 SE ) ( reg_2_1 SE ) ( reg_3_0 SE ) ( reg_3_1 SE ) ( reg_4_0 SE ) ( reg_4_1 SE ) ( reg_5_0 SE ) ( reg_5_1 SE ) ( reg_6_0 SE ) ( reg_6_1 SE ) ( reg_7_0 SE ) ( reg_7_1 SE ) ( reg_8_0 SE ) ( reg_8_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( reg_0_0 SI ) + USE SIGNAL ;
    - chain_0_0 ( reg_0_0 QN ) ( reg_0_1 SI ) ( reg_0_0 D ) + USE SIGNAL ;
    - scan_out[0] ( reg_0_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( reg_1_0 SI ) + USE SIGNAL ;
    - chain_1_0 ( reg_1_0 QN ) ( reg_1_1 SI ) ( reg_1_0 D ) + USE SIGNAL ;
    - scan_out[1] ( reg_1_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( reg_2_0 SI ) + USE SIGNAL ;
    - chain_2_0 ( reg_2_0 QN ) ( reg_2_1 SI ) ( reg_2_0 D ) + USE SIGNAL ;
    - scan_out[2] ( reg_2_1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( reg_3_0 SI ) + USE SIGNAL ;
    - chain_3_0 ( reg_3_0 QN ) ( reg_3_1 SI ) ( reg_3_0 D ) + USE SIGNAL ;
    - scan_out[3] ( reg_3_1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( reg_4_0 SI ) + USE SIGNAL ;
    - chain_4_0 ( reg_4_0 QN ) ( reg_4_1 SI ) ( reg_4_0 D ) + USE SIGNAL ;
    - scan_out[4] ( reg_4_1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( reg_5_0 SI ) + USE SIGNAL ;
    - chain_5_0 ( reg_5_0 QN ) ( reg_5_1 SI ) ( reg_5_0 D ) + USE SIGNAL ;
    - scan_out[5] ( reg_5_1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( reg_6_0 SI ) + USE SIGNAL ;
    - chain_6_0 ( reg_6_0 QN ) ( reg_6_1 SI ) ( reg_6_0 D ) + USE SIGNAL ;
    - scan_out[6] ( reg_6_1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( reg_7_0 SI ) + USE SIGNAL ;
    - chain_7_0 ( reg_7_0 QN ) ( reg_7_1 SI ) ( reg_7_0 D ) + USE SIGNAL ;
    - scan_out[7] ( reg_7_1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( reg_8_0 SI ) + USE SIGNAL ;
    - chain_8_0 ( reg_8_0 QN ) ( reg_8_1 SI ) ( reg_8_0 D ) + USE SIGNAL ;
    - scan_out[8] ( reg_8_1 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - spare_g000_tie_lo ( spare_g000_tie_lo L ) ( spare_g000_sdfh_0 CLK ) ( spare_g000_sdfh_0 D ) ( spare_g000_sdfh_0 SE ) ( spare_g000_sdfh_0 SI ) ( spare_g000_sdfh_1 CLK ) ( spare_g000_sdfh_1 D ) ( spare_g000_sdfh_1 SE ) ( spare_g000_sdfh_1 SI ) ( spare_g000_inv2_0 A ) ( spare_g000_inv2_1 A ) ( spare_g000_buf4_0 A ) ( spare_g000_buf4_1 A ) ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B ) ( spare_g000_nand2_1 A ) ( spare_g000_nand2_1 B ) ( spare_g000_nor2_0 A ) ( spare_g000_nor2_0 B ) ( spare_g000_nor2_1 A ) ( spare_g000_nor2_1 B ) ( spare_g000_aoi22 A1 ) ( spare_g000_aoi22 A2 ) ( spare_g000_aoi22 B1 ) ( spare_g000_aoi22 B2 ) ( spare_g000_oai22 A1 ) ( spare_g000_oai22 A2 ) ( spare_g000_oai22 B1 ) ( spare_g000_oai22 B2 ) ( spare_g000_ao22 A1 ) ( spare_g000_ao22 A2 ) ( spare_g000_ao22 B1 ) ( spare_g000_ao22 B2 ) ( spare_g000_xor2 A ) ( spare_g000_xor2 B ) + USE SIGNAL ;
    - spare_g001_tie_lo ( spare_g001_tie_lo L ) ( spare_g001_sdfh_0 CLK ) ( spare_g001_sdfh_0 D ) ( spare_g001_sdfh_0 SE ) ( spare_g001_sdfh_0 SI ) ( spare_g001_sdfh_1 CLK ) ( spare_g001_sdfh_1 D ) ( spare_g001_sdfh_1 SE ) ( spare_g001_sdfh_1 SI ) ( spare_g001_inv2_0 A ) ( spare_g001_inv2_1 A ) ( spare_g001_buf4_0 A ) ( spare_g001_buf4_1 A ) ( spare_g001_nand2_0 A ) ( spare_g001_nand2_0 B ) ( spare_g001_nand2_1 A ) ( spare_g001_nand2_1 B ) ( spare_g001_nor2_0 A ) ( spare_g001_nor2_0 B ) ( spare_g001_nor2_1 A ) ( spare_g001_nor2_1 B ) ( spare_g001_aoi22 A1 ) ( spare_g001_aoi22 A2 ) ( spare_g001_aoi22 B1 ) ( spare_g001_aoi22 B2 ) ( spare_g001_oai22 A1 ) ( spare_g001_oai22 A2 ) ( spare_g001_oai22 B1 ) ( spare_g001_oai22 B2 ) ( spare_g001_ao22 A1 ) ( spare_g001_ao22 A2 ) ( spare_g001_ao22 B1 ) ( spare_g001_ao22 B2 ) ( spare_g001_xor2 A ) ( spare_g001_xor2 B ) + USE SIGNAL ;
    - spare_g001_tie_hi ( spare_g001_tie_hi H ) + USE SIGNAL ;
END NETS
END DESIGN
