# Flat timing across both levels

# Summarize the sessions
# Run in plain Tcl once every session has written its rows. Setup is judged at
# SS and hold at SS and FF, as the specification asks.
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "session"}]
if {$step eq "summary"} {
  set out $::env(FLAT_OUT)
  set failures {}
  set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
  set groups {key_write broadcast_data command drain_ready core_rst_n result drain stall scan_in scan_out}
  set required {func {key_write broadcast_data command drain_ready core_rst_n result drain stall} shift {scan_in scan_out}}
  set judged {SS {setup hold} FF {hold}}
  set ports {}
  set ranges {}
  set trees {}

  # Read every session's rows
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set file $out/${mode}_$corner.tsv
      if {![file exists $file]} {
        lappend failures "$mode $corner: no results, the session did not run"
        continue
      }
      set channel [open $file]
      set complete 0
      while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
          annotation {
            if {[lindex $fields 2] != 0} {
              lappend failures "$mode $corner: [lindex $fields 2] loaded nets without parasitics"
            }
          }
          port {
            lassign [lrange $fields 1 end] slice group direction check slack count low high top_slack slice_slack start end
            if {$slack eq "none"} {
              if {$group in [dict get $required $mode]} {
                lappend failures "$mode $corner: no constrained $check path through $slice $group"
              }
              continue
            }
            dict set ports $mode $corner $check $group $slice [list $slack $top_slack $slice_slack $end]
            if {$check in [dict get $judged $corner]} {
              set known [expr {[dict exists $ranges $mode $check $group] ? [dict get $ranges $mode $check $group] : {}}]
              dict set ranges $mode $check $group [linsert $known end [list $low $high $slice]]
            }
          }
          tree {
            dict set trees $mode $corner [lindex $fields 1] [lrange $fields 2 end]
          }
          design {
            lassign [lrange $fields 1 end] check slack failing
            puts [format "flat: %s %s whole design %s worst %.1f ps, %d endpoints below 0" $mode $corner $check $slack $failing]
            if {$check in [dict get $judged $corner] && $slack < 0} {
              lappend failures [format "%s %s: whole design %s worst %.1f ps, %d endpoints" $mode $corner $check $slack $failing]
            }
            set complete 1
          }
        }
      }
      close $channel
      if {!$complete} {
        lappend failures "$mode $corner: results end early, the session did not finish"
      }
    }
  }

  # Tabulate each port group at each instance
  set report [open $out/summary.txt w]
  foreach mode {func shift} {
    puts $report "Worst flat slack in ps, $mode mode: setup at SS / hold at SS and FF"
    puts $report [format "%-15s %s" group [join [lmap slice $slices {format %-15s $slice}] ""]]
    foreach group $groups {
      set cells {}
      set shown 0
      foreach slice $slices {
        set cell {}
        foreach {corner check} {SS setup SS hold FF hold} {
          if {![dict exists $ports $mode $corner $check $group $slice]} {
            continue
          }
          set slack [lindex [dict get $ports $mode $corner $check $group $slice] 0]
          set key [expr {$check eq "setup" ? 0 : 1}]
          if {![dict exists $cell $key] || $slack < [dict get $cell $key]} {
            dict set cell $key $slack
          }
          if {$slack < 0 && $group in [dict get $required $mode]} {
            lappend failures [format "%s %s: %s %s %s %.1f ps" $mode $corner $slice $group $check $slack]
          }
        }
        set setup [expr {[dict exists $cell 0] ? [format %.1f [dict get $cell 0]] : "-"}]
        set hold [expr {[dict exists $cell 1] ? [format %.1f [dict get $cell 1]] : "-"}]
        lappend cells [format %-15s "$setup/$hold"]
        if {[dict size $cell]} {
          set shown 1
        }
      }
      if {$shown} {
        puts $report [format "%-15s %s" $group [join $cells ""]]
      }
    }
    puts $report ""
  }

  # Tabulate the clock tree of both levels
  puts $report "Clock arrival at the core_clk registers in ps, functional mode: earliest, latest, mean, spread"
  foreach corner {SS FF} {
    if {![dict exists $trees func $corner all]} {
      lappend failures "func $corner: no clock tree figures"
      continue
    }
    foreach key [concat top $slices all] {
      if {![dict exists $trees func $corner $key]} {
        lappend failures "func $corner: no clock tree figures for $key"
        continue
      }
      lassign [dict get $trees func $corner $key] low high mean count
      puts $report [format "%-3s %-9s %8.1f %8.1f %8.1f %8.1f  %d registers" $corner $key $low $high $mean \
        [expr {$high - $low}] $count]
    }
  }
  puts $report ""

  # Propose budgets that all eight instances meet
  # Each path allows a range of outside shares. The ranges of all paths at all
  # instances are intersected. The middle of a late range gives both sides the
  # same margin, and an early budget stays 0 wherever 0 fits.
  puts $report "Budget ranges in ps, functional mode (late budget today [expr {889 / 2.0}], early budget 0)"
  puts $report [format "%-15s %-22s %-10s %-22s %-10s" group "late range" proposed "early range" proposed]
  foreach group [lrange $groups 0 7] {
    set line [format "%-15s " $group]
    foreach check {setup hold} {
      if {![dict exists $ranges func $check $group]} {
        append line [format "%-22s %-10s " "not timed" -]
        continue
      }
      set low -1e9
      set high 1e9
      foreach range [dict get $ranges func $check $group] {
        set low [expr {max($low, [lindex $range 0])}]
        set high [expr {min($high, [lindex $range 1])}]
      }
      if {$low > $high} {
        set proposal "none fits"
      } elseif {$check eq "hold" && $low <= 0 && $high >= 0} {
        set proposal 0.0
      } else {
        set proposal [format %.1f [expr {round($low + $high) / 2.0}]]
      }
      append line [format "%-22s %-10s " [format "%.1f to %.1f" $low $high] $proposal]
    }
    puts $report $line
  }
  close $report

  # Give the verdict
  set channel [open $out/summary.txt]
  puts -nonewline [read $channel]
  close $channel
  foreach failure $failures {
    puts "flat: FAIL $failure"
  }
  if {[llength $failures]} {
    puts "FLAT FAIL ([llength $failures] failures)"
    exit 1
  }
  puts "FLAT PASS"
  exit 0
}

# Estimate the top's parasitics before it is routed
# The top's database holds the slices as blocks, so its wires are estimated
# from the placement or the global routes in a session of their own, and
# written as SPEF beside a netlist of the same database. Figures timed with
# them are estimates.
if {$step eq "estimate"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
  }
  foreach library [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  read_db $::env(FLAT_TOP_DB)
  source $::env(KIT_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(FLAT_ESTIMATE) -spef_file $::env(FLAT_TOP_SPEF)
  write_verilog $::env(FLAT_TOP_NETLIST)
  puts "flat: top parasitics estimated from the $::env(FLAT_ESTIMATE) of $::env(FLAT_TOP_DB)"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set tag ${mode}_$corner
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
puts "flat: $tag"

# Stop on a missing input
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "flat: $name does not name a file"
  }
}

# Read the cells and the macros of this corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libraries [dict get {SS LIBS_SLOW FF LIBS_FAST} $corner]
foreach library [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $library
}

# Link both netlists with the hierarchy kept
# The slice's timing view is not read, so every u_slice instance is linked to
# the slice's own routed netlist.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tsi_indexer

# Read the top's parasitics, then each slice's at its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Read the indexer constraints as sign-off reads them after the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the SRAM macros like the slice constraints do
# Their Liberty is a typical view only, so they take 10% each way in place of
# the 5% of the indexer constraints.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# Record one row of results
set rows [open $out/$tag.tsv w]
proc record {args} {
  puts $::rows [join $args "\t"]
}
record mode $mode corner $corner

# Find loaded nets without parasitics
# Unloaded outputs (unused half-adder carries, the zero bits of the candidate
# banks) are listed by the reader as well, and need none. A listed name that
# cannot be found counts as missing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {![regexp {^\S+$} $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  set ports [get_ports -quiet $name]
  if {![llength $pins] && ![llength $ports]} {
    lappend missing "$name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects [expr {[llength $pins] ? $pins : $ports}]]
  if {![llength $net]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
puts "flat: [llength $missing] loaded nets without parasitics [lrange $missing 0 9]"
record annotation missing [llength $missing] [lrange $missing 0 9]

# Measure each slice's mean clock arrival
# The slice's budgets count from the mean arrival at its registers, midway
# between early and late, as the slice constraints take it.
set register_pins [all_registers -clock_pins -rise_clock core_clk -edge_triggered]
set arrivals {}
foreach pin $register_pins {
  set name [get_full_name $pin]
  if {![regexp {^(u_slice\d)/} $name -> slice]} {
    continue
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    dict lappend arrivals $slice [expr {($early + $late) / 2.0}]
  }
}
# Measure the clock tree across both levels
# Every core_clk register of the top and of all eight slices, with the
# early and late arrival that the session's corner gives.
set tree {}
foreach pin $register_pins {
  set name [get_full_name $pin]
  set part [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    continue
  }
  foreach key [list $part all] {
    if {![dict exists $tree $key]} {
      dict set tree $key [list $early $late 0.0 0]
    }
    lassign [dict get $tree $key] low high sum count
    dict set tree $key [list [expr {min($low, $early)}] [expr {max($high, $late)}] \
      [expr {$sum + ($early + $late) / 2.0}] [expr {$count + 1}]]
  }
}
foreach key [concat top $slices all] {
  if {![dict exists $tree $key]} {
    error "flat: no clocked register found in $key"
  }
  lassign [dict get $tree $key] low high sum count
  puts [format "flat: clock %s earliest %.1f ps, latest %.1f ps, mean %.1f ps, spread %.1f ps over %d registers" \
    $key $low $high [expr {$sum / $count}] [expr {$high - $low}] $count]
  record tree $key [format %.2f $low] [format %.2f $high] [format %.2f [expr {$sum / $count}]] $count
}

set mean_arrival {}
foreach slice $slices {
  if {![dict exists $arrivals $slice]} {
    error "flat: no clocked register found in $slice"
  }
  set times [dict get $arrivals $slice]
  dict set mean_arrival $slice [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "flat: %s mean clock arrival %.1f ps over %d registers" $slice [dict get $mean_arrival $slice] [llength $times]]
  record clock $slice [format %.2f [dict get $mean_arrival $slice]] [llength $times]
}

# Port groups of the slice and their budgets
# Each budget is the outside share in the slice constraints, half the period
# late and 0 ps early on every port. The uncertainties are the specification's.
set groups {
  key_write      in  {key_write key_pair[*]}
  broadcast_data in  {broadcast_data[*]}
  command        in  {command_*}
  drain_ready    in  {drain_ready}
  core_rst_n     in  {core_rst_n}
  result         out {result_*}
  drain          out {drain_valid drain_mask[*] drain_offset[*]}
  stall          out {stall}
  scan_in        in  {scan_in[*]}
  scan_out       out {scan_out[*]}
}
set required [dict get {func {key_write broadcast_data command drain_ready core_rst_n result drain stall} shift {scan_in scan_out}} $mode]
set period [get_property [get_clocks core_clk] period]
set late_budget [expr {0.5 * $period}]
set early_budget 0.0
set setup_uncertainty 27.0
set hold_uncertainty 8.0

# Read the paths of a JSON timing report
# Each path gives its slack, its ends and the pins of its data path with their
# arrivals, all in picoseconds. Path objects of the timer are not used,
# because the place-and-route tool's handles go stale after some hundred paths.
proc read_paths {text} {
  set paths {}
  foreach block [lrange [split [string map [list "\"type\": " \x01] $text] \x01] 1 end] {
    regexp {"startpoint": "([^"]*)"} $block -> start
    regexp {"endpoint": "([^"]*)"} $block -> end
    regexp {"slack": ([-+0-9.eE]+)} $block -> slack
    set data [string range $block [string first {"source_path"} $block] [string first {"data_arrival_time"} $block]]
    set points {}
    foreach point [lrange [split $data "\{"] 1 end] {
      if {[regexp {"pin": "([^"]*)"} $point -> pin] && [regexp {"arrival": ([-+0-9.eE]+)} $point -> arrival]} {
        lappend points $pin [expr {$arrival * 1e12}]
      }
    }
    lappend paths [list [expr {$slack * 1e12}] $start $end $points]
  }
  return $paths
}

# Find where a path crosses the slice boundary
# Inputs take the first pin inside the slice and outputs the last, so the
# slice's own wire from its pin to the first cell counts as outside.
proc boundary_arrival {points slice direction} {
  set crossing ""
  set previous_inside 0
  foreach {pin arrival} $points {
    set inside [string match $slice/* $pin]
    if {$direction eq "in" && $inside && !$previous_inside && $crossing eq ""} {
      set crossing $arrival
    }
    if {$direction eq "out" && $inside} {
      set crossing $arrival
    }
    set previous_inside $inside
  }
  return $crossing
}

# Time every port group at every instance
# Each path gives the range of budgets that both sides would meet on it: the
# outside share that the top uses, and what the slice's own path leaves.
foreach slice $slices {
  set mean [dict get $mean_arrival $slice]
  foreach {group direction patterns} $groups {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $slice/ $pattern}]]
    if {![llength $pins]} {
      error "flat: no pins $patterns on $slice"
    }
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -through $pins -group_path_count 1000 -endpoint_path_count 1 -format json
      }
      set paths [read_paths $text]
      set worst ""
      set low -1e9
      set high 1e9
      set slice_worst 1e9
      set top_worst 1e9
      foreach path $paths {
        lassign $path slack start end points
        set crossing [boundary_arrival $points $slice $direction]
        if {$crossing eq ""} {
          continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $start $end]
        }

        # Budget range on this path, and each side's slack at today's budget
        switch $direction,$side {
          in,max {
            set outside [expr {$crossing - $mean}]
            set range [list $outside [expr {$outside + $slack}]]
            set top_slack [expr {$late_budget - $outside}]
          }
          in,min {
            set outside [expr {$crossing - $mean}]
            set range [list [expr {$outside - $slack}] $outside]
            set top_slack [expr {$outside - $early_budget}]
          }
          out,max {
            set left [expr {$mean + $period - $setup_uncertainty - $crossing}]
            set range [list [expr {$left - $slack}] $left]
            set top_slack [expr {$slack - ($left - $late_budget)}]
          }
          out,min {
            set left [expr {$crossing - $mean - $hold_uncertainty}]
            set range [list [expr {-$left}] [expr {$slack - $left}]]
            set top_slack [expr {$slack - ($left + $early_budget)}]
          }
        }
        set low [expr {max($low, [lindex $range 0])}]
        set high [expr {min($high, [lindex $range 1])}]
        set top_worst [expr {min($top_worst, $top_slack)}]
        set slice_worst [expr {min($slice_worst, $slack - $top_slack)}]
      }
      set check [dict get {max setup min hold} $side]
      if {$worst eq ""} {
        record port $slice $group $direction $check none
        if {$group in $required} {
          puts "flat: $slice $group $check: no constrained path"
        }
        continue
      }
      record port $slice $group $direction $check [format %.2f [lindex $worst 0]] [llength $paths] \
        [format %.2f $low] [format %.2f $high] [format %.2f $top_worst] [format %.2f $slice_worst] \
        [lindex $worst 1] [lindex $worst 2]
      puts [format "flat: %s %-14s %-5s worst %8.1f ps over %4d paths, budgets %.1f to %.1f ps" \
        $slice $group $check [lindex $worst 0] [llength $paths] $low $high]
    }
  }
}

# Time the whole flat design
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set worst [worst_slack -$side]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  record design $check [format %.2f $worst] $failing
  puts [format "flat: whole design %s worst %.1f ps, %d endpoints below 0" $check $worst $failing]
  report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 \
    > $out/${tag}_${check}_endpoints.rpt
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {input_pins slew cap} \
    -digits 1 > $out/${tag}_${check}_paths.rpt
}
close $rows
puts "flat: $tag done"
