run,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
harz_tsp_spine_from_area,harz_tsp,placed,-0.55,-17.06,-0.39,6289,-,388104
harz_tsp_spine_from_srams,harz_tsp,placed,-0.57,-16.88,-0.35,1,-,372997
harz_tsp_scan_constraints,harz_tsp,placed,-0.57,-16.79,-0.45,-,-,367777
modulator_first_placement,modulator,placed,0.544,0.00,-0.42,-,-,405023
