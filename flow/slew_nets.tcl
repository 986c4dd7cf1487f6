source flow/corners.tcl

# DATA NET TRANSITIONS
# Writes the rising and falling transition at SS of every pin of every data net of a layout, timed on one
# extraction of it (SLEW_SPEF), with each net's driver and its class. scripts/slew_correlation.py compares
# two such tables, the flow's extraction against sign-off's. SLEW_SPEF=extract has the layout extracted
# again with the flow's present settings, into the table's name with .spef.
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
if {$::env(SLEW_SPEF) eq "extract"} {
  extract_layout [file rootname $::env(SLEW_OUT)].spef
} else {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SLEW_SPEF)
  }
}
set block [ord::get_db_block]

# DRIVER CLASSES
# The classes of the B0 ECO's violation counts: a net is classed by the cell that drives it.
proc master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return register
    }
  }
  if {[string match HB* $name]} {
    return delay_cell
  }
  if {[regexp {^(BUF|INV)} $name]} {
    return buffer
  }
  return logic
}

proc transitions {pin} {
  list [format %.3f [get_property $pin slew_max_rise]] [format %.3f [get_property $pin slew_max_fall]]
}

# Only the SS corner is written: the flow reads one extraction at both corners, and FF is always faster.
set out [open $::env(SLEW_OUT) w]
puts $out [join {net class driver master pin rise_ps fall_ps} \t]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set rows {}
  set driver ""
  set kind ""
  set master ""
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} [$bterm getName]]]
    if {![llength $port]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [get_full_name $port]
      set kind port
      set master port
    }
    lappend rows [concat [list [get_full_name $port]] [transitions $port]]
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {![llength $pin]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver [get_full_name $pin]
      set master [[[$iterm getInst] getMaster] getName]
      set kind [master_kind [[$iterm getInst] getMaster]]
    }
    lappend rows [concat [list [get_full_name $pin]] [transitions $pin]]
  }
  if {$driver eq "" || [llength $rows] < 2} {
    continue
  }
  foreach row $rows {
    puts $out [join [concat [list [string map {\\ {}} [$net getName]] $kind $driver $master] $row] \t]
  }
  incr nets
}
close $out
puts "slew_nets: $nets data nets written to $::env(SLEW_OUT)"
