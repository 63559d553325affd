# Training partition revision 2 settings

source flow/eq_train.cfg.tcl

# Start database
# The ECO edits a copy of revision 1's routed layout. Its timing before the
# change comes from revision 1's own extraction of the same wires. Each
# speed grade starts from its own revision 1, under the grade's flow folder.
set eco_flow_root build/flow
if {[info exists ::env(FLOW_ROOT)]} {
    set eco_flow_root $::env(FLOW_ROOT)
}
set eco_start $eco_flow_root/eq_train/final.odb
set eco_start_parasitics $eco_flow_root/eq_train/eco.spef
set eco_start_chains $eco_flow_root/eq_train/scan_chains.txt

# New logic
# The change takes the limit register and its gates from the spare cells.
# The register keeps the name that synthesis gives it in the patched
# netlist in the proof, while its spare flops keep their own in the layout.
set eco_limit_register u_regs.error_limit
set eco_limit_bits 6
set eco_limit_offset 0x12C

# Hold of the changed registers
# A spare delay cell goes ahead of a changed register input that misses
# hold by this margin, in ps.
set eco_hold_margin 10

# Faster grade
# At 0.9024 ns the new term's OR gate behind the read data path's last
# inverter took 83 ps, so the faster grade bypasses that inverter with a
# NAND gate beside the read data register (see the ECO script). Revision 1
# of the faster grade keeps setup slack in hand on the paths that this
# change extends (see the training partition's settings).
# The faster grade also takes the limit register's reset from a buffered
# copy of the reset register's output, which keeps the six new loads and
# their wire off the register window's read path (see the ECO script).
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "fast"} {
    set eco_readback_bypass 1
    set eco_reset_buffered 1
}
