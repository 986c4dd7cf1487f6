# LIBRARIES AND SCRATCH LAYOUT
# Timing is not loaded: the changed nets are routed for connection alone.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_SCRATCH_DEF)
set block [ord::get_db_block]
set reports_dir $::env(HELD_REPORTS_DIR)
file mkdir $reports_dir
set started [clock seconds]

set changed {}
set list_file [open $::env(HELD_NETS)]
foreach line [split [read $list_file] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "changed net $name is not a regular net of the scratch layout"
  }
  lappend changed $net
}
close $list_file

# Only the changed nets may be left for the router: every other net is held as special
# wiring, so that neither router touches it.
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed $net] < 0} {
    incr open_nets
  }
}
if {$open_nets} {
  error "$open_nets regular nets besides the changed ones are in the scratch layout"
}

source eco/held_dump.tcl
held_dump $block $reports_dir/held_before.txt

# GLOBAL ROUTE
# The changed nets may be kept low (HELD_TOP_LAYER). On the flow's M2 to M7 the router took 10 short nets
# of the stand-in change, 15.9 um on M2 and M3 in B0, to 18.3 um on M2 to M6 with twice the vias.
set top_layer M7
if {[info exists ::env(HELD_TOP_LAYER)] && $::env(HELD_TOP_LAYER) ne ""} {
  set top_layer $::env(HELD_TOP_LAYER)
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -critical_nets_percentage 0 -allow_congestion -congestion_report_file $reports_dir/held_congestion.rpt

# DETAILED ROUTE
set drc_report $reports_dir/held_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -no_timing -verbose 1

# CHECKS
# The held wiring must come out of the router as it went in, every changed net needs wire, and the
# router's report must be read and empty.
held_dump $block $reports_dir/held_after.txt
set report [open $drc_report]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "unread router report $drc_report"
}
# A net left with its driver alone, such as a tie whose load moved to its partner, needs no wire.
set unwired {}
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
write_def $::env(HELD_ROUTED_DEF)
puts "held route: [llength $changed] changed nets, $violations router violations, [llength $unwired] without wire,\
  [expr {[clock seconds] - $started}] s"
if {[llength $unwired]} {
  error "changed nets without wire: [lrange $unwired 0 9]"
}
if {$violations} {
  error "$violations router violations are left ($drc_report)"
}
