# ----------------------------------------------------------------------------
# gate_copies.tcl: clock gate copies by register cluster
# ----------------------------------------------------------------------------

# A gate of the netlist clocks up to 305 registers spread over as much as
# 300 x 140 um, so the tree below it was three or four levels deep and every
# other register of its tap was delayed to match. Each gate is now copied
# once for every cluster of its registers. A copy sits among the registers
# that it clocks, joins the tap of their column and drives them as a leaf.
# The copies share the gate's clock, enable and test enable nets, so they
# open and close in the same cycles as the gate that the netlist holds.

# Clusters of one column, split at the median of the longer side until
# each is small enough
proc split_cluster {sinks} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $::gate_copy_sinks && max($width, $height) <= $::gate_copy_span} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half   [expr {$count / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_cluster [lrange $sorted $half end]]]
}

proc copy_gate {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set sinks  {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] == 0} {
    error "clock gate [$gate getName] drives nothing"
  }

  # Columns first, so that no copy serves two taps
  set columns [dict create]
  foreach sink $sinks {
    set x [lindex $sink 1]
    set column [expr {min($::clock_taps - 1, max(0, int(($x - $::core_llx) / $::tap_pitch)))}]
    dict lappend columns $column $sink
  }
  set clusters {}
  foreach column [lsort -integer [dict keys $columns]] {
    if {$::gate_copy_by eq "cluster"} {
      set clusters [concat $clusters [split_cluster [dict get $columns $column]]]
    } else {
      lappend clusters [dict get $columns $column]
    }
  }

  set master [$::db findMaster $::gate_copy_cell]
  set copies {}
  set index 0
  foreach cluster $clusters {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $master
      set net $output
    } else {
      set copy [odb::dbInst_create $::block $master "[$gate getName]_copy_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $::block "[$output getName]_copy_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $copy setPlacementStatus PLACED
    lappend copies $copy
    incr index
  }
  return $copies
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
if {$gate_copy_by ni {none column cluster}} {
  error "gate_copy_by is $gate_copy_by, not none, column or cluster"
}
set gate_copies 0
foreach gate $gates {
  if {$gate_copy_by ne "none"} {
    incr gate_copies [expr {[llength [copy_gate $gate]] - 1}]
  }
}
puts "clock gates: [llength $gates], copies added: $gate_copies"

# Repair may buffer an enable, but the cell that drives it stays one cell,
# neither copied nor rebuilt, so that every copy of a gate keeps the gate's
# own enable through buffers alone. The equivalence check folds the copies
# back into their gate on that condition.
set enable_drivers {}
foreach gate $gates {
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend enable_drivers [[$driver getInst] getName]
  }
}
set_dont_touch [lsort -unique $enable_drivers]
detailed_placement
