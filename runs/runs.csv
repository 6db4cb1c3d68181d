run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
bank_place_no_repair,uoc_bank,3_2_detail,-0.0927,-0.0931,-0.0045,0,,10911
bank_place,uoc_bank,3_2_detail,0.0749,0,-0.0051,0,,10894
bank_macro_sinks,uoc_bank,4_cts,0.0196,0,0.0066,,,11132
bank_macro_hung,uoc_bank,4_cts,0.0346,0,0.0040,,,11014
bank_first_route,uoc_bank,6_final,0.0231,0,0.0051,0,2,11175
bank_route,uoc_bank,6_final,0.0238,0,0.0076,0,0,11096
bank_route_signoff,uoc_bank,6_final,0.0375,0,0.0084,0,0,11008
bank_gds_lef_pins,uoc_bank,6_final,0.0375,0,0.0084,0,112,11008
bank_gds,uoc_bank,6_final,0.0375,0,0.0084,0,0,11008
uoc_top_place,uoc_top,3_2_detail,0.1115,0,-0.0003,0,,86534
uoc_top_place_rows_tight,uoc_top,3_2_detail,0.1259,0,0.0005,0,,86539
uoc_top_or_fenced,uoc_top,3_2_detail,0.1319,0,0.0004,0,,86612
uoc_top_cts_stock,uoc_top,4_cts,-0.1274,-5.1422,0.0102,,,86842
uoc_top_cts_trunk,uoc_top,4_cts,-0.0535,-1.4852,0.0102,,,86771
uoc_top_first_route,uoc_top,5_2_route,,,,0,51,86940
uoc_top_gds_banks_unplaced,uoc_top,6_final,0.0529,0,0.0085,0,,86940
uoc_top_route_912e337,uoc_top,6_final,0.1138,0,0.0082,0,0,86894
uoc_top_builder_flat_miss,uoc_top,6_final,0.0097,0,0.0037,0,0,87502
uoc_top_route_signoff,uoc_top,6_final,0.0273,0,0.0138,0,0,87313
uoc_bank_signoff_b760c6f,uoc_bank,6_final,0.0550,0,0.0074,0,0,11092
uoc_top_signoff_b760c6f,uoc_top,6_final,0.0190,0,0.0119,0,0,87446
uoc_bank_signoff_09de55e,uoc_bank,6_final,0.0506,0,0.0027,0,0,11059
uoc_top_signoff_09de55e,uoc_top,6_final,0.0158,0,0.0134,0,0,87649
uoc_bank_release_6d443af,uoc_bank,6_1_eco,0.0506,0,0.0100,0,0,
uoc_top_release_6d443af,uoc_top,6_1_eco,0.0277,0,0.0100,0,0,
uoc_bank_eco_uop_busy_fill_line_50945af,uoc_bank,8_2_eco,0.0506,0,0.0100,0,0,
uoc_bank_release_1_1_cae08ae,uoc_bank,8_2_eco,0.0506,0,0.0100,0,0,20523
uoc_top_release_1_1_cae08ae,uoc_top,8_2_eco,0.0277,0,0.0100,0,0,110795
uoc_bank_release_1_1_1_c698ccb,uoc_bank,8_2_eco,0.0506,0,0.0100,0,0,20523
uoc_top_release_1_1_1_c698ccb,uoc_top,8_2_eco,0.0277,0,0.0100,0,0,110795
uoc_bank_release_1_1_1_ebb12fd,uoc_bank,8_2_eco,0.0506,0,0.0100,0,0,20523
uoc_top_release_1_1_1_ebb12fd,uoc_top,8_2_eco,0.0277,0,0.0100,0,0,110795
uoc_bank_938_pass1,uoc_bank,6_1_eco,0.0434,0,0.0101,0,0,20523
uoc_bank_938_pass3_27e4c64,uoc_bank,6_1_eco,0.0427,0,0.0101,0,0,20523
uoc_top_938_pass5_04f0474,uoc_top,6_1_eco,0.0404,0,0.0097,0,2,110795
uoc_bank_938_release_2_0_02ddd53,uoc_bank,6_1_eco,0.0427,0,0.0101,0,0,20523
uoc_top_938_release_2_0_02ddd53,uoc_top,6_1_eco,0.0404,0,0.0097,0,0,110795
uoc_top_trial_638eb7d_4threads,uoc_top,6_1_eco,0.0145,0,0.0107,,,110795
uoc_bank_938_trial_638eb7d_4threads,uoc_bank,6_1_eco,0.0103,0,0.0101,,,20523
uoc_top_938_trial_638eb7d_4threads,uoc_top,6_1_eco,0.0127,0,0.0103,,,110795
uoc_bank_trial_61dcde3,uoc_bank,6_1_eco,0.0378,0,0.0100,,,20523
uoc_top_trial_61dcde3,uoc_top,6_1_eco,0.0302,0,0.0107,,,110795
uoc_top_938_trial_17cb21f,uoc_top,6_1_eco,0.0058,0,0.0101,,,110795
uoc_top_trial_4b89ba5,uoc_top,6_1_eco,0.0210,0,0.0100,,,110795
uoc_top_938_trial_4b89ba5,uoc_top,6_1_eco,0.0349,0,0.0100,,,110795
uoc_bank_release_1_2_21408dd,uoc_bank,6_1_eco,0.0401,0,0.0097,0,0,20523
uoc_top_release_1_2_21408dd,uoc_top,6_1_eco,0.0222,0,0.0100,0,0,110795
uoc_bank_938_release_2_1_21408dd,uoc_bank,6_1_eco,0.0427,0,0.0101,0,0,20523
uoc_top_938_release_2_1_21408dd,uoc_top,6_1_eco,0.0562,0,0.0102,0,0,110795
uoc_bank_release_1_2_a082a81,uoc_bank,6_1_eco,0.0401,0,0.0097,0,0,20523
uoc_top_release_1_2_a082a81,uoc_top,6_1_eco,0.0222,0,0.0100,0,0,110795
uoc_bank_938_release_2_1_a082a81,uoc_bank,6_1_eco,0.0427,0,0.0101,0,0,20523
uoc_top_938_release_2_1_a082a81,uoc_top,6_1_eco,0.0562,0,0.0102,0,0,110795
