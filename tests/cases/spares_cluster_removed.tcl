# Remove one interior spare cluster

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Gather the clusters and their centres
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d\d)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
    }
}
set centres {}
dict for {cluster insts} $members {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    dict set centres $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Interior clusters stand at least 20 um from every core edge
set edge_margin [expr {20.0 * $dbu}]
set interior {}
dict for {cluster centre} $centres {
    lassign $centre x y
    if {min($x - [$core xMin], [$core xMax] - $x, $y - [$core yMin], [$core yMax] - $y) >= $edge_margin} {
        lappend interior $cluster
    }
}
if {[llength $interior] == 0} {
    error "case: no interior spare cluster found"
}

# Find each functional cell's nearest and second nearest cluster. Without
# cluster c, the reach is the larger of the second distances of c's own
# cells and the first distances of every other cluster's cells.
set own {}
set second_of {}
dict for {cluster centre} $centres {
    dict set own $cluster 0.0
    dict set second_of $cluster 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match spare_* [$inst getName]] || ![string match CORE* $type]
        || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set first 1e30
    set second 1e30
    set nearest ""
    foreach {cluster centre} $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $first} {
            set second $first
            set first $distance
            set nearest $cluster
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    if {$first > [dict get $own $nearest]} {
        dict set own $nearest $first
    }
    if {$second > [dict get $second_of $nearest]} {
        dict set second_of $nearest $second
    }
}
set reach_without {}
foreach cluster $interior {
    set reach [dict get $second_of $cluster]
    dict for {other distance} $own {
        if {$other ne $cluster && $distance > $reach} {
            set reach $distance
        }
    }
    dict set reach_without $cluster $reach
}

# Remove the interior cluster whose loss leaves the longest reach
set chosen [lindex $interior 0]
foreach cluster $interior {
    if {[dict get $reach_without $cluster] > [dict get $reach_without $chosen]} {
        set chosen $cluster
    }
}

# Clear dont_touch on the cells and their tie nets first, as protected
# objects cannot be destroyed or disconnected
set nets {}
foreach inst [dict get $members $chosen] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 0
            lappend nets $net
        }
    }
}
foreach inst [dict get $members $chosen] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
lassign [dict get $centres $chosen] x y
puts [format "case: removed the %d cells of cluster %s at (%.2f, %.2f) um, reach without it %.2f um" \
    [llength [dict get $members $chosen]] $chosen [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {[dict get $reach_without $chosen] / $dbu}]]
