set stage $::env(CHECK_STAGE)
set failures 0

proc verdict {name ok text} {
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc note {name text} {
  puts [format "%-5s %-12s %s" NOTE $name $text]
}

proc micron {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# Loads of a net seen through buffers and inverters.
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  set widest 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr readers
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [$inst findITerm Y] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    set widest [expr {max($widest, $readers)}]
  }
  set ::widest $widest
  return $found
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] ni [list [$die xMin] [$die xMax]] && [$point getY] ni [list [$die yMin] [$die yMax]]} {
    set notch [list [$point getX] [$point getY]]
  }
}
if {$notch eq ""} {
  verdict outline 0 "the die is not L-shaped"
  exit 1
}
lassign $notch notch_x notch_y
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]
set notch_width [micron [expr {[$die xMax] - $notch_x}]]
set notch_height [micron [expr {[$die yMax] - $notch_y}]]
set core_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
verdict outline [expr {abs($notch_width - $core_width / 3) < 0.1 && abs($notch_height - 0.4 * $core_height) < 0.3}] \
  [format "core %.2f x %.2f um, notch %.2f x %.2f um, L-shaped core %.0f um2" \
    $core_width $core_height $notch_width $notch_height $core_area]

# SLOT
# A level with a fixed die box stands in A0's slot: its die box is the level's setting, and its die
# outline, rows and signal pins are those of A0's floorplan (CHECK_REFERENCE), to the database unit.
set reference ""
if {[info exists ::env(CHECK_REFERENCE)]} {
  set reference $::env(CHECK_REFERENCE)
}
if {$reference ne ""} {
  source $::env(LEVEL_SETTINGS)
  if {![info exists die_box]} {
    verdict box 0 "the level has no fixed die box"
  } else {
    lassign $die_box want_width want_height
    set width [micron [$die dx]]
    set height [micron [$die dy]]
    verdict box [expr {abs($width - $want_width) < 0.0005 && abs($height - $want_height) < 0.0005}] \
      [format "die %.3f x %.3f um, the level's box %.3f x %.3f um" $width $height $want_width $want_height]
  }

  set file [open $reference]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_dbu
  regexp {DIEAREA ([^;]*);} $text -> reference_die
  set reference_die [lsort -unique [lmap {x y} [regexp -all -inline -- {-?\d+} $reference_die] {list $x $y}]]
  set die_points {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend die_points [list [[$points get $i] getX] [[$points get $i] getY]]
  }
  set same_die [expr {[lsort -unique $die_points] eq $reference_die}]
  set reference_rows {}
  foreach {match x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $text] {
    lappend reference_rows [list $x $y [expr {$x + $count * $step}]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
  }
  set same_rows [expr {[lsort $rows] eq [lsort $reference_rows]}]
  verdict outline-a0 [expr {$reference_dbu == $dbu && $same_die && $same_rows}] \
    "die outline of [llength $reference_die] corners [expr {$same_die ? "equal to" : "unlike"}] A0's,\
 [llength $rows] rows [expr {$same_rows ? "equal to" : "unlike"}] A0's [llength $reference_rows]"

  set first [string first "\nPINS " $text]
  set last [string first "\nEND PINS" $text]
  set reference_pins [dict create]
  foreach {match name use layer x0 y0 x1 y1 x y orient} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+[^;]*?\+ USE (\S+)\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ \S+ \( (-?\d+) (-?\d+) \) (\S+) ;} \
      [string range $text $first $last]] {
    if {$use in {POWER GROUND}} {
      continue
    }
    if {$orient ne "N"} {
      dict set reference_pins $name "turned $orient"
      continue
    }
    dict set reference_pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  unset text
  set moved {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $reference_pins $name] || [llength $shapes] != 1 || [lindex $shapes 0] ne [dict get $reference_pins $name]} {
      lappend moved $name
    }
  }
  verdict pins-a0 [expr {![llength $moved] && $count == [dict size $reference_pins]}] \
    "$count signal pins against A0's [dict size $reference_pins]: [llength $moved] off A0's place or layer [lrange $moved 0 3]"
}

# UTILIZATION
# Spare cells, named spare_<island>_<cell>, are reported apart.
set used 0.0
set spare_used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[micron [$box getDX]] * [micron [$box getDY]]}]
  set used [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_used [expr {$spare_used + $area}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set without_spares [expr {100.0 * ($used - $spare_used) / $core_area}]
set spare_text [format "%.2f%% without the %.1f um2 of spare cells" $without_spares $spare_used]
if {$reference ne ""} {
  note utilization [format "%.2f%% of the L-shaped core in the fixed die box at the %s stage, %s" $utilization $stage $spare_text]
} elseif {$stage eq "floorplan"} {
  verdict utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "%.2f%% of the L-shaped core (53 +- 1)" $utilization]
} else {
  verdict utilization 1 [format "%.2f%% of the L-shaped core after scan and repair, %s" $utilization $spare_text]
}

# MACROS
# Each row sits on its edge, and each facing pair turns its pin edges to a shared 12 um channel.
set rows {
  {*u_cycle_store*u_index_ram_*} MY
  {*u_cycle_store*u_weight_ram_*} R0
  {*u_suffix_store*u_ram_a_*} MX
  {*u_suffix_store*u_ram_b_*} R180
}
set macros {}
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set orientation ""
  foreach {pattern expected} $rows {
    if {[string match $pattern [$inst getName]]} {
      set orientation $expected
    }
  }
  if {[string match *u_cycle_store* [$inst getName]]} {
    set on_row [expr {[micron [expr {[$core yMax] - [$box yMax]}]] < 1.0
      && [micron [expr {$notch_x - ([$core xMin] - [$die xMin]) - [$box xMax]}]] >= 9.5}]
  } else {
    set on_row [expr {abs([micron [expr {[$box yMin] - [$core yMin]}]] - 1.08) < 0.1}]
  }
  if {[$inst getOrient] ne $orientation || !$on_row || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
foreach kind {index weight} {
  for {set k 0} {$k < 4} {incr k} {
    set pair($kind,$k) [lsearch -inline -glob [lmap inst $macros {$inst getName}] "*u_cycle_store*u_${kind}_ram_$k*"]
  }
}
foreach bank {a b} {
  for {set k 0} {$k < 4} {incr k} {
    set pair($bank,$k) [lsearch -inline -glob [lmap inst $macros {$inst getName}] "*u_suffix_store*u_ram_${bank}_$k*"]
  }
}
for {set k 0} {$k < 4} {incr k} {
  foreach {west east} [list $pair(index,$k) $pair(weight,$k) $pair(b,$k) $pair(a,$k)] {
    set gap [micron [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
    if {abs($gap - 12.0) > 0.5} {
      lappend wrong "$west and $east stand $gap um apart"
    }
  }
}
verdict macros [expr {[llength $macros] == 16 && ![llength $wrong]}] \
  "[llength $macros] macros, [llength $wrong] misplaced [lrange $wrong 0 2]"

# KEEP-OUTS
set halo [expr {int(1.0 * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo
        && [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders standard cells within 1 um of a macro"

# PIN SIDES
# West and notch pins keep the committed order: south to north, and outwards from the notch's inner corner.
set order [open constraints/pin_order.txt]
set edge_pins [dict create west {} notch_south {} notch_west {}]
foreach line [split [read $order] \n] {
  if {[llength $line] == 2} {
    dict lappend edge_pins {*}$line
  }
}
close $order
proc pin_center {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}
set misplaced {}
set layers {}
foreach {edge along fixed} [list west 1 [$die xMin] notch_south 0 $notch_y notch_west 1 $notch_x] {
  set last -1
  foreach name [dict get $edge_pins $edge] {
    lassign [pin_center $name] x y layer
    dict incr layers $layer
    set across [expr {$along ? $x : $y}]
    set position [expr {$along ? $y : $x}]
    if {abs($across - $fixed) > $dbu || $position <= $last} {
      lappend misplaced $name
    }
    set last $position
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rnd_|apb_|scan_|test_mode|clk$|rst_n$|pclk$|presetn$)} $name]} {
    lassign [pin_center $name] x y layer
    dict incr layers $layer
    if {abs($y - [$die yMin]) > $dbu} {
      lappend misplaced $name
    }
  }
}
verdict pin-sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge or order [lrange $misplaced 0 3]"

# ROUTING LAYERS
set high [lsearch -all -inline -regexp [dict keys $layers] {^M[89]$}]
set settings [exec grep -h set_routing_layers {*}[glob flow/*.tcl]]
set layer_rules [lsort -unique [regexp -all -inline {M[0-9]-M[0-9]} $settings]]
verdict layers [expr {![llength $high] && $layer_rules eq "M2-M7"}] \
  "signal pins on [lsort [dict keys $layers]], flow routes on $layer_rules"

if {$stage eq "floorplan"} {
  exit [expr {$failures > 0}]
}

# THRESHOLD VOLTAGES
# The share is the function's, without the spare cells.
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr counted
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $counted}]
verdict slvt [expr {$share <= 32.0}] [format "%d of %d cells (%.1f%%) are SLVT, at most 32%%" $slvt $counted $share]

# SCAN CHAINS
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    lappend flops $inst
  } elseif {[string match DFF* $cell]} {
    incr plain
  }
}
set seen {}
set bad {}
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set clock [expr {$index < 7 ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last NULL
  set ended 0
  while {1} {
    set next {}
    set ended 0
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        set ended [expr {[$load getName] eq "scan_out\[$index\]"}]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {![llength $next]} {
      break
    }
    if {[llength $next] > 1 || [dict exists $seen [lindex $next 0]]} {
      lappend bad "chain $index forks or loops"
      break
    }
    set last [lindex $next 0]
    dict set seen $last 1
    incr length
    if {[clock_source [[$last findITerm CLK] getNet]] ne $clock} {
      lappend bad "chain $index holds [$last getName] of another clock"
    }
    set net [[$last findITerm QN] getNet]
  }
  # The chain ends at scan_out, and its last flop must not be a synchronizer's first stage.
  if {!$ended} {
    lappend bad "chain $index does not reach scan_out\[$index\]"
  }
  if {$last ne "NULL"} {
    set source [driver_of [[$last findITerm D] getNet]]
    set origin ""
    if {$source ne "NULL" && [regexp {^(INV|BUF)} [[[$source getInst] getMaster] getName]]} {
      set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
      set origin [clock_source [[[$source getInst] findITerm CLK] getNet]]
    }
    if {$origin ne "" && $origin ne $clock} {
      lappend bad "chain $index ends on the synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
}
set missing [expr {[llength $flops] - [dict size $seen]}]
verdict chains [expr {![llength $bad] && $missing == 0 && $plain == 0}] \
  "lengths $lengths, $missing scan flops outside the chains, $plain flops without scan [lrange $bad 0 2]"

# SCAN ENABLE TREE
set reached [llength [lsearch -all [lmap load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  expr {[string match *dbITerm* $load] ? [[$load getMTerm] getName] : ""}
}] SE]]
verdict scan-enable [expr {$widest <= 64 && $reached >= [llength $flops]}] \
  "buffer tree reaches $reached SE pins, widest net $widest loads"

exit [expr {$failures > 0}]
