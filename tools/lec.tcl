# Equivalence of the placed netlist with the RTL

set top $::env(DESIGN)
set build [file normalize $::env(BUILD_DIR)]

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
# the port is compared on neither side.
set libs {}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    lappend libs --lib $lib
}
set sources [lmap file $::env(RTL_FILES) {file normalize [file join $::env(PROJECT_DIR) $file]}]
puts "lec: writing reference"
exec gatesyn ref --top $top {*}$libs --remove-port scan_out --findings in/ref.findings \
    -o in/ref.v {*}$sources 2>@stderr

# Copy the netlist without scan outputs
# LEC_NETLIST names a netlist other than the placed one, such as an ECO's.
set netlist $build/place.v
if {[info exists ::env(LEC_NETLIST)]} {
    set netlist [file normalize [file join $::env(PROJECT_DIR) $::env(LEC_NETLIST)]]
}
set source [open $netlist]
set text [read $source]
close $source
regsub {\n\s*scan_out,} $text {} text
regsub {output \[(\d+):0\] scan_out;} $text {wire [\1:0] scan_out;} text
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
puts $job "budget_wall_s: 1800"
close $job

# Prove
puts "lec: proving $netlist against the RTL"
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    puts "lec: FAIL ($message)"
    exit 1
}
puts "lec: PASS"
