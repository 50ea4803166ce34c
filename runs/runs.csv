run,date,commit,level,stage,lags,cells,area_um2,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
