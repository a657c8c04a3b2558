# Cell counts by class

set columns {
  {slice synthesis SIZES_SLICE_SYNTH}
  {slice final SIZES_SLICE_FINAL}
  {indexer synthesis SIZES_TOP_SYNTH}
  {indexer global_route SIZES_TOP_GLOBAL_ROUTE}
  {indexer final SIZES_TOP_FINAL}
}
set placed_classes {logic "repair logic" flops "clock gates" ties "clock tree" "repair buffers" "hold buffers"}
set other_classes {spares taps fill decap macros}

# Estimate of the requirements, eight slices of 24,000 and a top of 12,000
set estimate [expr {8 * 24000 + 12000}]

# Check every input before reading any
foreach column $columns {
  lassign $column level stage variable
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "sizes: $variable names no $level $stage layout"
  }
  if {![file readable $::env($variable)]} {
    error "sizes: no $level $stage layout at $::env($variable)"
  }
}
foreach variable {SIZES_OUT SIZES_HOLD_OUT TECH_LEF CELL_LEFS MACRO_LEFS SLICE_LEF} {
  if {![info exists ::env($variable)]} {
    error "sizes: $variable is not set"
  }
}

# Load a layout or netlist by its file type
# A database holds its own libraries. A DEF or netlist needs the kit's LEFs,
# and the top's also the slice's.
proc load_design {path top} {
  global loaded
  if {[info exists loaded]} {
    ord::clear
  }
  set loaded $path
  set extension [file extension $path]
  if {$extension eq ".odb"} {
    read_db $path
  } else {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    if {$top eq "tsi_indexer"} {
      read_lef $::env(SLICE_LEF)
    }
    switch -- $extension {
      .def {read_def $path}
      .v {
        read_verilog $path
        link_design $top
      }
      default {error "sizes: $path is neither a database, a DEF nor a netlist"}
    }
  }
  set block [ord::get_db_block]
  if {[$block getName] ne $top} {
    error "sizes: $path holds [$block getName], not $top"
  }
  return $block
}

# Name the class of one instance
# Masters decide first. Other cells go by the names that the flow gives them:
# clkbuf_ for the tree builder, the flow's own clock buffers in cts.tcl, hold
# and the repair prefixes for buffers added by repair, remap for gates that
# setup repair restructured, and _N_ for synthesis.
proc cell_class {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [$inst getName]
  set leaf [regsub {^.*[^\\]\.} $name {}]
  set source [$inst getSourceType]
  if {[$master isBlock]} {
    return macros
  }
  if {[string match spare_* $name]} {
    return spares
  }
  if {$type eq "CORE_WELLTAP"} {
    return taps
  }
  if {$type eq "CORE_SPACER"} {
    if {[string match DECAP* $master_name]} {
      return decap
    }
    if {[string match FILLER* $master_name]} {
      return fill
    }
  }
  if {[regexp {^(DFF|SDF)} $master_name]} {
    return flops
  }
  if {[string match ICG* $master_name]} {
    return "clock gates"
  }
  if {[string match TIE* $master_name]} {
    return ties
  }
  if {[regexp {^clkbuf_} $leaf] && $source eq "TIMING"} {
    return "clock tree"
  }
  if {[regexp {^(clock_buffer|slice_clock\d+_\d+|slice_clock\d+_pad\d+|clock_hold_back\d+)$} $leaf]} {
    return "clock tree"
  }
  if {[regexp {^hold\d+$} $leaf] && $source eq "TIMING"} {
    return "hold buffers"
  }
  if {[regexp {^((rebuffer|load_slew|max_length|wire|split|input|output)\d+|\S+_port_buffer\d*)$} $leaf] \
        && $source eq "TIMING"} {
    return "repair buffers"
  }
  if {[regexp {^remap\d+$} $leaf] && $source eq "TIMING"} {
    return "repair logic"
  }
  if {[regexp {^_\d+_$} $leaf] && $source in {NONE NETLIST}} {
    return logic
  }
  regsub -all {\d+} $leaf N pattern
  return "unclassified $source [regsub {_ASAP7_75t_.*$} $master_name {}] $pattern"
}

# Count one layout by class
proc count_classes {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    dict incr counts [cell_class $inst]
  }
  return $counts
}

# Name the path that a hold buffer pads
# A run of hold buffers is followed to the pins it ends at, and back to the
# cell that drives it. Scan hops end on a scan input, and input paths start
# at a port or at the buffer that the flow put on it.
proc hold_path {inst} {
  set hold_pattern {^hold\d+$}
  set first $inst
  while {1} {
    set driver [[[$first findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set start port
      break
    }
    set driver_inst [$driver getInst]
    if {![regexp $hold_pattern [$driver_inst getName]]} {
      set start [expr {[regexp {^input\d+$} [$driver_inst getName]] ? "port" : "cell"}]
      break
    }
    set first $driver_inst
  }
  set ends {}
  set current $inst
  while {$current ne ""} {
    set next ""
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp $hold_pattern [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      } else {
        lappend ends [[$iterm getMTerm] getName]
      }
    }
    set current $next
  }
  if {"SI" in $ends} {
    return "scan hops"
  }
  if {$start eq "port"} {
    return "input ports"
  }
  return "other paths"
}

proc count_hold_paths {block} {
  set paths [dict create "scan hops" 0 "input ports" 0 "other paths" 0]
  foreach inst [$block getInsts] {
    if {[cell_class $inst] eq "hold buffers"} {
      dict incr paths [hold_path $inst]
    }
  }
  return $paths
}

# Load the hold buffer classes
source $::env(ROOT)/scripts/hold_classes.tcl

# Load the spare pool measures, and keep their verdicts for the table
source $::env(ROOT)/scripts/spare_pool.tcl
set spare_lines {}
set spare_failures 0
proc spare_line {name passed detail} {
  set line "spares, $::spare_level: [expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  puts "sizes: $line"
  lappend ::spare_lines $line
  if {!$passed} {
    incr ::spare_failures
  }
}

# Read every column
set hold_columns {"slice final" "indexer global_route" "indexer final"}
set counts [dict create]
set hold_paths [dict create]
set hold_counts [dict create]
set unclassified {}
foreach column $columns {
  lassign $column level stage variable
  set path $::env($variable)
  set top [expr {$level eq "slice" ? "tsi_slice" : "tsi_indexer"}]
  puts "sizes: counting $level $stage from $path"
  set block [load_design $path $top]
  set column_counts [count_classes $block]
  dict set counts "$level $stage" $column_counts
  if {"$level $stage" in $hold_columns} {
    dict set hold_counts "$level $stage" \
      [count_hold_classes $block [expr {$level eq "slice" ? "slice" : "top"}] "$level $stage"]
  }
  dict set hold_paths "$level $stage" [count_hold_paths $block]
  foreach class [dict keys $column_counts] {
    if {[string match unclassified* $class] && $class ni $unclassified} {
      lappend unclassified $class
    }
  }
  puts "sizes: $level $stage has [llength [$block getInsts]] instances"

  # Measure the spare pool of each final layout
  if {$stage eq "final"} {
    set targets [dict get $spare_targets $level]
    set spare_level "$level $stage"
    spare_verdicts [spare_pool $block [dict get $targets anchors] [dict get $targets reach] [dict get $targets flop_reach]] $level spare_line
  }

  # Keep the slice's SRAMs in its own frame
  if {$level eq "slice" && $stage eq "final"} {
    set die [$block getDieArea]
    set slice_width [expr {[$die xMax] - [$die xMin]}]
    set slice_height [expr {[$die yMax] - [$die yMin]}]
    set srams {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "sizes: SRAM [$inst getName] is [$inst getPlacementStatus]"
      }
      set box [$inst getBBox]
      lappend srams [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
    set srams [lsort -dictionary -index 0 $srams]
  }

  # Keep the slice placements of the final top
  if {$level eq "indexer" && $stage eq "final"} {
    set slices {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "tsi_slice"} continue
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "sizes: slice [$inst getName] is [$inst getPlacementStatus]"
      }
      set box [$inst getBBox]
      lappend slices [list [$inst getName] [$inst getOrient] [$box xMin] [$box yMin]]
    }
    set slices [lsort -dictionary -index 0 $slices]
    set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  }
}
if {![llength $slices]} {
  error "sizes: the final top holds no slice"
}

# Place each SRAM in the die
# A slice's orientation flips the SRAMs inside it. Only the unrotated
# orientations are composed, the only ones that the floorplans use.
set flips {R0 {1 1} MY {-1 1} MX {1 -1} R180 {-1 -1}}
proc flip_of {orient} {
  global flips
  if {![dict exists $flips $orient]} {
    error "sizes: orientation $orient is not composed"
  }
  return [dict get $flips $orient]
}
set placed_srams {}
foreach slice $slices {
  lassign $slice slice_name slice_orient slice_x slice_y
  lassign [flip_of $slice_orient] slice_flip_x slice_flip_y
  foreach sram $srams {
    lassign $sram name master orient x_low y_low x_high y_high
    lassign [flip_of $orient] flip_x flip_y
    set chip_orient [dict keys [dict filter $flips value \
      [list [expr {$flip_x * $slice_flip_x}] [expr {$flip_y * $slice_flip_y}]]]]
    set x [expr {$slice_x + ($slice_flip_x > 0 ? $x_low : $slice_width - $x_high)}]
    set y [expr {$slice_y + ($slice_flip_y > 0 ? $y_low : $slice_height - $y_high)}]
    lappend placed_srams [list $slice_name.$name $master $chip_orient \
      [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
  }
}

# Sum a column's classes
proc class_sum {column_counts classes} {
  set total 0
  foreach class $classes {
    if {[dict exists $column_counts $class]} {
      incr total [dict get $column_counts $class]
    }
  }
  return $total
}

# Add the whole design, the final top plus every slice instance
set slice_count [llength $slices]
set whole [dict create]
foreach class [concat $placed_classes $other_classes $unclassified] {
  set top_count [class_sum [dict get $counts "indexer final"] [list $class]]
  set slice_cells [class_sum [dict get $counts "slice final"] [list $class]]
  if {$class eq "macros"} {
    dict set whole $class [expr {$slice_count * $slice_cells}]
  } else {
    dict set whole $class [expr {$top_count + $slice_count * $slice_cells}]
  }
}
dict set counts whole $whole

# Name a file from the repository's root, or from build/ for a build folder kept elsewhere
proc repo_path {path} {
  set path [file normalize $path]
  set root [file normalize $::env(ROOT)]
  set build [file normalize [file join $root build]]
  set bases [list $root ""]
  if {[file exists $build] && [file type $build] eq "link"} {
    lappend bases [file normalize [file readlink $build]] build/
  }
  foreach {base name} $bases {
    if {[string first $base/ $path] == 0} {
      return $name[string range $path [expr {[string length $base] + 1}] end]
    }
  }
  return $path
}

# Write the table
set commit [string trim [exec git -C $::env(ROOT) describe --always --dirty --abbrev=7]]
set headings [concat [lmap column $columns {lrange $column 0 1}] [list whole]]
set keys [concat [lmap column $columns {join [lrange $column 0 1]}] [list whole]]
set lines {}
lappend lines "# Cell counts by class, written by scripts/count_cells.tcl at commit $commit"
foreach column $columns {
  lassign $column level stage variable
  lappend lines "# $level $stage: [repo_path $::env($variable)]"
}
lappend lines "# whole: indexer final plus $slice_count times slice final (macros: the slices' SRAMs)"
lappend lines ""
set format "%-30s [join [lrepeat [llength $keys] %12s] { }]"
lappend lines [format $format class {*}[lmap heading $headings {lindex $heading 0}]]
lappend lines [format $format "" {*}[lmap heading $headings {lindex $heading 1}]]
proc table_row {label classes} {
  global counts keys format
  format $format $label {*}[lmap key $keys {class_sum [dict get $counts $key] $classes}]
}
foreach class $placed_classes {
  lappend lines [table_row $class [list $class]]
}
lappend lines [table_row "placed cells" $placed_classes]
foreach class $other_classes {
  lappend lines [table_row $class [list $class]]
}
lappend lines [table_row "placed cells with taps" [concat $placed_classes taps]]
foreach class $unclassified {
  lappend lines [table_row $class [list $class]]
}
if {![llength $unclassified]} {
  lappend lines "unclassified: none"
}

# Split the hold buffers by the path they pad
lappend lines ""
foreach column $columns {
  set key [join [lrange $column 0 1]]
  set paths [dict get $hold_paths $key]
  if {[class_sum [dict get $counts $key] {"hold buffers"}] == 0} continue
  lappend lines [format "hold buffers, %s: %d on scan hops, %d behind input ports, %d on other paths" \
    $key [dict get $paths "scan hops"] [dict get $paths "input ports"] [dict get $paths "other paths"]]
}

# List the spare pool verdicts
lappend lines ""
lappend lines {*}$spare_lines

# Compare the whole design with the estimate
set whole_placed [class_sum $whole $placed_classes]
lappend lines ""
lappend lines [format "whole design: %d placed cells (%d with taps) against the estimate of %d, %.2f times" \
  $whole_placed [class_sum $whole [concat $placed_classes taps]] $estimate [expr {double($whole_placed) / $estimate}]]

# List the SRAMs in the die
set kinds [dict create]
foreach sram $placed_srams {
  dict incr kinds "[lindex $sram 1] [lindex $sram 2]"
}
lappend lines ""
lappend lines "SRAMs placed: [llength $placed_srams] ([llength $srams] in each of $slice_count slices)"
foreach kind [lsort [dict keys $kinds]] {
  lappend lines [format "  %-28s %3d" $kind [dict get $kinds $kind]]
}
lappend lines ""
lappend lines [format "%-58s %-16s %-6s %10s %10s" instance master orient x_um y_um]
foreach sram $placed_srams {
  lappend lines [format "%-58s %-16s %-6s %10.3f %10.3f" {*}$sram]
}

# Save the table and show its head
set channel [open $::env(SIZES_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join [lrange $lines 0 [expr {[lsearch $lines "SRAMs placed*"] + [dict size $kinds]}]] "\n"]
puts "sizes: written to $::env(SIZES_OUT)"

# Add the whole design's hold buffers
set whole_hold [dict create]
foreach class [dict keys $hold_classes] {
  lassign [dict get $hold_counts "indexer final" $class] top_assigned top_shared
  lassign [dict get $hold_counts "slice final" $class] slice_assigned slice_shared
  dict set whole_hold $class [list [expr {$top_assigned + $slice_count * $slice_assigned}] \
    [expr {$top_shared + $slice_count * $slice_shared}]]
}
dict set hold_counts whole $whole_hold

# Write the hold table
set hold_keys [concat $hold_columns whole]
set lines {}
lappend lines "# Hold buffers by the endpoint they protect, written by scripts/count_cells.tcl at commit $commit"
foreach column $columns {
  lassign $column level stage variable
  if {"$level $stage" in $hold_columns} {
    lappend lines "# $level $stage: [repo_path $::env($variable)]"
  }
}
lappend lines "# whole design: indexer final plus $slice_count times slice final"
lappend lines "# A buffer is traced forward to its endpoints and back to its startpoints through"
lappend lines "# combinational cells and other buffers. It is counted once, in the first class"
lappend lines "# of the rows below that its cone touches, and under shared if it touches a later"
lappend lines "# one too. A class is touched where the cone holds:"
dict for {class meaning} $hold_classes {
  lappend lines "#   $class: $meaning"
}
lappend lines ""
set heading_format "%-32s [join [lrepeat [llength $hold_keys] %20s] { }]"
set format "%-32s [join [lrepeat [llength $hold_keys] {%12s %7s}] { }]"
lappend lines [format $heading_format class {*}[lreplace $hold_keys end end "whole design"]]
lappend lines [format $format "" {*}[concat {*}[lrepeat [llength $hold_keys] {buffers shared}]]]
set totals [lrepeat [expr {2 * [llength $hold_keys]}] 0]
foreach class [dict keys $hold_classes] {
  set cells [concat {*}[lmap key $hold_keys {dict get $hold_counts $key $class}]]
  set totals [lmap total $totals cell $cells {expr {$total + $cell}}]
  lappend lines [format $format $class {*}$cells]
}
lappend lines [format $format "hold buffers" {*}$totals]
set channel [open $::env(SIZES_HOLD_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "sizes: hold classes written to $::env(SIZES_HOLD_OUT)"

# Fail on a pool that misses its targets, once both tables are written
if {$spare_failures} {
  error "sizes: $spare_failures spare pool items failed"
}
