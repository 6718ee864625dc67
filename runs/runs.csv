run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
top_place_1,top,working tree,3_place,-66.1,-70.7,31.5,,,,placeholder partition view; stream stages unconstrained; ctl6 inputs detour round the keep-out
top_place_2,top,working tree,3_place,-32.0,-4101.0,32.4,,,4552,placeholder partition view; stage regions under north pins; synchronous reset fanout and ctl6 ready fail
part_place_1,part,working tree,3_place,26.0,0.0,,,,,four slices (72386 cells); strip flops kept off the M3 straps; chain bands counted from the core edge; write groups -56 ps with ideal forwarded clocks
part_place_2,part,working tree,3_place,47.1,0.0,,,,7736,one slice (41572 cells); core 149.04 x 73.44 um at 68.0%; floorplan check passes; write groups -58 ps with ideal forwarded clocks
part_place_3,part,working tree,3_place,44.7,0.0,,,,7736,41504 cells; as part_place_2 with scan_clk held at 0 in func mode and the functional clocks at 0 in shift mode
part_grt_1,part,working tree,5_1_grt,11.5,0.0,9.4,14,,,stock clock tree without skew bound; scan_clk held at 0 in func mode; write groups -53 ps at SS and -19 ps at FF
