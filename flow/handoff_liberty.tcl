# LIBRARIES AND LAYOUT
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The functional constraints as sign-off reads them on the built tree, less
# the board's driving cell, which the model would otherwise count into every
# arc from an input.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name galah_chip $::env(HANDOFF_LIB)
