# TEST MODES
# Shift and BIST mode each get a scene at every corner beside the functional
# ones, so that one repair times every mode and a buffer added for one mode
# is checked in the others. A mode takes the last word of its file's name.
# The functional constraints must have been read with -mode func first,
# which replaces the mode that the stage loaded.
proc read_test_modes {} {
  foreach sdc $::env(MODE_SDC_FILES) {
    set mode [lindex [split [file rootname [file tail $sdc]] _] end]
    read_sdc -mode $mode $sdc
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  set_mode func
}

# Worst setup, setup inside the chip (ports aside) and hold of each mode and
# corner. Returns the worst hold slack of all.
proc report_mode_slack {} {
  set worst_hold ""
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set paths [find_timing_paths -path_delay max -scenes $name -group_path_count 100 \
      -endpoint_path_count 1 -sort_by_slack]
    set inside ""
    foreach path $paths {
      if {![[get_property $path endpoint] is_top_level_port]} {
        set inside $path
        break
      }
    }
    set hold [lindex [find_timing_paths -path_delay min -scenes $name -group_path_count 1 -sort_by_slack] 0]
    set line [format "%-12s" $name]
    foreach label {setup inside hold} path [list [lindex $paths 0] $inside $hold] {
      if {$path eq ""} {
        append line [format "  %s %8s" $label none]
        continue
      }
      append line [format "  %s %8.3f %-44s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    puts $line
    if {$hold ne "" && ($worst_hold eq "" || [get_property $hold slack] < $worst_hold)} {
      set worst_hold [get_property $hold slack]
    }
  }
  return $worst_hold
}
