# Layout session setup

source $::env(CONFIG)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# Read timing views
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

# Load a saved stage with its constraints and wire values
proc load_stage {stage} {
    read_db $::build/$stage.odb
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    puts "flow: saved $stage"
}
