run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first-synthesis,mce_bank,synthesis,4,,,,,2549.8,7871,layout estimate; CONFLICT_DEPTH 8
first-synthesis,sculpin_mce,synthesis,-35,,,,,5154.1,26534,layout estimate with ideal clocks; mce_bank as a black box
crossings-trial,sculpin_mce,placement,,,,,,,,crossing check alone; partition slow view stood in for its other corners
first-placement,mce_bank,placement,57.9,0,-6.7,0,,,,ideal clocks and placement wires; hold not yet repaired; overflow from a trial global route
first-placement,sculpin_mce,placement,72.3,0,-6.4,0,,,,ideal clocks and placement wires; hold not yet repaired; overflow from a trial global route
