# CLOCK DETOURS
source [file join [file dirname [info script]] clock_check.tcl]
clock_detour_check "detailed routing"
