# Targets that sign-off does not measure

set root $::env(ROOT)
set failures 0

# Record one verdict
proc verdict {name passed detail} {
  puts "targets: [expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# Read a whole file, or fail the named target when it is missing
proc read_text {target path} {
  if {![file readable $path]} {
    verdict $target 0 "cannot read $path"
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Check the slice utilization
# Standard cells with taps, tree and repair buffers, plus the macros, over the
# core area. Fill and decap cells (class CORE SPACER) are left out. The
# requirement gives 53%, taken here as the most that the routed slice may fill.
set utilization_limit 53.0
set def_path $::env(TARGET_SLICE_DEF)
if {![file readable $def_path]} {
  verdict utilization 0 "cannot read $def_path"
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $def_path
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), at most %.0f%%" \
      $utilization $cell_area $macro_area $core_area $utilization_limit]
}

# Count the threshold mix of a netlist
# Fill, decap and tap cells carry no logic and are left out, as are macros and
# the slice instances of the top.
proc threshold_counts {path} {
  set counts [dict create L 0 SL 0 R 0]
  set text [read_text vt $path]
  foreach {match flavor} [regexp -all -line -inline {^\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(L|SL|R)\s} $text] {
    dict incr counts $flavor
  }
  return $counts
}

# Check the SLVT share at each level
set slvt_limit 25.0
set total_cells 0
set total_slvt 0
foreach {level path copies} [list slice $::env(TARGET_SLICE_NETLIST) 8 indexer $::env(TARGET_INDEXER_NETLIST) 1] {
  set counts [threshold_counts $path]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    verdict vt/$level 0 "no standard cells found in $path"
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  verdict vt/$level [expr {$share <= $slvt_limit}] [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d), at most %.0f%%" \
    $share $cells [dict get $counts L] [dict get $counts R] $slvt_limit]
  incr total_cells [expr {$copies * $cells}]
  incr total_slvt [expr {$copies * [dict get $counts SL]}]
}
if {$total_cells > 0} {
  puts [format "targets: note whole indexer %.1f%% SLVT of %d cells, eight slices and the top" \
    [expr {100.0 * $total_slvt / $total_cells}] $total_cells]
}

# Check the IR-drop split
# Each level's own limit is judged by its sign-off run. Because the drops add,
# the two limits must share the 3% of the requirement, and the measured drops
# must add up to no more.
set ir_total_limit 3.0
set shares 0.0
set drops 0.0
set complete 1
foreach {level report} [list slice $::env(TARGET_SLICE_REPORT) indexer $::env(TARGET_INDEXER_REPORT)] {
  set limits [read_text ir/$level $root/signoff/$level.limits.toml]
  if {![regexp {(?n)^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> share]} {
    verdict ir/$level 0 "no ir_drop_pct in the limits of $level"
    set complete 0
    continue
  }
  set text [read_text ir/$level $report]
  if {![regexp {"ir_drop_pct":\s*([-+0-9.eE]+)} $text -> drop]} {
    if {$text ne ""} {
      verdict ir/$level 0 "no ir_drop_pct figure in $report"
    }
    set complete 0
    continue
  }
  puts [format "targets: note ir/%s %.3f%% of its share %.1f%%, from %s" $level $drop $share $report]
  set shares [expr {$shares + $share}]
  set drops [expr {$drops + $drop}]
}
if {$complete} {
  verdict ir/shares [expr {$shares <= $ir_total_limit}] [format "limits add to %.1f%%, at most %.1f%%" $shares $ir_total_limit]
  verdict ir/total [expr {$drops <= $ir_total_limit}] [format "drops add to %.3f%%, at most %.1f%%" $drops $ir_total_limit]
}

# Check the slice's logic power against its share at the top
# The top counts each slice as 32.0 mW, 22.0 of it in the macros at the
# specification's figures. The slice's own run adds those figures to the
# kit's placeholder SRAM power, so its logic is its power less its macros'.
set logic_budget 10.0
set text [read_text power/slice_logic $::env(TARGET_SLICE_REPORT)]
if {$text ne ""} {
  if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $text -> power]
      || ![regexp {"macro_power_mw":\s*([-+0-9.eE]+)} $text -> macro_power]} {
    verdict power/slice_logic 0 "no power_mw or macro_power_mw figure in $::env(TARGET_SLICE_REPORT)"
  } else {
    set logic [expr {$power - $macro_power}]
    verdict power/slice_logic [expr {$logic <= $logic_budget}] \
      [format "%.2f mW of logic (%.2f mW less %.2f mW in macros), at most %.1f mW" \
        $logic $power $macro_power $logic_budget]
  }
}

# Name the targets checked elsewhere
puts "targets: note channel widths and the pin order are checked by the floorplan check on the final indexer layout"

if {$failures} {
  puts "TARGETS FAIL ($failures failed)"
  exit 1
}
puts "TARGETS PASS"
