VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1620 N DO 600 BY 60 STEP 54 270 ;
COMPONENTS 42 ;
    - u_line0.u_macro fakeregfile_32x46 ;
    - u_line1.u_macro fakeregfile_32x46 ;
    - reg_0 SDFHx1_ASAP7_75t_R ;
    - reg_1 SDFHx1_ASAP7_75t_R ;
    - reg_2 SDFHx1_ASAP7_75t_R ;
    - reg_3 SDFHx1_ASAP7_75t_R ;
    - reg_4 SDFHx1_ASAP7_75t_R ;
    - reg_5 SDFHx1_ASAP7_75t_R ;
    - reg_6 SDFHx1_ASAP7_75t_R ;
    - reg_7 SDFHx1_ASAP7_75t_R ;
    - reg_8 SDFHx1_ASAP7_75t_R ;
    - reg_9 SDFHx1_ASAP7_75t_R ;
    - reg_10 SDFHx1_ASAP7_75t_R ;
    - reg_11 SDFHx1_ASAP7_75t_R ;
    - reg_12 SDFHx1_ASAP7_75t_R ;
    - reg_13 SDFHx1_ASAP7_75t_R ;
    - reg_14 SDFHx1_ASAP7_75t_R ;
    - reg_15 SDFHx1_ASAP7_75t_R ;
    - reg_16 SDFHx1_ASAP7_75t_R ;
    - reg_17 SDFHx1_ASAP7_75t_R ;
    - reg_18 SDFHx1_ASAP7_75t_R ;
    - reg_19 SDFHx1_ASAP7_75t_R ;
    - reg_20 SDFHx1_ASAP7_75t_R ;
    - reg_21 SDFHx1_ASAP7_75t_R ;
    - reg_22 SDFHx1_ASAP7_75t_R ;
    - reg_23 SDFHx1_ASAP7_75t_R ;
    - reg_24 SDFHx1_ASAP7_75t_R ;
    - reg_25 SDFHx1_ASAP7_75t_R ;
    - reg_26 SDFHx1_ASAP7_75t_R ;
    - reg_27 SDFHx1_ASAP7_75t_R ;
    - reg_28 SDFHx1_ASAP7_75t_R ;
    - reg_29 SDFHx1_ASAP7_75t_R ;
    - reg_30 SDFHx1_ASAP7_75t_R ;
    - reg_31 SDFHx1_ASAP7_75t_R ;
    - reg_32 SDFHx1_ASAP7_75t_R ;
    - reg_33 SDFHx1_ASAP7_75t_R ;
    - reg_34 SDFHx1_ASAP7_75t_R ;
    - reg_35 SDFHx1_ASAP7_75t_R ;
    - reg_36 SDFHx1_ASAP7_75t_R ;
    - reg_37 SDFHx1_ASAP7_75t_R ;
    - reg_38 SDFHx1_ASAP7_75t_R ;
    - reg_39 SDFHx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
