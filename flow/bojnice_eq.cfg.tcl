# Top level layout settings

# Floorplan
# The partitions stand in three columns, each listed from south to north
# with its orientation. A lane's update and sample pins stand at the south
# end of its east edge. The east lanes are mirrored about the vertical axis
# (MY, R180), so that those pins face u_train, and the south lanes are
# turned over (MX, R180), so that they meet u_train near the middle of its
# height.
set partition_columns {
    {u_lane1 MX u_lane0 R0}
    {u_train R0}
    {u_lane3 R180 u_lane2 MY}
}

# Each lane stands at the height where its pins meet u_train's row for it.
set partition_alignment {
    u_lane0 {u_train 0}
    u_lane1 {u_train 1}
    u_lane2 {u_train 2}
    u_lane3 {u_train 3}
}

# Gaps in um: the west margin, the two channels beside u_train and the east
# margin, then the gap between partitions stacked in a column. The outer
# lanes send their soft outputs south along the margins, which filled a
# 2.16 um margin to its last track in global routing.
set column_gaps {4.32 10.08 10.08 4.32}
set row_gap 8.64
set core_margin 1.08
set partition_halo 1.08

# The strips hold the top's own logic: code input and alignment north,
# soft output, statistics and AXI south. In the short derivative the die is
# half as wide again and a slot 200 um high leaves the strips 18.36 um
# together. The north strip keeps release 1.3's area at 4.32 um, and the
# south strip takes the rest, because the statistics strung out along a
# strip of 11.88 um missed setup by 54 ps after the clock tree.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "released"}]
set strip_north [dict get {released 6.48 short 4.32} $outline]
set strip_south [dict get {released 17.28 short 14.04} $outline]

# Pins stand at the places of the lists in flow/pins, which the first
# layouts of each outline fixed. The placer's own choice follows the
# netlist: with the AXI reset mask it moved 146 of the 589 pins (run
# release_22).
set pin_places [dict get {released flow/pins/bojnice_eq.tsv short flow/pins/bojnice_eq_short.tsv} $outline]

# Fences keep registers beside their pins or in their strip. A fence takes
# the registers behind the ports that its patterns match and the instances
# that they name, and the ports' buffers join it at placement. A register
# stays in the first fence that claims it.
set register_strips {
    north_west {ovl_in*}
    north_east {ovl_out*}
    south      {soft_* axi_* u_stats.* u_soft_out.* u_regs.* u_axi.*}
}

# The box of each fence: its strip, the stretch of it in um from its west
# end and the depth in um from the core edge (0 for the whole strip).
# Values below zero, and an end of zero, count from the east end. A fence
# is closed to all other cells, so the south fence leaves room above it for
# the logic between its registers.
set fence_boxes {
    north_west {north {0 24} 0}
    north_east {north {-24 0} 0}
    south      {south {0 0} 8.64}
}


# The short derivative's chains are stitched again along the clock tree,
# because 249 of its 1,472 delay cells stood on scan hops stitched by
# location. Its overlap input registers are clocked early as in the faster
# grade, by about 12 ps at SS at the tree stage, which comes to about 50 ps
# on the routed layout: hold repair had put five delay cells (290 ps at SS)
# on each ovl_in path, which then missed setup by up to 37 ps on the global
# routes.
# ovl_out is moved to the heights of ovl_in, where the pin placer had put
# it 0.96 um higher. The south fence is 4.32 um deep.
if {$outline eq "short"} {
    set scan_order tree
    set early_registers {u_align.overlap_codes*}
    set early_lead 5
    set early_buffer BUFx12f_ASAP7_75t_L
    set pin_pairs {ovl_in ovl_out}
    dict set fence_boxes south {south {0 0} 4.32}
}

# Pins
# Each entry gives the edge, the stretch along it in um from its west or
# south end, the ports in bit order and the number of equal pieces that
# they are spread in. Values below zero count from the other end.
set pin_spans {
    top    {4 -4}      {code_data}       8
    top    {-3 -2.2}   {code_valid}      1
    left   {-7.2 -2}   {ovl_in}          1
    right  {-7.2 -2}   {ovl_out}         1
    bottom {2 26}      {axi_*}           1
    bottom {27 33}     {aclk aresetn clk rst_n} 1
    bottom {36 -12}    {soft_data}       8
    bottom {-11 -10}   {soft_valid}      1
    right  {2 16}      {scan_*}          1
}
set pin_layers {M4 M5}

# Power grid
# The strips carry rails and M5 and M6 straps as the partitions do. M7
# straps cross the whole core and join the partitions' M6 supply pins, and
# the M8 and M9 mesh takes the supply down from the bumps. Most of the
# top's drop lay in the M7 straps and their vias onto the partitions' M6
# pins: at a 10.8 um M7 pitch VDD dropped 2.07%. M7 at 5.4 um doubles those
# vias, and M8 and M9 at 7.2 um (their least pitch with 1.6 um straps is
# 6.4 um) shorten the M7 runs between feeds; the top's signals use 3.5% of
# M7, so the straps cost no routing.
set strap_pitch 5.4
set m7_pitch 5.4
set mesh_pitch 7.2

# Scan
# Chains by clock port, each with the bits of scan_in and scan_out it uses.
# The partitions' chains take bits 0 to 21. The reset synchronizers stay
# out of the chains, so that a shift never resets the domain behind them.
set scan_chains {clk {22 23 24} aclk {25}}
set scan_exclude {u_clk_reset. u_aclk_reset.}

# Spare cells
# One cluster of these spares stands at each point of the grid, tied to its
# own tie cell (Bojnice-EQ specification, section Spare cells). The two spare
# flops of a cluster take clk and aclk.
set spare_grid {6 2}
set spare_cluster {
    SDFHx1 2 NAND2x1 2 NOR2x1 2 NAND3xp33 1 NOR3xp33 1 AND2x2 1 OR2x2 1 AO21x2 1 OA21x2 1
    AO22x1 1 AO222x2 1 XOR2x2 1 XNOR2x2 1 MAJx2 1 FAx1 1 INVx1 2 INVx3 1 BUFx2 1 BUFx4 1
    HB1xp67 1 TIEHIx1 1
}
set spare_flavour ASAP7_75t_L
set spare_tie TIELOx1
set spare_clocks {clk aclk}
set spare_reach 165.0
set spare_span 6.0

# Placement
set place_density 0.60
set routing_layers {M2 M7}

# Clock tree
# clk and aclk are built in one run, so that the two trees end together.
# The tree builder counts each partition's inner latency from its view, so
# a partition's clock pin is driven early by that much and its registers
# meet the top's own.
set clock_layers {M4 M7}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 10
set clock_max_slew 45
set clock_buffer_distance 40

# aclk is delayed at its root to end with clk, by at most this many cells.
set aclk_delay_cell BUFx12f_ASAP7_75t_L
set aclk_delay_limit 40

# Branches off the way to the partitions are delayed with this cell.
set clock_delay_cell BUFx12f_ASAP7_75t_L

# The short derivative's partition clocks and budgets
# Its tree builder ended the lanes' registers 3 to 14 ps after u_train's at
# FF, and setup repair then moved the clock buffers on the way to the west
# lanes about 21 um off their clock pins, which made those pins 16 ps
# later at SS (release_24_short, tree stage). On the routed layout the
# lanes' registers came 12 to 23 ps after u_train's at FF, and the update
# word into the lanes lost that much hold. So the clock tree stays where
# the tree stage leaves it, and the partitions' registers are aligned with
# delay cells at FF, where that hold is judged. u_train then ends later at
# SS, and its cfg_ack already took 714.1 ps of the 600 ps that u_train
# allows outside it, while its model left the top's setup check 60.9 ps of
# slack: the layout's repair holds every partition port to 580 ps, 20 ps
# inside the budget. In the nominal and faster tops, the repair left the
# partitions' registers within 1.1 ps of the tree stage, and u_train ends
# after the lanes (release_24, release_24_fast).
if {$outline eq "short"} {
    set keep_clock_tree 1
    set partition_align_corner fast
    set partition_align_gap 5
    set partition_budget 580
}

# Repair after the tree
set setup_margin 10
set hold_margin 10
# Hold repair pads only the ends that miss its margin. Padding the ends
# that met it narrowly as well gave the top 1,812 delay cells, against
# 1,265.
set hold_missed_only 1
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Routing
# Global-route usage in the channels between partitions is reported
# against this share, in percent. Setup that misses by less than
# route_repair_slack ps on the global routes is left to the ECO stage.
set channel_usage_limit 90
set route_repair_slack -20
# A net over a slew or capacitance limit on the global routes gets this
# buffer halfway along.
set limit_buffer BUFx4_ASAP7_75t_R

# Hold that the repair on the global routes keeps in hand, in ps. On the
# global routes the long branches of the tree to the lanes read about 16 ps
# later than once extracted, and eq_train's about 7 ps, so the update word
# into the lanes, whose own budget leaves its hold to the top since the
# partition hold budgets, read 6.5 to 9.3 ps of hold there and 20 ps or
# more on the extracted wires. A margin of 10 ps put 2,581 delay cells on
# such paths. The ECO stage repairs hold to its own margin on the
# extracted wires.
set route_hold_margin 0

# Timing ECO
set eco_setup_margin 5
set eco_hold_margin 5

# Finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Faster grade
# The settings above serve the nominal grade. The faster grade (GRADE=fast)
# builds the register tree of SLVT buffers, which takes about a sixth off
# the insertion delay. At the top that delay, with the 5% derate on each
# side, sets what every port path loses at the slow corner and what hold
# asks of it at the fast one (Bojnice-EQ specification, section Faster
# grade). The pins keep the places of release 1.1, so that the level drops
# in where the chip's floorplan expects it. Hold is repaired after routing
# to the same 10 ps as after the tree. Repair puts about 75% more buffers
# into the channel between the east lanes than in the nominal grade, and at
# a density of 0.60 the first global route overflowed there, so the
# faster grade places at 0.55. The path from eq_train's cfg_ack into the
# register window's response took 559.2 of its 560 ps outside eq_train, and
# 560.4 ps with revision 2's views, so the response registers keep 20 ps
# in hand (a setup uncertainty of 48 ps in the layout's repair only).
# The faster top has read the clk reset's paths into the statistics sums
# 37.5 ps short of setup on the global routes, and hold 0.6 ps short at
# FF. The repair there put 14,498 buffers on the nets and 6,484 hold cells
# after them, and the global route overflowed by 8,138 tracks, so such
# misses are left to the ECO stage on the extracted wires, as in the short
# derivative below.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "fast"} {
    set clock_root_buffer BUFx16f_ASAP7_75t_SL
    set clock_buffers {BUFx12f_ASAP7_75t_SL}
    set eco_hold_margin 10
    set early_registers {u_align.overlap_codes*}
    set early_lead 25
    set early_buffer BUFx12f_ASAP7_75t_SL
    set place_density 0.55
    set eco_reserve {u_regs.resp_data* 48}
    set route_repair_slack -70
    set route_repair_hold -10
}

# Short derivative's repair on the global routes
# The statistics and overlap paths read up to 61 ps short of setup and
# hold up to 5 ps short on the global routes. There the repair put about
# 21,000 buffers on long wires and global routing overflowed, so such
# misses are left to the ECO stage on the extracted wires.
# The M8 and M9 mesh stands at its least pitch, 6.4 um, which takes about
# a tenth off the drop between the bumps and the lanes' centres.
# The overlap input paths keep a window of only a few ps between setup at
# SS and hold at FF, where the flow read hold 3.6 ps better than sign-off,
# so the ECO stage repairs hold to 8 ps and may spend setup down to 0 ps.
# The overlap input registers' branch comes about 70 ps earlier on the
# routed layout than the tree stage estimated, so the ECO stage takes off
# the delay cells that their paths no longer need for hold.
if {$outline eq "short"} {
    set mesh_pitch 6.4
    set eco_setup_margin 0
    set eco_hold_margin 8
    set route_repair_slack -70
    set route_repair_hold -10
    set eco_drop_delay_cells 1
}
