source flow/corners.tcl

# PATH NETS
# Writes the nets of the worst hold path to each listed end, at FF: the data nets from the launching
# register, and the clock nets of the launching and capturing registers back to the clock port. The
# list feeds scripts/parasitics_compare.py.
load_stage 9_final
foreach corner {SS FF} {
  read_spef -corner $corner $::env(PATH_SPEF)
}

proc clock_nets {pin} {
  set nets {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    lappend nets [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input && (name == A || name == CLK)"]
    if {[llength $pin] != 1} {
      break
    }
  }
  return $nets
}

proc clock_pin {pin} {
  set clocks [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK || name == clk"]
  if {[llength $clocks] != 1} {
    error "no clock pin beside [get_full_name $pin]"
  }
  return $clocks
}

set groups [dict create]
set ends [open $::env(PATH_ENDS)]
foreach end [split [string trim [read $ends]] \n] {
  set path [lindex [find_timing_paths -path_delay min -scene FF -to [get_pins $end]] 0]
  if {$path eq ""} {
    error "no hold path to $end"
  }
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne "" && [get_property [get_property $point pin] direction] eq "input"} {
      dict set groups [get_full_name $net] data
    }
  }
  foreach net [clock_nets [clock_pin [get_property $path startpoint]]] {
    dict set groups $net launch
  }
  foreach net [clock_nets [clock_pin [get_pins $end]]] {
    if {![dict exists $groups $net] || [dict get $groups $net] ne "launch"} {
      dict set groups $net capture
    }
  }
}
close $ends

# Nets on both clock paths are listed as launch.
set out [open $::env(PATH_NETS_OUT) w]
dict for {net group} $groups {
  puts $out "$net $group"
}
close $out

if {[info exists ::env(POST_STAGE_TCL)]} {
  source $::env(POST_STAGE_TCL)
}
