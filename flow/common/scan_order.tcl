# Scan chain order by clock leaf

# Return the scan flop whose scan input a net reaches, through buffers and inverters
# The walk is bounded at 16 levels, because a flop output also feeds logic and its buffers. Setup repair can
# string several buffers on a long hop, or rebuffer it with an inverter pair.
proc scan_next {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $inst $iterm]
    }
  }
  if {$depth >= 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {[llength $found]} {
      return [list [lindex $found 0] $iterm]
    }
  }
  return {}
}

# Return the load pin on a net that leads through buffers to a port
proc port_path_pin {net port_net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq $port_net || ($depth < 16 && [port_path_pin $output $port_net [expr {$depth + 1}]] ne "")} {
      return $iterm
    }
  }
  return ""
}

# Remove buffers and inverters that drive nothing, walking back along their inputs
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { lappend next $input }
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

# Order one chain so that flops on one clock leaf follow each other
# A hop between two leaves carries their skew and the derates of both branches into its hold check, while a
# hop on one leaf meets hold on the flop's own clock-to-output. Leaves are taken in the order in which the
# chain first reached them by location, and each keeps the location order within it.
proc order_chain_by_leaf {scan_in scan_out} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $scan_in] getNet]
  set out_net [[$block findBTerm $scan_out] getNet]
  set order {}
  set net $in_net
  set start_net ""
  while {1} {
    set found [scan_next $net]
    if {![llength $found]} break
    lassign $found flop pin
    if {$start_net eq ""} {
      set start_net [[[$flop findITerm SI] getNet] getName]
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "scan order: $scan_in does not end"
    }
  }
  set end_pin [port_path_pin $net $out_net]
  if {$end_pin eq ""} {
    error "scan order: $scan_in ends at [$net getName], which reaches $scan_out through no buffer"
  }
  set last_net $net

  # Group by leaf and rank the groups
  set leaves [dict create]
  set index 0
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $index $flop]
    incr index
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members { incr sum [lindex $member 0] }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set new_order {}
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] { lappend new_order [lindex $member 1] }
  }

  # Keep each synchronizer's second stage right behind its first
  # A first stage that fed any other flop's scan input would fan out before it settles.
  set seconds {}
  foreach flop $new_order {
    if {[string match {*sync.stage_second*} [$flop getName]]} { lappend seconds $flop }
  }
  if {[llength $seconds]} {
    set kept [lmap flop $new_order {expr {$flop in $seconds ? [continue] : $flop}}]
    set new_order {}
    foreach flop $kept {
      lappend new_order $flop
      if {[string match {*sync.stage_first*} [$flop getName]]} {
        set second [$block findInst [string map {stage_first stage_second} [$flop getName]]]
        if {$second eq "NULL" || $second ni $seconds} {
          error "scan order: no second stage behind [$flop getName] on $scan_in"
        }
        lappend new_order $second
      }
    }
    if {[llength $new_order] != [llength $order]} {
      error "scan order: $scan_in lost flops while keeping its synchronizers"
    }
  }

  # Stitch again in the new order
  set touched {}
  set previous [$block findNet $start_net]
  set hops 0
  set leaf_changes 0
  set previous_leaf ""
  foreach flop $new_order {
    set pin [$flop findITerm SI]
    set old [$pin getNet]
    if {$old ne $previous} {
      $pin disconnect
      $pin connect $previous
      lappend touched $old
      incr hops
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} { incr leaf_changes }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
  }
  if {$previous ne $last_net} {
    $end_pin disconnect
    $end_pin connect $previous
    lappend touched $last_net
  }
  set removed [remove_idle_buffers [lsort -unique $touched]]
  puts [format "scan order: %s holds %d flops on %d leaves, %d leaf changes, %d hops moved, %d idle buffers removed" \
    $scan_in [llength $new_order] [dict size $leaves] $leaf_changes $hops $removed]
}
