# Cell mirroring

# Mirror cells that shorten their nets, as optimize_mirroring does, with
# the nets taken longest first and then by id. The command breaks ties in
# net length by memory address, so its result changed with the length of
# an environment variable.
proc mirror_cells {} {
    set block [ord::get_db_block]

    # Measure every net that mirroring can shorten
    set order {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 100} continue
        set id [$net getId]
        set box [$net getTermBBox]
        set bounds($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set length($id) [expr {[$box dx] + [$box dy]}]
        lappend order [list $id $length($id) $net]
    }
    set order [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $order]]
    set total_before 0
    foreach id [array names length] {
        incr total_before $length($id)
    }

    # Take every movable cell with a pin on the edge of a net box
    set candidates {}
    foreach entry $order {
        lassign $entry id
        lassign $bounds($id) x_min y_min x_max y_max
        foreach iterm [[lindex $entry 2] getITerms] {
            set inst [$iterm getInst]
            if {![$inst isCore] || [$inst isFixed] || [info exists seen($inst)]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {$x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max} {
                set seen($inst) 1
                lappend candidates $inst
            }
        }
    }

    # Keep each flip that does not lengthen the cell's nets
    array set flipped {R0 MY MY R0 MX R180 R180 MX}
    set mirrored 0
    foreach inst $candidates {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [info exists length([$net getId])]} {
                lappend nets $net
            }
        }
        set before 0
        foreach net $nets {
            set id [$net getId]
            incr before $length($id)
            set saved($id) [list $bounds($id) $length($id)]
        }
        set orient [$inst getOrient]
        $inst setLocationOrient $flipped($orient)
        set after 0
        foreach net $nets {
            set id [$net getId]
            set box [$net getTermBBox]
            set bounds($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set length($id) [expr {[$box dx] + [$box dy]}]
            incr after $length($id)
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
            foreach net $nets {
                set id [$net getId]
                lassign $saved($id) bounds($id) length($id)
            }
        } else {
            incr mirrored
        }
    }

    set total_after 0
    foreach id [array names length] {
        incr total_after $length($id)
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "mirror: %d of %d candidates mirrored, net length %.1f to %.1f um" \
        $mirrored [llength $candidates] [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}]]
    return $mirrored
}
