# SCAN CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the pclk flops. The flops are ordered by clock branch
# first (each clock gate's registers, then the free tree's) and by place within a branch, so that a
# shift hop joins two registers on the same branch except where one branch ends and the next begins.
# A flop whose only reader is the next flop of the same branch (a synchronizer stage) stays in front of
# that flop, so that no synchronizer stage drives another flop's SI.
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

# The first clock gate above a flop names its branch, or the port for the free tree.
proc clock_branch {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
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
    set branch($inst) [clock_branch [[$inst findITerm CLK] getNet]]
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
      && $domain($next) eq $domain($flop) && $branch($next) eq $branch($flop)
      && ![info exists follower($flop)] && ![info exists leader($next)]} {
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

# BRANCH ORDER
# Branches follow each other in a serpentine over their centroids, and each branch's units in a
# serpentine over their own places.
proc by_branch {units} {
  global branch dbu stripe
  set members [dict create]
  foreach unit $units {
    dict lappend members $branch([lindex $unit 0]) $unit
  }
  set keyed {}
  dict for {name group} $members {
    set x 0.0
    set y 0.0
    foreach unit $group {
      lassign [[lindex $unit 0] getLocation] ux uy
      set x [expr {$x + $ux}]
      set y [expr {$y + $uy}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set row [expr {int($y / $dbu / ($stripe * 5))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[serpentine [dict get $members [lindex $entry 2]]]
  }
  return $ordered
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
set chains [split_units [by_branch [dict get $units_of clk]] 7]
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
  set hops 0
  for {set position 1} {$position < [llength $chain]} {incr position} {
    if {$branch([lindex $chain $position]) ne $branch([lindex $chain [expr {$position - 1}]])} {
      incr hops
    }
  }
  puts "scan: chain $index holds [llength $chain] flops, $hops hops between clock branches"
  incr index
}
