# Indexer views against flat timing

set step [expr {[info exists ::env(CONTEXT_STEP)] ? $::env(CONTEXT_STEP) : "session"}]

# Read one results file into {port check} -> {slack credit start end}
# Run in plain Tcl as well. Every row must be an arrival or a port row, so that
# a changed format stops the check instead of dropping ports.
proc read_results {file} {
  if {![file exists $file]} {
    error "context: no results $file"
  }
  set results {}
  set arrivals {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      arrival {
        lassign [lrange $fields 1 end] clock mean early late reference
        if {[llength $fields] != 6 || ![string is double -strict $mean] || ![string is double -strict $early]
            || ![string is double -strict $late]} {
          error "context: $file line $number unparsed: $line"
        }
        dict set arrivals $clock [list $mean $early $late $reference]
      }
      port {
        lassign [lrange $fields 1 end] port direction check slack credit start end
        if {[llength $fields] != 8 || $check ni {setup hold} || $direction ni {input output}
            || ($slack ne "none" && (![string is double -strict $slack] || ![string is double -strict $credit]))} {
          error "context: $file line $number unparsed: $line"
        }
        dict set results [list $port $check] [list $slack $credit $start $end]
      }
      default {
        error "context: $file line $number unparsed: $line"
      }
    }
  }
  close $channel
  if {![dict size $results]} {
    error "context: no port rows in $file"
  }
  return [list $arrivals $results]
}

# Compare every port with flat timing
# Run in plain Tcl once every session has written its rows. The flat run
# counts each budget from a register inside the indexer, and credits the clock
# path that this register shares with the port's own register. The views
# count it from a clock of its own, so that credit is taken off the flat slack
# first. A port then passes within the tolerance, or where the committed list
# names its difference with a cause. A listed difference that no port shows
# any more fails too, so that the list stays true.
if {$step eq "compare"} {
  set out $::env(CONTEXT_OUT)
  set flat $::env(FLAT_OUT)
  set tolerance [expr {[info exists ::env(CONTEXT_TOLERANCE)] ? $::env(CONTEXT_TOLERANCE) : 10.0}]
  set failures {}

  # Read the listed differences
  set listed {}
  if {![file exists $::env(CONTEXT_DIFFERENCES)]} {
    lappend failures "no list of differences $::env(CONTEXT_DIFFERENCES)"
  } else {
    set channel [open $::env(CONTEXT_DIFFERENCES)]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> mode corner check pattern cause]
          || $check ni {setup hold *}} {
        lappend failures "differences line $number unparsed: $line"
        continue
      }
      lappend listed [list $mode $corner $check $pattern $cause 0]
    }
    close $channel
  }

  set table [open $out/differences.txt w]
  puts $table [format "%-5s %-6s %-5s %-18s %10s %10s %10s  %s" mode corner check port flat views difference status]
  set worst {}
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set tag ${mode}_$corner
      if {[catch {lindex [read_results $flat/${tag}_top_ports.tsv] 1} flat_results]} {
        lappend failures $flat_results
        continue
      }
      if {[catch {lindex [read_results $out/$tag.tsv] 1} view_results]} {
        lappend failures $view_results
        continue
      }
      foreach key [lsort -dictionary [dict keys $flat_results]] {
        lassign $key port check
        if {![dict exists $view_results $key]} {
          lappend failures "$tag $port $check: not timed through the views"
          continue
        }
        lassign [dict get $flat_results $key] flat_slack credit
        if {$flat_slack ne "none"} {
          set flat_slack [format %.2f [expr {$flat_slack - $credit}]]
        }
        set view_slack [lindex [dict get $view_results $key] 0]
        dict unset view_results $key
        if {$flat_slack eq "none" && $view_slack eq "none"} {
          continue
        }
        if {$flat_slack eq "none" || $view_slack eq "none"} {
          set difference untimed
          set size 1e9
        } else {
          set difference [format %.1f [expr {$view_slack - $flat_slack}]]
          set size [expr {abs($difference)}]
        }

        # Look a difference over the tolerance up in the list
        set status ""
        for {set index 0} {$size > $tolerance && $index < [llength $listed]} {incr index} {
          lassign [lindex $listed $index] listed_mode listed_corner listed_check pattern cause
          if {[string match $listed_mode $mode] && [string match $listed_corner $corner]
              && [string match $listed_check $check] && [string match [string map {[ \\[ ] \\]} $pattern] $port]} {
            lset listed $index 5 [expr {[lindex $listed $index 5] + 1}]
            set status "listed: $cause"
            break
          }
        }
        if {$status eq "" && $difference ne "untimed"} {
          set best [expr {[dict exists $worst $tag $check] ? [lindex [dict get $worst $tag $check] 0] : -1}]
          if {$size > $best} {
            dict set worst $tag $check [list $size $difference $port $flat_slack $view_slack]
          }
        }
        if {$size <= $tolerance} {
          continue
        }
        if {$status eq ""} {
          set status FAIL
          lappend failures "$tag $port $check: views $view_slack ps, flat $flat_slack ps"
        }
        puts $table [format "%-5s %-6s %-5s %-18s %10s %10s %10s  %s" $mode $corner $check $port $flat_slack \
          $view_slack $difference $status]
      }
      dict for {key value} $view_results {
        lappend failures "$tag [join $key { }]: timed through the views only"
      }
    }
  }
  close $table

  # Report the worst difference of each mode, corner and check, listed ones aside
  set summary [open $out/summary.txt w]
  puts $summary [format "%-5s %-6s %-5s %10s  %-18s %10s %10s" mode corner check difference port flat views]
  foreach mode {func shift} {
    foreach corner {SS FF} {
      foreach check {setup hold} {
        if {![dict exists $worst ${mode}_$corner $check]} {
          puts $summary [format "%-5s %-6s %-5s %10s" $mode $corner $check -]
          continue
        }
        lassign [dict get $worst ${mode}_$corner $check] size difference port flat_slack view_slack
        puts $summary [format "%-5s %-6s %-5s %10s  %-18s %10s %10s" $mode $corner $check $difference $port \
          $flat_slack $view_slack]
      }
    }
  }
  foreach entry $listed {
    lassign $entry mode corner check pattern cause count
    puts $summary [format "listed %-5s %-6s %-5s %-18s %4d ports" $mode $corner $check $pattern $count]
    if {!$count} {
      lappend failures "listed difference $mode $corner $check $pattern is no longer seen"
    }
  }
  close $summary

  # Give the verdict
  set channel [open $out/summary.txt]
  puts -nonewline [read $channel]
  close $channel
  foreach failure [lrange $failures 0 49] {
    puts "context: FAIL $failure"
  }
  if {[llength $failures]} {
    puts "CONTEXT FAIL ([llength $failures] failures, tolerance $tolerance ps)"
    exit 1
  }
  puts "CONTEXT PASS (tolerance $tolerance ps)"
  exit 0
}

set mode $::env(CONTEXT_MODE)
set corner $::env(CONTEXT_CORNER)
set out $::env(CONTEXT_OUT)
set tag ${mode}_$corner
puts "context: $tag"

# Stop on a missing input
foreach name {CONTEXT_VIEW CONTEXT_LEF CONTEXT_NETLIST CONTEXT_BUDGETS CONTEXT_SDC CONTEXT_ARRIVALS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "context: $name does not name a file"
  }
}

# Write a wrapper with the indexer's own ports
set channel [open $::env(CONTEXT_NETLIST)]
set declarations {}
set inside 0
while {[gets $channel line] >= 0} {
  if {!$inside} {
    set inside [regexp {^\s*module\s+tsi_indexer\s*\(} $line]
    continue
  }
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;\s*$} $line -> direction range name]} {
    lappend declarations $direction [string trim $range] $name
  } elseif {[llength $declarations] && [string trim $line] ne ""} {
    break
  }
}
close $channel
if {![llength $declarations]} {
  error "context: no ports of tsi_indexer in $::env(CONTEXT_NETLIST)"
}
set names [lmap {direction range name} $declarations {set name}]
set wrapper [open $out/${tag}_wrapper.v w]
puts $wrapper "module tsi_indexer_context ([join $names {, }]);"
foreach {direction range name} $declarations {
  puts $wrapper "  $direction [string trim "$range $name"];"
}
puts $wrapper "  tsi_indexer u_indexer ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "context: wrapper with [llength $names] ports"

# Read the cells of this corner and the indexer's view
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(CONTEXT_LEF)] {
  read_lef $lef
}
foreach library $::env([dict get {SS LIBS_SLOW FF LIBS_FAST} $corner]) {
  read_liberty $library
}
read_liberty $::env(CONTEXT_VIEW)
set view [get_name [get_property [get_lib_cells */tsi_indexer] library]]
if {$view ne [dict get {SS tsi_indexer_slow FF tsi_indexer_fast} $corner]} {
  error "context: $::env(CONTEXT_VIEW) holds $view, not the view of $corner"
}
read_verilog $out/${tag}_wrapper.v
link_design tsi_indexer_context

# Take the flat run's register arrival of each clock
# The port budgets count from the register nearest the mean arrival, with its
# own early and late arrival. The wrapper has no registers, so each budget
# counts from a virtual clock that stands for the attention core's registers,
# with those arrivals as its latency.
set arrivals [lindex [read_results $::env(CONTEXT_ARRIVALS)] 0]
proc at_mean_arrival {clock} {
  return [list -clock ${clock}_outside]
}

# Read the indexer's budgets, drivers and loads without its exceptions
# Lines that sign-off's clock helper serves are replaced by the procedure
# above. A continued line could hide part of an exception, so none may occur.
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_clock_groups
  set_disable_timing}
set channel [open $::env(CONTEXT_BUDGETS)]
set budgets [open $out/${tag}_budgets.sdc w]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string match {*\\} $line]} {
    error "context: $::env(CONTEXT_BUDGETS) line $number continues on the next line"
  }
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in $exceptions} {
    puts "context: budgets leave out line $number: [string trim $line]"
    continue
  }
  if {$command eq "source" && [string match */sdc.tcl* $line]} {
    continue
  }
  puts $budgets $line
  if {$command eq "create_clock"} {
    if {![regexp -- {-name\s+(\S+)\s+-period\s+(\S+)} $line -> clock period] || ![dict exists $arrivals $clock]} {
      error "context: $::env(CONTEXT_BUDGETS) line $number: no period or flat arrival for the clock: $line"
    }
    puts $budgets "create_clock -name ${clock}_outside -period $period"
    lassign [dict get $arrivals $clock] mean early late
    puts $budgets "set_clock_latency -source -early $early \[get_clocks ${clock}_outside\]"
    puts $budgets "set_clock_latency -source -late $late \[get_clocks ${clock}_outside\]"
  }
}
close $channel
close $budgets
read_sdc $out/${tag}_budgets.sdc
set_propagated_clock [get_clocks [dict keys $arrivals]]
dict for {clock arrival} $arrivals {
  lassign $arrival mean early late reference
  puts [format "context: %s budgets from %.1f to %.1f ps, the arrival at %s" $clock $early $late $reference]
}

# Read the context constraints
read_sdc $::env(CONTEXT_SDC)
write_sdc $out/${tag}_read.sdc

# Read the paths of a JSON timing report, slacks in picoseconds
proc read_paths {text} {
  set paths {}
  foreach block [lrange [split [string map [list "\"type\": " \x01] $text] \x01] 1 end] {
    regexp {"startpoint": "([^"]*)"} $block -> start
    regexp {"endpoint": "([^"]*)"} $block -> end
    regexp {"slack": ([-+0-9.eE]+)} $block -> slack
    lappend paths [list [expr {$slack * 1e12}] $start $end]
  }
  return $paths
}

# Time every port of the wrapper
# The same reports as the flat run's, port by port.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set rows [open $out/$tag.tsv w]
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  set option [dict get {input -from output -to} $direction]
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side $option $object -group_path_count 1 -endpoint_path_count 1 -format json
    }
    set worst [list none - - -]
    foreach path [read_paths $text] {
      if {[lindex $worst 0] eq "none" || [lindex $path 0] < [lindex $worst 0]} {
        set worst [list [format %.2f [lindex $path 0]] 0.00 [lindex $path 1] [lindex $path 2]]
      }
    }
    puts $rows [join [concat port $port $direction [dict get {max setup min hold} $side] $worst] "\t"]
  }
}
close $rows

# Keep the worst paths for the record
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $out/${tag}_[dict get {max setup min hold} $side].rpt
}
puts "context: $tag done"
