# Hold repair for laypnr

# Pad only the ends that miss the margin when the settings ask
# laypnr's hold repair also pads ends that meet the hold margin narrowly,
# unless -hold_missed_only is given.
set options {}
if {[info exists ::hold_missed_only] && $::hold_missed_only} {
    lappend options -hold_missed_only
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$options
