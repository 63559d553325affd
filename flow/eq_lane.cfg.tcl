# Lane partition layout settings

# Floorplan
set utilization 0.46
set cell_growth 1.45
set core_margin 1.08
set strip_north 5.40
set strip_south 8.10
set sram_gap 0.0
set macro_halo {1.08 0.54}

# SRAM columns from west to east, each with its orientation and the start
# of its SRAMs' instance names from north to south. Banks 0 to 3 of a
# position stand west of its channel and banks 4 to 7 east of it, with
# their pins facing the channel.
set macro_columns {
    {MY {
        g_position[0].u_position.g_bank[0]
        g_position[0].u_position.g_bank[1]
        g_position[0].u_position.g_bank[2]
        g_position[0].u_position.g_bank[3]
    }}
    {R0 {
        g_position[0].u_position.g_bank[4]
        g_position[0].u_position.g_bank[5]
        g_position[0].u_position.g_bank[6]
        g_position[0].u_position.g_bank[7]
    }}
    {MY {
        g_position[1].u_position.g_bank[0]
        g_position[1].u_position.g_bank[1]
        g_position[1].u_position.g_bank[2]
        g_position[1].u_position.g_bank[3]
    }}
    {R0 {
        g_position[1].u_position.g_bank[4]
        g_position[1].u_position.g_bank[5]
        g_position[1].u_position.g_bank[6]
        g_position[1].u_position.g_bank[7]
    }}
}

# Gaps before, between and after the columns: um, or flex for an equal share
# of what is left. The east strip holds the update register.
set column_gaps {0 flex 0 flex 6.0}

# Port registers stand in the strip beside their pins: the window register
# north, the update register on the east edge that faces eq_train, and the
# output registers south.
set register_strips {
    top {win_*}
    right {upd_*}
    bottom {soft_* err_* samp_*}
}

# Pins
set pin_regions {
    top:* {win_*}
    right:* {upd_*}
    bottom:* {soft_* err_* samp_* clk rst_n scan_*}
}
set pin_layers {M4 M5}

# Power grid
set strap_pitch 5.4

# Scan
# Chains by clock port, each with the bits of scan_in and scan_out it uses
set scan_chains {clk {0 1 2 3}}
set scan_exclude {}

# Placement
set place_density 0.65
set routing_layers {M2 M6}
