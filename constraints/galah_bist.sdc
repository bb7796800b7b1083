# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] galah_func.sdc]

# BIST MODE
# The BIST run flag is held high while the March runs, so that every collar's
# clock gate and the register file's BIST enables are timed open. Functional
# mode leaves the flag free and times its edges.
set_case_analysis 1 [get_pins *u_mbist_ctrl?bist_run?*/Q]
