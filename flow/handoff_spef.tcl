read_db $::env(HANDOFF_ODB)

# The router's own extraction needs a workaround for the pad ring, which the
# make include supplies as a script to source first.
if {[info exists ::env(HANDOFF_EXTRACT_TCL)] && $::env(HANDOFF_EXTRACT_TCL) ne ""} {
  source $::env(HANDOFF_EXTRACT_TCL)
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
