# settings compact/checks.tcl
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 20250 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 160 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - PD_COL ( 1080 9720 ) ( 9720 19170 ) ;
END REGIONS
COMPONENTS 155 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
    - TAP_10 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - TAP_11 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
    - TAP_12 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4590 ) FS ;
    - TAP_14 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4860 ) N ;
    - TAP_15 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5130 ) FS ;
    - TAP_16 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5670 ) FS ;
    - TAP_18 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5940 ) N ;
    - TAP_19 TAPCELL_ASAP7_75t_R + PLACED ( 1080 6210 ) FS ;
    - TAP_20 TAPCELL_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
    - TAP_21 TAPCELL_ASAP7_75t_R + PLACED ( 1080 6750 ) FS ;
    - TAP_22 TAPCELL_ASAP7_75t_R + PLACED ( 1080 7020 ) N ;
    - TAP_23 TAPCELL_ASAP7_75t_R + PLACED ( 1080 7290 ) FS ;
    - TAP_24 TAPCELL_ASAP7_75t_R + PLACED ( 1080 7560 ) N ;
    - TAP_25 TAPCELL_ASAP7_75t_R + PLACED ( 1080 7830 ) FS ;
    - TAP_26 TAPCELL_ASAP7_75t_R + PLACED ( 1080 8100 ) N ;
    - TAP_27 TAPCELL_ASAP7_75t_R + PLACED ( 1080 8370 ) FS ;
    - TAP_28 TAPCELL_ASAP7_75t_R + PLACED ( 1080 8640 ) N ;
    - TAP_29 TAPCELL_ASAP7_75t_R + PLACED ( 1080 8910 ) FS ;
    - TAP_30 TAPCELL_ASAP7_75t_R + PLACED ( 1080 9180 ) N ;
    - TAP_31 TAPCELL_ASAP7_75t_R + PLACED ( 1080 9450 ) FS ;
    - TAP_32 TAPCELL_ASAP7_75t_R + PLACED ( 1080 9720 ) N ;
    - TAP_33 TAPCELL_ASAP7_75t_R + PLACED ( 1080 9990 ) FS ;
    - TAP_34 TAPCELL_ASAP7_75t_R + PLACED ( 1080 10260 ) N ;
    - TAP_35 TAPCELL_ASAP7_75t_R + PLACED ( 1080 10530 ) FS ;
    - TAP_36 TAPCELL_ASAP7_75t_R + PLACED ( 1080 10800 ) N ;
    - TAP_37 TAPCELL_ASAP7_75t_R + PLACED ( 1080 11070 ) FS ;
    - TAP_38 TAPCELL_ASAP7_75t_R + PLACED ( 1080 11340 ) N ;
    - TAP_39 TAPCELL_ASAP7_75t_R + PLACED ( 1080 11610 ) FS ;
    - TAP_40 TAPCELL_ASAP7_75t_R + PLACED ( 1080 11880 ) N ;
    - TAP_41 TAPCELL_ASAP7_75t_R + PLACED ( 1080 12150 ) FS ;
    - TAP_42 TAPCELL_ASAP7_75t_R + PLACED ( 1080 12420 ) N ;
    - TAP_43 TAPCELL_ASAP7_75t_R + PLACED ( 1080 12690 ) FS ;
    - TAP_44 TAPCELL_ASAP7_75t_R + PLACED ( 1080 12960 ) N ;
    - TAP_45 TAPCELL_ASAP7_75t_R + PLACED ( 1080 13230 ) FS ;
    - TAP_46 TAPCELL_ASAP7_75t_R + PLACED ( 1080 13500 ) N ;
    - TAP_47 TAPCELL_ASAP7_75t_R + PLACED ( 1080 13770 ) FS ;
    - TAP_48 TAPCELL_ASAP7_75t_R + PLACED ( 1080 14040 ) N ;
    - TAP_49 TAPCELL_ASAP7_75t_R + PLACED ( 1080 14310 ) FS ;
    - TAP_50 TAPCELL_ASAP7_75t_R + PLACED ( 1080 14580 ) N ;
    - TAP_51 TAPCELL_ASAP7_75t_R + PLACED ( 1080 14850 ) FS ;
    - TAP_52 TAPCELL_ASAP7_75t_R + PLACED ( 1080 15120 ) N ;
    - TAP_53 TAPCELL_ASAP7_75t_R + PLACED ( 1080 15390 ) FS ;
    - TAP_54 TAPCELL_ASAP7_75t_R + PLACED ( 1080 15660 ) N ;
    - TAP_55 TAPCELL_ASAP7_75t_R + PLACED ( 1080 15930 ) FS ;
    - u_lane\[0\].u_slice.port_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_lane\[1\].u_slice.port_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - u_lane\[2\].u_slice.port_q DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - u_lane\[3\].u_slice.port_q DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
    - u_merge.fill_0 ICGx8DC_ASAP7_75t_SL + PLACED ( 5508 1080 ) N ;
    - u_merge.fill_1 ICGx8DC_ASAP7_75t_SL + PLACED ( 1188 1350 ) FS ;
    - u_merge.fill_2 ICGx8DC_ASAP7_75t_SL + PLACED ( 3780 1350 ) FS ;
    - u_merge.fill_3 ICGx8DC_ASAP7_75t_SL + PLACED ( 6372 1350 ) FS ;
    - u_merge.fill_4 ICGx8DC_ASAP7_75t_SL + PLACED ( 1188 1620 ) N ;
    - u_merge.fill_5 ICGx8DC_ASAP7_75t_SL + PLACED ( 3780 1620 ) N ;
    - u_merge.fill_6 ICGx8DC_ASAP7_75t_SL + PLACED ( 6372 1620 ) N ;
    - u_merge.fill_7 ICGx8DC_ASAP7_75t_SL + PLACED ( 1188 1890 ) FS ;
    - u_merge.fill_8 ICGx8DC_ASAP7_75t_SL + PLACED ( 3780 1890 ) FS ;
    - u_merge.fill_9 ICGx8DC_ASAP7_75t_SL + PLACED ( 6372 1890 ) FS ;
    - u_merge.fill_10 ICGx8DC_ASAP7_75t_SL + PLACED ( 1188 2160 ) N ;
    - u_merge.fill_11 ICGx8DC_ASAP7_75t_SL + PLACED ( 3780 2160 ) N ;
    - u_merge.fill_12 ICGx8DC_ASAP7_75t_SL + PLACED ( 6372 2160 ) N ;
    - u_merge.fill_13 ICGx8DC_ASAP7_75t_SL + PLACED ( 1188 2430 ) FS ;
    - u_merge.fill_14 ICGx8DC_ASAP7_75t_SL + PLACED ( 3780 2430 ) FS ;
    - u_merge.fill_15 ICGx8DC_ASAP7_75t_SL + PLACED ( 6372 2430 ) FS ;
    - u_merge.fill_16 ICGx8DC_ASAP7_75t_SL + PLACED ( 1188 2700 ) N ;
    - u_merge.fill_17 ICGx8DC_ASAP7_75t_SL + PLACED ( 3780 2700 ) N ;
    - u_merge.fill_18 ICGx8DC_ASAP7_75t_SL + PLACED ( 6372 2700 ) N ;
    - u_merge.fill_19 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 2970 ) FS ;
    - u_merge.fill_20 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 2970 ) FS ;
    - u_merge.fill_21 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 2970 ) FS ;
    - u_merge.fill_22 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 3240 ) N ;
    - u_merge.fill_23 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
    - u_merge.fill_24 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 3240 ) N ;
    - u_merge.fill_25 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 3510 ) FS ;
    - u_merge.fill_26 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 3510 ) FS ;
    - u_merge.fill_27 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 3510 ) FS ;
    - u_merge.fill_28 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 3780 ) N ;
    - u_merge.fill_29 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 3780 ) N ;
    - u_merge.fill_30 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 3780 ) N ;
    - u_merge.fill_31 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 4050 ) FS ;
    - u_merge.fill_32 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 4050 ) FS ;
    - u_merge.fill_33 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 4050 ) FS ;
    - u_merge.fill_34 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 4320 ) N ;
    - u_merge.fill_35 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 4320 ) N ;
    - u_merge.fill_36 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 4320 ) N ;
    - u_merge.fill_37 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 4590 ) FS ;
    - u_merge.fill_38 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 4590 ) FS ;
    - u_merge.fill_39 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 4590 ) FS ;
    - u_merge.fill_40 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 4860 ) N ;
    - u_merge.fill_41 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 4860 ) N ;
    - u_merge.fill_42 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 4860 ) N ;
    - u_merge.fill_43 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 5130 ) FS ;
    - u_merge.fill_44 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 5130 ) FS ;
    - u_merge.fill_45 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 5130 ) FS ;
    - u_merge.fill_46 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 5400 ) N ;
    - u_merge.fill_47 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 5400 ) N ;
    - u_merge.fill_48 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 5400 ) N ;
    - u_merge.fill_49 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 5670 ) FS ;
    - u_merge.fill_50 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 5670 ) FS ;
    - u_merge.fill_51 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 5670 ) FS ;
    - u_merge.fill_52 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 5940 ) N ;
    - u_merge.fill_53 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 5940 ) N ;
    - u_merge.fill_54 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 5940 ) N ;
    - u_merge.fill_55 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 6210 ) FS ;
    - u_merge.fill_56 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 6210 ) FS ;
    - u_merge.fill_57 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 6210 ) FS ;
    - u_merge.fill_58 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 6480 ) N ;
    - u_merge.fill_59 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 6480 ) N ;
    - u_merge.fill_60 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 6480 ) N ;
    - u_merge.fill_61 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 6750 ) FS ;
    - u_merge.fill_62 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 6750 ) FS ;
    - u_merge.fill_63 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 6750 ) FS ;
    - u_merge.fill_64 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 7020 ) N ;
    - u_merge.fill_65 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 7020 ) N ;
    - u_merge.fill_66 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 7020 ) N ;
    - u_merge.fill_67 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 7290 ) FS ;
    - u_merge.fill_68 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 7290 ) FS ;
    - u_merge.fill_69 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 7290 ) FS ;
    - u_merge.fill_70 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 7560 ) N ;
    - u_merge.fill_71 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 7560 ) N ;
    - u_merge.fill_72 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 7560 ) N ;
    - u_merge.fill_73 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 7830 ) FS ;
    - u_merge.fill_74 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 7830 ) FS ;
    - u_merge.fill_75 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 7830 ) FS ;
    - u_merge.fill_76 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 8100 ) N ;
    - u_merge.fill_77 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 8100 ) N ;
    - u_merge.fill_78 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 8100 ) N ;
    - u_merge.fill_79 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 8370 ) FS ;
    - u_merge.fill_80 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 8370 ) FS ;
    - u_merge.fill_81 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 8370 ) FS ;
    - u_merge.fill_82 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 8640 ) N ;
    - u_merge.fill_83 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 8640 ) N ;
    - u_merge.fill_84 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 8640 ) N ;
    - u_merge.fill_85 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 8910 ) FS ;
    - u_merge.fill_86 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 8910 ) FS ;
    - u_merge.fill_87 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 8910 ) FS ;
    - u_merge.fill_88 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 9180 ) N ;
    - u_merge.fill_89 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 9180 ) N ;
    - u_merge.fill_90 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 9180 ) N ;
    - u_merge.fill_91 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 9450 ) FS ;
    - u_merge.fill_92 ICGx8DC_ASAP7_75t_R + PLACED ( 3780 9450 ) FS ;
    - u_merge.fill_93 ICGx8DC_ASAP7_75t_R + PLACED ( 6372 9450 ) FS ;
    - u_merge.fill_94 ICGx8DC_ASAP7_75t_R + PLACED ( 1188 9720 ) N ;
END COMPONENTS
PINS 54 ;
    - in_lvl_data[0] + NET in_lvl_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 1500 ) N ;
    - in_lvl_valid[0] + NET in_lvl_valid[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 1800 ) N ;
    - in_lvl_ready[0] + NET in_lvl_ready[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 2100 ) N ;
    - in_val_data[0] + NET in_val_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 2400 ) N ;
    - in_val_valid[0] + NET in_val_valid[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 2700 ) N ;
    - in_val_ready[0] + NET in_val_ready[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 3000 ) N ;
    - out_value[0] + NET out_value[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 3300 ) N ;
    - out_offset[0] + NET out_offset[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 3600 ) N ;
    - out_validity[0] + NET out_validity[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 3900 ) N ;
    - out_level[0] + NET out_level[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 4200 ) N ;
    - in_lvl_data[1] + NET in_lvl_data[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 4500 ) N ;
    - in_lvl_valid[1] + NET in_lvl_valid[1] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 4800 ) N ;
    - in_lvl_ready[1] + NET in_lvl_ready[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 5100 ) N ;
    - in_val_data[1] + NET in_val_data[1] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 5400 ) N ;
    - in_val_valid[1] + NET in_val_valid[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 5700 ) N ;
    - in_val_ready[1] + NET in_val_ready[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 6000 ) N ;
    - out_value[1] + NET out_value[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 6300 ) N ;
    - out_offset[1] + NET out_offset[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 6600 ) N ;
    - out_validity[1] + NET out_validity[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 6900 ) N ;
    - out_level[1] + NET out_level[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 7200 ) N ;
    - in_lvl_data[2] + NET in_lvl_data[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 7500 ) N ;
    - in_lvl_valid[2] + NET in_lvl_valid[2] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 7800 ) N ;
    - in_lvl_ready[2] + NET in_lvl_ready[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 8100 ) N ;
    - in_val_data[2] + NET in_val_data[2] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 8400 ) N ;
    - in_val_valid[2] + NET in_val_valid[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 8700 ) N ;
    - in_val_ready[2] + NET in_val_ready[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 9000 ) N ;
    - out_value[2] + NET out_value[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 9300 ) N ;
    - out_offset[2] + NET out_offset[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 9600 ) N ;
    - out_validity[2] + NET out_validity[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 9900 ) N ;
    - out_level[2] + NET out_level[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 10200 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 10500 ) N ;
    - out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 10800 ) N ;
    - out_end + NET out_end + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 11100 ) N ;
    - in_lvl_data[3] + NET in_lvl_data[3] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 11400 ) N ;
    - in_lvl_valid[3] + NET in_lvl_valid[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 11700 ) N ;
    - in_lvl_ready[3] + NET in_lvl_ready[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 12000 ) N ;
    - in_val_data[3] + NET in_val_data[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 12300 ) N ;
    - in_val_valid[3] + NET in_val_valid[3] + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 12600 ) N ;
    - in_val_ready[3] + NET in_val_ready[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 12900 ) N ;
    - out_value[3] + NET out_value[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 13200 ) N ;
    - out_offset[3] + NET out_offset[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 13500 ) N ;
    - out_validity[3] + NET out_validity[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 13800 ) N ;
    - out_level[3] + NET out_level[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 14100 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 3000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 3600 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 4200 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 4800 ) N ;
    - col_iso + NET col_iso + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 5400 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 6000 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 6600 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 7200 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 7800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 8400 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 10800 9000 ) N ;
END PINS
NETS 54 ;
    - in_lvl_data[0] ( PIN in_lvl_data[0] ) ( u_lane\[0\].u_slice.port_q D ) ;
    - out_value[0] ( u_lane\[0\].u_slice.port_q QN ) ( PIN out_value[0] ) ;
    - in_lvl_data[1] ( PIN in_lvl_data[1] ) ( u_lane\[1\].u_slice.port_q D ) ;
    - out_value[1] ( u_lane\[1\].u_slice.port_q QN ) ( PIN out_value[1] ) ;
    - in_lvl_data[2] ( PIN in_lvl_data[2] ) ( u_lane\[2\].u_slice.port_q D ) ;
    - out_value[2] ( u_lane\[2\].u_slice.port_q QN ) ( PIN out_value[2] ) ;
    - in_lvl_data[3] ( PIN in_lvl_data[3] ) ( u_lane\[3\].u_slice.port_q D ) ;
    - out_value[3] ( u_lane\[3\].u_slice.port_q QN ) ( PIN out_value[3] ) ;
    - clk_core ( PIN clk_core ) ( u_lane\[0\].u_slice.port_q CLK ) ( u_lane\[1\].u_slice.port_q CLK ) ( u_lane\[2\].u_slice.port_q CLK ) ( u_lane\[3\].u_slice.port_q CLK ) ;
    - in_lvl_valid[0] ( PIN in_lvl_valid[0] ) ;
    - in_lvl_ready[0] ( PIN in_lvl_ready[0] ) ;
    - in_val_data[0] ( PIN in_val_data[0] ) ;
    - in_val_valid[0] ( PIN in_val_valid[0] ) ;
    - in_val_ready[0] ( PIN in_val_ready[0] ) ;
    - out_offset[0] ( PIN out_offset[0] ) ;
    - out_validity[0] ( PIN out_validity[0] ) ;
    - out_level[0] ( PIN out_level[0] ) ;
    - in_lvl_valid[1] ( PIN in_lvl_valid[1] ) ;
    - in_lvl_ready[1] ( PIN in_lvl_ready[1] ) ;
    - in_val_data[1] ( PIN in_val_data[1] ) ;
    - in_val_valid[1] ( PIN in_val_valid[1] ) ;
    - in_val_ready[1] ( PIN in_val_ready[1] ) ;
    - out_offset[1] ( PIN out_offset[1] ) ;
    - out_validity[1] ( PIN out_validity[1] ) ;
    - out_level[1] ( PIN out_level[1] ) ;
    - in_lvl_valid[2] ( PIN in_lvl_valid[2] ) ;
    - in_lvl_ready[2] ( PIN in_lvl_ready[2] ) ;
    - in_val_data[2] ( PIN in_val_data[2] ) ;
    - in_val_valid[2] ( PIN in_val_valid[2] ) ;
    - in_val_ready[2] ( PIN in_val_ready[2] ) ;
    - out_offset[2] ( PIN out_offset[2] ) ;
    - out_validity[2] ( PIN out_validity[2] ) ;
    - out_level[2] ( PIN out_level[2] ) ;
    - out_valid ( PIN out_valid ) ;
    - out_ready ( PIN out_ready ) ;
    - out_end ( PIN out_end ) ;
    - in_lvl_valid[3] ( PIN in_lvl_valid[3] ) ;
    - in_lvl_ready[3] ( PIN in_lvl_ready[3] ) ;
    - in_val_data[3] ( PIN in_val_data[3] ) ;
    - in_val_valid[3] ( PIN in_val_valid[3] ) ;
    - in_val_ready[3] ( PIN in_val_ready[3] ) ;
    - out_offset[3] ( PIN out_offset[3] ) ;
    - out_validity[3] ( PIN out_validity[3] ) ;
    - out_level[3] ( PIN out_level[3] ) ;
    - pclk ( PIN pclk ) ;
    - rst_core_n ( PIN rst_core_n ) ;
    - presetn ( PIN presetn ) ;
    - col_iso ( PIN col_iso ) ;
    - apb_psel ( PIN apb_psel ) ;
    - apb_prdata[0] ( PIN apb_prdata[0] ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_mode ( PIN scan_mode ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
