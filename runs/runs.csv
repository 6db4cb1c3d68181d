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
