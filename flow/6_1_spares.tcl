# Spare cell clusters
source flow/setup.tcl
source flow/settings.tcl
load_design $build/6_1_stitch.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# One cluster: kind, master and input tie. Half of the gates are SLVT,
# because a metal-only change cannot swap a threshold afterwards. The
# flip-flops are the scan kind that the flow swaps in, with every input
# tied low, so a used one can join a chain and the nearest clock leaf.
set cluster_cells {
    inv         INVx2_ASAP7_75t_R     zero
    inv_sl      INVx2_ASAP7_75t_SL    zero
    buf         BUFx2_ASAP7_75t_R     zero
    buf_sl      BUFx4_ASAP7_75t_SL    zero
    nand2       NAND2x1_ASAP7_75t_R   one
    nand2_sl    NAND2x1_ASAP7_75t_SL  one
    nor2        NOR2x1_ASAP7_75t_R    zero
    nor2_sl     NOR2x1_ASAP7_75t_SL   zero
    aoi21_sl    AOI21x1_ASAP7_75t_SL  one
    oai21       OAI21x1_ASAP7_75t_R   zero
    aoi22       AOI22x1_ASAP7_75t_R   one
    xor2_sl     XOR2x1_ASAP7_75t_SL   zero
    flop_0      SDFHx1_ASAP7_75t_R    zero
    flop_1      SDFHx1_ASAP7_75t_R    zero
}
set tiehi_master TIEHIx1_ASAP7_75t_R
set tielo_master TIELOx1_ASAP7_75t_R

# Grid of clusters over the core, 7 by 4, about 26 by 30 um apart, so that
# a cluster centre lies within 20 um of every point of its cell. Clusters
# are added where the grid leaves a point of the rows further than the
# margin below from every centre, to keep the 25 um reach after legalizing.
set grid_columns 7
set grid_rows 4
set reach_margin_um 21.0

# Control units that get a cluster of their own, by register name
set control_units {
    apb_regs     {u_apb_regs.*}
    cdc          {u_cdc.*}
    sequencer    {u_sequencer.*}
    drain        {u_drain.*}
    ingress      {u_ingress.*}
    extract      {u_extract.*}
    key_pointers {u_key_fifo.*_pointer_q* u_key_fifo.count_q* u_key_fifo.level_q*}
}

# Sample the rows every 2 um, leaving out the MAC array slice slots
source flow/slices.tcl
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slot_width [expr {$slice_slot_sites * $site_width}]
set slot_rows {}
foreach slot [slice_slots] {
    lassign $slot inst x y
    dict lappend slot_rows $y [list $x [expr {$x + $slot_width}]]
}
proc on_slot {x y} {
    dict for {row_y spans} $::slot_rows {
        if {$y < $row_y || $y >= $row_y + $::row_height} continue
        foreach span $spans {
            lassign $span x0 x1
            if {$x >= $x0 && $x < $x1} {
                return 1
            }
        }
    }
    return 0
}

set step [expr {2 * $dbu}]
set points {}
set free_points {}
set last_y -1e9
set row_index 0
set rows [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]
foreach entry [lsort -integer -index 0 $rows] {
    set box [[lindex $entry 1] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Take every third row for the places of clusters, and rows 2 um apart
    # for the reach
    if {$y != $last_y} {
        incr row_index
    }
    set reach_row [expr {$y - $last_y >= $step || $y == $last_y}]
    if {$reach_row} {
        set last_y $y
    }
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        if {$reach_row} {
            lappend points [list $x $y]
        }
        if {$row_index % 3 == 0 && ![on_slot $x $y]} {
            lappend free_points [list $x $y]
        }
    }
}
puts "spares: [llength $points] sample points on the rows, [llength $free_points] places for clusters clear of\
    the [dict size $slot_rows] rows of slice slots"

proc nearest_point {x y} {
    set best ""
    set best_distance 1e18
    foreach point $::free_points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Place the grid centres on the nearest free row points
set core [$block getCoreArea]
set centres {}
set merge_distance [expr {12 * $dbu}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $grid_columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
        lassign [nearest_point $x $y] px py

        # Drop a centre that a macro pushed onto its neighbour's
        set close 0
        foreach centre $centres {
            lassign [lindex $centre 1] cx cy
            if {hypot($px - $cx, $py - $cy) < $merge_distance} {
                set close 1
            }
        }
        if {$close} {
            puts [format "spares: grid point (%.1f, %.1f) falls beside another centre, left out" \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            continue
        }
        lappend centres [list grid [list $px $py]]
    }
}

# Add a centre over each control unit's registers
foreach {unit patterns} $control_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no register matches $patterns"
    }
    lappend centres [list $unit [nearest_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    puts [format "spares: %s cluster over %d registers" $unit $count]
}

# Add centres at the row points furthest from every centre, until every
# point is within the margin and the clusters hold 1.1% of the about
# 49,500 cells that the routed block will have
set margin [expr {$reach_margin_um * $dbu}]
set min_clusters 34
while 1 {
    set far ""
    set far_distance 0
    foreach point $points {
        lassign $point px py
        set nearest 1e18
        foreach centre $centres {
            lassign [lindex $centre 1] cx cy
            set nearest [expr {min($nearest, hypot($px - $cx, $py - $cy))}]
        }
        if {$nearest > $far_distance} {
            set far $point
            set far_distance $nearest
        }
    }
    if {$far_distance <= $margin && [llength $centres] >= $min_clusters} break
    set far [nearest_point {*}$far]
    if {[lsearch -exact [lmap centre $centres {lindex $centre 1}] $far] >= 0} {
        error "spares: no free place nearer than [format %.1f [expr {$far_distance / double($dbu)}]] um\
            to the row point furthest from the clusters"
    }
    lappend centres [list reach $far]
    puts [format "spares: reach cluster at (%.1f, %.1f), %.1f um from the others" \
        [expr {[lindex $far 0] / double($dbu)}] [expr {[lindex $far 1] / double($dbu)}] [expr {$far_distance / double($dbu)}]]
}
puts "spares: [llength $centres] clusters, furthest row point [format %.1f [expr {$far_distance / double($dbu)}]] um from a centre"

# Sites that the spares may not take: fixed cells (taps) and every slice
# slot at its full width, which a resized register may need
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
dict for {y spans} $slot_rows {
    foreach span $spans {
        dict lappend taken $y $span
    }
}

# Put a cell on the free sites nearest to a point and fix it there, so
# that later legalization neither moves it onto a slot nor spreads the
# cluster
proc place_spare {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {row_y segments} $::row_segments {
        set row_distance [expr {abs($row_y - $y)}]
        if {$row_distance > 30 * $::row_height} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]]
        foreach segment $segments {
            lassign $segment row_left row_right orient
            set gap_left $row_left
            foreach span [concat $spans [list [list $row_right $row_right]]] {
                lassign $span taken_left taken_right
                set gap_right [expr {min($taken_left, $row_right)}]
                if {$gap_right - $gap_left >= $width} {
                    set place [expr {max($gap_left, min($x, $gap_right - $width))}]
                    set place [expr {$row_left + ($place - $row_left + $::site_width - 1) / $::site_width * $::site_width}]
                    if {$place + $width > $gap_right} {
                        set place [expr {$row_left + ($gap_right - $width - $row_left) / $::site_width * $::site_width}]
                    }
                    set cost [expr {abs($place - $x) + $row_distance}]
                    if {$place >= $gap_left && ($best eq "" || $cost < [lindex $best 0])} {
                        set best [list $cost $place $row_y $orient]
                    }
                }
                set gap_left [expr {max($gap_left, $taken_right)}]
                if {$gap_left >= $row_right} break
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName] near ($x, $y)"
    }
    lassign $best cost place row_y orient
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $row_y [list $place [expr {$place + $width}]]
}

# Build each cluster
proc spare_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    return [odb::dbInst_create $::block $master $name]
}
set index 0
set created 0
foreach centre $centres {
    lassign $centre reason point
    lassign $point cx cy
    set prefix [format spare_%02d $index]

    set tiehi [spare_inst $tiehi_master ${prefix}_tiehi]
    set tielo [spare_inst $tielo_master ${prefix}_tielo]
    set one [odb::dbNet_create $block ${prefix}_one]
    set zero [odb::dbNet_create $block ${prefix}_zero]
    [$tiehi findITerm H] connect $one
    [$tielo findITerm L] connect $zero
    set insts [list $tiehi $tielo]

    foreach {kind master tie} $cluster_cells {
        set inst [spare_inst $master ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {$tie eq "one" ? $one : $zero}]
            }
        }
        lappend insts $inst
    }

    # Stack the cells two a row over eight rows around the centre, which
    # fits the gaps between the slice slot columns
    set slot 0
    foreach inst $insts {
        set x [expr {$slot % 2 ? $cx : $cx - [[$inst getMaster] getWidth]}]
        set y [expr {$cy - $row_height / 2 + ($slot / 2 - 4) * $row_height}]
        place_spare $inst $x $y
        incr slot
    }

    # Protect the gates and ties from repair, once they have their supply
    # pins, since global_connect skips dont_touch cells. The flip-flops stay
    # free, because a dont_touch flip-flop stops the clock tree builder.
    global_connect
    foreach inst $insts {
        if {![string match *_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $one setDoNotTouch 1
    $zero setDoNotTouch 1
    puts [format "spares: %s (%s) at (%.1f, %.1f) um, %d cells" $prefix $reason \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $insts]]
    incr created [llength $insts]
    incr index
}
global_connect
puts "spares: $created spare cells in $index clusters"

set_wire_parasitics
estimate_parasitics -placement
report_stage 6_1_spares
write_db $build/6_1_spares.odb
puts "spares: wrote $build/6_1_spares.odb"
