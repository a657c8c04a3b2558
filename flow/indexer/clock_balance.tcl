# Slice clock balance

# Read a slice's mean register arrival against its clock pin's slew
# The slice's views give one table a corner, written beside its timing view.
proc read_insertion {path} {
  set table {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s*$} $line -> slew arrival]} {
      lappend table $slew $arrival
    }
  }
  close $channel
  if {[llength $table] < 4} {
    error "clock balance: no insertion table in $path"
  }
  return $table
}

# Interpolate a table of slew and arrival, held flat beyond its ends
proc insertion_at {table slew} {
  set first_slew [lindex $table 0]
  if {$slew <= $first_slew} {
    return [lindex $table 1]
  }
  foreach {low_slew low} [lrange $table 0 end-2] {high_slew high} [lrange $table 2 end] {
    if {$high_slew eq ""} break
    if {$slew <= $high_slew} {
      return [expr {$low + ($high - $low) * ($slew - $low_slew) / double($high_slew - $low_slew)}]
    }
  }
  return [lindex $table end]
}

set insertion_tables [dict create]
foreach corner $flow_corners {
  set library $::env(SLICE_LIB_[string toupper $corner])
  dict set insertion_tables $corner [read_insertion [file rootname $library]_insertion.txt]
}

# Return the core_clk arrival at a pin, midway between early and late
proc clock_arrival {pin {corner slow}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock balance: no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the mean arrival at a slice's registers, from its pin's arrival and slew
proc slice_registers {inst_name {corner slow}} {
  set pin [get_pins $inst_name/core_clk]
  set slew [get_property $pin slew_max]
  set table [dict get $::insertion_tables $corner]
  return [expr {[clock_arrival $pin $corner] + [insertion_at $table $slew]}]
}

# Return the slice clock pins of the design
proc slice_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm core_clk]
    }
  }
  return $pins
}

# Return a slice's worst offset from the top's mean over both corners
proc slice_offset {inst_name means} {
  set worst 0.0
  dict for {corner mean} $means {
    set offset [expr {[slice_registers $inst_name $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Add a small buffer in front of a slice's clock pin
proc pad_slice_pin {pin} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  set driver [[$net getFirstOutput] getInst]
  set base [string map {u_slice slice_clock} [[$pin getInst] getName]]
  set index 1
  while {[$block findInst ${base}_pad$index] ne "NULL"} {
    incr index
  }
  set name ${base}_pad$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set padded [odb::dbNet_create $block ${name}_net]
  $padded setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $padded
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $pin disconnect
  $pin connect $padded
}

# Size the last two drivers of each slice pin to bring its registers to the mean
# Only masters change, so the wires and the other pins stay as they are. The
# pin's own driver stays at BUFx4 or more, because a weaker one slows the slew
# at the pin, and the slice's delay then parts between the corners. A slice
# still early after sizing gets one more buffer in front of its pin.
proc trim_slice_clocks {} {
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L}
  set means [dict create]
  foreach corner $::flow_corners {
    dict set means $corner [mean_clock_arrival core_clk $corner]
  }
  foreach pin [slice_clock_pins] {
    set inst_name [[$pin getInst] getName]
    set start [slice_offset $inst_name $means]
    foreach attempt {1 2 3} {
      set last [[[$pin getNet] getFirstOutput] getInst]
      set previous [[[[$last findITerm A] getNet] getFirstOutput] getInst]
      set drivers [list $last [lrange $sizes 2 end]]
      if {[string match slice_clock* [$previous getName]]} {
        lappend drivers $previous $sizes
      }
      set best_offset [slice_offset $inst_name $means]
      foreach pass {1 2} {
        foreach {driver choices} $drivers {
          if {abs($best_offset) < 1.0} break
          set driver_name [$driver getName]
          set best [[$driver getMaster] getName]
          foreach size $choices {
            replace_cell $driver_name $size
            set offset [slice_offset $inst_name $means]
            if {abs($offset) < abs($best_offset)} {
              set best $size
              set best_offset $offset
            }
          }
          replace_cell $driver_name $best
        }
      }
      if {$best_offset > -4.0 || $attempt == 3} break
      pad_slice_pin $pin
      estimate_parasitics -[expr {$::clock_balance_wires}]
    }
    puts [format "clock balance: %s driven by %s, %+.1f ps from the mean at its worst corner, was %+.1f ps" \
      $inst_name [join [lmap {driver choices} $drivers {string cat [$driver getName] " " [[$driver getMaster] getName]}] ", "] \
      $best_offset $start]
  }
}

# Report each slice's registers against the top's flops
proc report_slice_clocks {file} {
  global flow_corners
  set channel [open $file w]
  foreach corner $flow_corners {
    set mean [mean_clock_arrival core_clk $corner]
    puts $channel [format "%s: top flops' mean arrival %.1f ps" $corner $mean]
    foreach pin [slice_clock_pins] {
      set name [[$pin getInst] getName]
      set clock_pin [get_pins $name/core_clk]
      set arrival [clock_arrival $clock_pin $corner]
      set registers [slice_registers $name $corner]
      puts $channel [format "  %s: pin %.1f ps at %.1f ps slew, registers %.1f ps, %+.1f ps from the top's mean" \
        $name $arrival [get_property $clock_pin slew_max] $registers [expr {$registers - $mean}]]
    }
  }
  close $channel
}

# Return the buffers of a slice's own clock branch, nearest the pin first
proc branch_buffers {pin} {
  set buffers {}
  set driver [[[$pin getNet] getFirstOutput] getInst]
  while {[string match slice_clock* [$driver getName]]} {
    lappend buffers $driver
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  return $buffers
}
