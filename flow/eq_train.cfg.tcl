# Training partition layout settings

# Floorplan
# eq_train spans the height of two lanes and the channel between them.
set utilization 0.50
set cell_growth 1.35
set core_margin 1.08
set core_height 265.68
set strip_north 8.64
set strip_south 8.64
set sram_gap 44.0
set macro_halo {1.08 0.54}

# SRAM columns from west to east, each with its orientation and the start
# of its SRAMs' instance names from north to south. The two columns stand
# back to back, so each bank's read-modify-write logic lies beside its
# pins, banks 0 to 3 towards lanes 0 and 1 and banks 4 to 7 towards lanes
# 2 and 3.
set macro_columns {
    {R0 {g_master[0] g_master[1] g_master[2] g_master[3]}}
    {MY {g_master[4] g_master[5] g_master[6] g_master[7]}}
}
set column_gaps {flex 0 flex}

# The sample registers and update copies of lanes 0 and 1 stand on the west
# edge, those of lanes 2 and 3 on the east edge.
set register_strips {
    left {samp0_* samp1_* upd0_* upd1_*}
    right {samp2_* samp3_* upd2_* upd3_*}
}

# Pins
# Each lane's samples and update copy face that lane, at its height.
set pin_regions {
    left:140-264 {samp0_* upd0_*}
    left:2-126 {samp1_* upd1_*}
    right:140-264 {samp2_* upd2_*}
    right:2-126 {samp3_* upd3_*}
    bottom:* {cfg_* tables_ready clk rst_n scan_*}
}
set pin_layers {M4 M5}

# Power grid
set strap_pitch 5.4

# Scan
# Chains by clock port, each with the bits of scan_in and scan_out it uses
set scan_chains {clk {0 1 2 3 4 5}}
set scan_exclude {}

# Placement
set place_density 0.65
set routing_layers {M2 M6}

# Clock tree
# The tree is routed on M4 to M6 and built of strong buffers, its skew
# bounded so that every port register stays near the mean arrival that the
# port budgets count from.
set clock_layers {M4 M6}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 15
set clock_max_slew 45
set clock_buffer_distance 40

# SRAM clock branch
# A buffer for each SRAM column feeds a buffer beside each SRAM's read
# clock pin. The SRAMs are clocked about sram_clock_lead ps ahead of the
# registers at the slow corner, taking about sram_branch_delay ps from the
# tree net that feeds the column, which is chosen within sram_tap_window ps
# of that time and as near as it can be.
set sram_clock_lead 60
set sram_branch_delay 100
set sram_tap_window 20
set sram_column_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_gate_cell ICGx4_ASAP7_75t_L

# Repair after the tree
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Routing
# Global-route usage in the macro channels stays under this share on every
# layer, in percent.
set channel_usage_limit 90

# Timing ECO
# The routed layout is repaired when its extracted slack falls below these
# margins, in ps.
set eco_setup_margin 5
set eco_hold_margin 5

# Finish
# Each threshold flavour has its own implant, so fill comes in all three.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
