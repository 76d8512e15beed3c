run,commit,stage,stat_channels,cells,flops,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
p1,dd1f325,place,16,63984,14842,10363,54.1,0.5,0,,,,first full-size placement; synthesis 56450 cells
p2,9e5f410,place,8,59139,13938,9640,54.2,14.4,0,,,,STAT_CHANNELS set to 8; synthesis 51090 cells
