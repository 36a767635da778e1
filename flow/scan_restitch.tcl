# ----------------------------------------------------------------------------
# scan_restitch.tcl: scan chains reordered by clock leaf
# ----------------------------------------------------------------------------

# A scan link between two clock leaves needs hold padding in shift, so once
# the trees stand the flip-flops of each domain are regrouped by leaf net.

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc is_scan_flop {inst} {
  return [string match ${::scan_cell}_* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Chains as stitched after placement
# ----------------------------------------------------------------------------

# The next element of a chain is the one scan pin in the fanout of a net,
# looked for through the buffers that repair put on the way. Buffers passed
# are recorded, so that those left without loads can be removed.
proc scan_successor {net chain} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set name [$inst getName]
      if {($pin eq "SI" && [is_scan_flop $inst])
          || $name eq "scan_lockup_$chain" || $name eq "scan_out_buffer_$chain"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend ::scan_path_buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set scan_path_buffers {}
set chain_parts  [dict create]
set chain_inputs [dict create]
set old_leaf_changes [dict create]
set old_wire         [dict create]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inst   [scan_successor $port_net $chain]
  set input_net [[$inst findITerm SI] getNet]
  set domain [expr {[$block findInst scan_lockup_$chain] eq "NULL" ? "clk" : "ring_clk"}]
  set parts  [dict create ring_clk {} clk {}]
  set previous_leaf ""
  set changes 0
  set location [port_location "scan_in\[$chain\]"]
  set wire 0.0
  while {$inst ne "" && [$inst getName] ne "scan_out_buffer_$chain"} {
    set wire [expr {$wire + [distance $location [inst_location $inst]]}]
    set location [inst_location $inst]
    if {[$inst getName] eq "scan_lockup_$chain"} {
      set domain clk
      set previous_leaf ""
      set inst [scan_successor [[$inst findITerm Q] getNet] $chain]
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr changes
    }
    set previous_leaf $leaf
    dict lappend parts $domain $inst
    set inst [scan_successor [[$inst findITerm QN] getNet] $chain]
  }
  if {$inst eq ""} {
    error "scan chain $chain ends before its scan_out buffer"
  }
  set wire [expr {$wire + [distance $location [inst_location $inst]]
                  + [distance [inst_location $inst] [port_location "scan_out\[$chain\]"]]}]
  dict set chain_parts $chain $parts
  dict set chain_inputs $chain $input_net
  dict set old_leaf_changes $chain $changes
  dict set old_wire $chain $wire
}

# ----------------------------------------------------------------------------
# Members of each chain, by leaf
# ----------------------------------------------------------------------------

# Flip-flops of one leaf, with their locations
proc leaf_groups {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[$inst findITerm CLK] getNet] [list {*}[inst_location $inst] $inst]
  }
  return $groups
}

proc centroid {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Each domain keeps its share of every chain. Its leaves are taken from the
# south up, each leaf whole, and cut into the chains in their order, so
# that only the leaf at a cut is shared by two chains.
set members [dict create]
foreach domain {ring_clk clk} {
  set insts  {}
  set quotas {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set part [dict get $chain_parts $chain $domain]
    set insts [concat $insts $part]
    lappend quotas $chain [llength $part]
  }
  set keyed {}
  dict for {leaf group} [leaf_groups $insts] {
    lappend keyed [list [lindex [centroid $group] 1] [lsort -real -index 1 $group]]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  set start 0
  foreach {chain count} $quotas {
    dict set members $chain $domain [lrange $ordered $start [expr {$start + $count - 1}]]
    incr start $count
  }
}

# ----------------------------------------------------------------------------
# Order inside each chain
# ----------------------------------------------------------------------------

# The leaves of the southern half of a part are visited from west to east,
# those of the northern half back from east to west, so both ends of every
# chain stay near the scan pins on the west edge. Inside a leaf the nearest
# flip-flop comes next.
proc nearest_first {items location} {
  set ordered {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set d [distance $location $item]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered $item
    set location $item
  }
  return $ordered
}

proc route_order {items location} {
  if {[llength $items] == 0} {
    return {}
  }
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set outward {}
  set back    {}
  dict for {leaf group} [leaf_groups [lmap item $items {lindex $item 2}]] {
    lassign [centroid $group] x y
    if {$y < $middle} {
      lappend outward [list $x $group]
    } else {
      lappend back [list $x $group]
    }
  }
  set ordered {}
  foreach entry [concat [lsort -real -increasing -index 0 $outward] \
                        [lsort -real -decreasing -index 0 $back]] {
    set group [nearest_first [lindex $entry 1] $location]
    set location [lindex $group end]
    lappend ordered {*}$group
  }
  return [lmap item $ordered {lindex $item 2}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set report [open $reports_dir/3_cts_scan_restitch.rpt w]
puts $report "Scan chains reordered by clock leaf: links between leaf nets and scan wire (um)"
puts $report ""
puts $report [format "%-6s %7s %9s %7s %12s %12s %10s %10s" \
  chain length ring_clk clk "changes old" "changes new" "wire old" "wire new"]

set totals [dict create length 0 old 0 new 0 old_wire 0.0 new_wire 0.0]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set location [port_location "scan_in\[$chain\]"]
  set previous_net [dict get $chain_inputs $chain]
  set previous_inst ""
  set previous_leaf ""
  set changes 0
  set wire 0.0
  set counts {}
  foreach domain {ring_clk clk} {
    set order [route_order [dict get $members $chain $domain] $location]
    lappend counts [llength $order]
    if {[llength $order] == 0} {
      continue
    }

    # Lockup latch between the domains, beside the flip-flop that launches
    # into it and on that flip-flop's leaf. Placed midway to the next domain,
    # it hung 70 um of clock wire on the leaf and 62 ps of slew.
    if {$previous_inst ne ""} {
      set lockup [$block findInst scan_lockup_$chain]
      if {$lockup eq "NULL"} {
        error "chain $chain crosses domains without a lockup latch"
      }
      lassign [inst_location $previous_inst] previous_x previous_y
      $lockup setLocation [expr {round($previous_x * $dbu)}] [expr {round($previous_y * $dbu)}]
      connect_pin [$lockup findITerm CLK] [[$previous_inst findITerm CLK] getNet]
      connect_pin [$lockup findITerm D] $previous_net
      set previous_net [[$lockup findITerm Q] getNet]
      set previous_leaf ""
    }

    foreach inst $order {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr changes
      }
      set wire [expr {$wire + [distance $location [inst_location $inst]]}]
      set location [inst_location $inst]
      connect_pin [$inst findITerm SI] $previous_net
      set previous_net  [[$inst findITerm QN] getNet]
      set previous_inst $inst
      set previous_leaf $leaf
    }
  }

  # Scan output buffer beside the new last flip-flop
  set buffer [$block findInst scan_out_buffer_$chain]
  lassign $location x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  connect_pin [$buffer findITerm A] $previous_net
  set wire [expr {$wire + [distance $location [port_location "scan_out\[$chain\]"]]}]

  set length [tcl::mathop::+ {*}$counts]
  lappend lengths $length
  puts $report [format "%-6d %7d %9d %7d %12d %12d %10.0f %10.0f" $chain $length {*}$counts \
    [dict get $old_leaf_changes $chain] $changes [dict get $old_wire $chain] $wire]
  dict incr totals length $length
  dict incr totals old [dict get $old_leaf_changes $chain]
  dict incr totals new $changes
  dict set totals old_wire [expr {[dict get $totals old_wire] + [dict get $old_wire $chain]}]
  dict set totals new_wire [expr {[dict get $totals new_wire] + $wire}]
}

# Buffers that carried only the old scan links, last ones first
set removed 0
foreach buffer [lreverse $scan_path_buffers] {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance  [expr {double($longest - $shortest) / $longest}]
puts $report [format "%-6s %7d %9s %7s %12d %12d %10.0f %10.0f" total [dict get $totals length] \
  "" "" [dict get $totals old] [dict get $totals new] [dict get $totals old_wire] \
  [dict get $totals new_wire]]
puts $report ""
puts $report [format "balance %.4f (limit %.2f), scan buffers removed %d" $balance $scan_balance $removed]
close $report
if {$balance > $scan_balance} {
  error "scan chains out of balance after reordering: $balance"
}
puts "scan restitch: [dict get $totals old] leaf changes before, [dict get $totals new] after"

# The lockup latches and scan output buffers were moved.
detailed_placement
