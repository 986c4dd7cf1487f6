proc via_name {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return "via:[$via getName]"
}

# Every shape and via of each net but the supplies, regular or special wiring, as the router reads them:
# one line each, shape NET LAYER x0 y0 x1 y1, with via:NAME for the layer of a via.
proc held_dump {block file} {
  set out [open $file w]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set what [via_name $box]
          } else {
            set what [[$box getTechLayer] getName]
          }
          puts $out "shape $name $what [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          incr count
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set what "via:[$via getName]"
      } else {
        set what [[$shape getTechLayer] getName]
      }
      puts $out "shape $name $what [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr count
    }
  }
  close $out
  puts "wrote $count shapes to $file"
}
