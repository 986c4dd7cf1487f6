# SCAN CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the pclk flops, each in a serpentine order over the
# placement. A flop whose only reader is the next flop of the same clock (a synchronizer stage) stays in
# front of that flop, so that no synchronizer stage drives another flop's SI.
set block [ord::get_db_block]
set stripe 10.0                               ;# serpentine stripe height, um
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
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
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc only_reader {net} {
  set readers [lsearch -all -inline -not [$net getITerms] [net_driver $net]]
  if {[llength $readers] != 1 || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  return [lindex $readers 0]
}

# FLOPS AND DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_source [[$inst findITerm CLK] getNet]]
  }
}

# STAGES THAT STAY TOGETHER
foreach flop $flops {
  set reader [only_reader [[$flop findITerm QN] getNet]]
  if {$reader eq "NULL"} {
    continue
  }
  set next [$reader getInst]
  set cell [[$next getMaster] getName]
  if {[string match {INVx*} $cell] || [string match {BUFx*} $cell]} {
    set reader [only_reader [[$next findITerm Y] getNet]]
    if {$reader eq "NULL"} {
      continue
    }
    set next [$reader getInst]
  }
  if {[$reader getMTerm] ne "NULL" && [[$reader getMTerm] getName] eq "D" && [info exists domain($next)]
      && $domain($next) eq $domain($flop) && ![info exists follower($flop)] && ![info exists leader($next)]} {
    set follower($flop) $next
    set leader($next) $flop
  }
}

# SERPENTINE ORDER
proc serpentine {units} {
  global stripe dbu
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {int($y / $dbu / $stripe)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc split_units {units count} {
  set total [llength [concat {*}$units]]
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$done >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

set units_of [dict create clk {} pclk {}]
foreach flop $flops {
  if {[info exists leader($flop)]} {
    continue
  }
  if {$domain($flop) ni {clk pclk}} {
    error "scan flop [$flop getName] is clocked from '$domain($flop)'"
  }
  set unit [list $flop]
  while {[info exists follower([lindex $unit end])]} {
    lappend unit $follower([lindex $unit end])
  }
  dict lappend units_of $domain($flop) $unit
}
set chains [split_units [serpentine [dict get $units_of clk]] 7]
lappend chains [concat {*}[dict get $units_of pclk]]

# STITCHING
# scan_out already has a buffer from the RTL's tie-off, whose input moves to the last flop of the chain.
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set scan_out_buffer [[net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst]
  if {![string match BUF* [[$scan_out_buffer getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  [$scan_out_buffer findITerm A] connect $net
  puts "scan: chain $index holds [llength $chain] flops"
  incr index
}
