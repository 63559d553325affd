# Synthesis with gatesyn

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

# Read libraries
# The first Liberty sets the time unit, so the cell libraries (ps) come
# before the SRAM view (ns).
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef -tech $::env(TECH_LEF)

# Keep every register
# Sign-off pairs registers with the RTL by name, and scan needs each one
# as its own flop, so constant and equal registers must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read design
# Partitions are hardened apart, so the top sees them as boxes.
set_reset_inputs $::env(RESET_INPUTS)
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) {
        lappend boxes -blackbox $module
    }
}
# A level whose words were lowered ahead of synthesis gives that file as its
# only source, with the partitions already boxes in it.
if {[info exists ::env(SYNTH_SOURCE)]} {
    read_rtl -top $top $::env(SYNTH_SOURCE)
} else {
    read_rtl -top $top {*}$boxes $::env(RTL_FILES)
}
link_design $top

# Hold instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates held"

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build netlist
synthesize -effort $::env(SYNTH_EFFORT)
write_hints $out/hints
write_netlist $out/synth.v

# Report
report_results
report_estimate -path_count 4
report_checks -path_count 20 -digits 1
report_cell_usage -flat
if {![llength $boxes]} {
    write_cell_counts -netlist $out/synth.v -top $top $out/cell_counts.txt
}
