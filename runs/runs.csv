run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
bank_place_1,milkfish_bank,place,104.1,0.0,10.9,,,2956.1,19860,uncommitted
top_place_1,milkfish_tla,place,-226.7,-10171.7,8.3,,,,,uncommitted
top_place_2,milkfish_tla,place,4.9,0.0,10.2,,,6035.0,41922,uncommitted
top_place_3,milkfish_tla,place,-425.8,-223188.5,9.4,,,10511.3,73582,uncommitted
bank_route_1,milkfish_bank,detail_route,91.3,0.0,14.4,130,218,,,uncommitted
bank_route_2,milkfish_bank,final,19.4,0.0,11.9,404,94,3134.4,17995,uncommitted
top_place_4,milkfish_tla,place,-146.9,-1876.9,8.2,,,8701.4,55849,uncommitted
top_place_5,milkfish_tla,place,-107.7,-609.4,8.3,,,,,203e332
top_place_6,milkfish_tla,place,-68.7,-314.5,8.4,,,,,203e332
top_place_7,milkfish_tla,place,-76.1,-233.3,8.5,,,,,203e332
top_place_8,milkfish_tla,place,-38.8,-123.0,8.5,,,8744.6,55965,203e332
bank_route_3,milkfish_bank,eco_route,,,,,200,,,uncommitted
bank_route_4,milkfish_bank,final,24.0,0.0,2.5,107,29,3174.4,21831,uncommitted
bank_route_5,milkfish_bank,final,108.9,0.0,0.8,99,0,3139.3,21489,uncommitted
top_cts_1,milkfish_tla,cts,-65.2,-593.1,13.9,,,,,7b26d83
top_route_1,milkfish_tla,global_route,-99.2,-7666.0,-7.0,0,,,,b0052b0
top_route_1,milkfish_tla,detail_route,,,,0,,,,b0052b0
bank_route_6,milkfish_bank,detail_route,,,,48,1,,,fa34015
bank_route_6,milkfish_bank,final,61.9,0.0,9.2,48,0,3131.9,21426,fa34015
top_route_2,milkfish_tla,cts,-84.4,-16569.0,11.2,,,,,fa34015
top_route_2,milkfish_tla,global_route,-98.6,-8167.4,-20.0,0,,,,fa34015
top_wstrip_1,milkfish_tla,cts,-157.8,-90489.5,-59.9,,,,,not adopted
top_route_2,milkfish_tla,detail_route,,,,0,7277,,,fa34015
top_route_3,milkfish_tla,place,-1.5,-1.5,12.9,,,,57891,34ef3b4
top_route_3,milkfish_tla,cts,-65.1,-13662.5,12.5,,,,,34ef3b4
top_route_3,milkfish_tla,global_route,-99.1,-5245.3,-25.1,0,,,,34ef3b4
top_route_3,milkfish_tla,detail_route,,,,0,16,,,34ef3b4
top_band_1,milkfish_tla,cts,-36.6,-7086.4,12.5,,,,,not adopted
top_band_1,milkfish_tla,global_route,-65.9,-4440.1,-8.6,0,,,,not adopted
top_band_1,milkfish_tla,detail_route,,,,0,2235,,,not adopted
top_route_3,milkfish_tla,final,-236.1,-53585.0,-8.6,,16,,,34ef3b4
top_route_4,milkfish_tla,place,6.9,0.0,13.1,,,,57871,3979a11
top_route_4,milkfish_tla,cts,-47.3,-9403.3,12.7,,,,,3979a11
top_route_4,milkfish_tla,global_route,-32.8,-2661.8,10.3,0,,,,3979a11
top_route_4,milkfish_tla,detail_route,,,,0,2559,,,3979a11
top_route_4,milkfish_tla,final,-116.8,-8501.5,-6.0,,2559,11100.9,65022,3979a11
top_route_5,milkfish_tla,detail_route,,,,,10535,,,not adopted
top_route_5b,milkfish_tla,global_route,-18.8,,,0,,,,not adopted
top_route_5b,milkfish_tla,detail_route,,,,0,5,,,not adopted
top_route_5b,milkfish_tla,final,-78.7,-13736.1,5.9,,5,,,not adopted
top_route_6,milkfish_tla,place,1.1,0.0,13.0,,,,,5e3423d
top_route_6,milkfish_tla,cts,-73.4,-16335.2,13.1,,,,,5e3423d
bank_route_7,milkfish_bank,place,95.6,0.0,10.8,,,,,63d2be3
bank_route_7,milkfish_bank,cts,55.9,0.0,13.7,,,,,63d2be3
bank_route_7,milkfish_bank,global_route,20.7,0.0,-4.3,499,,,,63d2be3
bank_route_7,milkfish_bank,detail_route,,,,669,0,,,63d2be3
bank_route_7,milkfish_bank,final,17.2,0.0,10.8,,0,,,63d2be3
bank_route_7b,milkfish_bank,global_route,,,,499,,,,de15024
bank_route_7b,milkfish_bank,detail_route,,,,,0,,,de15024
bank_route_7b,milkfish_bank,final,15.6,0.0,9.3,,0,,,de15024
top_route_7,milkfish_tla,global_place,-1218.0,-934095.7,,,,,,35be99d
top_route_7,milkfish_tla,place,-227.5,-70075.8,,,,,,ee41595
top_route_7b,milkfish_tla,place,-263.4,-120616.3,13.2,,,,,68c1f8d
top_route_7c,milkfish_tla,place,-29.0,-248.5,13.8,,,,,17b8982
top_route_7d,milkfish_tla,place,-3.5,-5.0,14.0,,,,,dd329b1
top_route_7d,milkfish_tla,cts,-4.5,-21.0,11.8,,,,,dee931d
top_route_7d,milkfish_tla,global_route,4.2,0.0,-4.1,0,,,,00a90d7
top_route_7d,milkfish_tla,detail_route,,,,,560,,,00a90d7
top_route_8,milkfish_tla,place,-19.0,-168.0,12.8,,,,,36f1c45
top_route_8,milkfish_tla,cts,-31.7,-1013.8,12.0,,,,,36f1c45
top_route_8,milkfish_tla,global_route,-122.4,-1955.9,-17.9,0,,,,36f1c45
top_route_8,milkfish_tla,detail_route,,,,,95,,,36f1c45
top_route_9,milkfish_tla,place,-24.3,-267.0,13.2,,,,,0fc5e3a
top_route_9,milkfish_tla,cts,-32.9,-3921.7,11.6,,,,,0fc5e3a
top_route_9,milkfish_tla,global_route,-14.7,-51.0,-9.1,0,,,77566,0fc5e3a
top_route_9,milkfish_tla,detail_route,,,,,14,,,0fc5e3a
top_route_9,milkfish_tla,final,-71.0,-1131.4,-44.1,,14,13668,,0fc5e3a
top_route_9,milkfish_tla,eco_timing,-111.6,-5038.2,-50.1,,35,,,3e2d79d
top_route_10,milkfish_tla,cts,-27.0,-2509.9,-9.3,,,,,0f81277
top_route_10,milkfish_tla,global_route,,,,854,,,,0f81277
top_route_11,milkfish_tla,place,-24.5,-257.6,13.2,,,,,07047fe
top_route_11,milkfish_tla,cts,-32.5,-5383.8,11.0,,,,,07047fe
top_route_11,milkfish_tla,global_route,-31.9,-485.7,-6.9,0,,,,07047fe
top_route_9,milkfish_tla,eco_timing_hold,-70.6,-1982.1,14.2,,8,,,0ef32c6
top_route_11,milkfish_tla,detail_route,,,,,0,,,07047fe
top_route_11,milkfish_tla,final,-51.1,-994.0,-17.0,,0,,,07047fe
top_route_12,milkfish_tla,place,-23.2,-203.4,13.2,,,,,e0acdb0
top_route_12,milkfish_tla,cts,-34.2,-2752.9,10.0,,,,,e0acdb0
top_route_12,milkfish_tla,global_route,-21.7,-78.0,-11.2,0,,,,124dbaa
top_route_12,milkfish_tla,detail_route,,,,,5,,,124dbaa
top_route_12,milkfish_tla,final,-33.6,-406.7,-20.6,,153,,,fde1347
bank_route_8,milkfish_bank,cts,63.3,0.0,13.4,,,,,5371f83
bank_route_8,milkfish_bank,global_route,23.1,0.0,1.7,1673,,,,5371f83
bank_route_8,milkfish_bank,detail_route,,,,1515,0,,,5371f83
bank_route_8,milkfish_bank,final,21.7,0.0,8.3,,0,3894.7,25507,5371f83
top_route_13,milkfish_tla,place,-99.9,-706.5,13.0,,,,,94b81d7
top_route_13,milkfish_tla,cts,-83.3,-16514.7,-14.6,,,,,94b81d7
top_route_13,milkfish_tla,global_route,-43.8,-241.6,1.2,0,,,,94b81d7
bank_route_9,milkfish_bank,cts,63.3,0.0,13.4,,,,,e65bf31
bank_route_9,milkfish_bank,global_route,25.2,0.0,-0.7,1658,,,,e65bf31
bank_route_9,milkfish_bank,detail_route,,,,1563,0,,,e65bf31
bank_route_9,milkfish_bank,final,30.9,0.0,10.3,,0,3900.5,25507,e65bf31
top_route_14,milkfish_tla,place,-71.8,-767.7,13.5,,,,,c756a8a
top_route_14,milkfish_tla,cts,-22.1,-240.8,10.9,,,,,c756a8a
top_route_14,milkfish_tla,global_route,-12.2,-16.1,-11.4,0,,,,c756a8a
bank_route_10,milkfish_bank,cts,88.9,0.0,14.2,,,,,5dd434a
bank_route_10,milkfish_bank,global_route,33.4,0.0,0.1,1550,,,,5dd434a
bank_route_10,milkfish_bank,detail_route,,,,,0,,,5dd434a
bank_route_10,milkfish_bank,final,48.3,0.0,6.4,,0,3895.7,25451,5dd434a
top_route_15,milkfish_tla,place,-47.4,-3915.1,15.6,,,,,d52bf56
top_route_15,milkfish_tla,cts,-60.4,-4301.6,11.3,,,,,d52bf56
top_route_15,milkfish_tla,global_route,-17.9,-83.4,0.2,0,,,,d52bf56
top_route_15,milkfish_tla,detail_route,,,,,13,,,d52bf56
top_route_15,milkfish_tla,final,-69.3,-1301.2,-34.2,,13,13857.9,85450,d52bf56
top_route_15,milkfish_tla,eco_timing,-69.3,-1337.5,5.0,,6,,,ccc5442
top_route_15,milkfish_tla,final_eco,-69.3,-1365.3,5.1,,6,,,ccc5442
top_route_16,milkfish_tla,place,-23.1,-715.6,15.6,,,,,964d02f
top_route_16,milkfish_tla,cts,-47.5,-2591.9,8.4,,,,,964d02f
top_route_16,milkfish_tla,global_route,-19.2,-124.3,3.1,0,,,,964d02f
top_route_16,milkfish_tla,detail_route,,,,,2,,,964d02f
top_route_17,milkfish_tla,place,-162.4,-7087.2,14.1,,,,,0b17f4b
top_route_17,milkfish_tla,cts,-53.5,-3174.5,9.2,,,,,0b17f4b
top_route_17,milkfish_tla,global_route,-13.1,-70.3,-22.6,0,,,,0b17f4b
top_route_17,milkfish_tla,detail_route,,,,,9,,,0b17f4b
top_route_17,milkfish_tla,eco_timing,-37.5,-620.4,5.5,,0,,,b2e672b
top_route_17,milkfish_tla,final_eco,-37.6,-600.0,5.5,,0,,,b2e672b
top_route_18,milkfish_tla,place,-162.4,-7087.2,14.1,,,,,0b17f4b
top_route_18,milkfish_tla,cts,-53.5,-3174.5,9.2,,,,,0b17f4b
top_route_18,milkfish_tla,global_route,-7.2,-39.2,-22.1,0,,,,0b17f4b
top_route_18,milkfish_tla,detail_route,,,,,19,,,0b17f4b
top_route_18,milkfish_tla,eco_timing,2.3,0.0,3.7,,4,,,8b98bef
top_route_18,milkfish_tla,final_eco,-54.9,-108.7,5.1,,4,,,8b98bef
top_route_18_eco,milkfish_tla,eco_timing,2.3,0.0,3.7,,0,,,c4e88da
top_route_18_eco,milkfish_tla,final_eco,-15.7,-42.7,5.1,,0,,,c4e88da
top_route_19,milkfish_tla,place,-162.4,-7087.2,14.1,,,,,927f12f
top_route_19,milkfish_tla,cts,-45.9,-2369.5,9.2,,,,,927f12f
top_route_19,milkfish_tla,global_route,-20.5,-92.6,-35.6,0,,,,927f12f
top_route_19,milkfish_tla,detail_route,,,,,31,,,6f76b7e
top_route_19,milkfish_tla,eco_timing,0.8,0.0,-30.6,,0,,,6f76b7e
top_route_19,milkfish_tla,final_eco,-26.5,-476.6,-29.4,,0,,,6f76b7e
