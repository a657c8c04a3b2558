# Floorplan and scan target check

set root $::env(ROOT)
set level $::env(CHECK_LEVEL)
puts "check: $level from $::env(CHECK_DEF)"

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$level eq "indexer"} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $root/flow/indexer/pin_order.tcl

# Record one verdict
set failures 0
proc verdict {name passed detail} {
  puts "check: [expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Read the layer limits of the level
set limits [open $root/signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"M(\d+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"M(\d+)"} $text -> top_supply_layer
puts "check: signals up to M$top_layer, supplies up to M$top_supply_layer"

# Sort the instances
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check every instance is placed
set unplaced [llength [lmap inst [$block getInsts] {
  expr {[$inst isPlaced] ? [continue] : $inst}
}]]
verdict placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# Check the slice utilization
# The slice core is sized so that the routed slice holds at most 53%. The
# clock tree and hold repair add about three points after placement (49.2%
# placed, 52.3% routed), so a placed slice outside 47 to 51% has a core and a
# netlist that no longer match.
if {$level eq "slice"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
  verdict utilization [expr {$utilization >= 47.0 && $utilization <= 51.0}] \
    [format "%.1f%% of the core when placed, 47 to 51%% for 53%% routed" $utilization]
}

# Check the slice grid and channels
# Slice s stands in column s mod 4, in the lower row for s < 4, with R0 so its
# pins face the strip. Gaps between neighbours are at most 10 um.
if {$level eq "indexer"} {
  set slots {}
  foreach inst $macros {
    if {![regexp {u_slice([0-7])$} [$inst getName] -> number]} {
      verdict slices 0 "unexpected block [$inst getName]"
      continue
    }
    dict set slots $number $inst
  }
  verdict slices [expr {[dict size $slots] == 8}] "[dict size $slots] of 8 slices found"
  foreach number [dict keys $slots] {
    set inst [dict get $slots $number]
    verdict orientation/[$inst getName] [expr {[$inst getOrient] eq "R0"}] [$inst getOrient]
  }
  set widest 0.0
  for {set number 0} {$number < 8} {incr number} {
    if {![dict exists $slots $number]} {
      continue
    }
    set box [[dict get $slots $number] getBBox]
    if {$number % 4 != 3 && [dict exists $slots [expr {$number + 1}]]} {
      set east [[dict get $slots [expr {$number + 1}]] getBBox]
      set gap [microns [expr {[$east xMin] - [$box xMax]}]]
      set widest [expr {max($widest, $gap)}]
      set offset [microns [expr {[$east yMin] - [$box yMin]}]]
      verdict column/u_slice$number [expr {$gap > 0 && $offset == 0}] \
        [format "east neighbour %.3f um away, rows %.3f um apart" $gap $offset]
    }
    if {$number < 4 && [dict exists $slots [expr {$number + 4}]]} {
      set north [[dict get $slots [expr {$number + 4}]] getBBox]
      set gap [microns [expr {[$north yMin] - [$box yMax]}]]
      set widest [expr {max($widest, $gap)}]
      set offset [microns [expr {[$north xMin] - [$box xMin]}]]
      verdict row/u_slice$number [expr {$gap > 0 && $offset == 0}] \
        [format "north neighbour %.3f um away, columns %.3f um apart" $gap $offset]
    }
  }
  verdict channels [expr {$widest <= 10.0}] [format "widest channel %.3f um, limit 10 um" $widest]

  # Check no top cell lies over a slice
  set covered 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set area [$macro getBBox]
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        incr covered
        break
      }
    }
  }
  verdict keepout [expr {$covered == 0}] "$covered top cells over a slice"
}

# Check the slice's bank rows
# Key banks form the top row and candidate banks a lower one. Within a row an
# MY bank has its pins on the east edge and an R0 bank on the west edge, and
# every pin edge must face a channel, never a neighbour or the core edge.
if {$level eq "slice"} {
  set rows {}
  foreach inst $macros {
    dict lappend rows [[$inst getMaster] getName] $inst
  }
  foreach master {fakeram_256x64 fakeram7_256x32} count {4 8} {
    set banks [expr {[dict exists $rows $master] ? [dict get $rows $master] : {}}]
    verdict banks/$master [expr {[llength $banks] == $count}] "[llength $banks] of $count"
  }
  if {[dict exists $rows fakeram_256x64] && [dict exists $rows fakeram7_256x32]} {
    set key_bottom [tcl::mathfunc::min {*}[lmap inst [dict get $rows fakeram_256x64] {[$inst getBBox] yMin}]]
    set candidate_top [tcl::mathfunc::max {*}[lmap inst [dict get $rows fakeram7_256x32] {[$inst getBBox] yMax}]]
    verdict bank_rows [expr {$key_bottom >= $candidate_top}] "key banks above the candidate banks"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 {set facing west}
      MY {set facing east}
      default {set facing none}
    }
    set clear 1e9
    foreach other $macros {
      set area [$other getBBox]
      if {$other eq $inst || [$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} {
        continue
      }
      if {$facing eq "west" && [$area xMax] <= [$box xMin]} {
        set clear [expr {min($clear, [microns [expr {[$box xMin] - [$area xMax]}]])}]
      } elseif {$facing eq "east" && [$area xMin] >= [$box xMax]} {
        set clear [expr {min($clear, [microns [expr {[$area xMin] - [$box xMax]}]])}]
      }
    }
    if {$facing eq "west"} {
      set clear [expr {min($clear, [microns [expr {[$box xMin] - [$core xMin]}]])}]
    } elseif {$facing eq "east"} {
      set clear [expr {min($clear, [microns [expr {[$core xMax] - [$box xMax]}]])}]
    }
    verdict orientation/[$inst getName] [expr {$facing ne "none" && $clear >= 1.0}] \
      [format "%s, pins face %s with %.2f um clear" [$inst getOrient] $facing $clear]
  }
}

# Check the pin sides and order
# Pins of one edge must sit on that edge, on the intended layer, and follow the
# interface document's order along it.
proc check_edge {edge layer names} {
  global block die
  set positions {}
  set wrong {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend wrong "$name missing"
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set on_edge [switch $edge {
      south {expr {[$box yMin] == [$die yMin]}}
      west {expr {[$box xMin] == [$die xMin]}}
    }]
    if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
      lappend wrong "$name on [[$box getTechLayer] getName] off the $edge edge"
    }
    lappend positions [expr {$edge eq "south" ? [$box xMin] : [$box yMin]}]
  }
  set ordered [expr {$positions eq [lsort -integer $positions] && [llength [lsort -unique $positions]] == [llength $positions]}]
  verdict pins/$edge [expr {![llength $wrong] && $ordered}] \
    "[llength $names] pins on $layer, [expr {$ordered ? "in order" : "out of order"}] [lrange $wrong 0 4]"
}
set doc $root/doc/interface.rst
if {$level eq "indexer"} {
  set south [read_pin_order $doc "South edge, west to east"]
  set west [read_pin_order $doc "West edge, south to north"]
  check_edge south M5 $south
  check_edge west M4 $west
  set listed [concat $south $west]
} else {
  set listed [read_pin_order $doc "Slice south edge, west to east"]
  check_edge south M5 $listed
}
set others [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $listed ? [continue] : [$bterm getName]}
}]
verdict pins/listed [expr {![llength $others]}] "[llength $others] ports not in the document [lrange $others 0 4]"

# Check the layers in use
# Signal pins and wires stay at or below the level's top layer and the grid
# at or below its supply layer. The flow's own routing setting must agree.
proc layer_number {layer} {
  if {![regexp {^M(\d+)$} [$layer getName] -> number]} {
    return 0
  }
  return $number
}
set highest_signal 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        set highest_signal [expr {max($highest_signal, [layer_number [$box getTechLayer]])}]
      }
    }
  }
}
set def [open $::env(CHECK_DEF)]
set section ""
while {[gets $def line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|END)\s} $line -> keyword]} {
    set section [expr {$keyword eq "END" ? "" : $keyword}]
  }
  if {$section eq "NETS"} {
    foreach {match number} [regexp -all -inline {(?:ROUTED|NEW)\s+M(\d+)} $line] {
      set highest_signal [expr {max($highest_signal, $number)}]
    }
  }
}
close $def
set highest_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set highest_supply [expr {max($highest_supply, [layer_number [$box getTechLayer]])}]
      }
    }
  }
}
verdict layers/signal [expr {$highest_signal <= $top_layer}] "highest M$highest_signal, limit M$top_layer"
verdict layers/supply [expr {$highest_supply <= $top_supply_layer}] "highest M$highest_supply, limit M$top_supply_layer"
set setting 0
foreach script [glob $root/flow/$level/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+M\d+-M(\d+)} $line -> high]} {
      set setting [expr {max($setting, $high)}]
    }
  }
  close $channel
}
verdict layers/flow [expr {$setting > 0 && $setting <= $top_layer}] "flow routes signals up to M$setting"

# Check the scan chains
# Each chain runs from scan_in[i] through scan flops (or a slice's own chain
# between its scan_in and scan_out pins) to scan_out[i]. Chains are traced only
# once stitched, that is once some scan_in port reaches a scan flop.
# Find the next element of a chain from a net
# A chain link may pass buffers and inverters that repair or the stitching
# put in, so these are followed up to 64 levels deep.
proc next_link {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      return [list end $chain]
    }
  }
  set through {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> slice_chain]} {
      return [list block [[$inst findITerm "scan_out\[$slice_chain\]"] getNet]]
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend through [[$inst findITerm Y] getNet]
    }
  }
  if {$depth < 64} {
    foreach next $through {
      set found [next_link $next [expr {$depth + 1}]]
      if {[lindex $found 0] ne "none"} {
        return $found
      }
    }
  }
  return {none {}}
}

set scan_flops [lmap inst $cells {
  expr {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]] ? [continue] : $inst}
}]
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set link [next_link [$bterm getNet] 0]
  while {[lindex $link 0] eq "block"} {
    set link [next_link [lindex $link 1] 0]
  }
  if {[lindex $link 0] eq "flop"} {
    set stitched 1
  }
}
if {!$stitched && [info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) eq "required"} {
  verdict chains 0 "no chain is stitched"
} elseif {!$stitched} {
  puts "check: NOTE chains: [llength $scan_flops] scan flops, no chain stitched yet, chains not checked"
} else {
  set visited {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    incr chains
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$net ne "NULL" && $length <= [llength $scan_flops] + 16} {
      lassign [next_link $net 0] kind target
      if {$kind eq "end"} {
        set ended $target
        break
      } elseif {$kind eq "flop"} {
        dict set visited [$target getName] $chain
        set net [[$target findITerm QN] getNet]
      } elseif {$kind eq "block"} {
        set net $target
      } else {
        break
      }
      incr length
    }
    verdict chain/$chain [expr {$ended eq $chain}] "$length elements, ends at scan_out\[$ended\]"
  }
  set loose [expr {[llength $scan_flops] - [dict size $visited]}]
  verdict chains [expr {$chains > 0 && $loose == 0}] "$chains chains, [dict size $visited] flops on them, $loose off every chain"
}

# Check the spare pool
# Spare flops stay off the chains, so they are left out of the chain check above.
source $root/scripts/spare_pool.tcl
set targets [dict get $spare_targets $level]
spare_verdicts [spare_pool $block [dict get $targets anchors] [dict get $targets reach] [dict get $targets flop_reach]] $level verdict

if {$failures} {
  error "check: $failures failed"
}
puts "check: all passed"
