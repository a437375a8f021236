VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2132160 1421280 ) ;
COMPONENTS 259 ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 982560 926100 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 10080 11340 ) N ;
    - FILLER_0_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 17760 11340 ) N ;
    - _23607_ sg13g2_nor2_1 + PLACED ( 743040 990360 ) FS ;
    - _23770_ sg13g2_o21ai_1 + PLACED ( 918720 990360 ) FS ;
    - _23944_ sg13g2_a22oi_1 + PLACED ( 1064640 548100 ) N ;
    - _24102_ sg13g2_inv_1 + PLACED ( 507360 241920 ) FS ;
    - _24258_ sg13g2_nand4_1 + PLACED ( 820800 672840 ) FS ;
    - _24436_ sg13g2_nor3_1 + PLACED ( 819360 257040 ) FS ;
    - _24589_ sg13g2_xor2_1 + PLACED ( 715680 551880 ) FS ;
    - _24745_ sg13g2_nor2_1 + PLACED ( 971520 585900 ) N ;
    - _24920_ sg13g2_inv_1 + PLACED ( 896640 1194480 ) FS ;
    - _25125_ sg13g2_a22oi_1 + PLACED ( 631680 918540 ) N ;
    - _25314_ sg13g2_nand2_1 + PLACED ( 458400 1266300 ) N ;
    - _25475_ sg13g2_xor2_1 + PLACED ( 405120 1266300 ) N ;
    - _25628_ sg13g2_a22oi_1 + PLACED ( 649920 1277640 ) FS ;
    - _25799_ sg13g2_a22oi_1 + PLACED ( 317280 907200 ) FS ;
    - _25961_ sg13g2_a22oi_1 + PLACED ( 292800 994140 ) N ;
    - _26112_ sg13g2_nand2_1 + PLACED ( 655680 960120 ) FS ;
    - _26271_ sg13g2_nand4_1 + PLACED ( 535200 1013040 ) FS ;
    - _26423_ sg13g2_nand2_1 + PLACED ( 578880 1009260 ) N ;
    - _26573_ sg13g2_nand2_1 + PLACED ( 1496640 1190700 ) N ;
    - _26738_ sg13g2_a22oi_1 + PLACED ( 696000 1001700 ) N ;
    - _26901_ sg13g2_a22oi_1 + PLACED ( 810720 1115100 ) N ;
    - _27051_ sg13g2_xnor2_1 + PLACED ( 346080 1285200 ) FS ;
    - _27201_ sg13g2_inv_1 + PLACED ( 364800 1232280 ) FS ;
    - _27387_ sg13g2_o21ai_1 + PLACED ( 625440 710640 ) FS ;
    - _27546_ sg13g2_nand2_1 + PLACED ( 669120 854280 ) FS ;
    - _27697_ sg13g2_nand2_1 + PLACED ( 634080 635040 ) FS ;
    - _27850_ sg13g2_nand2_1 + PLACED ( 739200 888300 ) N ;
    - _28006_ sg13g2_a22oi_1 + PLACED ( 699360 907200 ) FS ;
    - _28165_ sg13g2_xor2_1 + PLACED ( 369120 616140 ) N ;
    - _28357_ sg13g2_a21oi_1 + PLACED ( 405120 1054620 ) N ;
    - _28530_ sg13g2_o21ai_1 + PLACED ( 327360 1130220 ) N ;
    - _28683_ sg13g2_nand2_1 + PLACED ( 528480 1107540 ) N ;
    - _28849_ sg13g2_a21o_1 + PLACED ( 638400 1156680 ) FS ;
    - _29002_ sg13g2_inv_1 + PLACED ( 463680 1088640 ) FS ;
    - _29156_ sg13g2_inv_1 + PLACED ( 1773120 1099980 ) N ;
    - _29346_ sg13g2_xor2_1 + PLACED ( 538080 1092420 ) N ;
    - _29520_ sg13g2_nand2_1 + PLACED ( 755520 1092420 ) N ;
    - _29706_ sg13g2_a21oi_1 + PLACED ( 366240 1311660 ) N ;
    - _29904_ sg13g2_a21oi_1 + PLACED ( 343680 1288980 ) N ;
    - _30056_ sg13g2_inv_1 + PLACED ( 730080 1247400 ) FS ;
    - _30236_ sg13g2_nor3_1 + PLACED ( 745920 918540 ) N ;
    - _30388_ sg13g2_nor2b_1 + PLACED ( 619200 1243620 ) N ;
    - _30540_ sg13g2_a22oi_1 + PLACED ( 512640 1168020 ) N ;
    - _30693_ sg13g2_nor2b_1 + PLACED ( 384960 1081080 ) FS ;
    - _30844_ sg13g2_a21o_1 + PLACED ( 394560 1164240 ) FS ;
    - _30995_ sg13g2_nor2b_1 + PLACED ( 517920 1175580 ) N ;
    - _31145_ sg13g2_xor2_1 + PLACED ( 515520 1137780 ) N ;
    - _31295_ sg13g2_xor2_1 + PLACED ( 318720 1152900 ) N ;
    - _31445_ sg13g2_a21oi_1 + PLACED ( 538560 1134000 ) FS ;
    - _31599_ sg13g2_nor2_1 + PLACED ( 801120 1190700 ) N ;
    - _31749_ sg13g2_a22oi_1 + PLACED ( 661440 1183140 ) N ;
    - _31899_ sg13g2_a21oi_1 + PLACED ( 395520 1137780 ) N ;
    - _32049_ sg13g2_a22oi_1 + PLACED ( 532320 1043280 ) FS ;
    - _32199_ sg13g2_inv_1 + PLACED ( 753120 1183140 ) N ;
    - _32349_ sg13g2_a22oi_1 + PLACED ( 563040 1141560 ) FS ;
    - _32499_ sg13g2_o21ai_1 + PLACED ( 471840 1220940 ) N ;
    - _32651_ sg13g2_nand3_1 + PLACED ( 289920 1149120 ) FS ;
    - _32803_ sg13g2_nand3_1 + PLACED ( 808800 1077300 ) N ;
    - _32981_ sg13g2_inv_1 + PLACED ( 1901280 994140 ) N ;
    - _33133_ sg13g2_xor2_1 + PLACED ( 1841760 960120 ) FS ;
    - _33286_ sg13g2_nand2_1 + PLACED ( 1747200 1009260 ) N ;
    - _33436_ sg13g2_xnor2_1 + PLACED ( 1784640 960120 ) FS ;
    - _33590_ sg13g2_nor2_1 + PLACED ( 1795680 922320 ) FS ;
    - _33741_ sg13g2_a221oi_1 + PLACED ( 1778400 1081080 ) FS ;
    - _33893_ sg13g2_nor3_1 + PLACED ( 1801440 1069740 ) N ;
    - _34077_ sg13g2_xnor2_1 + PLACED ( 1826400 1126440 ) FS ;
    - _34232_ sg13g2_nand2_1 + PLACED ( 1581600 1152900 ) N ;
    - _34382_ sg13g2_xor2_1 + PLACED ( 1616160 1016820 ) N ;
    - _34532_ sg13g2_nand2_1 + PLACED ( 1315680 1198260 ) N ;
    - _34682_ sg13g2_nand2_1 + PLACED ( 1520640 1262520 ) FS ;
    - _34832_ sg13g2_nor2_1 + PLACED ( 1564800 1171800 ) FS ;
    - _34982_ sg13g2_o21ai_1 + PLACED ( 1578720 1047060 ) N ;
    - _35132_ sg13g2_xnor2_1 + PLACED ( 1412160 1134000 ) FS ;
    - _35282_ sg13g2_xor2_1 + PLACED ( 1185600 1179360 ) FS ;
    - _35432_ sg13g2_o21ai_1 + PLACED ( 1292160 1296540 ) N ;
    - _35582_ sg13g2_o21ai_1 + PLACED ( 1253280 1058400 ) FS ;
    - _35732_ sg13g2_o21ai_1 + PLACED ( 1118880 1126440 ) FS ;
    - _35882_ sg13g2_xnor2_1 + PLACED ( 1131840 1251180 ) N ;
    - _36033_ sg13g2_a22oi_1 + PLACED ( 1447680 1186920 ) FS ;
    - _36186_ sg13g2_xnor2_1 + PLACED ( 1479360 1304100 ) N ;
    - _36336_ sg13g2_xnor2_1 + PLACED ( 1475520 1270080 ) FS ;
    - _36488_ sg13g2_nor2_1 + PLACED ( 1507200 1047060 ) N ;
    - _36638_ sg13g2_nand2_1 + PLACED ( 1457280 1092420 ) N ;
    - _36803_ sg13g2_a21o_1 + PLACED ( 1460160 1062180 ) N ;
    - _36953_ sg13g2_xnor2_1 + PLACED ( 1494240 1073520 ) FS ;
    - _37108_ sg13g2_o21ai_1 + PLACED ( 1370880 1224720 ) FS ;
    - _37258_ sg13g2_nand2b_1 + PLACED ( 1365600 1149120 ) FS ;
    - _37414_ sg13g2_nand2_1 + PLACED ( 1334400 1103760 ) FS ;
    - _37569_ sg13g2_nor2_1 + PLACED ( 1337760 1047060 ) N ;
    - _37719_ sg13g2_a22oi_1 + PLACED ( 1183680 1243620 ) N ;
    - _37869_ sg13g2_o21ai_1 + PLACED ( 1211520 1258740 ) N ;
    - _38023_ sg13g2_nor2_1 + PLACED ( 1248000 1228500 ) N ;
    - _38173_ sg13g2_nor2_1 + PLACED ( 1271520 1281420 ) N ;
    - _38323_ sg13g2_nor2_1 + PLACED ( 1132320 1047060 ) N ;
    - _38476_ sg13g2_a21oi_1 + PLACED ( 1161120 1001700 ) N ;
    - _38626_ sg13g2_a22oi_1 + PLACED ( 1186080 1024380 ) N ;
    - _38780_ sg13g2_nand2b_1 + PLACED ( 1199520 1073520 ) FS ;
    - _38930_ sg13g2_a22oi_1 + PLACED ( 1188000 1126440 ) FS ;
    - _39080_ sg13g2_nor2_1 + PLACED ( 1057440 1084860 ) N ;
    - _39232_ sg13g2_nand2_1 + PLACED ( 1045920 1183140 ) N ;
    - _39384_ sg13g2_nand2_1 + PLACED ( 1067040 1168020 ) N ;
    - _39536_ sg13g2_a22oi_1 + PLACED ( 1071360 1224720 ) FS ;
    - _39702_ sg13g2_a22oi_1 + PLACED ( 1630560 952560 ) FS ;
    - _39914_ sg13g2_nor2_1 + PLACED ( 1401600 982800 ) FS ;
    - _40083_ sg13g2_a22oi_1 + PLACED ( 1186560 960120 ) FS ;
    - _40238_ sg13g2_a22oi_1 + PLACED ( 1172640 971460 ) N ;
    - _40389_ sg13g2_nand4_1 + PLACED ( 1511520 842940 ) N ;
    - _40541_ sg13g2_o21ai_1 + PLACED ( 1281120 982800 ) FS ;
    - _40693_ sg13g2_o21ai_1 + PLACED ( 1506240 982800 ) FS ;
    - _40892_ sg13g2_a22oi_1 + PLACED ( 1422720 952560 ) FS ;
    - _41068_ sg13g2_a22oi_1 + PLACED ( 1485600 945000 ) FS ;
    - _41228_ sg13g2_nand2_1 + PLACED ( 1229760 975240 ) FS ;
    - _41383_ sg13g2_a221oi_1 + PLACED ( 1522080 952560 ) FS ;
    - _41533_ sg13g2_a22oi_1 + PLACED ( 1304640 956340 ) N ;
    - _41689_ sg13g2_a22oi_1 + PLACED ( 1208640 982800 ) FS ;
    - _41840_ sg13g2_a22oi_1 + PLACED ( 1249440 699300 ) N ;
    - _41998_ sg13g2_a22oi_1 + PLACED ( 1325760 706860 ) N ;
    - _42157_ sg13g2_a22oi_1 + PLACED ( 1062720 850500 ) N ;
    - _42310_ sg13g2_nand2_1 + PLACED ( 1137120 185220 ) N ;
    - _42460_ sg13g2_inv_1 + PLACED ( 1238880 166320 ) FS ;
    - _42612_ sg13g2_o21ai_1 + PLACED ( 1202880 275940 ) N ;
    - _42764_ sg13g2_inv_1 + PLACED ( 451200 551880 ) FS ;
    - _42916_ sg13g2_inv_1 + PLACED ( 989760 699300 ) N ;
    - _43066_ sg13g2_nand2b_1 + PLACED ( 941280 982800 ) FS ;
    - _43220_ sg13g2_a221oi_1 + PLACED ( 945600 918540 ) N ;
    - _43382_ sg13g2_o21ai_1 + PLACED ( 722400 207900 ) N ;
    - _43538_ sg13g2_xnor2_1 + PLACED ( 900960 948780 ) N ;
    - _43695_ sg13g2_a22oi_1 + PLACED ( 601920 207900 ) N ;
    - _43850_ sg13g2_a221oi_1 + PLACED ( 894720 876960 ) FS ;
    - _44010_ sg13g2_a22oi_1 + PLACED ( 544800 578340 ) N ;
    - _44170_ sg13g2_a21oi_1 + PLACED ( 514560 680400 ) FS ;
    - _44327_ sg13g2_nor2_1 + PLACED ( 887520 899640 ) FS ;
    - _44477_ sg13g2_nand2_1 + PLACED ( 582720 162540 ) N ;
    - _44630_ sg13g2_nand2_1 + PLACED ( 838080 1134000 ) FS ;
    - _44780_ sg13g2_nand3_1 + PLACED ( 753600 567000 ) FS ;
    - _44933_ sg13g2_inv_1 + PLACED ( 871680 604800 ) FS ;
    - _45087_ sg13g2_xnor2_1 + PLACED ( 882240 230580 ) N ;
    - _45242_ sg13g2_a22oi_1 + PLACED ( 960000 204120 ) FS ;
    - _45399_ sg13g2_o21ai_1 + PLACED ( 721440 264600 ) FS ;
    - _45554_ sg13g2_nor4_1 + PLACED ( 1188000 162540 ) N ;
    - _45731_ sg13g2_nand4_1 + PLACED ( 1217280 257040 ) FS ;
    - _45889_ sg13g2_nand4_1 + PLACED ( 1111680 551880 ) FS ;
    - _46039_ sg13g2_nand4_1 + PLACED ( 894720 1296540 ) N ;
    - _46190_ sg13g2_nor3_1 + PLACED ( 711360 623700 ) N ;
    - _46341_ sg13g2_nand2_1 + PLACED ( 1073760 170100 ) N ;
    - clkbuf_2_0_0_rclk sg13g2_buf_4
      + SOURCE TIMING + PLACED ( 1441440 166320 ) FS ;
    - clkbuf_4_8_0_pclk_region_4 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1337760 1073520 ) FS ;
    - clkbuf_leaf_14__00761_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1501920 1254960 ) FS ;
    - clkbuf_leaf_21__00761_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1524000 1217160 ) FS ;
    - clkbuf_leaf_32_pclk_region_3 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 762240 593460 ) N ;
    - clkbuf_leaf_4__00762_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1145760 1107540 ) N ;
    - clkbuf_leaf_6__00785_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 757440 192780 ) N ;
    - fanout74363 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1777920 1118880 ) FS ;
    - fanout75610 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 817440 1236060 ) N ;
    - fanout80254 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 620640 585900 ) N ;
    - fanout80404 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 507360 956340 ) N ;
    - fanout_tree_0_inverted_7 sg13g2_buf_2 + PLACED ( 744960 941220 ) N ;
    - fanout_tree_17_inverted_1 sg13g2_buf_2 + PLACED ( 1207200 967680 ) FS ;
    - fanout_tree_1_2 sg13g2_buf_1 + PLACED ( 506400 585900 ) N ;
    - fanout_tree_1_95 sg13g2_buf_1 + PLACED ( 652800 967680 ) FS ;
    - fanout_tree_26_inverted_19 sg13g2_buf_4 + PLACED ( 395040 1266300 ) N ;
    - fanout_tree_27_91 sg13g2_buf_2 + PLACED ( 1128960 1326780 ) N ;
    - fanout_tree_30_118 sg13g2_buf_1 + PLACED ( 691200 268380 ) N ;
    - fanout_tree_30_253 sg13g2_buf_1 + PLACED ( 523200 1081080 ) FS ;
    - fanout_tree_30_389 sg13g2_buf_1 + PLACED ( 945600 275940 ) N ;
    - fanout_tree_30_523 sg13g2_buf_1 + PLACED ( 1204800 1058400 ) FS ;
    - fanout_tree_30_659 sg13g2_buf_1 + PLACED ( 1415520 1031940 ) N ;
    - fanout_tree_30_794 sg13g2_buf_2 + PLACED ( 1711200 264600 ) FS ;
    - fanout_tree_8_inverted_20 sg13g2_buf_2 + PLACED ( 763200 1099980 ) N ;
    - hold80570 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1198560 1326780 ) N ;
    - hold_sram79751 sg13g2_dlygate4sd1_1 + SOURCE TIMING + PLACED ( 847680 1190700 ) N ;
    - hold_sram79901 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 612960 189000 ) FS ;
    - hold_sram80051 sg13g2_dlygate4sd1_1 + SOURCE TIMING + PLACED ( 525120 559440 ) FS ;
    - input72054 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 675840 136080 ) FS ;
    - load_slew74641 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 396000 597240 ) FS ;
    - load_slew74903 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 758400 143640 ) FS ;
    - load_slew75071 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1404000 536760 ) FS ;
    - load_slew75248 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1651200 691740 ) N ;
    - load_slew75429 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 867840 1319220 ) N ;
    - load_slew75942 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1688640 279720 ) FS ;
    - pclk_trunk_repeater_1 sg13g2_buf_16 + PLACED ( 295200 211680 ) FS ;
    - rebuffer78022 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1513920 1020600 ) FS ;
    - rebuffer78172 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1002240 226800 ) FS ;
    - rebuffer78327 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 956160 1179360 ) FS ;
    - rebuffer78477 sg13g2_inv_8 + SOURCE TIMING + PLACED ( 1861440 241920 ) FS ;
    - rebuffer78627 sg13g2_inv_2 + SOURCE TIMING + PLACED ( 1209600 1202040 ) FS ;
    - rebuffer78777 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 492960 555660 ) N ;
    - rebuffer78927 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 507360 646380 ) N ;
    - rebuffer79080 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1094400 279720 ) FS ;
    - rebuffer79233 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 723840 1031940 ) N ;
    - remap79619 sg13g2_or2_1 + SOURCE TIMING + PLACED ( 688800 1190700 ) N ;
    - shared_tie_219 sg13g2_tiehi + PLACED ( 983520 948780 ) N ;
    - shared_tie_354 sg13g2_tiehi + PLACED ( 1542240 854280 ) FS ;
    - shared_tie_49 sg13g2_tiehi + PLACED ( 422400 672840 ) FS ;
    - shared_tie_624 sg13g2_tiehi + PLACED ( 1250880 1326780 ) N ;
    - u_line_path.gen_lane\[0\].u_fir.gen_pair\[0\].sum\[7\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1133760 1134000 ) FS ;
    - u_line_path.gen_lane\[0\].u_fir.gen_tap\[3\].high_product\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1164480 1058400 ) FS ;
    - u_line_path.gen_lane\[0\].u_tap_select.sensor_delay\[0\]\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1057440 960120 ) FS ;
    - u_line_path.gen_lane\[1\].u_fir.gen_tap\[0\].high_product\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1392480 1175580 ) N ;
    - u_line_path.gen_lane\[1\].u_fir.gen_tap\[4\].low_product\[15\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1484160 1304100 ) N ;
    - u_line_path.gen_lane\[1\].u_tap_select.taps\[44\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1347360 994140 ) N ;
    - u_line_path.gen_window\[0\].u_window.pixels\[185\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1358880 937440 ) FS ;
    - u_line_path.gen_window\[1\].u_window.pixels\[116\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1140000 903420 ) N ;
    - u_line_path.gen_window\[1\].u_window.pixels\[79\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1476000 876960 ) FS ;
    - u_line_path.gen_window\[2\].u_window.pixels\[183\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 963840 865620 ) N ;
    - u_line_path.gen_window\[3\].u_window.pixels\[114\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1114560 876960 ) FS ;
    - u_line_path.gen_window\[3\].u_window.pixels\[77\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1652160 899640 ) FS ;
    - u_line_path.u_blend.pixel_low\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1861920 990360 ) FS ;
    - u_line_path.u_mapper0.d3\[15\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 408000 1198260 ) N ;
    - u_line_path.u_mapper1.d1\[20\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 468000 1069740 ) N ;
    - u_line_path.u_mapper1.phase_address\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 805440 1319220 ) N ;
    - u_line_path.u_sequencer.blend_delay\[4\]\[10\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1633920 960120 ) FS ;
    - u_memory_side.u_mbist.compare_expect\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1094400 937440 ) FS ;
    - u_memory_side.u_phase0.u_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 1334340 ) N ;
    - u_memory_side.u_phase1.read_data\[54\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1479360 1326780 ) N ;
    - u_memory_side.u_phase1.u_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 815040 1334340 ) N ;
    - u_memory_side.u_sensor0.finishing\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 767040 540540 ) N ;
    - u_memory_side.u_sensor1.buffer_count\[24\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 940320 211680 ) FS ;
    - u_memory_side.u_sensor2.assembly\[14\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 578400 616140 ) N ;
    - u_memory_side.u_sensor2.write_data\[15\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 572160 567000 ) FS ;
    - u_memory_side.u_sensor3.finishing\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 755520 672840 ) FS ;
    - u_memory_side.u_store0.gen_capture\[0\].captured\[39\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 527040 147420 ) N ;
    - u_memory_side.u_store0.read_data\[41\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1259040 200340 ) N ;
    - u_memory_side.u_store0.u_macro0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 40320 18900 ) FS ;
    - u_memory_side.u_store0.u_macro1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 782880 18900 ) FS ;
    - u_memory_side.u_store0.u_macro2.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1525440 18900 ) FS ;
    - u_memory_side.u_store1.gen_capture\[2\].captured\[19\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1741440 279720 ) FS ;
    - u_memory_side.u_store1.u_macro0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 40320 291060 ) N ;
    - u_memory_side.u_store1.u_macro1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 782880 291060 ) N ;
    - u_memory_side.u_store1.u_macro2.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1525440 291060 ) N ;
    - u_memory_side.u_store2.gen_capture\[0\].captured\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 76320 544320 ) FS ;
    - u_memory_side.u_store2.read_data\[42\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1026240 612360 ) FS ;
    - u_memory_side.u_store2.u_macro0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 40320 415800 ) FS ;
    - u_memory_side.u_store2.u_macro1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 782880 415800 ) FS ;
    - u_memory_side.u_store2.u_macro2.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1525440 415800 ) FS ;
    - u_memory_side.u_store3.gen_capture\[2\].captured\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1538880 714420 ) N ;
    - u_memory_side.u_store3.u_macro0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 40320 725760 ) N ;
    - u_memory_side.u_store3.u_macro1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 782880 725760 ) N ;
    - u_memory_side.u_store3.u_macro2.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1525440 725760 ) N ;
    - u_regs.g_map\[0\].map_word\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 376320 963900 ) N ;
    - u_regs.g_map\[12\].map_word\[42\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 813600 997920 ) FS ;
    - u_regs.g_map\[15\].map_word\[45\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 786720 1062180 ) N ;
    - u_regs.g_map\[3\].map_word\[4\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 356160 986580 ) N ;
    - u_regs.g_map\[6\].map_word\[7\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 300960 967680 ) FS ;
    - u_regs.g_map\[9\].u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 525600 963900 ) N ;
    - u_regs.stagger\[0\]$_DFF_PP1_ sg13g2_sdfrbpq_1 + PLACED ( 647520 669060 ) N ;
    - u_ring.armed$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 1011840 956340 ) N ;
    - u_ring.gather\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 862080 1171800 ) FS ;
    - u_ring.gather\[38\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 906720 1209600 ) FS ;
    - u_ring.gather\[56\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 897600 1152900 ) N ;
    - u_ring.in_byte\[7\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1098240 945000 ) FS ;
    - u_ring.request_address\[7\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 956160 1088640 ) FS ;
    - u_ring.request_data\[25\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 870240 1186920 ) FS ;
    - u_ring.request_data\[43\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 860640 1285200 ) FS ;
    - u_ring.request_data\[61\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 948480 1232280 ) FS ;
    - u_ring.word_status\[2\]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 + PLACED ( 971520 979020 ) N ;
END COMPONENTS
END DESIGN
