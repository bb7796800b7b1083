# SETTINGS
# The receiver's core-clock registers may be cleared asynchronously only by
# the core reset (or by rst_n in test mode). A soft tag reset reaches them as
# a flush on core edges. Only the flush request synchronizer and the flushed
# flag, which drives nothing but the write side's reset, take the tag reset
# at their clear.
set netlist $::env(CHECKS_NETLIST)
set top [expr {[info exists ::env(CHECKS_TOP)] ? $::env(CHECKS_TOP) : "galah_chip"}]
set receiver_pattern {*u_tag_rx.*}
set tag_reset_patterns {*u_tag_rx.u_read_reset.* *u_tag_rx.read_clean*}
set allowed_sources {*u_clock_reset.u_receiver_reset_sync.stage2* rst_n test_mode}

# READ
foreach liberty $::env(CHECKS_LIBERTY) {
  read_liberty $liberty
}
if {![file exists $netlist]} {
  puts "FAIL receiver-resets: no netlist $netlist"
  exit 1
}
read_verilog $netlist
link_design $top
read_sdc $::env(CHECKS_SDC)

# RECEIVER REGISTERS ON THE CORE CLOCK
set registers {}
foreach register [all_registers -clock core_clk -cells] {
  set name [get_full_name $register]
  if {![string match $receiver_pattern $name]} {
    continue
  }
  set taken 0
  foreach pattern $tag_reset_patterns {
    if {[string match $pattern $name]} {
      set taken 1
    }
  }
  if {!$taken} {
    lappend registers $register
  }
}
if {[llength $registers] < 40} {
  puts "FAIL receiver-resets: [llength $registers] core-clock registers found in the receiver, expected at least 40"
  exit 1
}

# SOURCES OF EACH ASYNCHRONOUS CLEAR
# Walks back from a net through combinational cells, every input taken, to the
# registers and ports that drive it.
array set sources_of {}
proc clear_sources {net depth} {
  global sources_of
  if {$net eq "NULL" || $net eq ""} {
    return {"no net"}
  }
  set key [get_full_name $net]
  if {[info exists sources_of($key)]} {
    return $sources_of($key)
  }
  if {$depth > 64} {
    return [list "loop at $key"]
  }
  set result {}
  foreach driver [sta::net_driver_pins $net] {
    if {[$driver is_top_level_port]} {
      lappend result [get_full_name $driver]
      continue
    }
    set instance [$driver instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
      lappend result "unknown cell [get_full_name $instance]"
    } elseif {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]] > 0} {
      lappend result [get_full_name $instance]
    } else {
      foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] ne "input"} continue
        lappend result {*}[clear_sources [$pin net] [expr {$depth + 1}]]
      }
    }
  }
  if {[llength $result] == 0} {
    set result [list "undriven $key"]
  }
  set sources_of($key) [lsort -unique $result]
  return $sources_of($key)
}

proc allowed {name} {
  foreach pattern $::allowed_sources {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set checked 0
set offenders {}
foreach register $registers {
  set pins [get_pins -quiet -of_objects $register -filter "lib_pin_name == RESET_B"]
  if {[llength $pins] == 0} {
    continue
  }
  incr checked
  foreach source [clear_sources [[lindex $pins 0] net] 0] {
    if {![allowed $source]} {
      lappend offenders "[get_full_name $register] cleared from $source"
    }
  }
}

if {$checked < 40} {
  puts "FAIL receiver-resets: only $checked receiver registers have an asynchronous clear"
  exit 1
}
if {[llength $offenders] > 0} {
  foreach line [lrange [lsort -unique $offenders] 0 19] {
    puts "  $line"
  }
  puts "FAIL receiver-resets: [llength [lsort -unique $offenders]] clears of [llength $registers] core-clock receiver registers come from outside the core reset"
  exit 1
}
puts "PASS receiver-resets: $checked core-clock registers of the receiver are cleared asynchronously by the core reset alone"
