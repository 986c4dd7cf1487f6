source flow/corners.tcl
read_def $::env(B1_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(B1_SPEF_$corner)
}

# CHANGED NETS
# For each net that B1 routed: the largest transition at SS on any of its pins, and the worst setup (SS)
# and hold (FF) slack of a path through its driver.
set out [open $::env(B1_NETS_REPORT) w]
puts $out [format "%-36s %5s %10s %10s %10s" net pins slew_ps setup_ps hold_ps]
set file [open $::env(B1_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "b1 nets: no net $name"
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] < 2} {
    puts $out [format "%-36s %5d %10s %10s %10s" $name [llength $pins] - - -]
    continue
  }
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set setup [get_property [lindex $driver 0] slack_max]
  set hold [get_property [lindex $driver 0] slack_min]
  puts $out [format "%-36s %5d %10.1f %10.1f %10.1f" $name [llength $pins] $slew $setup $hold]
}
close $file
close $out
