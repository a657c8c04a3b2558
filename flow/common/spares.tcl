# Spare cell modules

# Module contents, as name stem, master and count
# The kit has no multiplexer cell, so AO22 with an inverter on the select serves as one.
set spare_contents {
    dff SDFHx1_ASAP7_75t_L 2
    nand NAND2x1_ASAP7_75t_L 3
    nor NOR2x1_ASAP7_75t_L 3
    inv INVx1_ASAP7_75t_L 3
    aoi21_ AOI21x1_ASAP7_75t_L 1
    oai21_ OAI21x1_ASAP7_75t_L 1
    aoi22_ AOI22x1_ASAP7_75t_L 1
    oai22_ OAI22x1_ASAP7_75t_L 1
    xor XOR2x1_ASAP7_75t_L 2
    xnor XNOR2x1_ASAP7_75t_L 1
    ao22_ AO22x1_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 1
}

# Return the placed logic cells as {x y} centres in microns
proc spare_logic_centres {block} {
    set centres {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
        set box [$inst getBBox]
        lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $centres
}

# Return the centre of a list of points
proc spare_centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Return the points farther than a radius from every site
proc spare_uncovered {points sites radius} {
    set left {}
    set limit [expr {$radius * $radius}]
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach site $sites {
            lassign $site site_x site_y
            if {($x - $site_x) ** 2 + ($y - $site_y) ** 2 <= $limit} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $point
        }
    }
    return $left
}

# Choose module sites: one at the logic's centre in every busy square, then more until each cell is covered
# A module goes to the centre of the logic in each square of the grid that holds at least min_cells cells.
# Cells still farther than the radius from every module then take a module at the centre of those near the
# first of them, until none is left.
proc spare_sites {centres pitch min_cells radius} {
    set squares [dict create]
    foreach point $centres {
        lassign $point x y
        dict lappend squares [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]] $point
    }
    set sites {}
    foreach key [lsort [dict keys $squares]] {
        set points [dict get $squares $key]
        if {[llength $points] >= $min_cells} {
            lappend sites [spare_centroid $points]
        }
    }
    set left [spare_uncovered $centres $sites $radius]
    while {[llength $left]} {
        set seed [lindex $left 0]
        set near [spare_uncovered $left [list $seed] $radius]
        set group {}
        foreach point $left {
            if {[lsearch -exact $near $point] < 0} {
                lappend group $point
            }
        }
        set site [spare_centroid $group]
        if {[llength [spare_uncovered $group [list $site] $radius]]} {
            set site $seed
        }
        lappend sites $site
        set left [spare_uncovered $left [list $site] $radius]
    }
    return $sites
}

# Place one module at a site, its inputs on a tie cell of its own
# The cells start stacked at the site, and the next detailed placement spreads them into the nearest free
# rows. Flops join the clock net that they are given, so that the tree builder balances them with the rest.
proc spare_module {block index x y clock_net} {
    set db [ord::get_db]
    set x_dbu [ord::microns_to_dbu $x]
    set y_dbu [ord::microns_to_dbu $y]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${index}_tie]
    set low [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {stem master count} $::spare_contents {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$stem$k]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
    }
    foreach inst $cells {
        $inst setLocation $x_dbu $y_dbu
        $inst setPlacementStatus PLACED
    }
    return $cells
}

# Add the pool after global placement
# Arguments: grid pitch and radius in microns, the least count of cells for a square's own module, and the
# clock net of the flops.
proc add_spares {pitch min_cells radius clock_net} {
    set block [ord::get_db_block]
    set sites [spare_sites [spare_logic_centres $block] $pitch $min_cells $radius]
    set index 0
    set cells 0
    foreach site $sites {
        lassign $site x y
        incr cells [llength [spare_module $block $index $x $y $clock_net]]
        incr index
    }
    global_connect
    puts [format "spares: %d modules, %d cells with their ties, squares of %.0f um, radius %.0f um" \
        $index $cells $pitch $radius]
}

# Take the flops out of the modules that have no register within a reach, once the pool is legalized
# A fix there has no register to join, and the tree builder would give those flops clock branches of their
# own. The reach counts from the centre of the module's other cells to the centre of the nearest register.
proc drop_far_spare_flops {reach} {
    set block [ord::get_db_block]
    set registers {}
    set modules [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^spare_(\d+)_} $name -> module]} {
            dict lappend modules $module $inst
        } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend registers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    set dropped 0
    set flops_dropped 0
    dict for {module insts} $modules {
        set flops {}
        set others {}
        foreach inst $insts {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                lappend flops $inst
            } else {
                set box [$inst getBBox]
                lappend others [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
        if {![llength $flops] || [llength [spare_uncovered [list [spare_centroid $others]] $registers $reach]] == 0} {
            continue
        }
        foreach inst $flops {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm disconnect
                $net setDoNotTouch $held
            }
            odb::dbInst_destroy $inst
            incr flops_dropped
        }
        incr dropped
    }
    puts [format "spares: %d modules without a register within %.0f um lose their %d flops" $dropped $reach $flops_dropped]
}

# Keep the spares out of repair and sizing
# The flops stay free until the tree stands, because the tree builder stops on a sink that may not be touched.
proc hold_spares {with_flops} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {!$with_flops && [string match SDFH* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[string match spare_*_low [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}
