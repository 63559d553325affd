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
eq_train_route_3,2026-12-23,eq_train,cts,-193.1,-16330.7,-131.6,,,,,SRAMs in a group at each end and south lanes turned; lane quarters fenced kept the tree's buffers out; 196 ps of skew
eq_train_route_4,2026-12-23,eq_train,route,+25.3,0,+9.4,0,0,,,copies in 8 um strips beside their pins; clock gates at their registers
eq_train_route_5,2026-12-23,eq_train,eco,-4.0,-8.1,+9.0,0,0,,,port chains join their strips; ECO repair lost 8 ps on s2_step to s3_data
eq_train_route_6,2026-12-23,eq_train,eco,+20.5,0,+7.3,0,0,5533,24906,repair keeps 25 ps of setup in hand; no ECO needed
eq_train_route_7,2026-12-23,eq_train,eco,+10.1,0,+9.6,0,0,5573,25445,core 41.472 um wide; 50.6% utilization on the final layout
eq_train_signoff_1,2026-12-23,eq_train,signoff,+38.8,0,+9.3,0,0,5573,25445,layout and timing pass; unread cfg_addr[1:0] and stale pending rows fail; no record row
eq_lane_pins_1,2026-12-23,eq_lane,eco,-86.1,-224.0,+11.1,0,0,,9883,update and sample pins at the south end of the east edge; an ECO hold cell left the east strip
eq_lane_pins_2,2026-12-23,eq_lane,eco,+38.1,0,+7.1,0,0,,10249,cells on port paths join their strip
eq_lane_pins_3,2026-12-23,eq_lane,eco,+20.2,0,+5.1,0,0,5141,10159,window pins on the south edge
eq_lane_signoff_2,2026-12-23,eq_lane,signoff,+25.6,0,+5.1,0,0,5141,10159,every check passes but record; wire length moved 6%
eq_lane_signoff_3,2026-12-23,eq_lane,signoff,+25.6,0,+5.1,0,0,5141,10159,SIGNOFF PASS; figures recorded
place_top_2,2026-12-23,bojnice_eq,place,+51.1,0,+7.0,,,,,south lanes turned; their window codes arrive 679 ps into the 600 ps budget
place_top_3,2026-12-23,bojnice_eq,place,+57.3,0,+8.9,,,,,all lane pins at the lane's south end; scan bit 25 on aclk
place_top_4,2026-12-23,bojnice_eq,place,-118.6,-1689.0,+3.8,,,,,routed partition views; repair chases scan_en into u_train
place_top_5,2026-12-23,bojnice_eq,place,+41.8,0,+4.7,,,,,final partitions; soft valid bits take 641 ps against the 600 ps budget
top_cts_1,2026-12-23,bojnice_eq,cts,+14.4,0,+10.0,,,,,routed views; aclk tree 320 ps ahead of clk; 1092 hold cells
top_route_1,2026-12-23,bojnice_eq,route,,,,6867,,,,repair cells in the channels on the global routes; incremental route failed
top_cts_2,2026-12-23,bojnice_eq,cts,+12.1,0,+10.0,,,,,21 buffers at the root of aclk; 738 hold cells
top_eco_1,2026-12-23,bojnice_eq,eco,+5.7,0,+8.2,0,0,,14452,no repair on global routes; 203 hold cells on extracted wires; flat setup -3.6 ps
top_route_3,2026-12-23,bojnice_eq,route,,,,42,,,,u_train 43.632 um wide; east margin of 2.16 um full
top_route_4,2026-12-23,bojnice_eq,route,+5.4,0,+6.1,0,0,2429,16139,branch buffers balance partitions to the top; margins 4.32 um; flat setup +13.9 ps
top_signoff_1,2026-12-23,bojnice_eq,signoff,+5.7,0,+6.9,0,,2177,16139,layout timing power and IR groups only; IR drop 2.07% on VDD; unread AXI address bits
top_route_5,2026-12-23,bojnice_eq,route,+9.9,0,+6.6,0,0,,16214,M7 straps at 5.4 um and M8/M9 mesh at 7.2 um; eco has nothing to repair
top_ir_1,2026-12-23,bojnice_eq,signoff,,,,,,,,power and IR only; fed at 56 bumps a rail; VDD 1.34% VSS 1.46%; 279.2 mW
eq_train_signoff_2,2026-12-23,eq_train,signoff,+38.8,0,+9.3,0,0,3635,25445,record written; fails only on the pending row for the record
eq_train_signoff_3,2026-12-23,eq_train,signoff,+38.8,0,+9.3,0,0,3635,25445,SIGNOFF PASS; figures recorded
top_signoff_2,2026-12-23,bojnice_eq,signoff,+11.1,0,+7.2,0,0,2171,16214,SIGNOFF PASS; fed at the bumps; IR 1.46%; flat +24.5 ps setup and +6.1 ps hold
top_mutants_2,2026-12-23,bojnice_eq,signoff,,,,,,,,bench mutants coverage only; reset_broadcast catches mutant 7; 96.7% all 90% control
lane_mutants_2,2026-12-23,eq_lane,signoff,,,,,,,,bench and mutants only with reset_broadcast; 96.7% all 90% control
place_top_6,2026-12-23,bojnice_eq,place,+38.4,0,+3.5,,,,14350,placed abstracts; statistics as synthesized; reference for proof_top_1
proof_top_1,2026-12-23,bojnice_eq,place,-2077.9,-166182.6,+5.9,,,,24946,STATS_LOWERED=1; rtl and equiv pass with 0 undecided points; misses the clock in the statistics
eq_lane_channels_0,2026-12-23,eq_lane,route,+20.2,0,+5.1,0,0,,,routing of eq_lane_signoff_3 again with gcell reports; 12 channel gcell edges at 90% or more
eq_lane_channels_1,2026-12-23,eq_lane,route,+28.1,0,+2.3,0,0,,,place_density 0.40; 1 channel edge at 100% (M2 beside a strap via column at a pin edge)
eq_lane_channels_2,2026-12-23,eq_lane,route,-3.2,-3.2,+7.9,0,0,,,as channels_1 with a 1.62 um SRAM keep-out; 1 channel edge at 100% (M2 at a scan flop cluster)
eq_lane_channels_3,2026-12-23,eq_lane,route,+33.8,0,-0.9,0,0,,,as channels_2 with one site of padding; 2 channel edges at 90% or more
eq_lane_channels_4,2026-12-23,eq_lane,route,+31.7,0,+4.9,0,0,,,as channels_1 with the M5 strap offset 1.2 um; 2 channel edges at 100% (M2 at scan flop groups)
eq_lane_channels_5,2026-12-23,eq_lane,route,+28.2,0,+9.0,0,0,,,as channels_4 with 2 sites of padding on SDFHx* and FAx1; 3 channel edges at 90% or more
eq_lane_signoff_4,2026-12-23,eq_lane,signoff,+29.5,0,+10.0,0,0,5134,10044,layout of channels_1; every check passes but record; wire length moved 5.0%
top_budgets_1,2026-12-23,bojnice_eq,signoff,+11.1,0,+7.2,0,0,2171,16214,budgets check on top_signoff_2 fails: u_lane2/soft_data[58] 645.6 ps of 600; scan pins to the top's ports up to 649.3 ps listed apart
top_budgets_2,2026-12-23,bojnice_eq,cts,-69.8,-1296.4,+31.0,,,,,partition budgets held in placement and clock tree (scan pins too); check passes at place (562.8 ps worst) and cts (549.3 ps); WNS is func with estimated wires on the statistics adders
top_budgets_3,2026-12-23,bojnice_eq,eco,,,,,,,,budgets also held in routing: repair moved the lanes' clock pins 61 to 88 ps late and extraction stopped on 998 faults; budgets now read by placement and clock tree only
eq_train_eco_trial_1,2026-12-23,eq_train,eco,-49.0,-49.0,+9.6,0,0,,25642,revision 2 ECO with LVT gates and one select per lane; 164 slew violations; flow extraction
eq_train_eco_trial_2,2026-12-23,eq_train,eco,-21.4,-21.4,+9.6,0,0,,25642,select per component; still LVT; flow extraction
eq_train_eco_1,2026-12-23,eq_train,signoff,+39.2,0,+9.3,0,0,3664,25642,SIGNOFF PASS revision 2; 197 cells added 0 moved; figures recorded
eq_lane_signoff_5,2026-12-23,eq_lane,signoff,+29.5,0,+10.0,0,0,5134,10044,SIGNOFF PASS; figures recorded again because the spread lane has 5.0% more wire
lane_eco_1,2026-12-23,eq_lane,signoff,+25.6,0,+5.1,0,0,1317,,SIGNOFF PASS revision 2; revision 1's layout; 0 cells added or moved; figures recorded
top_route_release_2,2026-12-23,bojnice_eq,route,,,,29862,,,,make signoff release_2 at f001eda; budgets held in placement and clock tree; global routing stopped with congestion between u_lane1 and u_train
lane_release_3,2026-12-23,eq_lane,signoff,+29.5,0,+10.0,0,0,1310,10044,make signoff release_3 at 55bcbae; release run SIGNOFF PASS
train_release_3,2026-12-23,eq_train,signoff,+38.8,0,+9.3,0,0,3635,25445,make signoff release_3; release run SIGNOFF PASS
top_release_3,2026-12-23,bojnice_eq,signoff,+2.9,0,+6.2,0,0,2033,14589,make signoff release_3; release run SIGNOFF FAIL in gatesim (seed2 start state) and record; budgets 558.6 ps; flat +10.0 ps setup +6.4 ps hold
lane_eco_release_3,2026-12-23,eq_lane,signoff,+29.5,0,+10.0,0,0,1310,10044,make signoff release_3; revision 2; release run SIGNOFF PASS; 0 changes
train_eco_release_3,2026-12-23,eq_train,signoff,+39.2,0,+9.3,0,0,3664,25642,make signoff release_3; revision 2; release run SIGNOFF PASS; 197 added 0 moved
top_record_3,2026-12-23,bojnice_eq,signoff,+2.9,0,+6.2,0,0,2033,14589,recording run on the layout of top_release_3; SIGNOFF FAIL in gatesim alone (seed2 start state); record written
top_eco_record_1,2026-12-23,bojnice_eq,signoff,+2.9,0,+6.2,0,0,2033,14589,revision 2 recording run; frozen 0 changes; SIGNOFF FAIL in gatesim alone (seed2 start state); record written
lane_release_4,2026-12-23,eq_lane,signoff,+29.5,0,+10.0,0,0,1310,10044,make signoff release_4 at 8734ee8 (clean clone); release run SIGNOFF PASS
train_release_4,2026-12-23,eq_train,signoff,+38.8,0,+9.3,0,0,3635,25445,make signoff release_4; release run SIGNOFF PASS
top_release_4,2026-12-23,bojnice_eq,signoff,+2.9,0,+6.2,0,0,2033,14589,make signoff release_4; release run SIGNOFF PASS (gatesim 24 of 24); budgets 558.6 ps; flat +10.0 ps setup +6.4 ps hold
lane_eco_release_4,2026-12-23,eq_lane,signoff,+29.5,0,+10.0,0,0,1310,10044,make signoff release_4; revision 2; release run SIGNOFF PASS; 0 changes
train_eco_release_4,2026-12-23,eq_train,signoff,+39.2,0,+9.3,0,0,3664,25642,make signoff release_4; revision 2; release run SIGNOFF PASS; 197 added 0 moved
top_eco_release_4,2026-12-23,bojnice_eq,signoff,+2.9,0,+6.2,0,0,2033,14589,make signoff release_4; revision 2; release run SIGNOFF PASS; frozen 0 changes; flat +9.5 ps setup +6.3 ps hold
budgets_eco_1,2026-12-23,bojnice_eq,signoff,,,,,,,,revision 2 budgets on release_4's build with eq_train's ECO views; PASS u_train in 288.3 out 475.5 ps; worst 558.6 ps (u_lane2)
lane_release_5,2026-12-24,eq_lane,signoff,+29.5,0,+10.0,0,0,1310,10044,make signoff release_5 at e61904a (clean clone); release run SIGNOFF PASS; as release_4
train_release_5,2026-12-24,eq_train,signoff,+38.8,0,+9.3,0,0,3635,25445,make signoff release_5; release run SIGNOFF PASS; as release_4
top_release_5,2026-12-24,bojnice_eq,signoff,+2.9,0,+6.2,0,0,2033,14589,make signoff release_5; release run SIGNOFF PASS; control mutants 95% (mutant 92 proved equivalent); budgets 558.6 ps
lane_eco_release_5,2026-12-24,eq_lane,signoff,+29.5,0,+10.0,0,0,1310,10044,make signoff release_5; revision 2; release run SIGNOFF PASS; 0 changes
train_eco_release_5,2026-12-24,eq_train,signoff,+39.2,0,+9.3,0,0,3664,25642,make signoff release_5; revision 2; release run SIGNOFF PASS; 197 added 0 moved
top_eco_release_5,2026-12-24,bojnice_eq,signoff,+2.9,0,+6.2,0,0,2033,14589,make signoff release_5; revision 2; release run SIGNOFF PASS; frozen 0 changes; budgets u_train 288.3 / 475.5 ps
eco_spares_1,2026-12-24,eq_train,eco,-3663.8,,,,0,,,revision 2 on 406 LVT spares over the whole core; four-way AO222 select; 541 slew violations
eco_spares_2,2026-12-24,eq_train,eco,-677.0,,,,0,,,420 SLVT spares of x1 and more over y 50 to 218 um
eco_spares_3,2026-12-24,eq_train,eco,-218.3,,,,0,,,480 spares over y 78 to 194 um; limit bits through spare buffers
eco_spares_4,2026-12-24,eq_train,eco,-224.1,,,,0,,,spares over y 90 to 182 um; selects without valid bit; lane decode per pair of components
eco_spares_5,2026-12-24,eq_train,eco,-193.7,,,,0,,,544 spares with nine AO22 a cluster; two-level AO22 select; lane decode per component
eco_spares_6,2026-12-24,eq_train,eco,-151.9,,,,0,,,spare buffers on the slot registers
eco_spares_7,2026-12-24,eq_train,eco,-109.4,,,,0,,,gates after the first select level taken nearest their inputs
eco_spares_8,2026-12-24,eq_train,eco,-202.1,,,,0,,,BUFx4 by name; sign into the carry; one component spread over 70 um
eco_spares_9,2026-12-24,eq_train,eco,-111.3,,,,0,,,each component in its quarter of the grid rows
eco_spares_10,2026-12-24,eq_train,eco,+34.6,0,+8.3,,0,,,560 spares; carry from NAND2 pairs into NOR3; 256 spares used; 0 cells added or moved
signoff_spares_1,2026-12-24,all,signoff,,,,,,,,make signoff on the working build at 3da01f3 (58 min); every level and check passed but record (top wire length 2.75% below the record; revision 2 eco_cells 0 against 197)
ci_16,2026-12-24,all,ci,,,,,,,,make ci on a clean clone of 3da01f3 with an empty HOME; 16 passed 0 failed; 17.8 min
lane_release_6,2026-12-24,eq_lane,signoff,+33.9,0,+10.4,0,0,1287,9513,make signoff release_6 at b5269fa; release run SIGNOFF PASS; 192 spares
train_release_6,2026-12-24,eq_train,signoff,+36.0,0,+8.3,0,0,3638,24948,make signoff release_6; release run SIGNOFF PASS; 560 spares; utilization 50.61%
top_release_6,2026-12-24,bojnice_eq,signoff,+12.7,0,+8.8,0,0,2006,14110,make signoff release_6; release run SIGNOFF PASS; 300 spares; budgets worst 494.1 ps; control mutants 90%
lane_eco_release_6,2026-12-24,eq_lane,signoff,+33.9,0,+10.4,0,0,1287,9513,make signoff release_6; revision 2; release run SIGNOFF PASS; 0 changes
train_eco_release_6,2026-12-24,eq_train,signoff,+36.4,0,+8.1,0,0,3638,24948,make signoff release_6; revision 2 on 256 spares; release run SIGNOFF PASS; 0 added 0 moved; 1572 nets rerouted; base_layers kept
top_eco_release_6,2026-12-24,bojnice_eq,signoff,+12.7,0,+8.8,0,0,2006,14110,make signoff release_6; revision 2; release run SIGNOFF PASS; frozen 0 changes; budgets u_train 285.6 / 457.5 ps
ci_17,2026-12-24,all,ci,,,,,,,,make ci on a clean clone of e61cde7 with an empty HOME; 16 passed 0 failed; 20.0 min beside ci_18 and ci_19
ci_18,2026-12-24,all,ci,,,,,,,,make ci on a clean clone of 7d6d920 with an empty HOME; 16 passed 0 failed; 20.1 min
ci_19,2026-12-24,all,ci,,,,,,,,make ci on a clean clone of 76135d6 with an empty HOME; 16 passed 0 failed; 18.8 min
trial_fast_0,2026-12-24,all,route,-39.5,-991.5,+8.0,0,48,,,release 1.1 flow at 0.9024 ns and 560 ps budgets (scratch copy of 174cf52); lane +17.6 train +8.2 routed; top ovl_in with 5 hold buffers; top router left 48 M6 spacing violations; lane sign-off +22.2 / +9.6
fast_1,2026-12-24,all,route,+10.2,0,+9.6,0,48,,,SLVT register trees; train inner mean 310 to 257 ps and top mean 506 to 410 ps at SS; lane outline 88.128 um from synthesis and 48 M6 violations at the top
fast_2,2026-12-24,bojnice_eq,route,-43.3,-878.9,+10.5,0,0,,,nominal outlines but the lanes' own pin order; overlap registers on a leaf 28 ps late at FF with 7 hold buffers
fast_3,2026-12-24,bojnice_eq,route,,,,145%,,,,pins from release 1.1 lists and overlap registers 22.8 ps early; cts +17.4; first global route overflowed in the east lane channel (361 cells there against 208)
trial_fast_A,2026-12-24,bojnice_eq,route,-117.7,-494.0,+25.8,1,,,,fast_3 with congestion allowed in global routing; the second global route failed the same way
fast_4,2026-12-24,bojnice_eq,eco,+15.0,0,+10.5,0,0,,15725,top placed at density 0.55; routes clean
train_util_1,2026-12-24,eq_train,finish,,,,,,5690,,faster eq_train setup margin 5 ps: 51.64%
train_util_2,2026-12-24,eq_train,finish,,,,,,5678,,setup margin 0 ps: 51.53%
train_util_3,2026-12-24,eq_train,finish,+21.6,0,+9.1,,,5656,,setup 5 ps and hold after routing 5 ps: 51.33%
train_util_4,2026-12-24,eq_train,finish,+20.8,0,+9.6,,,5632,,the same without rebuilt logic: 51.12%
train_util_5,2026-12-24,eq_train,finish,+20.6,0,+10.0,,,5665,,no rebuilt logic or cloned gates with hold 10 ps: 51.42%
eco_fast_1,2026-12-24,eq_train,eco,-58.3,-58.3,+10.2,0,0,,,revision 2 on the faster layout as in the nominal grade; read data cfg_rdata[0] behind its OR gate; accept +16.3
eco_fast_2,2026-12-24,eq_train,eco,-55.8,-55.8,+10.1,0,0,,,NAND gate in place of the read path's last inverter; accept +11.1
eco_fast_3,2026-12-24,eq_train,eco,-40.6,-48.8,+10.2,0,0,,,address bits through spare buffers as well (dropped: spares too far); accept +11.5
eco_fast_4,2026-12-24,eq_train,eco,-29.6,-29.6,+8.3,0,0,5590,,130 ps kept at the read data registers in revision 1 (50.74%); accept +2.7
eco_fast_5,2026-12-24,eq_train,eco,+13.1,0,+9.2,0,0,5595,,accept register 40 ps late and 70 ps kept at table_data; accept +67.4
lane_chan_fast_1,2026-12-24,eq_lane,route,+20.3,0,+10.6,,,,,faster lane at density 0.40: 3 M2 edges of the east channel at 100%
lane_chan_fast_2,2026-12-24,eq_lane,route,+29.4,0,+10.0,,,,,density 0.35: 1 M2 edge at 100%
lane_chan_fast_3,2026-12-24,eq_lane,route,+32.0,0,+10.9,,,,,density 0.30: 1 M2 edge at 100% (kept; open item); padding scan flops stops the placer on fixed spares
ci_21,2026-12-24,all,ci,,,,,,,,make ci on a clean clone of 0afe55a with an empty HOME; 23 passed 0 failed; 15.8 min beside release_7_fast
release_7,2026-12-24,all,signoff,,,,,0,,,make signoff on a clean clone of ec87ca1 with an empty HOME; 1 h 40 min; every level of both revisions SIGNOFF PASS; all own checks pass; worst-paths stopped early (fixed in 5ff02cf)
release_7_fast,2026-12-24,all,signoff,+17.9,0,+9.6,,0,,,make signoff GRADE=fast on a clean clone of 0afe55a with an empty HOME; 61 min; every level of both revisions SIGNOFF PASS; check-channels open; handoff FAIL (top aclk arrival 1.0 ps off sign-off) and handoff-agreement FAIL
eq_train_scan_1,2026-12-24,eq_train,finish,+34.6,0,+8.3,0,0,5576,24948,unchanged flow (the netlist of release_7): 937 delay cells on 759 of 5164 scan hops; 2510 in all
eq_train_scan_2,2026-12-24,eq_train,finish,+21.3,0,+9.8,,,,24348,chains stitched again along the clock tree with the last hop on the old scan_out buffers: scan_out paths -135.5 ps before repair; 20 delay cells on hops; 1639 in all
eq_train_scan_3,2026-12-24,eq_train,finish,+6.2,0,+10.0,0,0,5543,24416,chains along the tree from the scan_in port buffer to the scan_out one (kept): 22 delay cells on hops; 1695 in all; 126 hops between leaves (was 1641)
eq_train_scan_4,2026-12-24,eq_train,finish,+33.2,0,+10.0,,,,24178,the same with the walk started elsewhere: 20 delay cells on hops; 1724 in all
eq_lane_scan_1,2026-12-24,eq_lane,finish,+32.3,0,+9.6,0,0,,9513,unchanged flow (the netlist of release_7): 59 delay cells on scan hops; 1584 in all (kept)
eq_lane_scan_2,2026-12-24,eq_lane,finish,+28.4,0,+10.8,,,,9531,stripes given to the chains in reverse order: 56 delay cells on scan hops; 1518 in all
eq_lane_scan_3,2026-12-24,eq_lane,finish,+23.0,0,+10.7,,,,9527,chains along the tree: 2 delay cells on scan hops; 1603 in all
eq_lane_scan_4,2026-12-24,eq_lane,finish,+7.2,0,+10.9,,,,9563,chains along the tree with the walk started elsewhere: 2 delay cells on scan hops; 1649 in all
eq_train_scan_fast_1,2026-12-24,eq_train,finish,-1.0,-1.0,+8.3,0,0,5597,25388,faster grade with the chains of the scan stage (same as release_7_fast): 941 delay cells on scan hops; 2533 in all; +7.3 ps after the ECO stage (kept)
eq_train_scan_fast_2,2026-12-24,eq_train,finish,+17.8,0,+9.9,,,5526,24557,faster grade with chains along the tree: 14 delay cells on scan hops; 4185 in all of which 2288 are output port buffers sized down by routing repair
top_scan_1,2026-12-24,bojnice_eq,finish,+9.3,0,+7.3,,,,14110,top on eq_train_scan_1's views (release 1.2's eq_train): same as release_7; 851 delay cells
top_scan_2,2026-12-24,bojnice_eq,finish,-5.5,-5.5,+8.9,,,,22361,top on eq_train_scan_3's views: ovl_in into u_align.overlap_codes fails after global routing; routing repair inserted 7601 buffers; 1876 delay cells; scan-sim of 26 chains passes
top_scan_3,2026-12-24,bojnice_eq,finish,-3.9,-3.9,+5.7,,,,28041,top on eq_train_scan_4's views: u_stats paths fail; 5979 delay cells
lane_chan_13_1,2026-12-24,eq_lane,finish,,,,,,,,commit 2d4d461 at PNR_THREADS=4: nominal and faster lane each keep one M2 channel edge at 100% (x 10.26 y 39.90 and x 55.29 y 61.56)
lane_chan_13_2,2026-12-24,eq_lane,route,,,,,,,,as 13_1 with two sites of padding on movable FAx1 SDFHx1 XOR2x1 XNOR2x1: nominal 1 edge at 100% elsewhere; faster 5 edges (not kept)
lane_chan_13_3,2026-12-24,eq_lane,route,,,,,,,,as 13_1 with the router's M2 capacity adjusted by 0.3: 39 edges at 90% or more (not kept)
lane_chan_13_4,2026-12-24,eq_lane,finish,,,,,,,,commit 2d4d461 at PNR_THREADS=8: the same edges as 13_1 (nominal 5 routes on 5 free of 15; faster 2 on 2)
lane_chan_13_5,2026-12-24,eq_lane,finish,+40.6,0,+9.0,,0,,,first M2 relief (bars crossing the boundary): faster PASS M2 75.0%; nominal edge stays (adders' bars east of the boundary)
lane_chan_13_6,2026-12-24,eq_lane,finish,+35.2,0,+9.0,,0,5044,8489,commit e59893f M2 relief off both gcells of the edge: nominal PASS worst 85.7% (M2); faster PASS worst 81.8% (M3) M2 62.5% (+25.2 / +10.5 ps)
trial_13,2026-12-24,all,finish,+6.2,0,+7.9,,0,,,commit e59893f nominal at PNR_THREADS=8 flow figures (top): delay cells lane 574 eq_train 547 top 796; cells 8489 23198 13985; check-channels and check-pins PASS
trial_13_fast,2026-12-24,all,finish,+20.0,0,+10.1,,0,,,commit e59893f faster grade at PNR_THREADS=8 flow figures (top): delay cells lane 1124 eq_train 144 top 746; cells 8888 23400 14629; eq_train +14.0 / +10.1 ps; check-channels and check-pins PASS
release_8,2026-12-24,all,signoff,+12.7,0,+8.8,,0,,,make signoff on a clean clone of 5d7e036 (release 1.2.1) with an empty HOME; 2 h 24 min beside release_8_fast; every level of both revisions SIGNOFF PASS; every own check passed; handoff-agreement registers within 0.032 ps
release_8_fast,2026-12-24,all,signoff,+17.9,0,+9.6,,0,,,make signoff GRADE=fast on a clean clone of 5d7e036 (release 1.2.1) with an empty HOME; 2 h 24 min; every level of both revisions SIGNOFF PASS; handoff PASS (aclk mean 385.199 against 385.250 ps); handoff-agreement PASS (registers within 0.029 ps); check-channels open as listed
hold_budgets_0,2026-12-24,all,crossings,,,,,,,,make crossings on the layouts of release_7 and release_7_fast: outside minimum delay per crossing class at FF and SS (specification section Partition hold budgets)
hold_trial_1,2026-12-24,all,finish,,,,,,,,partition hold budgets alone at PNR_THREADS=4: lane 574 delay cells (update 376); eq_train 988; top 1812 (1530 on five ends that met the margin narrowly)
hold_trial_2,2026-12-24,all,finish,,,,,,,,eq_train and top repair only the ends that miss the hold margin: eq_train 547 and top 1265 delay cells; the lane with the option: 802 against 574 (kept without)
hold_trial_3,2026-12-24,bojnice_eq,finish,-1.8,,,,,,,top repairs hold on its global routes to 0 ps: 836 delay cells (margin 10 put 2581 on the update word); setup -1.8 ps at ovl_in[9] with three HB2
hold_trial_4,2026-12-24,all,finish,+4.9,0,,,,,,ECO stage trades HB2 for HB1 on paths under the setup margin: nominal top -1.8 to +4.9 ps; faster eq_train along the tree 142 delay cells at eco_hold_margin 5
hold_classes_12,2026-12-24,all,hold-buffers,,,,,,,,make hold-buffers of 974d544 on the sign-off outputs of release_8 and release_8_fast (release 1.2 layouts): delay cells by class per level and grade
record_13,2026-12-24,all,signoff,,,,,,,,signoff run --only placement routing slack power --record of every level and revision of both grades on the trial_13 layouts: runs/signoff.csv of 6eca0ed (the top's power kept at 277.799 since these runs had no partition reports)
ci_23,2026-12-24,all,ci,,,,,,,,make ci on a clean clone of 6eca0ed with an empty HOME; 24 passed 0 failed; 47 min beside release_10 release_10_fast and the record runs
record_13_fast_eco,2026-12-25,all,signoff,,,,,,,,signoff run --only placement routing slack power --record of the faster grade's revision 2 levels on the trial_13_fast layouts: runs/signoff.csv of bcf553d; the faster top's revision 2 slack FAIL min_period at u_train/clk 0.902971 against 0.9024 ns (eq_train revision 2 view from the flow's extraction: reset to u_regs.table_read[51] -0.6 ps; sign-off's own +15.4 ps)
crossings_10,2026-12-25,all,crossings,,,,,,,,make crossings of ecf9670 (unread inputs counted apart) on release_10 revision 1 outputs: PASS in func and shift at slow and fast; update word +22.5 ps at FF
crossings_10_fast,2026-12-25,all,crossings,,,,,,,,make crossings of ecf9670 on release_10_fast revision 1 outputs: PASS in func and shift at slow and fast; update word +18.6 ps at FF
release_9,2026-12-24,all,signoff,,,,,,,,make signoff on a clean clone of 974d544: stopped after the lanes; eq_lane SIGNOFF FAIL on record alone (cell area 1220.2 against 1310 recorded for release 1.2)
release_9_fast,2026-12-24,all,signoff,,,,,,,,make signoff GRADE=fast on a clean clone of 974d544: stopped after the lanes; eq_lane_fast SIGNOFF FAIL on record alone
release_10,2026-12-25,all,signoff,+14.3,0,+6.9,,0,,,make signoff on a clean clone of 6eca0ed with an empty HOME from 23:21; revision 1 every level SIGNOFF PASS; eq_lane_eco and eq_train_eco SIGNOFF PASS; crossings FAIL on unread cfg_addr[1:0] (fixed in ecf9670); the top's revision 2 and the hand-off not reached by 01:10
release_10_fast,2026-12-25,all,signoff,+27.7,0,+6.9,,0,,,make signoff GRADE=fast on a clean clone of 6eca0ed with an empty HOME from 23:21; revision 1 every level SIGNOFF PASS; eq_lane_fast_eco and eq_train_fast_eco FAIL on record alone; bojnice_eq_fast_eco slack FAIL min_period u_train -0.57 ps; crossings FAIL as release_10
ci_24,2026-12-25,all,ci,,,,,,,,make ci on a clean clone of 0069bd6 with an empty HOME; 24 passed 0 failed; 34 min beside release_10
eco_fast_14,2026-12-25,eq_train_eco,eco,+10.5,0,+17.8,,0,,,make eco-layout GRADE=fast at bd2649b: limit register's reset from rebuffer7682 (BUFx3; 410.5 ps at its output); flow's extraction setup WNS +10.5 ps at SS (was -0.6 to u_regs.table_read[51]); views.slow +10.5 ps; eco-lec EQUIVALENT; 256 spares
eco_neg_14,2026-12-25,eq_train_eco,eco,-0.6,-0.6,+18.2,,0,,,flow/eco_spares.tcl of 7eea27b at the faster grade with eco_reset_buffered 0 in a scratch settings copy: stops with eco: setup misses by 0.6 ps at slow after the ECO (the new stop seen to fail once)
record_14_fast_eco,2026-12-25,eq_train_eco,signoff,+22.1,0,+9.6,,,3532.4,,signoff run --only placement routing slack power --record of eq_train_fast_eco on the eco_fast_14 layout (runs/signoff.csv of 7eea27b); bojnice_eq_fast_eco the same way: slack PASS and figures unchanged (power not run there: no partition reports)
ci_25,2026-12-25,all,ci,,,,,,,,make ci on a clean clone of 7eea27b with an empty HOME; 24 passed 0 failed; 42 min beside release_11 and release_11_fast
release_11,2026-12-25,all,signoff,+14.3,0,+6.9,,0,,,make signoff on a clean clone of 7eea27b with an empty HOME 02:44:31 to 05:02:11 (2 h 17 min); every level of both revisions SIGNOFF PASS; every own check PASS; handoff and handoff-agreement PASS; PASS signoff: every level signed off and every check passed; release 1.3
release_11_fast,2026-12-25,all,signoff,+27.7,0,+6.9,,0,,,make signoff GRADE=fast on a clean clone of 7eea27b with an empty HOME 02:44:16 to 05:01:02 (2 h 16 min); every level of both revisions SIGNOFF PASS (eq_train_fast_eco setup +22.1 ps); every own check PASS; handoff and handoff-agreement PASS; PASS signoff; release 1.3
ci_26,2026-12-25,all,ci,,,,,,,,make ci on a clean clone of 891140d with an empty HOME; 24 passed 0 failed; 1774 s (29.6 min) with the machine otherwise idle
short_lane_1,2026-12-25,eq_lane_short,route,+33.6,0,+10.1,0,0,,9573,first short lane with its south-edge pins spread over the whole edge: SRAM rows of pin-facing pairs; check-channels FAIL 27 edges at 90% or more (M3 100% beside R0 pin edges)
short_lane_2,2026-12-25,eq_lane_short,route,+37.9,0,+8.6,0,0,,,soft blockages over the pin channels: logic in the band; check-channels FAIL 124 edges
short_lane_3,2026-12-25,eq_lane_short,route,+25.1,0,+9.3,0,0,,,no blockages; south-edge pins over SRAM bodies (win 26-40 soft 58-72 err 90-104 um); check-channels FAIL 29 edges; adopted
short_lane_4,2026-12-25,eq_lane_short,route,+32.3,0,+9.8,0,0,,,short_lane_3 with M3 derated 0.3 in global routing; check-channels FAIL 743 edges
short_lane_5,2026-12-25,eq_lane_short,route,+24.2,0,+9.8,0,0,,,short_lane_3 with M2 0.2 and M3 0.4 derated; check-channels FAIL 724 edges
short_lane_6,2026-12-25,eq_lane_short,route,+25.5,0,+10.0,0,0,,,blockages with M3 derated 0.3; check-channels FAIL 1062 edges
short_lane_7,2026-12-25,eq_lane_short,route,+39.7,0,+8.8,0,0,,,each tap's 68 pair registers fenced into its pair's channel; check-channels FAIL 359 edges on M2 to M6
short_lane_8,2026-12-25,eq_lane_short,route,,,,,,,,south row turned over (R180 and MX): SRAM pins off the M4 tracks; routing stopped on pins without access
short_lane_9,2026-12-25,eq_lane_short,route,+37.2,0,+14.7,0,0,,,short_lane_3 with a 6.0 um east strip (channels 0.5 um wider); check-channels FAIL 36 edges
short_lane_10,2026-12-25,eq_lane_short,route,+60.8,0,+12.1,0,0,,,short_lane_3 with chains along the tree and scan pins at 121-125 um; scan hops 0 of 908 delay cells; check-channels FAIL 19 edges (3f290f6)
short_train_1,2026-12-25,eq_train_short,route,+35.8,0,+9.9,0,0,,22421,first short eq_train 64.8 x 177.12 um; SRAM columns 10 um inside the edges; clean (3f290f6)
short_top_1,2026-12-25,bojnice_eq_short,place,-431.1,-24720,,,,,,south strip 11.88 um with its fence 6.48 um deep: statistics logic placed in the north strip
short_top_2,2026-12-25,bojnice_eq_short,place,-552.6,-68492,,,,,,fence 8.64 um deep: worse
short_top_3,2026-12-25,bojnice_eq_short,route,-52.8,-1337,+0.7,18573,,,,fence 4.32 um: cts -54.2 ps; repair on the global routes inserted 23674 buffers and global routing overflowed
short_top_4,2026-12-25,bojnice_eq_short,cts,-62.9,,,,,,,north strip 4.32 and south strip 14.04 um with a 6.48 um fence: statistics sums -62.9 ps
short_top_5,2026-12-25,bojnice_eq_short,cts,-72.8,,,,,,,statistics unfenced: half of their registers went to the north strip
short_top_6,2026-12-25,bojnice_eq_short,cts,-56.9,,,,,,,statistics unfenced with a 4.32 um fence
short_top_7,2026-12-25,bojnice_eq_short,cts,-498.6,,,,,,,statistics in a fence of their own (210 x 8.64 um): their logic spilled to the north strip
short_top_8,2026-12-25,bojnice_eq_short,cts,-195.6,,,,,,,statistics fence 286 x 10.8 um above a 2.16 um fence: worse
short_top_9,2026-12-25,bojnice_eq_short,cts,-292.2,,,,,,,statistics fence 210 x 10.8 um above a 2.16 um fence: worse
short_top_10,2026-12-25,bojnice_eq_short,route,+10.4,0,+7.9,0,0,,16001,south strip 14.04 um with one 4.32 um fence: only scan paths under the clock after the tree; routed clean
short_top_11,2026-12-25,bojnice_eq_short,route,-36.9,,,,,,,chains along the tree with the lane's scan pins at its west end: lane 0 scan_out -127.1 ps after the tree; with the pins at the east end ovl_in paths -36.9 ps on the global routes (five hold delay cells each) and the repair overflowed
short_top_12,2026-12-25,bojnice_eq_short,route,+2.0,0,+5.5,0,0,,16597,overlap registers clocked 21.0 ps early: ECO setup +2.0 hold +5.5 ps; scan hops 7 of 1687 delay cells (3f290f6)
short_lane_11,2026-12-25,eq_lane_short,route,+34.8,0,+10.1,0,0,,,spares on a 4 x 3 grid (12 clusters): core within 34.55 um of a cluster; 648 delay cells, 0 on scan hops; check-channels FAIL 20 edges (4c939b3)
short_top_13,2026-12-25,bojnice_eq_short,route,,,,,,,,AXI slave and register map fenced at the west end and ovl_out levelled: statistics -47.3 ps after the tree; the repair on the global routes overflowed again
short_top_14,2026-12-25,bojnice_eq_short,eco,-48.1,-911,+4.7,0,0,,16501,misses on the global routes left to the ECO (route_repair_slack -70 and route_repair_hold -10): statistics 106 ps of clock skew between two leaves of their gated branch; ECO -48.1 ps
short_top_15,2026-12-25,bojnice_eq_short,eco,-5.2,-23.7,+9.3,0,0,,17403,AXI fence dropped: ovl_in paths -5.2 ps after the ECO with five HB1 cells each; overlap registers 99 ps ahead of the reference register on the routed layout against 27 ps at the tree stage
short_top_15b,2026-12-25,bojnice_eq_short,eco,-9.0,-15.6,+8.4,0,0,,,early lead 5 ps (11.6 ps at the tree stage, 85 ps routed): ovl_in -9.0 ps after the ECO
short_top_16,2026-12-25,bojnice_eq_short,eco,+7.5,0,+5.5,0,0,,15879,ECO takes delay cells off setup misses where hold has room (16 cells on short_top_15b: +5.1 ps); with short_lane_11's views no ECO was needed; 1164 delay cells, 5 on scan hops (4c939b3)
rec_short_top_1,2026-12-25,bojnice_eq_short,signoff,,,,,,,,signoff run --record on short_top_16 (f1202ab): ir FAIL drop/VSS 2.3551% at u_lane3 (294.528 57.291) against 2.0%; VDD 1.48%; every other check that had run passed
short_top_17,2026-12-25,bojnice_eq_short,eco,+5.2,0,+2.2,0,0,,,M8 and M9 mesh at 6.4 um and bump origins VDD 26.5 16.1 / VSS 9.0 33.6: flow ECO setup +5.2 hold +2.2 ps
short_ir_1,2026-12-25,bojnice_eq_short,signoff,,,,,,,,signoff run --only ir on short_top_17 with its bump feeds: PASS drop/VDD 1.5306% at u_lane2 and drop/VSS 1.6431% at u_lane0
rec_short_top_2,2026-12-25,bojnice_eq_short,signoff,,,-1.4,,,,,signoff run --only placement routing slack power --record on short_top_17: slack FAIL hold/func/FF -1.4 ps ovl_in[3] to u_align.overlap_codes[3] (8 endpoints)
short_top_18,2026-12-25,bojnice_eq_short,eco,-2.8,-4.6,+4.3,0,0,,,short_top_17's routed layout with the ECO repairing hold to 8 ps and setup to 0 ps; 2587 delay cells (6 on scan hops)
short_slack_1,2026-12-25,bojnice_eq_short,signoff,+3.2,0,+0.2,,,,,signoff run --only slack on short_top_18: PASS setup +3.2 ps hold +0.19 ps
rec_short_lane_1,2026-12-25,eq_lane_short,signoff,,,,,0,,,signoff run --record on short_lane_10 (3f290f6): SIGNOFF PASS; superseded by rec_short_lane_2
rec_short_lane_2,2026-12-25,eq_lane_short,signoff,+38.3,0,+9.6,,0,1246.1,8692,signoff run --record on short_lane_11 (4c939b3): SIGNOFF PASS, 27 checks; its figures are runs/signoff.csv's eq_lane_short rows
rec_short_train_1,2026-12-25,eq_train_short,signoff,+42.6,0,+8.7,,0,3477.1,22421,signoff run --record on short_train_1 (3f290f6): SIGNOFF PASS, 27 checks; its figures are runs/signoff.csv's eq_train_short rows
rec_short_top_3,2026-12-25,bojnice_eq_short,signoff,+3.2,0,+0.2,,,2353.8,,signoff run --only placement routing slack power --record on short_top_18: all four PASS; its figures are runs/signoff.csv's bojnice_eq_short rows
release_12,2026-12-25,all,signoff,+14.3,0,+6.9,,0,,,make signoff on a clean clone of 2ae9ff2 with an empty HOME 08:58:30 to 11:55:04 (2 h 57 min beside release_12_fast and the derivative's work); PASS signoff: every level signed off and every check passed; every check line as release_11 plus PASS crossings-test; final DEFs of every level and revision equal release_11's
release_12_fast,2026-12-25,all,signoff,+27.7,0,+6.9,,0,,,make signoff GRADE=fast on a clean clone of 2ae9ff2 with an empty HOME 08:58:15 to 11:53:15 (2 h 55 min); PASS signoff; every check line as release_11_fast plus PASS crossings-test; final DEFs equal release_11_fast's
release_13,2026-12-25,all,signoff,,,,,,,,make signoff on a clean clone of 51ea1c9 from 11:17: eq_lane SIGNOFF PASS; stopped when the disk filled (No space left on device) at about 11:55; not repeated
release_13_fast,2026-12-25,all,signoff,,,,,,,,make signoff GRADE=fast on a clean clone of 51ea1c9 from 11:17: eq_lane_fast SIGNOFF PASS; stopped when the disk filled; not repeated
release_13_short,2026-12-25,all,signoff,,,,,,,,make signoff OUTLINE=short on 51ea1c9: eq_lane_short FAIL design (the patched bench copy build/eco/tb was not made in a clean clone); stopped; fixed in ace3e64
release_14_short,2026-12-25,all,signoff,,,,,,,,make signoff OUTLINE=short on ace3e64: stopped after a minute to make the reset X check read revision 2's RTL (0edcf63)
release_15_short,2026-12-25,all,signoff,,,,,,,,make signoff OUTLINE=short on 0edcf63 from 11:37: stopped when the disk filled
verify_0edcf63,2026-12-25,all,layout,,,,,,,,make LEVEL=eq_lane / eq_train / bojnice_eq finish views at both grades on a worktree of 0edcf63 with its own empty build folder and the default 8 threads: nominal final DEFs equal release_12's level by level; check-pins with ovl_in and ovl_out held at one height PASS
release_16_short,2026-12-25,all,signoff,+3.2,0,+0.2,,0,,,make signoff OUTLINE=short on a clean clone of 0edcf63 with an empty HOME from 12:13:32; eq_lane_short eq_train_short bojnice_eq_short SIGNOFF PASS; own checks FAIL crossings (update word at FF 23.3-27.2 ps vs 30.0) crossings-test flat-timing (hold FF -2.1 ps) check-channels (open) check-sram-power (folder name; fixed 8214779) handoff table compare (quoting; fixed ca475ff); handoff-agreement PASS; every other own check PASS; exit code 2
handoff_short_rerun,2026-12-25,all,handoff,,,,,,,,make handoff OUTLINE=short of ca475ff on release_16_short's build: PASS handoff: rev1; pin_order and scan_chains tables equal doc/pin_order_short.rst and doc/scan_chains_short.rst
release_20,2026-12-25,all,signoff,,,,,,,,make signoff on a clean clone of 591b8f8 (valids masked by the aclk synchronizer's second stage) with the system's paths and an empty HOME from 19:39; eq_lane and eq_train SIGNOFF PASS (figures as release 1.3's records); top laid out and in its sign-off when stopped at 20:16 for 0b6abbf
release_20_fast,2026-12-25,all,signoff,,,,,,,,make signoff GRADE=fast on a clean clone of 591b8f8 from 19:39; eq_lane_fast and eq_train_fast SIGNOFF PASS; top route FAIL GRT-0116 (global-route setup -37.5 ps on the clk reset into the statistics started repair_design: 14498 buffers and 6484 hold cells; 8138 tracks of overflow); check-channels check-top-floorplan check-spares failed on a missing tkinter (fixed f8953f7); stopped
reset_valids_20,2026-12-25,bojnice_eq,check,-201.9,,,,,,,make reset-valids of 72d1fe5's first form (clear arcs timed) on release_20's top: aresetn through three HB2 hold cells and the synchronizer stage's clear to axi_bvalid -201.9 ps at SS; with clear arcs untimed (72d1fe5) FAIL no max path from aresetn to axi_bvalid
crossings_raw_20,2026-12-25,bojnice_eq,crossings,,,,,,,,signoff --only crossings on release_20's top DEF with aresetn wired by hand to the mask gate in place of the synchronizer stage: PASS 3 of 3 (the raw reset at a gate that feeds only outputs is no crossing)
release_21_fast,2026-12-25,all,signoff,,,,,,,,make signoff GRADE=fast on a clean clone of 93fcecf from 20:06; stopped in eq_lane_fast for 0b6abbf; its clone serves release_22_fast and release_23_fast
release_22,2026-12-25,all,signoff,,,,,,,,make signoff in release_20's clone at 9a3933e (partitions reused by content); eq_lane eq_train SIGNOFF PASS; top route FAIL GRT-0116: three nets over the slew limit on the global routes started repair_design (18456 buffers); check-pins 146 of 589 top pins off the list; stopped
release_22_fast,2026-12-25,all,signoff,+13.7,,+8.7,,0,2150.6,,make signoff GRADE=fast in release_21_fast's clone at 9a3933e; eq_lane_fast eq_train_fast SIGNOFF PASS; bojnice_eq_fast SIGNOFF FAIL on record alone (cell area 2150.6 against 2060.6 within 41.2); stopped for 6a22123
release_22_short,2026-12-25,all,signoff,,,,,,,,make signoff OUTLINE=short in release_20_short's clone at 9a3933e; lanes and eq_train SIGNOFF PASS; top route FAIL GRT-0116 (global-route setup -116.2 ps on the statistics started repair_design: 14788 buffers); stopped
top_trial_22,2026-12-25,bojnice_eq,layout,+9.6,0,+6.7,0,,,14335,make LEVEL=bojnice_eq finish in release_20's clone with 6a22123's top settings and route script: ECO stage slow setup +9.6 ps and fast hold +6.7 ps; no limit violation; the same in release_20_short's clone with OUTLINE=short: +3.6 / +10.0 ps
limit_buffer_test,2026-12-25,bojnice_eq,route,,,,,,,,buffer_limit_nets of 6a22123 on the nominal top's global routes with the slew limit cut to 110 ps: 1078 slew violations before; 408 nets buffered halfway; 195 after
release_23,2026-12-25,all,signoff,,,,,,,,make signoff in release_20's clone at 6a22123 from 21:01; eq_lane eq_train SIGNOFF PASS; the top's sign-off was killed for memory (three top sign-offs and three record runs side by side); stopped
release_23_fast,2026-12-25,all,signoff,,,,,,,,make signoff GRADE=fast in release_21_fast's clone at 6a22123; eq_lane_fast eq_train_fast SIGNOFF PASS; the top laid out again (ECO stage setup +10.7 hold +9.1 ps); its sign-off killed for memory; stopped
release_23_short,2026-12-25,all,signoff,,,,,,,,make signoff OUTLINE=short in release_20_short's clone at 6a22123; eq_lane_short eq_train_short SIGNOFF PASS; the top's sign-off killed for memory; stopped
record_top_23,2026-12-25,bojnice_eq,record,+16.7,0,+4.0,,,2026.5,,signoff --only bench size placement routing slack power exceptions constrained --record on the top of 6a22123 in release_20's clone (routing again alone after its first try was killed for memory): cell area 2026.5 um2 wire 295028 um power 277.73 mW synth cells 9085; bojnice_eq_eco the same but power 278.11 mW
record_top_23_fast,2026-12-25,bojnice_eq,record,+13.7,0,+8.7,,,2150.6,,the same on the faster top: cell area 2150.6 um2 wire 313661 um power 292.97 mW synth cells 9132; bojnice_eq_fast_eco 13 figures (power failed: no sign-off report of eq_train_fast_eco yet; its recorded power stays)
record_top_23_short,2026-12-25,bojnice_eq,record,+6.1,0,+9.8,,,2178.1,,the same on the derivative's top: cell area 2178.1 um2 wire 294254 um power 278.90 mW synth cells 9085
ci_28,2026-12-25,all,ci,,,,,,,,.ci/run on a clean clone of 6a22123 with an empty HOME; 36 passed 0 failed; 39 min beside release_23 and the record runs
release_24,2026-12-25,all,signoff,+16.7,0,+4.0,,0,2026.5,,make signoff at de1ff5a in release_20's clone with an empty HOME and the system's paths (layouts taken over where inputs matched) 22:28:22 to 23:41:27; every level of both revisions SIGNOFF PASS; every own check PASS (flat func +29.8 / +0.1 ps; reset-valids +30.7 / +11.9 ps; budgets worst 584.5 ps); handoff and handoff-agreement PASS; PASS signoff; release 1.4
release_24_fast,2026-12-25,all,signoff,+13.7,0,+8.7,,0,2150.6,,make signoff GRADE=fast at de1ff5a in release_21_fast's clone 22:28:22 to 23:41:35 (eq_train's ECO stage run again there first); every level of both revisions SIGNOFF PASS; every own check PASS (flat func +22.0 / +5.8 ps; reset-valids +27.7 / +8.6 ps); handoff and handoff-agreement PASS; PASS signoff; release 1.4
release_24_short,2026-12-25,all,signoff,+6.1,0,+9.8,,0,2178.1,,make signoff OUTLINE=short at de1ff5a in release_20_short's clone 22:37:47 to 23:19:24; eq_lane_short eq_train_short bojnice_eq_short SIGNOFF PASS; open in tb/pending: budgets (u_train cfg_ack 714.1 ps of 600) crossings-test flat-timing (hold FF -2.8 ps) check-channels; every other own check PASS (reset-valids +32.5 / +12.6 ps); handoff and handoff-agreement PASS; OPEN signoff, exit 0
crossings_short_24,2026-12-25,all,crossings,,,,,,,,make OUTLINE=short crossings on release_24_short's build: FAIL at fast func: update input 16.9 ps and promise 9.8 ps against 30.0, update enables 22.9 and 10.0 ps, eq_train update outputs -14.5 ps against 0; func at slow PASS
pictures_24,2026-12-25,bojnice_eq,picture,,,,,,,,make LEVEL=bojnice_eq doc/img/bojnice_eq.png (and GRADE=fast, OUTLINE=short) on the builds of release_24, release_24_fast and release_24_short
ci_29,2026-12-25,all,ci,,,,,,,,.ci/run on a clean clone of 89d3f6e with an empty HOME from 23:44:40 to 00:04:03; 36 passed, 0 failed; the machine otherwise idle
short_cts_19,2026-12-26,bojnice_eq,cts,+11.5,0,+1.6,,,,,flow/top_cts.tcl of de1ff5a on release_24_short's placed top with a partition clock report after each repair step: repair_design left the clocks as built; repair_timing's cell moves took clkbuf_leaf_1_clk and clkbuf_6_0__f_clk about 21 um west of the west lanes' clock pins (u_lane0 pin 315.3 -> 331.4 ps at SS; lanes 0 and 1 +8.4 -> +27.6 ps of the top's mean at SS); u_train unchanged; the same on release_24's nominal top changed the driver place or loads of 41 clock nets and moved the partitions' registers by at most 1.1 ps
short_top_19,2026-12-26,bojnice_eq,eco,+9.0,0,+8.9,0,0,,,short top from the tree on (de1ff5a's cts script plus the clock tree locked during repair, partitions aligned at FF with gap 5 ps, path delay limits of 580 ps on u_train/cfg_* outputs); partitions' registers at FF lanes +8.2/+8.3/+17.7/+18.3 and u_train +12.0 ps of the top's mean; on the ECO-stage netlist and extraction: budgets FAIL u_lane2 output err_data[5] 616.9 ps (cfg_ack 513.6); crossings at FF update promise 28.6 ps; flat hold FF +1.7 ps
short_top_20,2026-12-26,bojnice_eq,eco,+4.9,0,+10.3,0,0,,,as short_top_19 with the limits on every partition output: budgets FAIL u_lane2 input win_codes[12] 616.3 ps (was 480.9 before the output limits); flat hold FF +2.4 ps
short_top_21,2026-12-26,bojnice_eq,eco,+0.1,0,+9.9,0,0,,,as short_top_20 with the limits on every partition input and output (partition_budget 580; 3644 limits) at 83131f4: on the ECO-stage netlist and extraction with the partitions' sign-off files of release_24_short: budgets PASS worst 509.3 ps (u_train cfg_ack); crossings at FF update input 32.1 promise 29.0 ps; update enable 40.0 / 29.3 ps; eq_train update output -3.0 and update enable +7.9 ps; flat func hold FF +1.4 ps setup SS +10.2 ps; global route 0 overflow; 0 router violations
short_top_22,2026-12-26,bojnice_eq,eco,+0.1,0,+9.9,0,0,,,d277628 (the limits set through the tool hook): ECO-stage DEF byte-identical to short_top_21's
top_same_25,2026-12-26,bojnice_eq,eco,,,,,,,,nominal and faster tops rebuilt from 83131f4 (settings of the short derivative not set): ECO-stage DEF and netlist byte-identical to release_24's and release_24_fast's
release_25_short,2026-12-26,all,signoff,-10.0,,,,,,,make signoff OUTLINE=short at d277628 in release_20_short's clone 02:24:37 to 03:25:27; eq_lane_short and eq_train_short SIGNOFF PASS; bojnice_eq_short SIGNOFF FAIL on slack (setup func SS -10.0 ps scan_in[6] to u_lane1/scan_in[2]; the flow's ECO stage read +0.1 ps there; the path took 260 ps through 10 buffers against 147 ps through 4 on release_24_short's layout: the input limit on that scan pin had asked the repair for about 100 ps more than a port path can give) and record (new layout); stopped before the own checks
short_top_23,2026-12-26,bojnice_eq,eco,+15.7,0,+8.3,0,0,,,short top with no budget limit on partition inputs whose worst path starts at a top port (3617 limits); 25 min beside two sign-offs; on the ECO-stage netlist and extraction: budgets PASS worst 500.4 ps (u_train out); crossings at FF update promise 29.8 ps and eq_train update output -2.2 ps MISS (every other class PASS); flat func setup +19.2 ps hold FF +4.1 ps
record_top_25_short,2026-12-26,bojnice_eq,record,+19.7,0,+9.0,,,2245.0,,signoff run signoff/bojnice_eq_short.toml --only bench size placement routing slack power exceptions constrained --record on the derivative's top of 162ed03 (built in release_20_short's clone, ECO-stage DEF byte-identical to short_top_23's): cell area 2245.0 um2 wire 307800 um power 280.1 mW synth cells 9085
release_25,2026-12-26,all,signoff,+16.7,0,+4.0,,0,2026.5,,make signoff at d277628 in release_20's clone 02:24:37 to 03:58:36 (tops laid out again from the changed top scripts; byte-identical to release_24's); every level of both revisions SIGNOFF PASS; every own check PASS with release_24's figures (flat func +29.8 / +0.1 ps; budgets worst 584.5 ps; reset-valids +11.9 ps); PASS signoff
release_25_fast,2026-12-26,all,signoff,+13.7,0,+8.7,,0,2150.6,,make signoff GRADE=fast at d277628 in release_21_fast's clone 02:24:37 to 03:58:09; every level of both revisions SIGNOFF PASS; every own check PASS with release_24_fast's figures (flat func +22.0 / +5.8 ps; reset-valids +8.6 ps); PASS signoff
release_26_short,2026-12-26,all,signoff,+19.7,0,+9.0,,0,2245.0,,make signoff OUTLINE=short at eae9f03 in release_20_short's clone 03:58:47 to 04:54:14 (partitions taken over; top laid out again); eq_lane_short eq_train_short bojnice_eq_short SIGNOFF PASS; budgets PASS worst 489.6 ps; flat func +21.3 / +2.6 ps PASS; open in tb/pending: budgets (its crossings at FF: update promise 29.1 and enable promise 29.3 ps against 30.0, eq_train update outputs -3.2 ps against 0; update inputs 31.6 and 39.4 ps) crossings-test check-channels; every other own check PASS (reset-valids +21.3 / +16.0 ps; top hold buffers 658); handoff and handoff-agreement PASS; OPEN signoff; release 1.5
pictures_26,2026-12-26,bojnice_eq,picture,,,,,,,,doc/img/bojnice_eq_short.png by scripts/top_picture.py on release_26_short's final DEF (the nominal and faster pictures stand, their layouts unchanged)
