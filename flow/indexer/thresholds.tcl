# Threshold recovery on the routed top

# Return the cells on paths into or out of a slice, up to the registers
# Flat timing holds the top's share of each slice port group to its fixed
# budget, and the top's own timing sees only whole paths through the slices'
# views, so these cells keep their threshold.
proc slice_cone_cells {} {
  set inputs {}
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
  }
  if {[info commands ::tool_hook_cone_cells] ne ""} {
    return [flow_hook cone_cells $inputs $outputs]
  }
  return [concat [all_fanin -to $inputs -only_cells -flat] [all_fanout -from $outputs -only_cells -flat]]
}

# Return the worst setup slack through a cell's pins and its inputs' drivers, over both corners
# A cell's input load also slows its drivers' other paths, which the driver's
# output pin sees.
proc cell_setup_slack {name} {
  set worst Inf
  set inst [[ord::get_db_block] findInst $name]
  set pins [get_pins -of_objects [get_cells $name]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Move SLVT logic cells to LVT where setup slack allows
# A cell qualifies when it is no clock cell, no spare, not held, and not on a
# path into or out of a slice. Cells go in order of their slack, most first;
# each swap is timed, and taken back if the slack through the cell falls under
# the margin. LVT and SLVT cells share their layout but for the implant
# layers, so the routes stay as they are.
proc recover_thresholds {margin report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set kept [dict create]
  foreach cell [slice_cone_cells] {
    set name [get_name $cell]
    if {$name ne ""} {
      dict set kept $name 1
    }
  }
  set candidates {}
  set held 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    if {[dict exists $kept $name]} {
      incr held
      continue
    }
    set target [$db findMaster [regsub {_SL$} $master _L]]
    if {$target eq "NULL"} continue
    lappend candidates [list $name [cell_setup_slack $name] $master [$target getName]]
  }
  set moved {}
  set original [dict create]
  set refused 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name slack master target
    if {$slack < $margin} {
      incr refused
      continue
    }
    replace_cell $name $target
    if {[cell_setup_slack $name] < $margin} {
      replace_cell $name $master
      incr refused
    } else {
      lappend moved $name
      dict set original $name $master
    }
  }

  # Take back swaps on paths that later swaps slowed
  # A swap also changes its cell's slew, and through coupling the delay of
  # neighbouring wires, which the check above does not see. Each round takes
  # back every moved cell whose slack lies under the margin.
  set returned 0
  foreach round {1 2 3 4 5} {
    set back {}
    foreach name $moved {
      if {[cell_setup_slack $name] < $margin} {
        lappend back $name
      }
    }
    if {![llength $back]} break
    foreach name $back {
      replace_cell $name [dict get $original $name]
    }
    incr returned [llength $back]
    set moved [lmap name $moved {expr {[lsearch -exact $back $name] < 0 ? $name : [continue]}}]
  }
  set swapped [llength $moved]
  set line [format "thresholds: %d SLVT cells moved to LVT, %d kept for slack under %.1f ps (%d of them taken back), %d kept on slice paths, worst setup slack %.1f ps" \
    $swapped [expr {$refused + $returned}] $margin $returned $held [worst_slack -max]]
  puts $line
  set channel [open $report w]
  puts $channel $line
  close $channel
}
