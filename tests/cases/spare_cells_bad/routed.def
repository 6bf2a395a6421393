VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 112 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - load_0 BUFx24_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - load_1 BUFx24_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - load_2 BUFx24_ASAP7_75t_L + PLACED ( 12000 0 ) N ;
    - load_3 BUFx24_ASAP7_75t_L + PLACED ( 14000 0 ) N ;
    - load_4 BUFx24_ASAP7_75t_L + PLACED ( 16000 0 ) N ;
    - load_5 BUFx24_ASAP7_75t_L + PLACED ( 18000 0 ) N ;
    - load_6 BUFx24_ASAP7_75t_L + PLACED ( 20000 0 ) N ;
    - load_7 BUFx24_ASAP7_75t_L + PLACED ( 22000 0 ) N ;
    - load_8 BUFx24_ASAP7_75t_L + PLACED ( 24000 0 ) N ;
    - load_9 BUFx24_ASAP7_75t_L + PLACED ( 26000 0 ) N ;
    - load_10 BUFx24_ASAP7_75t_L + PLACED ( 28000 0 ) N ;
    - load_11 BUFx24_ASAP7_75t_L + PLACED ( 30000 0 ) N ;
    - load_12 BUFx24_ASAP7_75t_L + PLACED ( 32000 0 ) N ;
    - load_13 BUFx24_ASAP7_75t_L + PLACED ( 34000 0 ) N ;
    - load_14 BUFx24_ASAP7_75t_L + PLACED ( 36000 0 ) N ;
    - load_15 BUFx24_ASAP7_75t_L + PLACED ( 38000 0 ) N ;
    - load_16 BUFx24_ASAP7_75t_L + PLACED ( 40000 0 ) N ;
    - load_17 BUFx24_ASAP7_75t_L + PLACED ( 42000 0 ) N ;
    - load_18 BUFx24_ASAP7_75t_L + PLACED ( 44000 0 ) N ;
    - load_19 BUFx24_ASAP7_75t_L + PLACED ( 46000 0 ) N ;
    - load_20 BUFx24_ASAP7_75t_L + PLACED ( 48000 0 ) N ;
    - load_21 BUFx24_ASAP7_75t_L + PLACED ( 50000 0 ) N ;
    - load_22 BUFx24_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - load_23 BUFx24_ASAP7_75t_L + PLACED ( 2000 270 ) FS ;
    - load_24 BUFx24_ASAP7_75t_L + PLACED ( 4000 270 ) FS ;
    - load_25 BUFx24_ASAP7_75t_L + PLACED ( 6000 270 ) FS ;
    - load_26 BUFx24_ASAP7_75t_L + PLACED ( 8000 270 ) FS ;
    - load_27 BUFx24_ASAP7_75t_L + PLACED ( 10000 270 ) FS ;
    - load_28 BUFx24_ASAP7_75t_L + PLACED ( 12000 270 ) FS ;
    - load_29 BUFx24_ASAP7_75t_L + PLACED ( 14000 270 ) FS ;
    - load_30 BUFx24_ASAP7_75t_L + PLACED ( 16000 270 ) FS ;
    - load_31 BUFx24_ASAP7_75t_L + PLACED ( 18000 270 ) FS ;
    - load_32 BUFx24_ASAP7_75t_L + PLACED ( 20000 270 ) FS ;
    - load_33 BUFx24_ASAP7_75t_L + PLACED ( 22000 270 ) FS ;
    - load_34 BUFx24_ASAP7_75t_L + PLACED ( 24000 270 ) FS ;
    - load_35 BUFx24_ASAP7_75t_L + PLACED ( 26000 270 ) FS ;
    - load_36 BUFx24_ASAP7_75t_L + PLACED ( 28000 270 ) FS ;
    - load_37 BUFx24_ASAP7_75t_L + PLACED ( 30000 270 ) FS ;
    - load_38 BUFx24_ASAP7_75t_L + PLACED ( 32000 270 ) FS ;
    - load_39 BUFx24_ASAP7_75t_L + PLACED ( 34000 270 ) FS ;
    - load_40 BUFx24_ASAP7_75t_L + PLACED ( 36000 270 ) FS ;
    - load_41 BUFx24_ASAP7_75t_L + PLACED ( 38000 270 ) FS ;
    - load_42 BUFx24_ASAP7_75t_L + PLACED ( 40000 270 ) FS ;
    - load_43 BUFx24_ASAP7_75t_L + PLACED ( 42000 270 ) FS ;
    - load_44 BUFx24_ASAP7_75t_L + PLACED ( 44000 270 ) FS ;
    - load_45 BUFx24_ASAP7_75t_L + PLACED ( 46000 270 ) FS ;
    - load_46 BUFx24_ASAP7_75t_L + PLACED ( 48000 270 ) FS ;
    - load_47 BUFx24_ASAP7_75t_L + PLACED ( 50000 270 ) FS ;
    - load_48 BUFx24_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - load_49 BUFx24_ASAP7_75t_L + PLACED ( 2000 540 ) N ;
    - load_50 BUFx24_ASAP7_75t_L + PLACED ( 4000 540 ) N ;
    - load_51 BUFx24_ASAP7_75t_L + PLACED ( 6000 540 ) N ;
    - load_52 BUFx24_ASAP7_75t_L + PLACED ( 8000 540 ) N ;
    - load_53 BUFx24_ASAP7_75t_L + PLACED ( 10000 540 ) N ;
    - load_54 BUFx24_ASAP7_75t_L + PLACED ( 12000 540 ) N ;
    - load_55 BUFx24_ASAP7_75t_L + PLACED ( 14000 540 ) N ;
    - load_56 BUFx24_ASAP7_75t_L + PLACED ( 16000 540 ) N ;
    - load_57 BUFx24_ASAP7_75t_L + PLACED ( 18000 540 ) N ;
    - load_58 BUFx24_ASAP7_75t_L + PLACED ( 20000 540 ) N ;
    - load_59 BUFx24_ASAP7_75t_L + PLACED ( 22000 540 ) N ;
    - load_60 BUFx24_ASAP7_75t_L + PLACED ( 24000 540 ) N ;
    - load_61 BUFx24_ASAP7_75t_L + PLACED ( 26000 540 ) N ;
    - load_62 BUFx24_ASAP7_75t_L + PLACED ( 28000 540 ) N ;
    - load_63 BUFx24_ASAP7_75t_L + PLACED ( 30000 540 ) N ;
    - load_64 BUFx24_ASAP7_75t_L + PLACED ( 32000 540 ) N ;
    - load_65 BUFx24_ASAP7_75t_L + PLACED ( 34000 540 ) N ;
    - load_66 BUFx24_ASAP7_75t_L + PLACED ( 36000 540 ) N ;
    - load_67 BUFx24_ASAP7_75t_L + PLACED ( 38000 540 ) N ;
    - load_68 BUFx24_ASAP7_75t_L + PLACED ( 40000 540 ) N ;
    - load_69 BUFx24_ASAP7_75t_L + PLACED ( 42000 540 ) N ;
    - load_70 BUFx24_ASAP7_75t_L + PLACED ( 44000 540 ) N ;
    - load_71 BUFx24_ASAP7_75t_L + PLACED ( 46000 540 ) N ;
    - load_72 BUFx24_ASAP7_75t_L + PLACED ( 48000 540 ) N ;
    - load_73 BUFx24_ASAP7_75t_L + PLACED ( 50000 540 ) N ;
    - load_74 BUFx24_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
    - load_75 BUFx24_ASAP7_75t_L + PLACED ( 2000 810 ) FS ;
    - load_76 BUFx24_ASAP7_75t_L + PLACED ( 4000 810 ) FS ;
    - load_77 BUFx24_ASAP7_75t_L + PLACED ( 6000 810 ) FS ;
    - load_78 BUFx24_ASAP7_75t_L + PLACED ( 8000 810 ) FS ;
    - load_79 BUFx24_ASAP7_75t_L + PLACED ( 10000 810 ) FS ;
    - load_80 BUFx24_ASAP7_75t_L + PLACED ( 12000 810 ) FS ;
    - load_81 BUFx24_ASAP7_75t_L + PLACED ( 14000 810 ) FS ;
    - load_82 BUFx24_ASAP7_75t_L + PLACED ( 16000 810 ) FS ;
    - load_83 BUFx24_ASAP7_75t_L + PLACED ( 18000 810 ) FS ;
    - load_84 BUFx24_ASAP7_75t_L + PLACED ( 20000 810 ) FS ;
    - load_85 BUFx24_ASAP7_75t_L + PLACED ( 22000 810 ) FS ;
    - load_86 BUFx24_ASAP7_75t_L + PLACED ( 24000 810 ) FS ;
    - load_87 BUFx24_ASAP7_75t_L + PLACED ( 26000 810 ) FS ;
    - load_88 BUFx24_ASAP7_75t_L + PLACED ( 28000 810 ) FS ;
    - load_89 BUFx24_ASAP7_75t_L + PLACED ( 30000 810 ) FS ;
    - load_90 BUFx24_ASAP7_75t_L + PLACED ( 32000 810 ) FS ;
    - load_91 BUFx24_ASAP7_75t_L + PLACED ( 34000 810 ) FS ;
    - load_92 BUFx24_ASAP7_75t_L + PLACED ( 36000 810 ) FS ;
    - load_93 BUFx24_ASAP7_75t_L + PLACED ( 38000 810 ) FS ;
    - load_94 BUFx24_ASAP7_75t_L + PLACED ( 40000 810 ) FS ;
    - load_95 BUFx24_ASAP7_75t_L + PLACED ( 42000 810 ) FS ;
    - load_96 BUFx24_ASAP7_75t_L + PLACED ( 44000 810 ) FS ;
    - load_97 BUFx24_ASAP7_75t_L + PLACED ( 46000 810 ) FS ;
    - load_98 BUFx24_ASAP7_75t_L + PLACED ( 48000 810 ) FS ;
    - load_99 BUFx24_ASAP7_75t_L + PLACED ( 50000 810 ) FS ;
    - spare_a_tie TIELOx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - spare_a_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - spare_a_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - spare_a_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - spare_a_inv_0 INVx2_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - spare_a_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - spare_a_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - spare_a_icg_0 ICGx1_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clock_leaf ( clock_buffer Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( spare_a_sdfh_0 CLK ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( flop_0 SI ) ;
    - flop_0_scan_q ( flop_0 QN ) ( spare_a_sdfh_0 SI ) ;
    - spare_a_sdfh_0_scan_q ( spare_a_sdfh_0 QN ) ( flop_1 SI ) ;
    - scan_out ( flop_1 QN ) ( PIN scan_out ) ;
    - data ( PIN data ) ( logic_0 A ) ( logic_0 B ) ( flop_0 D ) ;
    - logic_out ( logic_0 Y ) ( flop_1 D ) ( spare_a_inv_0 A ) ;
    - spare_a_low ( spare_a_tie L ) ( spare_a_sdfh_0 D ) ( spare_a_sdfh_0 SE ) ( spare_a_nand2_0 A ) ( spare_a_nand2_0 B ) ( spare_a_nor2_0 A ) ( spare_a_nor2_0 B ) ( spare_a_buf_0 A ) ( spare_a_ao22_0 A1 ) ( spare_a_ao22_0 A2 ) ( spare_a_ao22_0 B1 ) ( spare_a_ao22_0 B2 ) ( spare_a_icg_0 CLK ) ( spare_a_icg_0 ENA ) ( spare_a_icg_0 SE ) ( flop_0 SE ) ( flop_1 SE ) ;
END NETS
END DESIGN
