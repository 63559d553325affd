# Pins between the lanes and eq_train

# Row of a lane's update and sample pins
# The row starts this far above the lane's south edge, in um, on an M4
# track, and its pins stand two tracks apart.
set update_pin_first 2.172
set update_pin_pitch 0.096

# List a lane's update and sample ports in row order
# Give no lane for the lane's own ports, or a lane index for those of
# eq_train that face it. The samples come first, then the banks row by row
# from the south, so that each bank's word enters the lane near its
# replicas (banks r and r + BANKS/2 stand in row r from the north).
proc update_pin_names {{lane ""}} {
    set names [list samp${lane}_valid]
    foreach bus {addr err} {
        set width [llength [get_ports samp${lane}_${bus}\[*\]]]
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "samp${lane}_${bus}\[$bit\]"
        }
    }
    set banks [llength [get_ports upd${lane}_we\[*\]]]
    set address_width [expr {[llength [get_ports upd${lane}_addr\[*\]]] / $banks}]
    set data_width [expr {[llength [get_ports upd${lane}_data\[*\]]] / $banks}]
    set half [expr {$banks / 2}]
    for {set row [expr {$half - 1}]} {$row >= 0} {incr row -1} {
        foreach bank [list $row [expr {$row + $half}]] {
            lappend names "upd${lane}_we\[$bank\]"
            for {set bit 0} {$bit < $address_width} {incr bit} {
                lappend names "upd${lane}_addr\[[expr {$bank * $address_width + $bit}]\]"
            }
            for {set bit 0} {$bit < $data_width} {incr bit} {
                lappend names "upd${lane}_data\[[expr {$bank * $data_width + $bit}]\]"
            }
        }
    }
    return $names
}
