# Indexer clock parting on the routed top

set here [file dirname [info script]]
source $here/setup.tcl
read_db $results/route.odb
set ::clock_tree_built 1
source $here/design.tcl
set_propagated_clock [all_clocks]
read_spef $results/route.spef
source $here/clock_balance.tcl
source $here/clock_trim.tcl
if {[info exists ::env(PNR_EDIT_HOOKS)]} {
  source $::env(PNR_EDIT_HOOKS)
}

# Measure each slice's parting between the corners
# The threshold trim moves a slice about 3.3 ps at SS for each 1 ps at FF, so
# it keeps F - S / 3.3 of each slice (S and F its offsets from the aim at SS
# and FF) as it finds it, and a slice fits the 10 ps box at both corners only
# where that value lies near zero. Branches of long wire part less between
# the corners than the cells of the top's own tree, and the routed wires
# move each branch by its own amount, so the value is read here, on the
# routed top. Pads and chain buffers part as plain cells do, about 1.7 ps at
# SS for each 1 ps at FF: a pad taken out of a slice's branch lowers that
# slice's value, and a buffer put into the chain lowers every slice's.
set swap_ratio 3.3
proc aimed_means {} {
  set means [dict create]
  foreach corner $::flow_corners {
    dict set means $corner [expr {[mean_clock_arrival core_clk $corner] + [dict get $::clock_balance_aim $corner]}]
  }
  return $means
}
proc parting {offsets name} {
  expr {[dict get $offsets $name fast] - [dict get $offsets $name slow] / $::swap_ratio}
}

# Return a buffer's own delay at each corner, with its output wire
proc buffer_delay {inst} {
  set delays [dict create]
  foreach corner $::flow_corners {
    dict set delays $corner [expr {[clock_arrival [get_pins [$inst getName]/Y] $corner] \
      - [clock_arrival [get_pins [$inst getName]/A] $corner]}]
  }
  return $delays
}

# Return a slice's pads, the one nearest its branch first
proc pad_list {pin} {
  set pads {}
  foreach buffer [lreverse [branch_buffers $pin]] {
    if {[string match *_pad* [$buffer getName]]} {
      lappend pads $buffer
    }
  }
  return $pads
}

set offsets [slice_offsets [aimed_means]]
set chain [chain_buffers]
set chain_delay [buffer_delay [lindex $chain end]]
set chain_step [expr {[dict get $chain_delay fast] - [dict get $chain_delay slow] / $swap_ratio}]
set pad_steps [dict create]
foreach pin [slice_clock_pins] {
  set name [[$pin getInst] getName]
  set steps {}
  set shifts {}
  foreach pad [pad_list $pin] {
    set delay [buffer_delay $pad]
    lappend steps [expr {[dict get $delay fast] - [dict get $delay slow] / $swap_ratio}]
    lappend shifts [dict get $delay slow]
  }
  dict set pad_steps $name [list [pad_list $pin] $steps $shifts]
  puts [format "clock parting: %s at SS %+.1f ps, FF %+.1f ps, parting %+.1f ps, %d pads" $name \
    [dict get $offsets $name slow] [dict get $offsets $name fast] [parting $offsets $name] [llength [pad_list $pin]]]
}
puts [format "clock parting: a chain buffer takes %.1f ps at SS and %.1f ps at FF, parting step %.1f ps" \
  [dict get $chain_delay slow] [dict get $chain_delay fast] $chain_step]

# Choose the chain buffers to add and the pads to take out
# For each count of new chain buffers, each slice takes out the pads that
# bring its value nearest zero without leaving it over 20 ps early at SS,
# where the threshold trim could not bring it back. The count whose worst
# slice lies nearest zero wins.
set best ""
foreach added {0 1 2 3} {
  set worst 0.0
  set removals [dict create]
  dict for {name entry} $pad_steps {
    lassign $entry pads steps shifts
    set value [expr {[parting $offsets $name] - $added * $chain_step}]
    set slow [expr {[dict get $offsets $name slow] - $added * [dict get $chain_delay slow]}]
    set taken 0
    foreach step $steps shift $shifts {
      if {$step eq ""} break
      set next [expr {$value - $step}]
      if {abs($next) >= abs($value) || $slow - $shift < -20.0} break
      set value $next
      set slow [expr {$slow - $shift}]
      incr taken
    }
    dict set removals $name $taken
    set worst [expr {max($worst, abs($value))}]
  }
  puts [format "clock parting: %d chain buffers added leave the worst slice at %.1f ps" $added $worst]
  if {$best eq "" || $worst < [lindex $best 1] - 0.5} {
    set best [list $added $worst $removals]
  }
}
lassign $best added worst removals

# Open the edit, then add the chain buffers and take out the pads
if {[flow_hook edit_open] eq ""} {
  global_route -start_incremental
}
set block [ord::get_db_block]
set last [lindex $chain end]
lassign [$last getLocation] x y
set master [$last getMaster]
for {set i 1} {$i <= $added} {incr i} {
  set output [[$last findITerm Y] getNet]
  set name clock_hold_back[expr {[llength $chain] + $i}]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set last $buffer
}
dict for {name taken} $removals {
  set pads [lindex [dict get $pad_steps $name] 0]
  foreach pad [lrange $pads 0 [expr {$taken - 1}]] {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  puts "clock parting: $name gives up $taken pads"
}
puts [format "clock parting: %d chain buffers added, worst slice expected at %.1f ps" $added $worst]

# Take out the hold buffers that the clock steps since hold repair left idle
# Hold repair runs after the tree step and on the global routes, before the
# trims and this edit move the slices' clocks by tens of picoseconds, and a
# buffer stays where its path no longer needs it. One whose paths now meet hold
# by 15 ps more than its own delay at both corners goes, and so gives the
# setup paths through it that time back. The 15 ps cover the threshold trim
# that follows and the extraction after this edit. Its loads move to the
# driver of its input, so a buffer stays where that driver is itself a delay
# cell or a small buffer, or would then drive more than four pins: a delay
# cell left with nine loads made a 127 ps stage.
proc early_delay {name} {
  set delay 0.0
  foreach corner $::flow_corners {
    foreach side {A Y} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name/$side]}
      if {![regexp {r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
        error "clock parting: no arrival at $name/$side"
      }
      set early($side) [expr {min($rise, $fall)}]
    }
    set delay [expr {max($delay, $early(Y) - $early(A))}]
  }
  return $delay
}

# Tell whether a buffer's logic reaches a slice pin, back or forth
# The top times a slice by its views, which give the slice's own clock to
# output and hold at its pins, while the slice was closed against a minimum
# outside share of 0 ps at every pin. A buffer on such a path stays, so that
# the top keeps to that share. A cone too wide to follow counts as reaching.
proc reaches_slice {inst} {
  foreach {pin direction} {A back Y forth} {
    set frontier [list [[$inst findITerm $pin] getNet]]
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict size $seen] > 400} {
          return 1
        }
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          set master [$cell getMaster]
          if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
          if {[$master isBlock]} {
            return 1
          }
          if {[regexp {^(DFF|SDF|ICG)} [$master getName]]} continue
          foreach other [$cell getITerms] {
            if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} {
              set other_net [$other getNet]
              if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}} {
                lappend next $other_net
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return 0
}

set idle 0
set hold_count 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  incr hold_count
  set name [$inst getName]
  set slack [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} continue
  if {$slack - [early_delay $name] < 15.0} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] || [llength [$input getBTerms]]} continue
  set driver [$input getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(HB|BUFx2_|BUFx3_)} [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [$input getITerms]] + [llength [$output getITerms]] - 3 > 4} continue
  if {[reaches_slice $inst]} continue
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr idle
}
puts "clock parting: $idle of $hold_count hold buffers taken out"

# Place and route the edit, then report the slices on its wires
set result [flow_hook edit_route]
if {$result eq ""} {
  detailed_placement
  global_route -end_incremental
  detailed_route
  set result "by the detailed router"
}
puts "clock parting: edit routed, $result"
set offsets [slice_offsets [aimed_means]]
dict for {name corners} $offsets {
  puts [format "clock parting: %s now at SS %+.1f ps, FF %+.1f ps, parting %+.1f ps" $name \
    [dict get $corners slow] [dict get $corners fast] [parting $offsets $name]]
}

# Save the edited route
write_db $results/route_eco.odb
write_def $results/route_eco.def
puts "clock parting: done"
