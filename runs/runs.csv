run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_note
synth_lane_1,2026-12-23,eq_lane,synth,,,,,,905,5892,first synthesis at full size; TAPS 4
synth_train_1,2026-12-23,eq_train,synth,,,,,,2578,16650,first synthesis at full size
synth_top_1,2026-12-23,bojnice_eq,synth,,,,,,,9183,own cells of the top; partitions as blocks
place_lane_2,2026-12-23,eq_lane,place,+84.2,0,+18.6,,,,10768,port buffers in their strips
place_train_1,2026-12-23,eq_train,place,-119,,,,,,,first RTL; leaky update in one stage
place_train_3,2026-12-23,eq_train,place,+7.8,0,+18.6,,,,26365,leak and rounding a stage earlier; setup repair at placement
place_top_1,2026-12-23,bojnice_eq,place,+35.3,0,+6.4,,,,15699,partitions from placed abstracts
eq_lane_cts_1,2026-12-23,eq_lane,cts,+26.1,0,-65.9,,,5190,,SRAM read clocks hung on the write gates' leaf nets; hold repair stopped at its buffer limit
eq_lane_cts_2,2026-12-23,eq_lane,cts,+41.7,0,+10.0,,,5100,,SRAM clock branch from the root of the tree; skew bound 15 ps; delay cells for hold
eq_lane_route_1,2026-12-23,eq_lane,route,,,,408,,,,port buffers west of the east SRAM column; global route failed
eq_lane_route_2,2026-12-23,eq_lane,route,,,,0,12,,,port buffers in their strips; abutted SRAMs break M4 spacing
eq_lane_route_3,2026-12-23,eq_lane,route,+8.9,0,+6.5,0,0,,,SRAMs of a column 0.072 um apart; 112 slew violations after extraction
eq_lane_route_4,2026-12-23,eq_lane,route,-6.3,-6.3,+6.3,0,0,,,repair on the global routes; no slew violations
eq_lane_eco_1,2026-12-23,eq_lane,eco,+24.5,0,+6.3,0,0,5117,9802,ECO on extracted wires; 56 nets routed again
eq_lane_signoff_1,2026-12-23,eq_lane,signoff,+29.3,0,+10.2,0,0,5117,9802,every layout and timing check passes; gatesim fails in the top's RTL assertion
eq_train_route_1,2026-12-23,eq_train,route,,,,18804,,5389,,global route fails: about 1500 nets cross each SRAM row
eq_train_route_2,2026-12-23,eq_train,route,,,,192,24370,,,trial: staggered SRAM columns and a fence for each lane's copy; not adopted
