source flow/corners.tcl

# CLOCK BRANCHES AND ARRIVALS
# Writes, for a final layout and its extraction at each corner, each register's clock branch (the clock gate that it
# hangs on, or the free tree of its clock port) and its clock arrival at SS and FF, and the registers and
# macros that drive each register's data pins through logic. scripts/clock_skew.py turns them into the
# skew report.
# A revision routed outside the flow, such as B1, has its final DEF alone.
if {[file extension $::env(CLOCK_DB)] eq ".def"} {
  read_def $::env(CLOCK_DB)
} else {
  read_db $::env(CLOCK_DB)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $::env(CLOCK_SPEF_$corner)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The branch is named by the first clock gate above the register, through buffers and inverters.
proc clock_branch {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] free"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "[$inst getName] [clock_branch [[$inst findITerm CLK] getNet]]"
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "unknown [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "undriven"
}

proc arrival_of {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  list $clock $early $late
}

proc arrivals_of {pin} {
  lassign [arrival_of $pin SS] clock ss_early ss_late
  lassign [arrival_of $pin FF] clock ff_early ff_late
  list $clock $ss_early $ss_late $ff_early $ff_late
}

# REGISTERS
# Each register's branch, the tree cell that drives its clock pin, and its early and late arrival.
set out [open $::env(CLOCK_OUT).registers.tsv w]
puts $out "register\tkind\tbranch\tgate_of\tleaf\tclock\tx_um\ty_um\tSS_early\tSS_late\tFF_early\tFF_late"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
    set clock_pin clk
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
    set kind flop
    set clock_pin CLK
  } else {
    continue
  }
  set net [[$inst findITerm $clock_pin] getNet]
  set branch [clock_branch $net]
  set leaf [net_driver $net]
  set leaf [expr {$leaf eq "NULL" ? "port" : [[$leaf getInst] getName]}]
  set location [$inst getLocation]
  set arrivals [arrivals_of [get_pins [$inst getName]/$clock_pin]]
  puts $out [join [list [$inst getName] $kind [lindex $branch 0] [join [lrange $branch 1 end] " "] $leaf \
    [lindex $arrivals 0] [format %.2f [expr {[lindex $location 0] / double($dbu)}]] \
    [format %.2f [expr {[lindex $location 1] / double($dbu)}]] {*}[lrange $arrivals 1 end]] \t]
}
close $out

# TREE
# Buffers and clock gates from the clock ports down, each with the cell that drives it and the early
# and late arrival at its output.
set out [open $::env(CLOCK_OUT).tree.tsv w]
puts $out "cell\tmaster\tclock\tparent\tSS_early\tSS_late\tFF_early\tFF_late"
foreach port {clk pclk} {
  set pending [list [list [[$block findBTerm $port] getNet] port]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net parent
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set arrivals [arrivals_of [get_pins [$inst getName]/[[$output getMTerm] getName]]]
      puts $out [join [list [$inst getName] $master $port $parent {*}[lrange $arrivals 1 end]] \t]
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [$inst getName]]
      }
    }
  }
}
close $out

# DATA GRAPH
# One line per cell input pin that is not a clock pin: the cell, its master, the pin and the cell that
# drives the pin (or the port). The script follows it back from each register's data pins to the
# registers that launch into them.
set out [open $::env(CLOCK_OUT).graph.tsv w]
puts $out "cell\tmaster\tpin\tdriver"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK clk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set source [[$driver getInst] getName]
    } elseif {[llength [$net getBTerms]]} {
      set source "port:[[lindex [$net getBTerms] 0] getName]"
    } else {
      set source "undriven"
    }
    puts $out [join [list [$inst getName] $master $pin $source] \t]
  }
}
close $out

# CLOCK POWER
# Power at SS with every input toggling once in ten clocks; the clock group holds the tree's cells and
# nets, whose activity follows the clocks.
set_power_activity -input -activity 0.1 -duty 0.5
set out [open $::env(CLOCK_OUT).power.txt w]
with_output_to_variable text { report_power -scene SS }
puts $out $text
close $out
