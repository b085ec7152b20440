run,rtl,miss_entries,stage,synth_cells,placed_cells,start_utilization_pct,placed_utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
r01,first top,16,place,69186,77453,51.9,53,-5.6,-14.5,-14.0,0.099,,51895,r01.rst
r02,first top,8,place,61302,68306,51.9,53,49.5,0.0,-15.5,0.099,,49505,r01.rst
r03,first top with front and miss table edits,8,place,61123,67574,52.0,53,14.2,0.0,-15.3,0.099,,49488,r05.rst
r04,as r03 with bank flops held in their channels,8,place,61123,67681,52.0,53,-282.6,-5268.9,-15.3,0.096,,49488,r04.rst
r05,as r03 with a 10% late cell derate in synthesis,8,place,61668,68258,52.0,53,42.6,0.0,-15.0,0.099,,49555,r05.rst
r06,later front and miss table edits,8,place,61483,68208,52.0,53,26.5,0.0,-15.2,0.099,,49530,r05.rst
