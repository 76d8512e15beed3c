run,commit,stage,stat_channels,cells,flops,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
p1,dd1f325,place,16,63984,14842,10363,54.1,0.5,0,,,,first full-size placement; synthesis 56450 cells
p2,9e5f410,place,8,59139,13938,9640,54.2,14.4,0,,,,STAT_CHANNELS set to 8; synthesis 51090 cells
r5,0172e14,route,8,63879,13938,10045,,24.1,0,3.3,234,0,route run 5: sign-off slack and electrical pass; overflow against derated capacity only
full1,d8c0e3f,signoff,8,63879,13938,10045,,24.1,0,3.1,,0,whole sign-off: timing, LVS, DRC pass; gatesim, power, ir, mutants, record open
