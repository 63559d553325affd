# Top level layout settings

# Floorplan
# The partitions stand in three columns, each listed from south to north
# with its orientation. The east lanes are mirrored, so that their update
# pins face u_train as those of the west lanes do.
set partition_columns {
    {R0 {u_lane1 u_lane0}}
    {R0 {u_train}}
    {MY {u_lane3 u_lane2}}
}

# Gaps in um: the west margin, the two channels beside u_train and the east
# margin, then the channel between the two lanes of a column, which makes
# the lane stack as tall as u_train.
set column_gaps {2.16 10.08 10.08 2.16}
set row_gap 8.64
set core_margin 1.08
set partition_halo 1.08

# The strips hold the top's own logic: code input and alignment north,
# soft output, statistics and AXI south.
set strip_north 6.48
set strip_south 17.28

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
# the M8 and M9 mesh takes the supply down from the bumps.
set strap_pitch 5.4
set m7_pitch 10.8
set mesh_pitch 10.8

# Scan
# Chains by clock port, each with the bits of scan_in and scan_out it uses.
# The partitions' chains take bits 0 to 21. The reset synchronizers stay
# out of the chains, so that a shift never resets the domain behind them.
set scan_chains {clk {22 23 24} aclk {25}}
set scan_exclude {u_clk_reset. u_aclk_reset.}

# Placement
set place_density 0.60
set routing_layers {M2 M7}
