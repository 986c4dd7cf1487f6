# SPARE CELLS
# Spare islands and the revision ties' partners go into free row space after the first global placement.
# They are FIRM, so the timing-driven placement, repair and legalization work around them. Spare gates,
# ties and the nets between them are dont_touch, so that no repair sizes, removes, buffers or uses them.
# The spare flops are left free, because the tree builder cannot connect a dont_touch flop (ODB-0370).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set island_pitch 28.0                         ;# tile side, um
set island_reach 20.0                         ;# bound from any cell to its nearest island, um
set island_width 72                           ;# sites in one row of an island

# MASTERS
# The spare flops take the design's most common scan flop, and the logic takes that flop's Vt. Every
# gate is x1 or stronger. BUFx4 is the smallest buffer that drives 50 um of M2 into five gate inputs
# under the grade's repair target of 107 ps at SS (87 ps, against 99 ps for BUFx3 and 130 ps for BUFx2).
# The kit's only delay cells are the HB*xp67 cells, so the islands take HB1xp67 and HB3xp67 (26 and 48 ps
# at FF). A notch island holds two of each gate and two buffers: B1's taps across the APB block, mapped
# onto islands with one buffer, used the AND2 and OR2 of the notch islands as buffers (revision B1 run record).
set flop_masters [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr flop_masters [[$inst getMaster] getName]
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]
regexp {_ASAP7_75t_(\w+)$} $flop_master -> vt

set gates {nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 inv INVx1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1}
set island_cells [concat {tielo TIELOx1 tiehi TIEHIx1} $gates {buf BUFx4 delay HB1xp67 delay HB3xp67}]
set notch_cells [concat $island_cells $gates {buf BUFx4 nand3 NAND3x1 nor3 NOR3x1}]
set island_flops {clk 2}
set notch_flops {clk 2 pclk 2}

# ROW SPACE
# Free space is kept per row as the intervals that fixed cells, blockages and halos take, in database
# units. Spares are added to it as they are placed.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set segments {}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set taken [dict create]
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]
proc take {x0 y0 x1 y1} {
  global taken row_spans row_base row_height
  set y [expr {$row_base + max(0, ($y0 - $row_base) / $row_height) * $row_height}]
  for {} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height > $y0 && [dict exists $row_spans $y]} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc free_gaps {y x0 x1} {
  global taken
  set intervals {}
  if {[dict exists $taken $y]} {
    set intervals [lsort -integer -index 0 [dict get $taken $y]]
  }
  set gaps {}
  set edge $x0
  foreach interval $intervals {
    lassign $interval a b
    if {$b <= $edge} {
      continue
    }
    if {$a >= $x1} {
      break
    }
    if {$a > $edge} {
      lappend gaps [list $edge $a]
    }
    set edge $b
  }
  if {$edge < $x1} {
    lappend gaps [list $edge $x1]
  }
  return $gaps
}

# Row segments nearest a point first, by the vertical distance plus the distance along the row to the
# segment.
proc nearest_segments {x y} {
  global segments row_height
  set keyed {}
  foreach segment $segments {
    lassign $segment row_y x0 x1
    set along [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    lappend keyed [list [expr {abs($row_y + $row_height / 2 - $y) + $along}] $segment]
  }
  lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}
}

proc place_cell {inst x y orient} {
  global row_height
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  take $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]
}

# REVISION TIES
# Each tie of the revision byte is placed legally where global placement put it, beside the read path,
# and a spare tie of the other polarity takes the sites right after it in the same row, so that a
# metal-only change can move the bit's wire from one tie to the other.
set revision_pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^u_apb_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(?:high|low)\.u_tie$} [$inst getName] -> bit]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set other [$db findMaster [string map {TIEHI TIELO TIELO TIEHI} $master]]
  set width [expr {[[$inst getMaster] getWidth] + [$other getWidth]}]
  lassign [$inst getLocation] target_x target_y
  set best {}
  foreach segment [nearest_segments $target_x $target_y] {
    lassign $segment y x0 x1 orient
    set rise [expr {abs($y - $target_y)}]
    if {[llength $best] && $rise >= [lindex $best 0]} {
      break
    }
    foreach gap [free_gaps $y $x0 $x1] {
      lassign $gap a b
      if {$b - $a < $width} {
        continue
      }
      set x [expr {$x0 + round(double($target_x - $x0) / $site_width) * $site_width}]
      set x [expr {min(max($x, $a), $b - $width)}]
      set cost [expr {$rise + abs($x - $target_x)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
  }
  if {![llength $best]} {
    error "no room for revision tie [$inst getName]"
  }
  lassign $best cost x y orient
  set partner [odb::dbInst_create $block $other spare_rev${bit}_[string tolower [string range [$other getName] 0 4]]]
  place_cell $inst $x $y $orient
  place_cell $partner [expr {$x + [[$inst getMaster] getWidth]}] $y $orient
  foreach cell [list $inst $partner] {
    $cell setDoNotTouch 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  lappend revision_pairs [list $bit [$inst getName] [$partner getName] $x $y]
}
if {[llength $revision_pairs] != 8} {
  error "found [llength $revision_pairs] revision ties, not 8"
}

# TILES
# The rows fall into zones of the same free stretches: the macro rows with their pin channels, the band
# between them and the arm under the notch. A zone thinner than half a pitch joins the neighbour it
# overlaps most. Each stretch of a zone is cut into tiles of about island_pitch a side, and every tile
# gets an island at its centre, also one that global placement left empty, since later placement steps
# move cells into it. A tile of 28 um puts its corners 19.6 um from the centre, and the channels, 10 um
# wide, get one column of islands.
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}

proc overlap {spans others} {
  set total 0
  foreach span $spans {
    foreach other $others {
      set total [expr {$total + max(0, min([lindex $span 1], [lindex $other 1]) - max([lindex $span 0], [lindex $other 0]))}]
    }
  }
  return $total
}

set zones {}
foreach y [lsort -integer [dict keys $row_spans]] {
  set spans [merge_spans [dict get $row_spans $y]]
  if {[llength $zones] && [lindex $zones end 1] == $y && [lindex $zones end 2] eq $spans} {
    lset zones end 1 [expr {$y + $row_height}]
  } else {
    lappend zones [list $y [expr {$y + $row_height}] $spans]
  }
}
set pitch [expr {round($island_pitch * $dbu)}]
while {1} {
  set thin -1
  for {set index 0} {$index < [llength $zones]} {incr index} {
    lassign [lindex $zones $index] y0 y1
    if {$y1 - $y0 < $pitch / 2} {
      set thin $index
      break
    }
  }
  if {$thin < 0 || [llength $zones] == 1} {
    break
  }
  set spans [lindex $zones $thin 2]
  set below [expr {$thin > 0 ? [overlap $spans [lindex $zones [expr {$thin - 1}] 2]] : -1}]
  set above [expr {$thin < [llength $zones] - 1 ? [overlap $spans [lindex $zones [expr {$thin + 1}] 2]] : -1}]
  set into [expr {$below >= $above ? $thin - 1 : $thin + 1}]
  lassign [lindex $zones $thin] y0 y1
  lassign [lindex $zones $into] z0 z1 other
  lset zones $into [list [expr {min($y0, $z0)}] [expr {max($y1, $z1)}] [merge_spans [concat $spans $other]]]
  set zones [lreplace $zones $thin $thin]
}

set tiles {}
foreach zone $zones {
  lassign $zone y0 y1 spans
  set tile_rows [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  foreach span $spans {
    lassign $span x0 x1
    set tile_columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
    for {set j 0} {$j < $tile_rows} {incr j} {
      for {set i 0} {$i < $tile_columns} {incr i} {
        lappend tiles [list [expr {$x0 + ($x1 - $x0) * $i / $tile_columns}] [expr {$y0 + ($y1 - $y0) * $j / $tile_rows}] \
          [expr {$x0 + ($x1 - $x0) * ($i + 1) / $tile_columns}] [expr {$y0 + ($y1 - $y0) * ($j + 1) / $tile_rows}]]
      }
    }
  }
}

# CELLS BY TILE
# The count of cells in each tile goes to the report. The APB registers, the bridge and the sequencer
# registers mark the islands that take the notch's larger content.
set tile_cells [dict create]
set notch_registers {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^u_(apb_regs|apb_bridge|seq)} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend notch_registers [list $x $y]
  }
  set index 0
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr tile_cells $index
      break
    }
    incr index
  }
}

# NOTCH
# The notch is the corner that the L leaves out, found from the rows. An island under it, east of its
# west edge and south of its south edge, takes two of each gate, NAND3 and NOR3, and flops of both
# clocks where notch_registers_needed or more APB, bridge or sequencer registers lie within
# island_reach. A lower count lets a stray sequencer register, which spread over the band, decide.
set notch_registers_needed 4
set core_east [[$block getCoreArea] xMax]
set notch_y 0
foreach segment $segments {
  lassign $segment y x0 x1
  if {$x1 == $core_east} {
    set notch_y [expr {max($notch_y, $y + $row_height)}]
  }
}
set notch_x 0
foreach segment $segments {
  lassign $segment y x0 x1
  if {$y >= $notch_y} {
    set notch_x [expr {max($notch_x, $x1)}]
  }
}
if {$notch_x == 0} {
  error "the core has no notch"
}
set reach [expr {$island_reach * $dbu}]
set islands {}
set index 0
foreach tile $tiles {
  lassign $tile x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set near 0
  if {$x >= $notch_x && $y <= $notch_y} {
    foreach register $notch_registers {
      if {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) <= $reach} {
        incr near
      }
    }
  }
  set count [expr {[dict exists $tile_cells $index] ? [dict get $tile_cells $index] : 0}]
  lappend islands [list $y $x [expr {$near >= $notch_registers_needed ? "notch" : "island"}] $count]
  incr index
}
set islands [lsort -integer -index 0 [lsort -integer -index 1 $islands]]

# ISLANDS
# An island fills a window of island_width sites in the rows nearest its tile's centre, row by row,
# each cell in the first gap that takes it. Every input is tied low by the island's own TIELO, which
# also gives the flops their D. TIEHI is the island's source of a one for a patch. A flop's QN gets a net
# of its own, which the scan chain stitching then extends to the next flop.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set window [expr {$island_width * $site_width}]
set report_rows {}
set number 0
foreach island $islands {
  lassign $island target_y target_x kind tile_count
  set label [expr {$kind eq "notch" ? "n" : "i"}][format %02d $number]
  incr number

  # Cells of the island
  set cells {}
  set counts [dict create]
  foreach {function master} [expr {$kind eq "notch" ? $notch_cells : $island_cells}] {
    if {$function in {tielo tiehi}} {
      set name spare_${label}_$function
    } else {
      set name spare_${label}_${function}_[expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
      dict incr counts $function
    }
    lappend cells [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$vt] $name]
  }
  foreach {clock count} [expr {$kind eq "notch" ? $notch_flops : $island_flops}] {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [odb::dbInst_create $block [$db findMaster $flop_master] spare_${label}_${clock}_flop_$k]
    }
  }

  # Placement
  set pending $cells
  foreach segment [nearest_segments $target_x $target_y] {
    lassign $segment y x0 x1 orient
    set start [expr {$x0 + round(double($target_x - $window / 2 - $x0) / $site_width) * $site_width}]
    set start [expr {max($x0, min($start, $x1 - $window))}]
    foreach gap [free_gaps $y $start [expr {min($x1, $start + $window)}]] {
      lassign $gap cursor end
      foreach inst $pending {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width <= $end} {
          place_cell $inst $cursor $y $orient
          set cursor [expr {$cursor + $width}]
          set pending [lsearch -all -inline -not -exact $pending $inst]
        }
      }
    }
    if {![llength $pending]} {
      break
    }
  }
  if {[llength $pending]} {
    error "island $label at [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] has no room"
  }

  # Connections
  set low [odb::dbNet_create $block spare_${label}_low]
  $low setSigType SIGNAL
  [[$block findInst spare_${label}_tielo] findITerm L] connect $low
  foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      regexp {_(p?clk)_flop_\d+$} [$inst getName] -> clock
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1

  # Report line
  set x0 [tcl::mathfunc::min {*}[lmap inst $cells {lindex [$inst getLocation] 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap inst $cells {lindex [$inst getLocation] 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $cells {expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]}}]]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap inst $cells {lindex [$inst getLocation] 1}]] + $row_height}]
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
  lappend report_rows [format "%-5s %-6s %8.3f %8.3f   %8.3f %8.3f %8.3f %8.3f %6d %5d %7.3f" $label $kind \
    [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $tile_count [llength $cells] $area]
}

# REPORT
set spare_count 0
set spare_area 0.0
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $reports_dir/4_spares.rpt w]
puts $report "spare islands: [llength $islands] on tiles of about $island_pitch um, notch islands: [llength [lsearch -all -index 2 $islands notch]]"
puts $report [format "spare cells: %d instances, %.2f um2, against %d instances and %.2f um2 of the design's cells (%.2f%% and %.2f%%)" \
  $spare_count $spare_area $cell_count $cell_area [expr {100.0 * $spare_count / $cell_count}] [expr {100.0 * $spare_area / $cell_area}]]
puts $report "flop $flop_master, logic Vt $vt\n"
puts $report [format "%-5s %-6s %8s %8s   %8s %8s %8s %8s %6s %5s %7s" island kind x y x0 y0 x1 y1 tile cells um2]
foreach line $report_rows {
  puts $report $line
}
puts $report "\nrevision ties and their spare partners"
foreach pair [lsort -integer -index 0 $revision_pairs] {
  lassign $pair bit tie partner x y
  puts $report [format "bit %d  %-45s %-22s %8.3f %8.3f" $bit $tie $partner [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
puts "spares: [llength $islands] islands, $spare_count cells, [format %.1f $spare_area] um2"
