source flow/corners.tcl

# SRAM INPUT HOLD
# For every SRAM input, the worst hold path at FF: its slack, the hold cells on it and their delay, the
# launching register and its distance, the clock arrival at both ends as the hold check takes them (early
# at the register, late at the macro) and the hold requirement (the required time less the macro's late
# clock arrival: the view's input hold and the uncertainty, less the common path credit). Each hold cell is counted at the macro where its chain of hold cells ends. The layout is
# timed on an extraction of the final layout (SRAM_HOLD_SOURCE = spef, with SRAM_HOLD_SPEF) or, for the
# clock tree stage, on placement estimates (SRAM_HOLD_SOURCE = cts).
set source $::env(SRAM_HOLD_SOURCE)
if {$source eq "cts"} {
  load_stage 6_cts
  estimate_parasitics -placement
} elseif {$source eq "spef"} {
  load_stage 9_final
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SRAM_HOLD_SPEF)
  }
} else {
  error "SRAM_HOLD_SOURCE is cts or spef, not $source"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc rising_arrival {pin side} {
  with_output_to_variable text { report_arrival -scene FF -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [set $side]
}

proc macro_of_hold_cell {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {[[$next getMaster] isBlock]} {
        return [$next getName]
      }
      if {$depth < 20 && [string match hold* [$next getName]]} {
        set found [macro_of_hold_cell $next [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set cells [open $::env(SRAM_HOLD_OUT)_cells.tsv w]
puts $cells "macro\thold_cells"
set counts [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set macro [macro_of_hold_cell $inst 0]
    if {$macro ne ""} {
      dict incr counts $macro
    }
  }
}
set out [open $::env(SRAM_HOLD_OUT)_pins.tsv w]
puts $out [join {pin slack_ps hold_cells hold_cell_delay_ps start start_clock_ps macro_clock_ps arrival_ps requirement_ps distance_um} \t]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getName]
  puts $cells "$macro\t[expr {[dict exists $counts $macro] ? [dict get $counts $macro] : 0}]"
  set macro_clock [rising_arrival [get_pins $macro/clk] late]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin $macro/[[$iterm getMTerm] getName]
    set paths [find_timing_paths -path_delay min -scene FF -to [get_pins $pin]]
    if {![llength $paths]} {
      error "no hold path to $pin"
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set delay 0.0
    set count 0
    set previous ""
    foreach point $points {
      set point_pin [get_property $point pin]
      if {[string match hold* [get_full_name [get_cells -of_objects $point_pin]]] && [get_property $point_pin direction] eq "output"} {
        set delay [expr {$delay + [get_property $point arrival] - $previous}]
        incr count
      }
      set previous [get_property $point arrival]
    }
    set start [get_full_name [get_property $path startpoint]]
    set distance -1
    set start_inst [$block findInst [file dirname $start]]
    set start_clock ""
    if {$start_inst ne "NULL"} {
      set clock_pin [get_pins -quiet [file dirname $start]/CLK]
      if {[llength $clock_pin]} {
        set start_clock [format %.2f [rising_arrival $clock_pin early]]
      }
      lassign [$start_inst getLocation] x y
      set box [$iterm getBBox]
      set distance [format %.1f [expr {double(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]]
    }
    set required [get_property $path required]
    puts $out [join [list $pin [format %.2f [get_property $path slack]] $count [format %.2f $delay] $start \
      $start_clock [format %.2f $macro_clock] \
      [format %.2f [get_property $path arrival]] [format %.2f [expr {$required - $macro_clock}]] $distance] \t]
  }
}
close $out
close $cells

if {[info exists ::env(POST_STAGE_TCL)]} {
  source $::env(POST_STAGE_TCL)
}
