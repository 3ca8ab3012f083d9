run,rtl,die_um,stage,cells,flops,cell_area_um2,utilization,wns_core_clk_ns,tns_ns,hold_ns,overflow,drc,note
place_2010x1435,full RTL first landing,2010 x 1435,detailed placement,58424,7390,987322,0.622,-0.22,-5.41,-0.61,not routed,not routed,outline from the plan; utilization over target
place_2255x1610,full RTL second synthesis,2255 x 1610,detailed placement,64667,7233,975788,0.490,-0.22,-4.47,-0.57,not routed,not routed,outline from the measured area; floorplan check passes
place_rtl2,carrier pipeline stages shortened,2255 x 1610,detailed placement,66476,7479,,0.50,-0.19,-2.40,-0.56,not routed,not routed,after the stage 3/4/8/9 RTL changes
