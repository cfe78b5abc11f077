VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 132 STEP 54 270 ;
COMPONENTS 23 ;
    - u_line0.u_macro fakeregfile_32x46 + FIXED ( 20000 10800 ) FN + HALO 2000 2000 2000 2000 ;
    - u_line1.u_macro fakeregfile_32x46 + FIXED ( 30400 10800 ) N + HALO 2000 2000 2000 2000 ;
    - u_line2.u_macro fakeregfile_32x46 + FIXED ( 50000 10800 ) FN + HALO 2000 2000 2000 2000 ;
    - u_line3.u_macro fakeregfile_32x46 + FIXED ( 60400 10800 ) N + HALO 2000 2000 2000 2000 ;
    - reg_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - reg_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - reg_1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
    - reg_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 4320 ) N ;
    - reg_2_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 3240 ) N ;
    - reg_2_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 4320 ) N ;
    - reg_3_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 28620 3240 ) N ;
    - reg_3_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 28620 4320 ) N ;
    - reg_4_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 3240 ) N ;
    - reg_4_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 4320 ) N ;
    - reg_5_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 44820 3240 ) N ;
    - reg_5_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 44820 4320 ) N ;
    - reg_6_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 3240 ) N ;
    - reg_6_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 4320 ) N ;
    - reg_7_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 61020 3240 ) N ;
    - reg_7_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 61020 4320 ) N ;
    - reg_8_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 69120 3240 ) N ;
    - reg_8_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 69120 4320 ) N ;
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
NETS 29 ;
    - core_clk ( PIN core_clk ) ( reg_0_0 CLK ) ( reg_0_1 CLK ) ( reg_1_0 CLK ) ( reg_1_1 CLK ) ( reg_2_0 CLK ) ( reg_2_1 CLK ) ( reg_3_0 CLK ) ( reg_3_1 CLK ) ( reg_4_0 CLK ) ( reg_4_1 CLK ) ( reg_5_0 CLK ) ( reg_5_1 CLK ) ( reg_6_0 CLK ) ( reg_6_1 CLK ) ( reg_7_0 CLK ) ( reg_7_1 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( reg_8_0 CLK ) ( reg_8_1 CLK ) ( plain_sync_0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - data_0 ( reg_0_0 QN ) ( reg_0_1 D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - data_1 ( reg_1_0 QN ) ( reg_1_1 D ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - data_2 ( reg_2_0 QN ) ( reg_2_1 D ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - data_3 ( reg_3_0 QN ) ( reg_3_1 D ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) + USE SIGNAL ;
    - data_4 ( reg_4_0 QN ) ( reg_4_1 D ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
    - data_5 ( reg_5_0 QN ) ( reg_5_1 D ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) + USE SIGNAL ;
    - data_6 ( reg_6_0 QN ) ( reg_6_1 D ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
    - data_7 ( reg_7_0 QN ) ( reg_7_1 D ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) + USE SIGNAL ;
    - data_8 ( reg_8_0 QN ) ( reg_8_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
