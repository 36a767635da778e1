# ----------------------------------------------------------------------------
# pin_ends.tcl: wire ends pulled back from SRAM supply stripes
# ----------------------------------------------------------------------------

# Every fourth M4 signal pin of the 256x64 and 128x64 SRAM abstracts lies on
# a supply stripe's track, 24 nm from the stripe's end. The router takes the
# LEF's 24 nm spacing to wide metal, and ends its wire over the whole pin,
# which breaks the deck's 40 nm M4 end spacing to the stripe. Each such wire
# end is moved to 40 nm from the stripe with no end extension, so that it
# still overlaps the pin by 8 nm.

# ----------------------------------------------------------------------------
# Pins next to a stripe, per master
# ----------------------------------------------------------------------------

proc m4_rects {mterm layer} {
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

# Result: pin name -> {pin rect, stripe edge x, side of the stripe (-1 west, 1 east)}
proc pins_near_stripes {master layer spacing} {
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies {*}[m4_rects $mterm $layer]
    }
  }
  set near [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [m4_rects $mterm $layer] {
      lassign $pin px1 py1 px2 py2
      foreach stripe $supplies {
        lassign $stripe sx1 sy1 sx2 sy2
        if {$sy2 <= $py1 || $sy1 >= $py2} {
          continue
        }
        if {$sx1 >= $px2 && $sx1 - $px2 < $spacing} {
          dict set near [$mterm getName] [list $pin $sx1 1]
        } elseif {$sx2 <= $px1 && $px1 - $sx2 < $spacing} {
          dict set near [$mterm getName] [list $pin $sx2 -1]
        }
      }
    }
  }
  return $near
}

# ----------------------------------------------------------------------------
# Wire rewrite
# ----------------------------------------------------------------------------

# Decodes a wire, moves the M4 points that lie in one of the boxes to the x
# given with the box, with no extension, and encodes it again. A point that
# carries a via or a patch stays, and is returned as a fault.
proc rewrite_wire_ends {net layer moves} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ops {}
  set path_layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set path_layer [[$decoder getLayer] getName]
        lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        set path_layer [[$decoder getLayer] getName]
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_SHORT {
        set path_layer [[$decoder getLayer] getName]
        lappend ops [list short [$decoder getJunctionValue] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_VWIRE {
        set path_layer [[$decoder getLayer] getName]
        lappend ops [list vwire [$decoder getJunctionValue] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        lappend ops [list point [$decoder getJunctionId] $x $y "" $path_layer]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        lappend ops [list point [$decoder getJunctionId] $x $y $ext $path_layer]
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[$decoder getRect]]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } \
      $odb::dbWireDecoder_RULE {
        lappend ops [list rule [$decoder getRule]]
      } \
      default {
        error "[$net getName]: wire opcode $op is not handled"
      }
  }

  # Points in a pin box
  set moved 0
  set faults {}
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set item [lindex $ops $index]
    if {[lindex $item 0] ne "point" || [lindex $item 5] ne $layer} {
      continue
    }
    lassign $item - old x y ext
    foreach move $moves {
      lassign $move x1 y1 x2 y2 new_x
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        continue
      }
      set next [lindex [lindex $ops [expr {$index + 1}]] 0]
      if {$next in {via tech_via rect}} {
        lappend faults "$next at ($x, $y)"
        continue
      }
      lset ops $index [list point $old $new_x $y 0 $layer]
      incr moved
    }
  }
  if {$moved == 0} {
    return [list 0 $faults]
  }

  # Junction ids are positions in the old encoding, so they are mapped.
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set ids [dict create]
  foreach item $ops {
    set kind [lindex $item 0]
    switch -- $kind {
      path {
        $encoder newPath [lindex $item 1] [lindex $item 2]
      }
      junction {
        $encoder newPath [dict get $ids [lindex $item 1]] [lindex $item 2]
      }
      short {
        $encoder newPathShort [dict get $ids [lindex $item 1]] [lindex $item 2]
      }
      vwire {
        $encoder newPathVirtualWire [dict get $ids [lindex $item 1]] [lindex $item 2]
      }
      point {
        lassign $item - old x y ext
        if {$ext eq ""} {
          dict set ids $old [$encoder addPoint $x $y]
        } else {
          dict set ids $old [$encoder addPoint $x $y $ext]
        }
      }
      via {
        dict set ids [lindex $item 1] [$encoder addVia [lindex $item 2]]
      }
      tech_via {
        dict set ids [lindex $item 1] [$encoder addTechVia [lindex $item 2]]
      }
      rect {
        $encoder addRect {*}[lrange $item 1 end]
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
      rule {
        error "[$net getName]: a wire with a non-default rule is not rewritten"
      }
    }
  }
  $encoder end
  return [list $moved $faults]
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

proc pull_back_sram_pin_ends {masters layer spacing_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $units)}]

  set near_by_master [dict create]
  foreach name $masters {
    dict set near_by_master $name [pins_near_stripes [[ord::get_db] findMaster $name] $layer $spacing]
  }

  set moves_by_net [dict create]
  set pins 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $near_by_master $master]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] origin_x origin_y
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      error "[$inst getName]: orientation $orient is not handled"
    }
    dict for {pin_name near} [dict get $near_by_master $master] {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lassign $near pin edge side
      lassign $pin x1 y1 x2 y2
      if {$orient eq "MY"} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        set edge [expr {$width - $edge}]
        set side [expr {-$side}]
      }
      set new_x [expr {$origin_x + $edge - $side * $spacing}]
      dict lappend moves_by_net [$net getName] \
        [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] \
              [expr {$origin_x + $x2}] [expr {$origin_y + $y2}] $new_x]
      incr pins
    }
  }

  set moved 0
  set faults {}
  dict for {net_name moves} $moves_by_net {
    set net [$block findNet $net_name]
    lassign [rewrite_wire_ends $net $layer $moves] count net_faults
    incr moved $count
    foreach fault $net_faults {
      lappend faults "$net_name: $fault"
    }
  }
  puts "SRAM pin ends: $pins pins within [format %.3f $spacing_um] um of a supply stripe, $moved wire ends moved"
  foreach fault $faults {
    puts "SRAM pin ends: not moved, $fault"
  }
  return [list $pins $moved $faults]
}
