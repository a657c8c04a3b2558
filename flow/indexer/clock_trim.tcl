# Slice clock trim on the routed top
# Sourced after clock_balance.tcl, whose procedures it uses.

# Return the buffers of the chain that holds the top's register tree back
proc chain_buffers {} {
  set buffers {}
  set block [ord::get_db_block]
  for {set i 1} {[set buffer [$block findInst clock_hold_back$i]] ne "NULL"} {incr i} {
    lappend buffers $buffer
  }
  return $buffers
}

# Return the flavor that a buffer moves to, LVT for SLVT and back, or nothing
proc other_flavor {buffer} {
  set master [[$buffer getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base flavor]} {
    return [expr {$flavor eq "L" ? "${base}SL" : "${base}L"}]
  }
  return ""
}

# Return each slice's offsets from the given means, as slice -> {corner offset ..}
proc slice_offsets {means {names {}}} {
  set offsets [dict create]
  foreach pin [slice_clock_pins] {
    set name [[$pin getInst] getName]
    if {[llength $names] && $name ni $names} continue
    dict for {corner mean} $means {
      dict set offsets $name $corner [expr {[slice_registers $name $corner] - $mean}]
    }
  }
  return $offsets
}

# Score offsets: the worst slice at its worst corner, then the sum of squares
proc balance_score {offsets} {
  set worst 0.0
  set squares 0.0
  dict for {name corners} $offsets {
    dict for {corner offset} $corners {
      set worst [expr {max($worst, abs($offset))}]
      set squares [expr {$squares + $offset * $offset}]
    }
  }
  return [list $worst $squares]
}

# Return whether one score beats another by a margin
proc better_score {trial best} {
  lassign $trial trial_worst trial_squares
  lassign $best best_worst best_squares
  if {$trial_worst < $best_worst - 0.2} {
    return 1
  }
  return [expr {$trial_worst < $best_worst + 0.05 && $trial_squares < $best_squares - 1.0}]
}

# Move clock buffers between LVT and SLVT to bring every slice to the top's mean
# Both flavors share outline and pins, so a routed layout keeps every wire. A
# swap in a slice's branch moves that slice; a swap in the hold-back chain moves
# the top's mean, and so every slice, the other way. One buffer changes at a
# time, the one that helps the score most, until none helps: the score is the
# worst slice at its worst corner, then the sum of squares of all offsets.
# The aim lies this far after the top's mean at each corner. In flat timing of
# both netlists the slices' registers come 2.1 to 2.3 ps earlier at SS, and 2.2
# to 4.0 ps earlier at FF, than this session reads them from the pin's arrival
# and the slice's insertion table (run flat_004); about 0.6 ps of that lies at
# the pin and the rest in the slice's own tree.
set clock_balance_aim {slow 2.2 fast 2.6}

proc trim_slice_thresholds {} {
  set means [dict create]
  foreach corner $::flow_corners {
    dict set means $corner [expr {[mean_clock_arrival core_clk $corner] + [dict get $::clock_balance_aim $corner]}]
  }
  set offsets [slice_offsets $means]
  set start $offsets
  set score [balance_score $offsets]
  set chain [chain_buffers]
  set chain_end [get_pins [[lindex $chain end] getName]/Y]
  set swaps {}
  while {[llength $swaps] < 80} {
    set best ""
    set best_score $score
    # The chain moves the mean of every top register by its own delay. Its
    # buffers stand together, so the first and last of each flavor stand for
    # all of them.
    set chain_candidates {}
    foreach flavor {L SL} {
      set same [lsearch -all -inline -glob [lmap buffer $chain {string cat [[$buffer getMaster] getName] " " $buffer}] "*_$flavor *"]
      foreach entry [lsort -unique [list [lindex $same 0] [lindex $same end]]] {
        if {$entry ne ""} {
          lappend chain_candidates [lindex $entry 1]
        }
      }
    }
    foreach buffer $chain_candidates {
      set other [other_flavor $buffer]
      if {$other eq ""} continue
      set master [[$buffer getMaster] getName]
      set before [dict map {corner mean} $means {clock_arrival $chain_end $corner}]
      replace_cell [$buffer getName] $other
      set trial_means [dict map {corner mean} $means {
        expr {$mean + [clock_arrival $chain_end $corner] - [dict get $before $corner]}
      }]
      set trial [slice_offsets $trial_means]
      replace_cell [$buffer getName] $master
      set trial_score [balance_score $trial]
      if {[better_score $trial_score $best_score]} {
        set best [list [$buffer getName] $other chain]
        set best_score $trial_score
      }
    }
    # A branch moves its own slice
    foreach pin [slice_clock_pins] {
      set name [[$pin getInst] getName]
      foreach buffer [branch_buffers $pin] {
        set other [other_flavor $buffer]
        if {$other eq ""} continue
        set master [[$buffer getMaster] getName]
        replace_cell [$buffer getName] $other
        set trial [dict merge $offsets [slice_offsets $means [list $name]]]
        replace_cell [$buffer getName] $master
        set trial_score [balance_score $trial]
        if {[better_score $trial_score $best_score]} {
          set best [list [$buffer getName] $other $name]
          set best_score $trial_score
        }
      }
    }
    if {$best eq ""} break
    lassign $best buffer_name master where
    replace_cell $buffer_name $master
    lappend swaps "$buffer_name $master"
    foreach corner $::flow_corners {
      dict set means $corner [expr {[mean_clock_arrival core_clk $corner] + [dict get $::clock_balance_aim $corner]}]
    }
    set offsets [slice_offsets $means]
    set score [balance_score $offsets]
  }
  foreach swap $swaps {
    puts "clock balance: $swap"
  }
  dict for {name corners} $offsets {
    puts [format "clock balance: %s at %s from the aim, was %s" $name \
      [join [lmap {corner offset} $corners {format "%s %+.1f ps" $corner $offset}] ", "] \
      [join [lmap {corner offset} [dict get $start $name] {format "%s %+.1f ps" $corner $offset}] ", "]]
  }
  puts [format "clock balance: %d threshold swaps, worst slice %.1f ps from the aim" \
    [llength $swaps] [lindex $score 0]]
}
