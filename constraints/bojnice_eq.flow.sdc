# Bojnice-EQ top, layout stages

source [file join [file dirname [info script]] bojnice_eq.sdc]

# Partition budgets
# Each partition was closed with 600 ps of the cycle outside its pins,
# counted from its registers, which the clock tree puts on the top's mean.
# The layout holds the top's side of every path at a partition pin to that
# share. Placement and repair see the partitions' models with their own
# slack, which left the soft valid bits on chains of small buffers.
# Sign-off reads none of this. The reference pin's late arrival meets the
# capture register's early one, so these paths are held about 40 ps
# tighter than the budgets check counts them.
set partition_budget 600
set top_setup_uncertainty 28
set partition_share [expr {$period - $top_setup_uncertainty - $partition_budget}]

# A partition output starts the top's part of its path where the budget
# leaves it, and a partition input must be reached when the budget ends.
# scan_en is held in both modes of sign-off and stays out. The scan pins
# are wired straight to the top's ports on the east edge, so the top's own
# port budget holds them, and the west lanes could never meet both.
foreach name {eq_lane eq_train} {
    foreach cell [get_cells -filter "ref_name == $name" *] {
        set label [get_full_name $cell]
        set outputs {}
        set inputs {}
        foreach pin [get_pins $label/*] {
            if {[regexp {/(clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} [get_full_name $pin]]} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            } else {
                lappend inputs $pin
            }
        }
        set_input_delay {*}$clk_outside -max $partition_share $outputs
        set_output_delay {*}$clk_outside -max $partition_share $inputs
    }
}
