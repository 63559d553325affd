# Equivalence of a netlist with the RTL

set top $::env(DESIGN)
set build [file normalize $::env(BUILD_DIR)]
set netlist [file normalize $::env(LEC_NETLIST)]
set budget $::env(LEC_BUDGET)
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    set boxes $::env(BLACKBOXES)
}

# Work in the real folder
# eqcheck refuses a path through a symbolic link and inputs in its own
# working folder, so the inputs go one folder below it.
set work [file join [file normalize [file dirname [file join $build x]]] lec]
set work [exec realpath -m $work]
file delete -force $work
file mkdir $work/in
cd $work

# Write the reference without scan outputs
# The RTL ties scan_out low and the layout stitches the chains to it, so
# the port is compared on neither side. Partitions stay boxes compared at
# their pins, since each one is proved in its own run.
set libs {}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    lappend libs --lib $lib
}
set sources [lmap file $::env(RTL_FILES) {file normalize [file join $::env(PROJECT_DIR) $file]}]
puts "lec: writing reference"
set box_options {}
foreach box $boxes {
    lappend box_options --blackbox $box
}
if {[catch {exec gatesyn ref --top $top {*}$libs {*}$box_options --remove-port scan_out \
        --findings in/ref.findings -o in/ref.v {*}$sources 2>@stderr} message]} {
    puts "lec: FAIL (reference not written: $message)"
    exit 1
}

# Copy the netlist without scan outputs
set source [open $netlist]
set text [read $source]
close $source
if {![regsub {output \[(\d+):0\] scan_out;} $text {wire [\1:0] scan_out;} text]} {
    puts "lec: FAIL (no scan_out port in $netlist)"
    exit 1
}
if {![regsub {\n\s*scan_out,} $text {} text]} {
    regsub {,\s*scan_out\);} $text {);} text
}
set copy [open in/net.v w]
puts -nonewline $copy $text
close $copy
file copy -force $build/synth/hints in/hints

# Write the job
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $::env(CLOCK_PORTS) {, }]\]"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \[TAPCELL_ASAP7_75t_L\]"
puts $job "hints: \['in/hints'\]"
puts $job "report_json: report.json"
puts $job "budget_wall_s: $budget"

# Turn off the pulse guard with several clocks
# The guard does not take the top's two clocks. Glitches and crossings then
# go unchecked here and are left to sign-off's crossing check.
if {[llength $::env(CLOCK_PORTS)] > 1} {
    puts $job "control_rule: off"
}
close $job

# Prove
# The outer limit stops a run that overruns its own budget.
puts "lec: proving $netlist against the RTL"
set limit [expr {$budget + 300}]
if {[catch {exec timeout $limit eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    puts "lec: FAIL ($message)"
    exit 1
}
puts "lec: PASS"
