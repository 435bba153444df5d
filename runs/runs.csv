run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,c5ac085,synthesis,-1.07,-52.44,,,,1227149,W=3 37586 cells; W=5 45189; W=7 52806; plain report with ideal clocks
