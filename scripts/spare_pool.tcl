# Spare pool measures

# Pool targets of each level
# flop_reach: a module may go without its flops only where no register lies within this many um of it.
# A class is what the pool must build near the logic that it joins, counted by function. The plan's spare
# cell section derives both. The slice's class is an 8-bit register with a compare, the top's a 16-bit counter
# with a capture register and one more leg of the register read path.
set spare_targets {
  slice {flops 16 share 1.0 radius 50 reach 60 flop_reach Inf anchors {u_pass_control u_select}
         class {flops 8 ao22 8 xor 8 nor 5 nand 2 inv 2 aoi_oai 2 buf 1}}
  indexer {flops 48 share 1.0 radius 50 reach 60 flop_reach 60 anchors {u_apb u_bridge u_sequencer u_drain}
         class {flops 32 ao22 32 xor 16 nor 19 nand 18 inv 16 buf 2}}
}
set spare_members 22
set spare_module_flops 2

# Name the function of a spare master
proc spare_function {master} {
  switch -regexp -- $master {
    {^SDF} {return flops}
    {^AO22} {return ao22}
    {^X(N)?OR2} {return xor}
    {^NOR2} {return nor}
    {^NAND2} {return nand}
    {^INV} {return inv}
    {^(AOI|OAI)2} {return aoi_oai}
    {^BUF} {return buf}
    {^TIELO} {return tie}
  }
  error "spares: no function for master $master"
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Measure the pool of one layout
# Returns a dict: modules, cells (spares without ties), masters (count by master), functions, ties, broken
# (modules whose member count or tie is wrong, or that lack their flops with a register within flop_reach),
# without_flops (modules rightly without flops), nearest_register (least distance from such a module's centre
# to a register, um), logic (placed logic cells outside the pool), worst (largest distance from a logic cell
# to the nearest module centre, um), worst_cell, near (count by function within reach of an anchor module's
# cells).
proc spare_pool {block anchors reach {flop_reach Inf}} {
  set members [dict create]
  set logic {}
  set anchor_points {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_} $name -> module]} {
      dict lappend members $module $inst
      continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set centre [spare_centre $inst]
    lappend logic [list $name {*}$centre]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $centre
    }
    foreach anchor $anchors {
      if {[string match "$anchor.*" [string trimleft $name "\\"]]} {
        lappend anchor_points $centre
        break
      }
    }
  }

  set masters [dict create]
  set functions [dict create]
  set centres {}
  set broken {}
  set without_flops 0
  set nearest_register Inf
  set ties 0
  set cells 0
  dict for {module insts} $members {
    set x 0.0
    set y 0.0
    set module_ties 0
    set module_flops 0
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      set function [spare_function $master]
      lassign [spare_centre $inst] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      if {$function eq "tie"} {
        incr module_ties
        continue
      }
      dict incr masters $master
      dict incr functions $function
      if {$function eq "flops"} {
        incr module_flops
      }
      incr cells
    }
    incr ties $module_ties
    set centre [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    if {$module_ties != 1} {
      lappend broken $module
    } elseif {[llength $insts] == $::spare_members - $::spare_module_flops && $module_flops == 0} {
      set register_distance Inf
      foreach point $registers {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$distance < $register_distance} {
          set register_distance $distance
        }
      }
      set nearest_register [expr {min($nearest_register, $register_distance)}]
      if {$register_distance <= $flop_reach} {
        lappend broken $module
      } else {
        incr without_flops
      }
    } elseif {[llength $insts] != $::spare_members} {
      lappend broken $module
    }
    lappend centres $centre
  }

  set worst 0.0
  set worst_cell ""
  foreach cell $logic {
    lassign $cell name x y
    set nearest Inf
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }

  set near [dict create]
  dict for {module insts} $members {
    foreach inst $insts {
      lassign [spare_centre $inst] x y
      foreach point $anchor_points {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $reach} {
          dict incr near [spare_function [[$inst getMaster] getName]]
          break
        }
      }
    }
  }

  return [dict create modules [dict size $members] cells $cells masters $masters functions $functions \
    ties $ties broken $broken without_flops $without_flops nearest_register $nearest_register logic [llength $logic] worst $worst worst_cell $worst_cell near $near \
    anchor_cells [llength $anchor_points]]
}

# Judge a pool against its level's targets, through a verdict procedure
proc spare_verdicts {pool level verdict} {
  set targets [dict get $::spare_targets $level]
  set cells [dict get $pool cells]
  set logic [dict get $pool logic]
  set flops [expr {[dict exists $pool functions flops] ? [dict get $pool functions flops] : 0}]
  set share [expr {$logic ? 100.0 * $cells / $logic : 0.0}]
  $verdict spares/count [expr {$share >= [dict get $targets share] && $flops >= [dict get $targets flops]}] \
    [format "%d spares in %d modules, %.2f%% of %d placed cells (at least %.1f%%), %d flops (at least %d)" \
      $cells [dict get $pool modules] $share $logic [dict get $targets share] $flops [dict get $targets flops]]
  $verdict spares/modules [expr {[dict get $pool modules] > 0 && ![llength [dict get $pool broken]]}] \
    [format "%d modules, %d ties, %d without flops (nearest register %.1f um, over %s um needed), incomplete: %s" \
      [dict get $pool modules] [dict get $pool ties] [dict get $pool without_flops] [dict get $pool nearest_register] \
      [dict get $targets flop_reach] [dict get $pool broken]]
  $verdict spares/distance [expr {[dict get $pool modules] > 0 && [dict get $pool worst] <= [dict get $targets radius]}] \
    [format "farthest cell %.1f um from a module (%s), at most %d um" [dict get $pool worst] \
      [dict get $pool worst_cell] [dict get $targets radius]]
  set short {}
  set listed {}
  dict for {function need} [dict get $targets class] {
    set have [expr {[dict exists $pool near $function] ? [dict get $pool near $function] : 0}]
    lappend listed "$function $have/$need"
    if {$have < $need} {
      lappend short $function
    }
  }
  $verdict spares/class [expr {[dict get $pool anchor_cells] > 0 && ![llength $short]}] \
    "within [dict get $targets reach] um of [dict get $targets anchors] ([dict get $pool anchor_cells] cells): [join $listed {, }]"
  puts "spares: by master [lsort -stride 2 -index 0 [dict get $pool masters]]"
}
