run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,cells
first_route,detailed route,22.6,0.0,15.0,315,0,14419.9,54,106999
m6_reserve,final,23.0,0.0,11.8,12,0,14416.3,54,106540
