# Lane partition layout settings

# Floorplan
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "released"}]
set utilization 0.46
set cell_growth 1.45
set core_margin 1.08
set strip_north 2.16
set strip_south 11.34
# Stacked SRAMs keep the wide-metal spacing (0.072 um) between their M4
# obstructions.
set sram_gap 0.072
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

# Port registers stand in the strip beside their pins: the update and
# sample registers on the east edge that faces eq_train, and the window
# and output registers south.
set register_strips {
    right {upd_* samp_*}
    bottom {win_* soft_* err_*}
}

# Pins
# Every signal pin stands at the lane's south end. The top turns the south
# lanes over (MX, R180), so each lane's south edge faces the channel
# between the two lanes of its column, and the update and sample pins, in
# one row on the east edge from its south end, meet eq_train near the
# middle of its height, where eq_train's rows repeat the same order.
source flow/partition_pins.tcl
set pin_rows [list right $update_pin_first $update_pin_pitch {}]
set pin_regions {
    right:* {upd_* samp_*}
    bottom:* {win_* soft_* err_* clk rst_n scan_*}
}
set pin_layers {M4 M5}

# Power grid
set strap_pitch 5.4

# Scan
# Chains by clock port, each with the bits of scan_in and scan_out it uses
set scan_chains {clk {0 1 2 3}}
set scan_exclude {}

# Spare cells
# One cluster of these spares stands at each point of the grid, tied to its
# own tie cell (Bojnice-EQ specification, section Spare cells).
set spare_grid {2 4}
set spare_cluster {
    SDFHx1 1 NAND2x1 2 NOR2x1 2 NAND3xp33 1 NOR3xp33 1 AND2x2 1 OR2x2 1 AO21x2 1 OA21x2 1
    AO22x1 1 AO222x2 1 XOR2x2 1 XNOR2x2 1 MAJx2 1 FAx1 1 INVx1 2 INVx3 1 BUFx2 1 BUFx4 1
    HB1xp67 1 TIEHIx1 1
}
set spare_flavour ASAP7_75t_L
set spare_tie TIELOx1
set spare_clocks {clk}
set spare_reach 40.0
set spare_span 6.0

# Placement
# The cells take about 1,250 um2 of the 6,250 um2 left between the SRAM
# halos, 20% on average. A density target of 0.65 let the tree logic heap
# near the ports, where its pin access left M2 two to four free tracks a
# gcell, so the target is held closer to the average.
set place_density 0.40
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
# Hold repair also pads the ends that meet its margin narrowly. Padding
# only the ends that missed it left hold at 0.9 ps after the tree, and the
# routed repair then put 225 delay cells on the outputs: 802 in all,
# against 574.
set hold_missed_only 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Routing
# Global-route usage in the macro channels stays under this share on every
# layer, in percent.
set channel_usage_limit 90
# Scan flops, full adders and clock gates carry long M2 bars. Where two of
# them stand in neighbouring rows across one gcell boundary they take up to
# 11 of its 15 M2 tracks, and the global routes filled the rest: one M2 edge
# of a channel at 100% in each grade after the other attempts (densities,
# padding of those cells, a lower M2 capacity). Routing moves one such cell
# off every edge where cell bars take this many tracks and the routes fill
# the rest (flow guide, section Routing).
set m2_relief 1
set m2_relief_tracks 7

# Timing ECO
# The routed layout is repaired when its extracted slack falls below these
# margins, in ps.
set eco_setup_margin 5
set eco_hold_margin 5

# Finish
# Each threshold flavour has its own implant, so fill comes in all three.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Faster grade
# The settings above serve the nominal grade. The faster grade (GRADE=fast)
# builds the register tree of SLVT buffers, which takes about a sixth off
# the insertion delay. At the top that delay, with the 5% derate on each
# side, sets what every port path loses at the slow corner and what hold
# asks of it at the fast one (Bojnice-EQ specification, section Faster
# grade). The core keeps the nominal grade's width and its pins the places
# of release 1.1, so that the level drops in where the chip's floorplan
# expects it.
# Hold is repaired after routing to the same 10 ps as after the tree,
# because revision 2 can add no delay cell but the spare ones. Cells with M2
# pins side by side left three M2 edges of the east channel full at the
# density of 0.40, and one at 0.35 or 0.30, so the logic is spread at 0.30.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "fast"} {
    set core_width 86.400
    set pin_places flow/pins/eq_lane.tsv
    set clock_root_buffer BUFx16f_ASAP7_75t_SL
    set clock_buffers {BUFx12f_ASAP7_75t_SL}
    set eco_hold_margin 10
    set place_density 0.30
}

# Short derivative
# The lane is 84.24 um high, so each position's eight SRAMs stand in one
# row, position 0 along the north edge and position 1 along the south edge,
# in pairs whose pins face a channel. The band between the rows holds the
# read registers, adder trees and the window and output registers, and the
# east strip the update register. Bank b of both positions stands at the
# same x, below the part of the update word that writes it. The spare
# clusters stand in four columns and three rows over the wide core, twelve
# against eight, because on the SRAM rows their grid points move into the
# channels, and with eight the east corners lay 55 um (2 x 4) or 41 um
# (4 x 2) from the nearest cluster.
if {$outline eq "short"} {
    set core_height 82.08
    set core_width 133.920
    set strip_north 0
    set strip_south 0
    set macro_columns {}
    foreach position {0 1} {
        foreach bank {0 1 2 3 4 5 6 7} {
            lappend macro_columns [list [expr {$bank % 2 ? "R0" : "MY"}] \
                [list "g_position\[$position\].u_position.g_bank\[$bank\]"]]
        }
    }
    set column_rows {
        north {0 flex 0 flex 0 flex 0 flex 8.0}
        south {0 flex 0 flex 0 flex 0 flex 8.0}
    }
    set register_strips {
        right {upd_* samp_*}
    }
    set scan_order tree
    set spare_grid {4 3}
    set pin_regions {
        right:* {upd_* samp_*}
        bottom:26-40 {win_* clk rst_n}
        bottom:58-72 {soft_*}
        bottom:90-104 {err_*}
        bottom:121-125 {scan_*}
    }
}
