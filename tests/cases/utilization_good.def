VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1620 N DO 600 BY 60 STEP 54 270 ;
COMPONENTS 104 ;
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
    - reg_40 SDFHx1_ASAP7_75t_R ;
    - reg_41 SDFHx1_ASAP7_75t_R ;
    - reg_42 SDFHx1_ASAP7_75t_R ;
    - reg_43 SDFHx1_ASAP7_75t_R ;
    - reg_44 SDFHx1_ASAP7_75t_R ;
    - reg_45 SDFHx1_ASAP7_75t_R ;
    - reg_46 SDFHx1_ASAP7_75t_R ;
    - reg_47 SDFHx1_ASAP7_75t_R ;
    - reg_48 SDFHx1_ASAP7_75t_R ;
    - reg_49 SDFHx1_ASAP7_75t_R ;
    - reg_50 SDFHx1_ASAP7_75t_R ;
    - reg_51 SDFHx1_ASAP7_75t_R ;
    - reg_52 SDFHx1_ASAP7_75t_R ;
    - reg_53 SDFHx1_ASAP7_75t_R ;
    - reg_54 SDFHx1_ASAP7_75t_R ;
    - reg_55 SDFHx1_ASAP7_75t_R ;
    - reg_56 SDFHx1_ASAP7_75t_R ;
    - reg_57 SDFHx1_ASAP7_75t_R ;
    - reg_58 SDFHx1_ASAP7_75t_R ;
    - reg_59 SDFHx1_ASAP7_75t_R ;
    - reg_60 SDFHx1_ASAP7_75t_R ;
    - reg_61 SDFHx1_ASAP7_75t_R ;
    - reg_62 SDFHx1_ASAP7_75t_R ;
    - reg_63 SDFHx1_ASAP7_75t_R ;
    - reg_64 SDFHx1_ASAP7_75t_R ;
    - reg_65 SDFHx1_ASAP7_75t_R ;
    - reg_66 SDFHx1_ASAP7_75t_R ;
    - reg_67 SDFHx1_ASAP7_75t_R ;
    - reg_68 SDFHx1_ASAP7_75t_R ;
    - reg_69 SDFHx1_ASAP7_75t_R ;
    - reg_70 SDFHx1_ASAP7_75t_R ;
    - reg_71 SDFHx1_ASAP7_75t_R ;
    - reg_72 SDFHx1_ASAP7_75t_R ;
    - reg_73 SDFHx1_ASAP7_75t_R ;
    - reg_74 SDFHx1_ASAP7_75t_R ;
    - reg_75 SDFHx1_ASAP7_75t_R ;
    - reg_76 SDFHx1_ASAP7_75t_R ;
    - reg_77 SDFHx1_ASAP7_75t_R ;
    - reg_78 SDFHx1_ASAP7_75t_R ;
    - reg_79 SDFHx1_ASAP7_75t_R ;
    - reg_80 SDFHx1_ASAP7_75t_R ;
    - reg_81 SDFHx1_ASAP7_75t_R ;
    - reg_82 SDFHx1_ASAP7_75t_R ;
    - reg_83 SDFHx1_ASAP7_75t_R ;
    - reg_84 SDFHx1_ASAP7_75t_R ;
    - reg_85 SDFHx1_ASAP7_75t_R ;
    - reg_86 SDFHx1_ASAP7_75t_R ;
    - reg_87 SDFHx1_ASAP7_75t_R ;
    - reg_88 SDFHx1_ASAP7_75t_R ;
    - reg_89 SDFHx1_ASAP7_75t_R ;
    - reg_90 SDFHx1_ASAP7_75t_R ;
    - reg_91 SDFHx1_ASAP7_75t_R ;
    - reg_92 SDFHx1_ASAP7_75t_R ;
    - reg_93 SDFHx1_ASAP7_75t_R ;
    - reg_94 SDFHx1_ASAP7_75t_R ;
    - reg_95 SDFHx1_ASAP7_75t_R ;
    - reg_96 SDFHx1_ASAP7_75t_R ;
    - reg_97 SDFHx1_ASAP7_75t_R ;
    - reg_98 SDFHx1_ASAP7_75t_R ;
    - reg_99 SDFHx1_ASAP7_75t_R ;
    - reg_100 SDFHx1_ASAP7_75t_R ;
    - reg_101 SDFHx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
