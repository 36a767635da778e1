# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by clock domain and location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Snake order over strips of the given width
proc location_order {items strip_width {east_to_west 0}} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set strip [expr {int($x / $strip_width)}]
    set height [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list [expr {$east_to_west ? -$strip : $strip}] $height $item]
  }
  set ordered [lsort -real -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 2}]
}

# Cells, nets and locations
proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------

# Clock port behind a net, through buffers and clock gates
proc clock_port {net} {
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input {CLK A} {
      set clock_input [$driver findITerm $input]
      if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
        set port [clock_port [$clock_input getNet]]
        break
      }
    }
  }
  set ::clock_port_of($net) $port
  return $port
}

# Flip-flops by domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match ${scan_cell}_* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} {
    error "scan flip-flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domain_flops $port [list {*}[inst_location $inst] $inst $port]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain is a horizontal band, the ring flip-flops first and then the
# core's from the south up. A chain runs east along the lower half of its band
# and back west along the upper half, so both its ends lie near the scan pins
# on the west edge, where the scan ports meet the functional port budgets.
proc half_band_order {items east_to_west} {
  if {[llength $items] == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set strip  [expr {max(sqrt($width * $height / [llength $items]), 1.0)}]
  return [location_order $items $strip $east_to_west]
}

proc band_order {items} {
  set by_height [lsort -real -index 1 $items]
  set half [expr {[llength $by_height] / 2}]
  return [concat \
    [half_band_order [lrange $by_height 0 [expr {$half - 1}]] 0] \
    [half_band_order [lrange $by_height $half end] 1]]
}

set by_band [concat \
  [lsort -real -index 1 [dict get $domain_flops ring_clk]] \
  [lsort -real -index 1 [dict get $domain_flops clk]]]
set flop_total [llength $by_band]
if {$flop_total < $scan_chains} {
  error "only $flop_total scan flip-flops for $scan_chains chains"
}

# Chains
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %8s %10s %10s %s" chain length ring_clk clk lockup]

set se_net [port_net scan_en]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $flop_total / $scan_chains}]
  set band [lrange $by_band $start [expr {$end - 1}]]
  set start $end
  set members {}
  foreach domain {ring_clk clk} {
    set part [lsearch -all -inline -exact -index 3 $band $domain]
    set members [concat $members [band_order $part]]
  }

  # Scan input
  set previous_net    [port_net "scan_in\[$chain\]"]
  set previous_inst   ""
  set previous_domain ""
  set counts [dict create clk 0 ring_clk 0]
  set lockup ""
  foreach item $members {
    lassign $item x y inst domain
    dict incr counts $domain

    # Lockup latch where the chain leaves a domain, on the clock of the
    # flip-flop that launches into it
    if {$previous_domain ne "" && $previous_domain ne $domain} {
      set previous_clock [[$previous_inst findITerm CLK] getNet]
      lassign [inst_location $previous_inst] px py
      set lockup [new_cell $lockup_master scan_lockup_$chain \
        [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]]
      [$lockup findITerm D]   connect $previous_net
      [$lockup findITerm CLK] connect $previous_clock
      set previous_net [new_net scan_lockup_net_$chain]
      [$lockup findITerm Q]   connect $previous_net
    }

    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $se_net

    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [new_net scan_net_[$inst getId]]
    }
    set previous_net    [$qn getNet]
    set previous_inst   $inst
    set previous_domain $domain
  }

  # Scan output, tied low until now
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    set users [llength [$tie_net getBTerms]]
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr users
      }
    }
    if {$users == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [new_net "scan_out\[$chain\]"]
  $out_port connect $out_net
  lassign [inst_location $previous_inst] x y
  set buffer [new_cell $scan_buffer scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  puts $report [format "%-6d %8d %10d %10d %s" $chain [llength $members] \
    [dict get $counts ring_clk] [dict get $counts clk] \
    [expr {$lockup eq "" ? "-" : [$lockup getName]}]]
}
close $report

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Groups by location, one buffer each, level by level
set loads {}
foreach iterm [$se_net getITerms] {
  lappend loads [list {*}[inst_location [$iterm getInst]] $iterm]
}
set fanout     $scan_leaf_fanout
set level      0
set group_size [expr {2.0 * sqrt($fanout)}]
while {[llength $loads] > $fanout} {
  set ordered [location_order $loads $group_size]
  set next_loads {}
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name scan_en_buffer_${level}_[expr {$first / $fanout}]
    set buffer [new_cell $scan_buffer $name $x $y]
    set net [new_net ${name}_net]
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $se_net
    lappend next_loads [list $x $y [$buffer findITerm A]]
  }
  set loads      $next_loads
  set fanout     $scan_tree_fanout
  set group_size [expr {$group_size * 4}]
  incr level
}
puts "scan stitch: $flop_total flip-flops in $scan_chains chains, scan_en tree of $level levels"
