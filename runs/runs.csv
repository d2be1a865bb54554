run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,commit,note
tile-grid-01,rxbf_tile,power_grid,,,,,,,,uncommitted,strap symmetry check failed; pdngen offsets count to the strap centre
tile-gpl-01,rxbf_tile,global_place,,,,0.0998,,,,uncommitted,stitching stopped; placement had buffered scan_en before the SE check
tile-place-01,rxbf_tile,place,33.7,0,18.1,0.0998,,14578,2866.3,uncommitted,first placement; worst path tracker a1 decrement
tile-place-02,rxbf_tile,place,49.0,0,19.6,0.0986,,14996,2863.8,uncommitted,RTL with two-stage filter sum; 13395 synthesized cells
tile-route-01,rxbf_tile,final,28.6,0,9.0,0,0,16285,3028,uncommitted,first route to GDS at LINE_DEPTH 16; every layout check of sign-off passed; utilization 57.0%
tile-route-02,rxbf_tile,final,27.1,0,9.3,0,0,16095,3010,uncommitted,growth margin 15 to 10%; die 75.06 to 73.44 um; utilization 59.1%
tile-eco-01,rxbf_tile,eco,35.5,0,13.1,0,0,16305,3026,uncommitted,scratch run with the ECO setup margin forced to 35 ps to exercise the ECO round; sign-off routing drc lvs slack clocks clean
tile-route-03,rxbf_tile,final,51.2,0,9.6,0,0,19370,3677,uncommitted,LINE_DEPTH 24; die 80.46 um; utilization 60.0%; recorded sign-off run
