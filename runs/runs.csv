run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,commit,note
tile-grid-01,rxbf_tile,power_grid,,,,,,,,uncommitted,strap symmetry check failed; pdngen offsets count to the strap centre
tile-gpl-01,rxbf_tile,global_place,,,,0.0998,,,,uncommitted,stitching stopped; placement had buffered scan_en before the SE check
tile-place-01,rxbf_tile,place,33.7,0,18.1,0.0998,,14578,2866.3,uncommitted,first placement; worst path tracker a1 decrement
tile-place-02,rxbf_tile,place,49.0,0,19.6,0.0986,,14996,2863.8,uncommitted,RTL with two-stage filter sum; 13395 synthesized cells
