# Hold buffers by the endpoint they protect

# Classes in order of precedence, each with what a cone holds to touch it
# A buffer whose cone touches several classes goes to the first of them. Ports,
# SRAMs and scan hops come ahead of the register-to-register class, so that
# flop-to-flop counts only buffers that touch nothing else.
set hold_classes {
  "bank inputs" "an SRAM input pin"
  "scan hops" "a scan input of a flop, or a slice's scan_in pin at the top"
  "port registers at slice inputs" "a slice input port, or a slice instance input pin at the top"
  "top ports" "a top input or output port"
  "slice output ports" "a slice output port"
  "slice outputs into the strip" "a slice instance output pin at the top"
  "reset and removal" "a reset port, a reset synchronizer or distribution register, or an asynchronous reset pin"
  "flop-to-flop inside a level" "a register or SRAM output, and a register input or clock-gate enable"
}

# Resets are synchronous. They start at the reset ports, pass the top's
# synchronizers and distribution registers, and enter each slice through its
# own reset register.
set reset_port_pattern {_rst_n$}
set clock_port_pattern {_clk$}
set reset_register_patterns {{^u_reset\.u_\w+\.stage_(first|second)$} {(^|\.)\w*reset\w*$}}

# Tell the cells that a trace passes through
# Flops, clock gates, ties and blocks (SRAMs in the slice, slices in the top)
# end a trace. Everything else, the clock tree included, is followed.
proc traced_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]}]
}

# Tell a reset register by its name
proc reset_register {inst} {
  global reset_register_patterns
  set register [regsub {\$.*$} [$inst getName] {}]
  foreach pattern $reset_register_patterns {
    if {[regexp $pattern $register]} {
      return 1
    }
  }
  return 0
}

# Name the endpoint at an input pin that ends a trace
proc end_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK clk}} {
    return clock
  }
  if {[$master isBlock]} {
    if {[$master getName] ne "tsi_slice"} {
      return "bank input"
    }
    return [expr {[string match scan_in* $pin] ? "slice scan input" : "slice input"}]
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$pin in {ENA SE} ? "register" : "unknown"}]
  }
  switch -regexp -- $pin {
    {^(D|SE)$} {return register}
    {^SI$} {return scan}
    {^(RESET|SET)N?$} {return "reset check"}
  }
  return unknown
}

# Name the startpoint at an output pin that ends a trace
# An SRAM read launches from its clock as a register does.
proc start_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "tsi_slice" ? "slice output" : "register"}]
  }
  if {[string match TIE* [$master getName]]} {
    return constant
  }
  if {[string match ICG* [$master getName]]} {
    return clock
  }
  return [expr {[reset_register $inst] ? "reset register" : "register"}]
}

# Name the startpoint or endpoint at a port
proc port_kind {bterm} {
  global reset_port_pattern clock_port_pattern
  set name [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT"} {
    return "output port"
  }
  if {[regexp $reset_port_pattern $name]} {
    return "reset port"
  }
  if {[regexp $clock_port_pattern $name]} {
    return clock
  }
  return "input port"
}

# Collect the endpoint kinds that a net reaches
# Every net keeps its answer, so that each net is traced once per layout.
proc forward_kinds {net} {
  global forward_memo
  set id [$net getId]
  if {[info exists forward_memo($id)]} {
    if {$forward_memo($id) eq "pending"} {
      error "sizes: combinational loop through net [$net getName]"
    }
    return $forward_memo($id)
  }
  set forward_memo($id) pending
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds "output port"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![traced_through $inst]} {
      lappend kinds [end_kind $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      lappend kinds {*}[forward_kinds [$output getNet]]
    }
  }
  set forward_memo($id) [lsort -unique $kinds]
  return $forward_memo($id)
}

# Collect the startpoint kinds that drive a net
proc backward_kinds {net} {
  global backward_memo
  set id [$net getId]
  if {[info exists backward_memo($id)]} {
    if {$backward_memo($id) eq "pending"} {
      error "sizes: combinational loop through net [$net getName]"
    }
    return $backward_memo($id)
  }
  set backward_memo($id) pending
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend kinds [port_kind $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {![traced_through $inst]} {
      lappend kinds [start_kind $iterm]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
      lappend kinds {*}[backward_kinds [$input getNet]]
    }
  }
  set backward_memo($id) [lsort -unique $kinds]
  return $backward_memo($id)
}

# Look for any of the wanted kinds
proc touches {kinds wanted} {
  foreach kind $wanted {
    if {$kind in $kinds} {
      return 1
    }
  }
  return 0
}

# List the classes that one buffer's cone touches, in order of precedence
proc buffer_classes {level starts ends} {
  global hold_classes
  set inputs {"input port" "reset port"}
  set matched {}
  foreach class [dict keys $hold_classes] {
    switch -- $class {
      "bank inputs" {set hit [touches $ends {"bank input"}]}
      "scan hops" {set hit [touches $ends {scan "slice scan input"}]}
      "port registers at slice inputs" {
        if {$level eq "slice"} {
          set hit [touches $starts $inputs]
        } else {
          set hit [touches $ends {"slice input" "slice scan input"}]
        }
      }
      "top ports" {
        set hit [expr {$level eq "top" && ([touches $starts $inputs] || [touches $ends {"output port"}])}]
      }
      "slice output ports" {set hit [expr {$level eq "slice" && [touches $ends {"output port"}]}]}
      "slice outputs into the strip" {set hit [touches $starts {"slice output"}]}
      "reset and removal" {
        set hit [expr {[touches $starts {"reset port" "reset register"}] || [touches $ends {"reset check"}]}]
      }
      "flop-to-flop inside a level" {
        set hit [expr {[touches $starts {register "reset register"}] && [touches $ends {register}]}]
      }
      default {error "sizes: no rule for the hold class $class"}
    }
    if {$hit} {
      lappend matched $class
    }
  }
  return $matched
}

# Class every hold buffer of one layout
# Each buffer is traced from its own pins. For a run of buffers this gives the
# run's cone, and where a run branches, each branch keeps its own endpoints.
proc count_hold_classes {block level label} {
  global hold_classes forward_memo backward_memo
  array unset forward_memo
  array unset backward_memo
  set counts [dict create]
  foreach class [dict keys $hold_classes] {
    dict set counts $class {0 0}
  }
  set misfits {}
  foreach inst [$block getInsts] {
    if {[cell_class $inst] ne "hold buffers"} continue
    set nets {}
    foreach pin {A Y} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "sizes: hold buffer [$inst getName] of $label has nothing on pin $pin"
      }
      lappend nets [$iterm getNet]
    }
    set starts [backward_kinds [lindex $nets 0]]
    set ends [forward_kinds [lindex $nets 1]]
    set matched [buffer_classes $level $starts $ends]
    if {![llength $matched]} {
      lappend misfits "[$inst getName] (starts: [join $starts {, }]; ends: [join $ends {, }])"
      continue
    }
    lassign [dict get $counts [lindex $matched 0]] assigned shared
    dict set counts [lindex $matched 0] [list [incr assigned] [expr {$shared + ([llength $matched] > 1)}]]
  }

  # Fail on any buffer outside the classes
  if {[llength $misfits]} {
    foreach misfit [lrange $misfits 0 9] {
      puts "sizes: $label hold buffer fits no class: $misfit"
    }
    error "sizes: [llength $misfits] hold buffers of $label fit no class, first [lindex $misfits 0]"
  }
  return $counts
}
