# Written by tests/faults/make_fixtures.py, with slots.txt and synth.v.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bcp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19710 38340 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 285 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 285 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 285 BY 1 STEP 54 0 ;
COMPONENTS 189 ;
    - u_survivor/u_ram fakeregfile_128x64 + FIXED ( 2160 2160 ) N ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11600 3240 ) N ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11654 3510 ) FS ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11708 3780 ) N ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11600 4050 ) FS ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11654 4320 ) N ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11708 4590 ) FS ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11600 4860 ) N ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11654 5130 ) FS ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11708 5400 ) N ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11600 5670 ) FS ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11654 5940 ) N ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11708 6210 ) FS ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11600 6480 ) N ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11654 6750 ) FS ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11708 7020 ) N ;
    - gen_lane\[0\].u_lane/m1_a\[0\]\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11600 7290 ) FS ;
    - gen_lane\[0\].u_lane/_000_ FAx1_ASAP7_75t_SL + PLACED ( 13220 3240 ) N ;
    - gen_lane\[0\].u_lane/_001_ FAx1_ASAP7_75t_SL + PLACED ( 13220 3780 ) N ;
    - gen_lane\[0\].u_lane/_002_ FAx1_ASAP7_75t_SL + PLACED ( 13220 4320 ) N ;
    - gen_lane\[0\].u_lane/_003_ FAx1_ASAP7_75t_SL + PLACED ( 13220 4860 ) N ;
    - gen_lane\[0\].u_lane/_004_ XOR2xp5_ASAP7_75t_SL + PLACED ( 13220 5400 ) N ;
    - gen_lane\[0\].u_lane/_005_ XOR2xp5_ASAP7_75t_SL + PLACED ( 13220 5940 ) N ;
    - gen_lane\[0\].u_lane/_006_ NAND2xp5_ASAP7_75t_SL + PLACED ( 13220 6480 ) N ;
    - gen_lane\[0\].u_lane/_007_ NAND2xp5_ASAP7_75t_SL + PLACED ( 13220 7020 ) N ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14840 3240 ) N ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14894 3510 ) FS ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14948 3780 ) N ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14840 4050 ) FS ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14894 4320 ) N ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14948 4590 ) FS ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14840 4860 ) N ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14894 5130 ) FS ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14948 5400 ) N ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14840 5670 ) FS ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14894 5940 ) N ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14948 6210 ) FS ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14840 6480 ) N ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14894 6750 ) FS ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14948 7020 ) N ;
    - gen_lane\[1\].u_lane/m1_a\[0\]\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14840 7290 ) FS ;
    - gen_lane\[1\].u_lane/_000_ FAx1_ASAP7_75t_SL + PLACED ( 16460 3240 ) N ;
    - gen_lane\[1\].u_lane/_001_ FAx1_ASAP7_75t_SL + PLACED ( 16460 3780 ) N ;
    - gen_lane\[1\].u_lane/_002_ FAx1_ASAP7_75t_SL + PLACED ( 16460 4320 ) N ;
    - gen_lane\[1\].u_lane/_003_ FAx1_ASAP7_75t_SL + PLACED ( 16460 4860 ) N ;
    - gen_lane\[1\].u_lane/_004_ XOR2xp5_ASAP7_75t_SL + PLACED ( 16460 5400 ) N ;
    - gen_lane\[1\].u_lane/_005_ XOR2xp5_ASAP7_75t_SL + PLACED ( 16460 5940 ) N ;
    - gen_lane\[1\].u_lane/_006_ NAND2xp5_ASAP7_75t_SL + PLACED ( 16460 6480 ) N ;
    - gen_lane\[1\].u_lane/_007_ NAND2xp5_ASAP7_75t_SL + PLACED ( 16460 7020 ) N ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 11600 8100 ) N ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 11600 8640 ) N ;
    - _102_ BUFx2_ASAP7_75t_L + PLACED ( 11600 9180 ) N ;
    - _103_ AND2x2_ASAP7_75t_L + PLACED ( 11600 9720 ) N ;
    - _104_ NAND2xp5_ASAP7_75t_SL + PLACED ( 11600 10260 ) N ;
    - _105_ NAND2xp5_ASAP7_75t_SL + PLACED ( 11600 10800 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 11060 2160 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + PLACED ( 14840 8100 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 11060 2430 ) FS ;
    - DECAP_1 DECAPx1_ASAP7_75t_L + PLACED ( 14840 8370 ) FS ;
    - FILLER_2 FILLERxp5_ASAP7_75t_L + PLACED ( 11060 2700 ) N ;
    - DECAP_2 DECAPx1_ASAP7_75t_L + PLACED ( 14840 8640 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_L + PLACED ( 11060 2970 ) FS ;
    - DECAP_3 DECAPx1_ASAP7_75t_L + PLACED ( 14840 8910 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 17442 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 17442 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 17442 2700 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 17442 2970 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_L + PLACED ( 17442 3240 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + PLACED ( 17442 3510 ) FS ;
    - TAP_6 TAPCELL_ASAP7_75t_L + PLACED ( 17442 3780 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + PLACED ( 17442 4050 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_L + PLACED ( 17442 4320 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_L + PLACED ( 17442 4590 ) FS ;
    - TAP_10 TAPCELL_ASAP7_75t_L + PLACED ( 17442 4860 ) N ;
    - TAP_11 TAPCELL_ASAP7_75t_L + PLACED ( 17442 5130 ) FS ;
    - TAP_12 TAPCELL_ASAP7_75t_L + PLACED ( 17442 5400 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_L + PLACED ( 17442 5670 ) FS ;
    - TAP_14 TAPCELL_ASAP7_75t_L + PLACED ( 17442 5940 ) N ;
    - TAP_15 TAPCELL_ASAP7_75t_L + PLACED ( 17442 6210 ) FS ;
    - TAP_16 TAPCELL_ASAP7_75t_L + PLACED ( 17442 6480 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_L + PLACED ( 17442 6750 ) FS ;
    - TAP_18 TAPCELL_ASAP7_75t_L + PLACED ( 17442 7020 ) N ;
    - TAP_19 TAPCELL_ASAP7_75t_L + PLACED ( 17442 7290 ) FS ;
    - TAP_20 TAPCELL_ASAP7_75t_L + PLACED ( 17442 7560 ) N ;
    - TAP_21 TAPCELL_ASAP7_75t_L + PLACED ( 17442 7830 ) FS ;
    - TAP_22 TAPCELL_ASAP7_75t_L + PLACED ( 17442 8100 ) N ;
    - TAP_23 TAPCELL_ASAP7_75t_L + PLACED ( 17442 8370 ) FS ;
    - TAP_24 TAPCELL_ASAP7_75t_L + PLACED ( 17442 8640 ) N ;
    - TAP_25 TAPCELL_ASAP7_75t_L + PLACED ( 17442 8910 ) FS ;
    - TAP_26 TAPCELL_ASAP7_75t_L + PLACED ( 17442 9180 ) N ;
    - TAP_27 TAPCELL_ASAP7_75t_L + PLACED ( 17442 9450 ) FS ;
    - TAP_28 TAPCELL_ASAP7_75t_L + PLACED ( 17442 9720 ) N ;
    - TAP_29 TAPCELL_ASAP7_75t_L + PLACED ( 17442 9990 ) FS ;
    - TAP_30 TAPCELL_ASAP7_75t_L + PLACED ( 17442 10260 ) N ;
    - TAP_31 TAPCELL_ASAP7_75t_L + PLACED ( 17442 10530 ) FS ;
    - TAP_32 TAPCELL_ASAP7_75t_L + PLACED ( 17442 10800 ) N ;
    - TAP_33 TAPCELL_ASAP7_75t_L + PLACED ( 17442 11070 ) FS ;
    - TAP_34 TAPCELL_ASAP7_75t_L + PLACED ( 17442 11340 ) N ;
    - TAP_35 TAPCELL_ASAP7_75t_L + PLACED ( 17442 11610 ) FS ;
    - TAP_36 TAPCELL_ASAP7_75t_L + PLACED ( 17442 11880 ) N ;
    - TAP_37 TAPCELL_ASAP7_75t_L + PLACED ( 17442 12150 ) FS ;
    - TAP_38 TAPCELL_ASAP7_75t_L + PLACED ( 17442 12420 ) N ;
    - TAP_39 TAPCELL_ASAP7_75t_L + PLACED ( 17442 12690 ) FS ;
    - TAP_40 TAPCELL_ASAP7_75t_L + PLACED ( 17442 12960 ) N ;
    - TAP_41 TAPCELL_ASAP7_75t_L + PLACED ( 17442 13230 ) FS ;
    - TAP_42 TAPCELL_ASAP7_75t_L + PLACED ( 17442 13500 ) N ;
    - TAP_43 TAPCELL_ASAP7_75t_L + PLACED ( 17442 13770 ) FS ;
    - TAP_44 TAPCELL_ASAP7_75t_L + PLACED ( 17442 14040 ) N ;
    - TAP_45 TAPCELL_ASAP7_75t_L + PLACED ( 17442 14310 ) FS ;
    - TAP_46 TAPCELL_ASAP7_75t_L + PLACED ( 17442 14580 ) N ;
    - TAP_47 TAPCELL_ASAP7_75t_L + PLACED ( 17442 14850 ) FS ;
    - TAP_48 TAPCELL_ASAP7_75t_L + PLACED ( 17442 15120 ) N ;
    - TAP_49 TAPCELL_ASAP7_75t_L + PLACED ( 17442 15390 ) FS ;
    - TAP_50 TAPCELL_ASAP7_75t_L + PLACED ( 17442 15660 ) N ;
    - TAP_51 TAPCELL_ASAP7_75t_L + PLACED ( 17442 15930 ) FS ;
    - TAP_52 TAPCELL_ASAP7_75t_L + PLACED ( 17442 16200 ) N ;
    - TAP_53 TAPCELL_ASAP7_75t_L + PLACED ( 17442 16470 ) FS ;
    - TAP_54 TAPCELL_ASAP7_75t_L + PLACED ( 17442 16740 ) N ;
    - TAP_55 TAPCELL_ASAP7_75t_L + PLACED ( 17442 17010 ) FS ;
    - TAP_56 TAPCELL_ASAP7_75t_L + PLACED ( 17442 17280 ) N ;
    - TAP_57 TAPCELL_ASAP7_75t_L + PLACED ( 17442 17550 ) FS ;
    - TAP_58 TAPCELL_ASAP7_75t_L + PLACED ( 17442 17820 ) N ;
    - TAP_59 TAPCELL_ASAP7_75t_L + PLACED ( 17442 18090 ) FS ;
    - TAP_60 TAPCELL_ASAP7_75t_L + PLACED ( 17442 18360 ) N ;
    - TAP_61 TAPCELL_ASAP7_75t_L + PLACED ( 17442 18630 ) FS ;
    - TAP_62 TAPCELL_ASAP7_75t_L + PLACED ( 17442 18900 ) N ;
    - TAP_63 TAPCELL_ASAP7_75t_L + PLACED ( 17442 19170 ) FS ;
    - TAP_64 TAPCELL_ASAP7_75t_L + PLACED ( 17442 19440 ) N ;
    - TAP_65 TAPCELL_ASAP7_75t_L + PLACED ( 17442 19710 ) FS ;
    - TAP_66 TAPCELL_ASAP7_75t_L + PLACED ( 17442 19980 ) N ;
    - TAP_67 TAPCELL_ASAP7_75t_L + PLACED ( 17442 20250 ) FS ;
    - TAP_68 TAPCELL_ASAP7_75t_L + PLACED ( 17442 20520 ) N ;
    - TAP_69 TAPCELL_ASAP7_75t_L + PLACED ( 17442 20790 ) FS ;
    - TAP_70 TAPCELL_ASAP7_75t_L + PLACED ( 17442 21060 ) N ;
    - TAP_71 TAPCELL_ASAP7_75t_L + PLACED ( 17442 21330 ) FS ;
    - TAP_72 TAPCELL_ASAP7_75t_L + PLACED ( 17442 21600 ) N ;
    - TAP_73 TAPCELL_ASAP7_75t_L + PLACED ( 17442 21870 ) FS ;
    - TAP_74 TAPCELL_ASAP7_75t_L + PLACED ( 17442 22140 ) N ;
    - TAP_75 TAPCELL_ASAP7_75t_L + PLACED ( 17442 22410 ) FS ;
    - TAP_76 TAPCELL_ASAP7_75t_L + PLACED ( 17442 22680 ) N ;
    - TAP_77 TAPCELL_ASAP7_75t_L + PLACED ( 17442 22950 ) FS ;
    - TAP_78 TAPCELL_ASAP7_75t_L + PLACED ( 17442 23220 ) N ;
    - TAP_79 TAPCELL_ASAP7_75t_L + PLACED ( 17442 23490 ) FS ;
    - TAP_80 TAPCELL_ASAP7_75t_L + PLACED ( 17442 23760 ) N ;
    - TAP_81 TAPCELL_ASAP7_75t_L + PLACED ( 17442 24030 ) FS ;
    - TAP_82 TAPCELL_ASAP7_75t_L + PLACED ( 17442 24300 ) N ;
    - TAP_83 TAPCELL_ASAP7_75t_L + PLACED ( 17442 24570 ) FS ;
    - TAP_84 TAPCELL_ASAP7_75t_L + PLACED ( 17442 24840 ) N ;
    - TAP_85 TAPCELL_ASAP7_75t_L + PLACED ( 17442 25110 ) FS ;
    - TAP_86 TAPCELL_ASAP7_75t_L + PLACED ( 17442 25380 ) N ;
    - TAP_87 TAPCELL_ASAP7_75t_L + PLACED ( 17442 25650 ) FS ;
    - TAP_88 TAPCELL_ASAP7_75t_L + PLACED ( 17442 25920 ) N ;
    - TAP_89 TAPCELL_ASAP7_75t_L + PLACED ( 17442 26190 ) FS ;
    - TAP_90 TAPCELL_ASAP7_75t_L + PLACED ( 17442 26460 ) N ;
    - TAP_91 TAPCELL_ASAP7_75t_L + PLACED ( 17442 26730 ) FS ;
    - TAP_92 TAPCELL_ASAP7_75t_L + PLACED ( 17442 27000 ) N ;
    - TAP_93 TAPCELL_ASAP7_75t_L + PLACED ( 17442 27270 ) FS ;
    - TAP_94 TAPCELL_ASAP7_75t_L + PLACED ( 17442 27540 ) N ;
    - TAP_95 TAPCELL_ASAP7_75t_L + PLACED ( 17442 27810 ) FS ;
    - TAP_96 TAPCELL_ASAP7_75t_L + PLACED ( 17442 28080 ) N ;
    - TAP_97 TAPCELL_ASAP7_75t_L + PLACED ( 17442 28350 ) FS ;
    - TAP_98 TAPCELL_ASAP7_75t_L + PLACED ( 17442 28620 ) N ;
    - TAP_99 TAPCELL_ASAP7_75t_L + PLACED ( 17442 28890 ) FS ;
    - TAP_100 TAPCELL_ASAP7_75t_L + PLACED ( 17442 29160 ) N ;
    - TAP_101 TAPCELL_ASAP7_75t_L + PLACED ( 17442 29430 ) FS ;
    - TAP_102 TAPCELL_ASAP7_75t_L + PLACED ( 17442 29700 ) N ;
    - TAP_103 TAPCELL_ASAP7_75t_L + PLACED ( 17442 29970 ) FS ;
    - TAP_104 TAPCELL_ASAP7_75t_L + PLACED ( 17442 30240 ) N ;
    - TAP_105 TAPCELL_ASAP7_75t_L + PLACED ( 17442 30510 ) FS ;
    - TAP_106 TAPCELL_ASAP7_75t_L + PLACED ( 17442 30780 ) N ;
    - TAP_107 TAPCELL_ASAP7_75t_L + PLACED ( 17442 31050 ) FS ;
    - TAP_108 TAPCELL_ASAP7_75t_L + PLACED ( 17442 31320 ) N ;
    - TAP_109 TAPCELL_ASAP7_75t_L + PLACED ( 17442 31590 ) FS ;
    - TAP_110 TAPCELL_ASAP7_75t_L + PLACED ( 17442 31860 ) N ;
    - TAP_111 TAPCELL_ASAP7_75t_L + PLACED ( 17442 32130 ) FS ;
    - TAP_112 TAPCELL_ASAP7_75t_L + PLACED ( 17442 32400 ) N ;
    - TAP_113 TAPCELL_ASAP7_75t_L + PLACED ( 17442 32670 ) FS ;
    - TAP_114 TAPCELL_ASAP7_75t_L + PLACED ( 17442 32940 ) N ;
    - TAP_115 TAPCELL_ASAP7_75t_L + PLACED ( 17442 33210 ) FS ;
    - TAP_116 TAPCELL_ASAP7_75t_L + PLACED ( 17442 33480 ) N ;
    - TAP_117 TAPCELL_ASAP7_75t_L + PLACED ( 17442 33750 ) FS ;
    - TAP_118 TAPCELL_ASAP7_75t_L + PLACED ( 17442 34020 ) N ;
    - TAP_119 TAPCELL_ASAP7_75t_L + PLACED ( 17442 34290 ) FS ;
    - TAP_120 TAPCELL_ASAP7_75t_L + PLACED ( 17442 34560 ) N ;
    - TAP_121 TAPCELL_ASAP7_75t_L + PLACED ( 17442 34830 ) FS ;
    - TAP_122 TAPCELL_ASAP7_75t_L + PLACED ( 17442 35100 ) N ;
    - TAP_123 TAPCELL_ASAP7_75t_L + PLACED ( 17442 35370 ) FS ;
    - TAP_124 TAPCELL_ASAP7_75t_L + PLACED ( 17442 35640 ) N ;
    - TAP_125 TAPCELL_ASAP7_75t_L + PLACED ( 17442 35910 ) FS ;
END COMPONENTS
END DESIGN
