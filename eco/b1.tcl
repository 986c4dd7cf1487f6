source flow/setup.tcl
read_db $::env(B1_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets [dict create]
set used_spares {}

# NETS OF THE START DATABASE
# A signal is a register pin, or a net of B0's netlist that scripts/b1_signals.py found and checked
# against its function (B1_SIGNALS). Where the layout buffered it, the net of the buffer tree whose
# pins lie nearest the patch is taken, so that the patch reroutes a short leaf net instead of the whole
# tree.
source $::env(B1_SIGNALS)
proc pin_net {inst_name pin {kind ""}} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "b1: no cell $inst_name"
  }
  if {$kind ne "" && ![string match $kind [[$inst getMaster] getName]]} {
    error "b1: $inst_name is [[$inst getMaster] getName], not $kind"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "b1: $inst_name/$pin has no net"
  }
  return $net
}

proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets {*}[buffered_nets $out]
      }
    }
  }
  return $nets
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {hypot($ix - $x, $iy - $y) / $::dbu}
}

proc nearest_net {net x y} {
  set best {}
  foreach candidate [buffered_nets $net] {
    set reach 1e9
    foreach iterm [$candidate getITerms] {
      set reach [expr {min($reach, [distance [$iterm getInst] $x $y])}]
    }
    set key [list $reach [llength [$candidate getITerms]]]
    if {![llength $best] || [lindex $key 0] < [lindex $best 0 0] - 2.0
        || (abs([lindex $key 0] - [lindex $best 0 0]) <= 2.0 && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $candidate]
    }
  }
  return [lindex $best 1]
}

proc signal {name x y} {
  set net [$::block findNet $::signal($name)]
  if {$net eq "NULL"} {
    error "b1: no net $::signal($name) for $name"
  }
  nearest_net $net $x $y
}

proc centre {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "b1: no cell $inst_name"
  }
  lassign [$inst getLocation] x y
  list $x $y
}

# SPARES
# The nearest spare of a function whose inputs are all still tied. A NOR2 may be served by a NOR3 with
# its third input left tied low, or by an AOI22 whose second inputs are tied high, where that spare
# stands more than 5 um nearer than a NOR2 (10 um for the AOI22).
set substitutes [dict create nor2 {nor2 nor3 aoi22} nand2 {nand2 nand3} and2 {and2} or2 {or2} inv {inv} buf {buf and2 or2} \
  nand3 {nand3} nor3 {nor3} clk_flop {clk_flop}]

# A spare flop is free while its D is tied; its SE, SI and QN belong to its scan chain.
proc spare_free {inst} {
  if {[lsearch -exact $::used_spares [$inst getName]] >= 0} {
    return 0
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return [expr {[lsearch -exact $::used_spares [$inst getName]] < 0}]
}

proc take_spare {function x y} {
  set best {}
  set penalty 0.0
  foreach kind [dict get $::substitutes $function] {
    foreach inst [$::block getInsts] {
      if {![regexp "^spare_(\[in\]\\d+)_${kind}(_\\d+)?\$" [$inst getName] -> label]} {
        continue
      }
      if {![spare_free $inst]} {
        continue
      }
      set reach [distance $inst $x $y]
      if {![llength $best] || $reach + $penalty < [lindex $best 0] + [lindex $best 4]} {
        set best [list $reach $inst $kind $label $penalty]
      }
    }
    set penalty [expr {$penalty + 5.0}]
  }
  if {![llength $best]} {
    error "b1: no free spare for $function"
  }
  lassign $best reach inst kind label penalty
  lappend ::used_spares [$inst getName]
  puts [format "b1: %-10s %-28s %-22s %6.1f um from the patch" $function [$inst getName] \
    [[$inst getMaster] getName] $reach]
  list $inst $kind $label
}

proc mark {net} {
  dict set ::changed_nets [$net getName] 1
}

# B0 keeps its registers and the spares dont_touch, so each edit lifts the flag and sets it back.
proc attach {inst pin net} {
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    mark $old
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  mark $net
  $inst setDoNotTouch $dont_touch
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc island_high {label} {
  set net [$::block findNet spare_${label}_high]
  if {$net eq "NULL"} {
    set net [new_net spare_${label}_high]
    set tie [$::block findInst spare_${label}_tiehi]
    $tie setDoNotTouch 0
    [$tie findITerm H] connect $net
    $tie setDoNotTouch 1
    mark $net
  }
  return $net
}

# One gate of the patch: its function, input nets in pin order and output net, near a point. The
# function's pins are A, B and C; a substitute takes them on its own pins.
proc gate {function inputs output x y} {
  lassign [take_spare $function $x $y] inst kind label
  $inst setDoNotTouch 0
  set pins [dict get {nor2 {A B} nor3 {A B} aoi22 {A1 B1} nand2 {A B} nand3 {A B C} and2 {A B} or2 {A B}
    inv {A} buf {A}} $kind]
  if {$function eq "buf" && $kind ne "buf"} {
    set inputs [list [lindex $inputs 0] [lindex $inputs 0]]
  }
  if {$kind eq "nand3" && $function eq "nand2"} {
    attach $inst C [island_high $label]
  }
  if {$kind eq "aoi22"} {
    attach $inst A2 [island_high $label]
    attach $inst B2 [island_high $label]
  }
  foreach pin $pins net $inputs {
    attach $inst $pin $net
  }
  attach $inst Y $output
  $inst setDoNotTouch 1
  return $inst
}

# TAPS
# B0's drivers were sized for their own loads, and an x1 driver that also drives a patch tens of um
# away breaks 120 ps (an INVx1 read 557 ps at sign-off in the first trial). Each signal that the patch
# reads from B0 is therefore taken through a spare buffer, or an AND2 or OR2 with its inputs joined, from
# the island nearest its driver, with further ones every 40 um on the way to the patch (a single BUFx4
# read 199.7 ps over the 70 um from the sequencer to the prefix unit in the second trial).
proc tap {name net x y} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "b1: $name has no driver"
  }
  lassign [$driver getLocation] from_x from_y
  set tapped [new_net b1_${name}_tap]
  set stage [gate buf [list $net] $tapped $from_x $from_y]

  # Repeaters every 40 um on the way to the patch, since a spare buffer is sized for 50 um
  set hop 0
  while {1} {
    lassign [$stage getLocation] stage_x stage_y
    set reach [expr {hypot($x - $stage_x, $y - $stage_y) / $::dbu}]
    if {$reach <= 40.0} {
      break
    }
    set step [expr {40.0 / $reach}]
    set repeated [new_net b1_${name}_tap[incr hop]]
    set stage [gate buf [list $tapped] $repeated [expr {$stage_x + ($x - $stage_x) * $step}] \
      [expr {$stage_y + ($y - $stage_y) * $step}]]
    set tapped $repeated
  }
  return $tapped
}

# CHAL_UNEXPECTED
# The flag's register takes the round phase as a further term of its next state.
lassign [centre {u_prefix.chal_unexpected$_DFF_P_}] x y
set flag_next [pin_net {u_prefix.chal_unexpected$_DFF_P_} D SDFH*]
set rounds [tap rounds [signal rounds $x $y] $x $y]
set flag_gated [new_net b1_chal_unexpected_next]
gate and2 [list $flag_next $rounds] $flag_gated $x $y
attach [$block findInst {u_prefix.chal_unexpected$_DFF_P_}] D $flag_gated

# START_REJECTED
# A spare clk flop near the ERROR register holds the bit. Its scan connections stay as they are, and it
# takes the register's name, which changes no mask.
#   set   = a START write to COMMAND that the core refuses (not config_ok and not slot_full)
#   clear = a write to ERROR with pstrb[0] and pwdata[4]
#   next  = reset_n and (set or (bit and not clear)), reset_n being the core reset synchronizer's output
#   read  = the bit on PRDATA[4] of an aligned access to ERROR
# The ASAP7 scan flop has QN alone, so the patch reads the bit inverted from the scan hop's net.
lassign [centre {u_apb_regs.error_bits[0]$_DFF_P_}] x y
lassign [take_spare clk_flop $x $y] flop
set renamed [list [$flop getName] {u_apb_regs.start_rejected$_DFF_P_}]
$flop rename [lindex $renamed 1]
puts "b1: [lindex $renamed 0] is renamed [lindex $renamed 1], so that the equivalence check pairs it with the register"
set bit_n [[$flop findITerm QN] getNet]
if {$bit_n eq "NULL"} {
  error "b1: [$flop getName] has no scan connection"
}
mark $bit_n
set bit_next [new_net b1_start_rejected_next]
attach $flop D $bit_next
lassign [$flop getLocation] x y

set access [tap access [signal access $x $y] $x $y]
set aligned [tap aligned [signal aligned $x $y] $x $y]
set word_error [tap word_error [signal word_error $x $y] $x $y]
set write_strobe [tap write_strobe [signal write_strobe $x $y] $x $y]
set word_command [tap word_command [signal word_command $x $y] $x $y]
set start_allowed [tap start_allowed [signal start_allowed $x $y] $x $y]
set wdata4_n [tap wdata4_n [nearest_net [pin_net {u_apb_bridge.hold_wdata[4]$_DFFE_PP_} QN SDFH*] $x $y] $x $y]
set reset_n [tap reset_n [signal reset_n $x $y] $x $y]
set bit_n [tap start_rejected_n $bit_n $x $y]

set command_n [new_net b1_command_n]
gate inv [list $word_command] $command_n $x $y
set set_bit [new_net b1_start_rejected_set]
gate nor2 [list $start_allowed $command_n] $set_bit $x $y
set clear_n [new_net b1_error_write_n]
gate nand2 [list $write_strobe $word_error] $clear_n $x $y
set clear_bit [new_net b1_start_rejected_clear]
gate nor2 [list $clear_n $wdata4_n] $clear_bit $x $y
set kept [new_net b1_start_rejected_kept]
gate nor2 [list $bit_n $clear_bit] $kept $x $y
set next [new_net b1_start_rejected_next_or]
gate or2 [list $set_bit $kept] $next $x $y
gate and2 [list $reset_n $next] $bit_next $x $y

lassign [centre {u_apb_bridge.response_rdata[4]$_DFFE_PP_}] x y
set read_n [new_net b1_error_read_n]
gate nand3 [list $access $aligned $word_error] $read_n $x $y
set read_bit [new_net b1_start_rejected_read]
gate nor2 [list $read_n $bit_n] $read_bit $x $y
set rdata_old [pin_net {u_apb_bridge.response_rdata[4]$_DFFE_PP_} D SDFH*]
set rdata_new [new_net b1_response_rdata4_next]
gate or2 [list $rdata_old $read_bit] $rdata_new $x $y
attach [$block findInst {u_apb_bridge.response_rdata[4]$_DFFE_PP_}] D $rdata_new

# REVISION
# ID[15:8] goes from 0x01 to 0x02: bit 8 moves from its TIEHI to the TIELO beside it, bit 9 from its
# TIELO to the TIEHI beside it.
foreach {bit from to pin} {0 g_high.u_tie spare_rev0_tielo L 1 g_low.u_tie spare_rev1_tiehi H} {
  set tie [$block findInst "u_apb_regs.u_revision.g_bit\[$bit\].$from"]
  set partner [$block findInst $to]
  if {$tie eq "NULL" || $partner eq "NULL"} {
    error "b1: revision bit $bit has no tie pair"
  }
  set old [[$tie findITerm [expr {$pin eq "L" ? "H" : "L"}]] getNet]
  set loads {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set net [new_net b1_revision_$bit]
  $partner setDoNotTouch 0
  attach $partner $pin $net
  $partner setDoNotTouch 1
  foreach iterm $loads {
    set inst [$iterm getInst]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    attach $inst [[$iterm getMTerm] getName] $net
    $inst setDoNotTouch $dont_touch
  }
  puts "b1: revision bit [expr {$bit + 8}] moved from [$tie getName] to $to"
}

# CHANGED NETS
# Every net whose pins changed loses its wires, and only these nets are routed again.
set names [lsort [dict keys $changed_nets]]
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $::env(B1_CHANGED_NETS) w]
puts $out [join $names \n]
close $out
set out [open $::env(B1_RENAMED) w]
puts $out [join $renamed " "]
close $out
set out [open $::env(B1_SPARES_USED) w]
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [lindex $renamed 1]]
    set name "$name [lindex $renamed 1]"
  }
  puts $out "$name [[$inst getMaster] getName]"
}
close $out
puts "b1: [llength $used_spares] spares used, [llength $names] nets changed"
write_def $::env(B1_PATCHED_DEF)
# The netlist leaves out fill and taps, as the flow's final netlist does.
set fillers {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(B1_PATCHED_NETLIST)
