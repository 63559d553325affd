# Fill and final views

source flow/setup.tcl
load_stage eco
set block [ord::get_db_block]

# Fill every row
# Fill cells carry no metal above the rails, so the routed wires keep their
# spacing. Taps stay where the floorplan put them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count cells
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr counts [string tolower [$master getType]]
    } elseif {[string match DECAP* [$master getName]]} {
        dict incr counts decaps
    } else {
        dict incr counts cells
    }
}
puts "flow: final [join [lmap {kind count} $counts {list $count $kind}] {, }]"
report_design_area

# Write the final database, DEF and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "flow: saved final"
