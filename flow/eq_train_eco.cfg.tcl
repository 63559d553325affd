# Training partition revision 2 settings

source flow/eq_train.cfg.tcl

# Start database
# The ECO edits a copy of revision 1's routed layout. Its timing before the
# change comes from revision 1's own extraction of the same wires.
set eco_start build/flow/eq_train/final.odb
set eco_start_parasitics build/flow/eq_train/eco.spef
set eco_start_chains build/flow/eq_train/scan_chains.txt

# New logic
# The new gates are SLVT, because the discard adds the lane select and the
# compare to the accept register's path within a cycle. The limit register
# uses the scan flop of every other register. The register takes the name that synthesis
# gives it in the patched netlist.
set eco_flavour ASAP7_75t_SL
set eco_flop SDFHx1_ASAP7_75t_L
set eco_limit_register u_regs.error_limit
set eco_limit_bits 6
set eco_limit_offset 0x12C

# Timing of the new paths
# The new cells are sized up until setup holds with this margin, and a
# delay cell goes ahead of any new flop input that misses hold by it, in ps.
set eco_setup_margin 20
set eco_hold_margin 10
