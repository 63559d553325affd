# Training partition layout settings

# Floorplan
# eq_train spans the height of two lane dies and the 8.64 um channel
# between them. The short derivative's lanes are 84.24 um high.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "released"}]
set utilization 0.50
set cell_growth 1.40
set core_margin 1.08
set core_height [dict get {released 265.68 short 174.96} $outline]
set strip_north 2.16
set strip_south 2.16
set sram_gap 0.072
set macro_halo {1.08 0.54}

# SRAM columns from west to east, each with its orientation and the start
# of its SRAMs' instance names from north to south. Banks 0 to 3 stand at
# the north end and banks 4 to 7 at the south end, two columns of two on
# the core's west and east edges with their pins facing a channel between
# them, which holds the banks' read-modify-write logic. The band between
# the two ends holds the accept register, the pipeline's last stage, the
# update copies and samples beside their pins, and the register window.
set macro_columns {
    {MY {g_master[0] g_master[1]}}
    {R0 {g_master[2] g_master[3]}}
    {MY {g_master[4] g_master[5]}}
    {R0 {g_master[6] g_master[7]}}
}
set column_rows {
    north {0 flex 0}
    south {0 flex 0}
}

# The short derivative's core is 62.64 um wide, half as wide again, and
# its columns stand 10 um inside the west and east edges, so that the
# strips of the lanes' sample and update registers pass beside them.
if {$outline eq "short"} {
    set core_width 62.640
    set column_rows {
        north {10.0 flex 10.0}
        south {10.0 flex 10.0}
    }
}

# Pins
# Each lane's sample and update pins face that lane's row of pins across
# the channel: lanes 0 and 2 upward from 4.32 um above the middle of the
# die, lanes 1 and 3 downward from 4.32 um below it, because the top turns
# the south lanes over.
source flow/partition_pins.tcl
set die_middle [expr {$core_margin + $core_height / 2}]
set lane_offset [expr {4.32 + $update_pin_first}]
set pin_rows [list \
    left [expr {$die_middle + $lane_offset}] $update_pin_pitch 0 \
    left [expr {$die_middle - $lane_offset}] -$update_pin_pitch 1 \
    right [expr {$die_middle + $lane_offset}] $update_pin_pitch 2 \
    right [expr {$die_middle - $lane_offset}] -$update_pin_pitch 3]
set pin_regions {
    left:* {samp0_* upd0_* samp1_* upd1_*}
    right:* {samp2_* upd2_* samp3_* upd3_*}
    bottom:* {cfg_* tables_ready clk rst_n scan_*}
}
set pin_layers {M4 M5}

# Each lane's sample registers and update copy stand in a strip along the
# edge beside its pins, whose rows reach about 70 um from the middle. The
# strips take about half of their area and leave the middle of the band to
# the rest of the logic.
set band_reach 72.0
set strip_depth 8.0
set strip_boxes [list \
    lane0 [list west $die_middle [expr {$die_middle + $band_reach}] $strip_depth] \
    lane1 [list west [expr {$die_middle - $band_reach}] $die_middle $strip_depth] \
    lane2 [list east $die_middle [expr {$die_middle + $band_reach}] $strip_depth] \
    lane3 [list east [expr {$die_middle - $band_reach}] $die_middle $strip_depth]]
set register_strips {
    lane0 {samp0_* upd0_*}
    lane1 {samp1_* upd1_*}
    lane2 {samp2_* upd2_*}
    lane3 {samp3_* upd3_*}
}

# Power grid
set strap_pitch 5.4

# Scan
# Chains by clock port, each with the bits of scan_in and scan_out it uses
set scan_chains {clk {0 1 2 3 4 5}}
set scan_exclude {}

# The tree stage stitches the chains again along the clock tree. Stitched
# by location alone, 827 hops crossed between the branches of the seven
# clock gates and took 831 delay cells of hold repair. In the faster grade
# up to release 1.2, routing repair sized 2,288 output port buffers down to
# delay cells after such a stitch; with the partition hold budgets its
# outputs need no delay cell, and both grades stitch along the tree.
set scan_order tree

# Spare cells
# One cluster of these spares stands at each point of a grid over the middle
# of the logic band, around the accept, sample and register window logic,
# tied to its own tie cell. The mix leans to
# the lane select and compare that a change of the sample path needs, in
# SLVT and with drives of x1 and more, since such a change runs through the
# accept register's path within a cycle (Bojnice-EQ specification, section
# Spare cells).
set spare_grid {2 8}
set spare_area [dict get {released {0.0 90.0 43.632 182.0} short {0.0 58.0 64.8 119.0}} $outline]
set spare_cluster {
    SDFHx1 1 AO22x1 9 AO222x2 1 AO21x2 1 XOR2x2 3 XNOR2x2 1 MAJx2 2 NOR3x1 1 NOR2x1 2
    NAND2x1 2 NAND3x1 1 AND2x2 1 AND3x1 1 OR2x2 1 AOI21x1 1 OA21x2 1 INVx1 1 INVx3 1 BUFx2 1
    BUFx4 1 HB1xp67 1 TIEHIx1 1
}
set spare_flavour ASAP7_75t_SL
set spare_tie TIELOx1
set spare_clocks {clk}
set spare_reach 110.0
set spare_span 6.0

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
# The stage 2 step register feeds the field updates of all eight banks, at
# both ends of the partition, and its paths lost about 15 ps from global
# routing to extraction. Repair keeps 25 ps in hand for them.
set setup_margin 25
set hold_margin 10
# Hold repair pads only the ends that miss its margin. Padding the ends
# that met it narrowly as well gave 988 delay cells, against 547.
set hold_missed_only 1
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

# Faster grade
# The settings above serve the nominal grade. The faster grade (GRADE=fast)
# builds the register tree of SLVT buffers, which takes about a sixth off
# the insertion delay. At the top that delay, with the 5% derate on each
# side, sets what every port path loses at the slow corner and what hold
# asks of it at the fast one (Bojnice-EQ specification, section Faster
# grade). The core keeps the nominal grade's width and its pins the places
# of release 1.1, so that the level drops in where the chip's floorplan
# expects it.
# Up to release 1.2 the faster grade's repair filled the core past 51%:
# 594 hold cells for a 10 ps margin after routing and about 800 rebuilt
# cones of logic, so hold after routing was repaired to 5 ps. With the
# partition hold budgets the hold cells leave room, and hold after routing
# is repaired to 10 ps as at the other levels. Repair aims at 5 ps for
# setup and rebuilds no logic.
# Revision 2 adds the read-back of its register to the register window's
# read data and loads the request address with its decode, so those paths
# keep 130 and 70 ps in hand (a setup uncertainty of 158 and 98 ps at their
# registers, in the layout's repair only). The accept register, whose input
# revision 2 builds from spares alone, is clocked 40 ps late; its own paths
# have 134 ps to give.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "fast"} {
    set core_width 41.472
    set pin_places flow/pins/eq_train.tsv
    set clock_root_buffer BUFx16f_ASAP7_75t_SL
    set clock_buffers {BUFx12f_ASAP7_75t_SL}
    set eco_hold_margin 10
    set setup_margin 5
    set setup_repair_rebuild 0
    set eco_reserve {u_regs.cfg_rdata* 158 u_regs.cfg_err* 158 u_regs.table_data* 98}
    set late_registers {accept_valid*}
    set late_delay 40
    set late_buffer BUFx4f_ASAP7_75t_L

}
