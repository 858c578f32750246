run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
bank_place_1,milkfish_bank,place,104.1,0.0,10.9,,,2956.1,19860,uncommitted
top_place_1,milkfish_tla,place,-226.7,-10171.7,8.3,,,,,uncommitted
top_place_2,milkfish_tla,place,4.9,0.0,10.2,,,6035.0,41922,uncommitted
