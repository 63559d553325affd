# Top-level arithmetic lowering

yosys -import

# Read libraries as boxes
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    if {[string match *SEQ* $lib] || [string match *fakeregfile* $lib]} {
        read_liberty -lib -ignore_miss_func $lib
    }
}

# Read design
set boxes {}
foreach module $::env(BLACKBOXES) {
    lappend boxes --blackboxed-module $module
}
read_slang --top $::env(DESIGN) --keep-hierarchy --ignore-assertions {*}$boxes -Irtl {*}$::env(RTL_FILES)
hierarchy -top $::env(DESIGN)

# Elaborate words
yosys proc -norom
opt_expr -keepdc
opt_clean
wreduce -keepdc
opt_clean
alumacc
memory_collect
memory_map

# Lower statistics products and sums
# The squares and the multi-operand sums of the error statistics go to
# partial products and full adders here. Synthesis keeps that form, and the
# register-by-register proof against the RTL then finds the same carries.
# The final two-row adders stay words, so synthesis still picks their carry
# network for timing.
techmap eq_stats*/t:\$macc eq_stats*/t:\$macc_v2
techmap eq_stats*/t:\$fa

# Drop parameters of the partitions
# The partitions are hardened as plain cells, and their instances must not
# carry the elaborated parameters into the netlist.
setparam -unset j -unset t -unset x -unset c -unset b -unset l -unset READY_DELAY \
    -unset KIND_SAMPLE -unset KIND_HOST_READ -unset KIND_HOST_WRITE -unset KIND_SWEEP t:eq_lane t:eq_train

opt_clean
stat -top $::env(DESIGN)
write_rtlil $::env(SYNTH_SOURCE)
puts "arith: wrote $::env(SYNTH_SOURCE)"
