# Pin order from the interface document

# Read one edge's list, one port bit a line in the literal block under its heading
proc read_pin_order {path heading} {
  set lines [split [read [set channel [open $path]]] "\n"]
  close $channel
  set start [lsearch -exact [lmap line $lines {string trim $line}] $heading]
  if {$start < 0} {
    error "pin order: no heading \"$heading\" in $path"
  }
  set names {}
  set inside 0
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {!$inside} {
      if {[regexp {::\s*(text)?\s*$} $line]} {
        set inside 1
      }
      continue
    }
    if {[string trim $line] eq ""} {
      if {[llength $names]} {
        set inside 2
      }
      continue
    }
    if {![string is space [string index $line 0]]} {
      break
    }
    if {$inside == 2} {
      break
    }
    lappend names [lindex [string trim $line] 0]
  }
  if {![llength $names]} {
    error "pin order: empty list under \"$heading\" in $path"
  }
  return $names
}
