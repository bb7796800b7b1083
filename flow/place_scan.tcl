source [file join [file dirname [info script]] scan_stitch.tcl]

# CONSTRAINTS ON THE SCAN NETLIST
# Synthesis resolved the constraints before the scan flops existed, so the
# bounds on the scan data pins where a chain changes clock domain matched
# nothing, and placement timed those joins as full paths between unrelated
# clocks. The constraints are read again on the stitched netlist, and their
# resolved copy replaces the floorplan's, which every later placement stage
# and the tree builder load.
read_sdc -mode func $::env(CONSTRAINTS_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
