# Spare cell report and check

set reach_limit [expr {[info exists ::env(REACH_UM)] ? $::env(REACH_UM) : 25.0}]
set share_limit [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : 0.01}]
set reasons {}

# Print the first ten failures of each rule and count the rest
proc fail {rule message} {
    dict incr ::reasons $rule
    if {[dict get $::reasons $rule] <= 10} {
        puts "spares: FAIL $message"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Kind of a spare from its master, checked in this order
set kind_patterns {
    inverter ^INVx buffer ^BUFx nand2 ^NAND2x nor2 ^NOR2x aoi21 ^AOI21x oai21 ^OAI21x
    aoi22 ^AOI22x xor2 ^XOR2x xnor2 ^XNOR2x flip-flop {^(SDF|DFF|ASYNC_DFF)} tiehi ^TIEHI tielo ^TIELO
}
set kinds [concat [dict keys $kind_patterns] other]
set thresholds {R L SL other}

proc spare_kind {master} {
    dict for {kind pattern} $::kind_patterns {
        if {[regexp $pattern $master]} {
            return $kind
        }
    }
    return other
}

# A net that reaches a pin or port besides the given pin
proc connected_elsewhere {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
}

if {[catch {
    if {![info exists ::env(DATABASE)]} {
        error "DATABASE is not set"
    }
    puts "spares: reading $::env(DATABASE)"
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Apply an edit to the loaded database first, for the bad cases
    if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
        puts "spares: applying $::env(EDIT)"
        source $::env(EDIT)
    }

    # Sort the instances into spares and functional standard cells. Taps,
    # fill, decap and antenna cells are left out, as in the SLVT check.
    set spares {}
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set type [[$inst getMaster] getType]
        if {[string match spare_* $name]} {
            if {![regexp {^spare_(\d\d)_} $name -> cluster]} {
                fail naming "$name does not carry a two-digit cluster number"
                continue
            }
            set threshold other
            regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold
            dict set spares $name [dict create inst $inst master $master kind [spare_kind $master] \
                threshold $threshold cluster $cluster]
        } elseif {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
                  && ![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
            set box [$inst getBBox]
            lappend cells [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    puts "spares: [dict size $spares] spare cells, [llength $cells] functional standard cells"
    if {[dict size $spares] == 0 || [llength $cells] == 0} {
        error "no spare cells or no functional standard cells in $::env(DATABASE)"
    }

    # Count by kind and threshold
    set table {}
    foreach kind $kinds {
        foreach threshold $thresholds {
            dict set table $kind $threshold 0
        }
    }
    dict for {name spare} $spares {
        dict with spare {
            dict set table $kind $threshold [expr {[dict get $table $kind $threshold] + 1}]
        }
    }
    puts [format "spares: %-10s %6s %6s %6s %6s %6s" kind R L SL other total]
    foreach kind $kinds {
        set row [dict get $table $kind]
        set total [tcl::mathop::+ {*}[dict values $row]]
        if {$total == 0 && $kind eq "other"} {
            continue
        }
        puts [format "spares: %-10s %6d %6d %6d %6d %6d" $kind {*}[dict values $row] $total]
    }

    # Check the share of the standard cells
    set share [expr {double([dict size $spares]) / [llength $cells]}]
    puts [format "spares: %d spares are %.2f%% of %d standard cells, at least %.2f%% asked" \
        [dict size $spares] [expr {100.0 * $share}] [llength $cells] [expr {100.0 * $share_limit}]]
    if {$share < $share_limit} {
        fail share [format "spare share %.2f%% is below %.2f%%" [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
    }

    # Gather clusters, their placed centres and their tie nets
    set clusters {}
    set centres_of {}
    set tie_nets {}
    dict for {name spare} $spares {
        set inst [dict get $spare inst]
        set cluster [dict get $spare cluster]
        dict lappend clusters $cluster $name
        if {[dict get $spare kind] in {tiehi tielo}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict lappend tie_nets $cluster [$iterm getNet]
                }
            }
        }
        if {![$inst isPlaced]} {
            fail placement "$name is not placed ([$inst getPlacementStatus])"
            continue
        }
        set box [$inst getBBox]
        dict lappend centres_of $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set centres {}
    foreach cluster [lsort [dict keys $clusters]] {
        if {![dict exists $centres_of $cluster]} {
            continue
        }
        set points [dict get $centres_of $cluster]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set centres $cluster [list $x $y]
    }

    # Check each cluster's mix
    puts "spares: [dict size $clusters] clusters"
    foreach cluster [lsort [dict keys $clusters]] {
        set count {}
        set slvt_gates 0
        foreach kind $kinds {
            dict set count $kind 0
        }
        foreach name [dict get $clusters $cluster] {
            set kind [dict get $spares $name kind]
            dict incr count $kind
            if {$kind ni {flip-flop tiehi tielo} && [dict get $spares $name threshold] eq "SL"} {
                incr slvt_gates
            }
        }
        set centre_text "not placed"
        if {[dict exists $centres $cluster]} {
            lassign [dict get $centres $cluster] x y
            set centre_text [format "(%.2f, %.2f) um" [um $x] [um $y]]
        }
        puts [format "spares: cluster %s: %2d cells, %d SLVT gates, %d flip-flops, centre %s" $cluster \
            [llength [dict get $clusters $cluster]] $slvt_gates [dict get $count flip-flop] $centre_text]
        set missing {}
        foreach {label amount} [list "inverter or buffer" [expr {[dict get $count inverter] + [dict get $count buffer]}] \
                NAND2 [dict get $count nand2] NOR2 [dict get $count nor2] AOI21 [dict get $count aoi21] \
                OAI21 [dict get $count oai21] AOI22 [dict get $count aoi22] \
                "XOR2 or XNOR2" [expr {[dict get $count xor2] + [dict get $count xnor2]}]] {
            if {$amount < 1} {
                lappend missing "no $label"
            }
        }
        if {[dict get $count flip-flop] != 2} {
            lappend missing "[dict get $count flip-flop] flip-flops instead of 2"
        }
        foreach kind {tiehi tielo} {
            if {[dict get $count $kind] != 1} {
                lappend missing "[dict get $count $kind] [string toupper $kind] cells instead of 1"
            }
        }
        if {$slvt_gates == 0} {
            lappend missing "no SLVT gate"
        }
        if {[llength $missing]} {
            fail mix "cluster $cluster has [join $missing {, }]"
        }
    }

    # Check protection and connections of every spare, supplies included
    dict for {name spare} $spares {
        dict with spare {
            if {$kind eq "flip-flop" && [$inst isDoNotTouch]} {
                fail dont_touch "$name is a flip-flop with dont_touch set"
            } elseif {$kind ne "flip-flop" && ![$inst isDoNotTouch]} {
                fail dont_touch "$name has no dont_touch"
            }
            set ties [expr {[dict exists $tie_nets $cluster] ? [dict get $tie_nets $cluster] : {}}]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] in {POWER GROUND}} {
                    if {[$iterm getNet] eq "NULL"} {
                        fail supply "$name/$pin has no supply net"
                    }
                } elseif {$kind in {tiehi tielo}} {
                    continue
                } elseif {[$iterm isOutputSignal]} {
                    if {[connected_elsewhere $iterm]} {
                        fail output "$name/$pin drives net [[$iterm getNet] getName]"
                    }
                } elseif {[$iterm getNet] eq "NULL"} {
                    fail input "$name/$pin is not connected"
                } elseif {[$iterm getNet] ni $ties} {
                    fail input "$name/$pin is on [[$iterm getNet] getName], not a tie net of cluster $cluster"
                }
            }
        }
    }

    # Check the spares against the MAC array slice slots
    source flow/slices.tcl
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set slot_width [expr {$::slice_slot_sites * $site_width}]
    set slots [slice_slots]
    set slots_by_row {}
    foreach slot $slots {
        lassign $slot inst x y
        dict lappend slots_by_row $y $x
    }
    puts "spares: [llength $slots] slice slots in [dict size $slots_by_row] rows, $slot_width DBU wide"
    dict for {name spare} $spares {
        set inst [dict get $spare inst]
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict for {y xs} $slots_by_row {
            if {$y >= [$box yMax] || $y + $row_height <= [$box yMin]} {
                continue
            }
            foreach x $xs {
                if {$x < [$box xMax] && $x + $slot_width > [$box xMin]} {
                    fail slot [format "%s at (%.3f, %.3f) um overlaps the slice slot at (%.3f, %.3f) um" \
                        $name [um [$box xMin]] [um [$box yMin]] [um $x] [um $y]]
                }
            }
        }
    }

    # Measure every functional cell to its nearest cluster centre
    if {[dict size $centres] == 0} {
        error "no placed cluster to measure the reach from"
    }
    set farthest {}
    set worst -1.0
    set beyond 0
    foreach cell $cells {
        lassign $cell name x y
        set best 1e30
        foreach {cluster centre} $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $best} {
                set best $distance
                set nearest $cluster
            }
        }
        set best [um $best]
        if {$best > $reach_limit} {
            incr beyond
        }
        if {$best > $worst} {
            set worst $best
            set farthest [list $name [um $x] [um $y] $nearest]
        }
    }
    lassign $farthest name x y nearest
    puts [format "spares: farthest cell %s, centre (%.2f, %.2f) um, is %.2f um from cluster %s, limit %.1f um" \
        $name $x $y $worst $nearest $reach_limit]
    if {$beyond > 0} {
        fail reach [format "%d cells lie beyond %.1f um of a cluster centre, the farthest %.2f um" \
            $beyond $reach_limit $worst]
    }

    # Write the listing for ECO planning, at each cell's origin
    if {[info exists ::env(LIST)] && $::env(LIST) ne ""} {
        set file [open $::env(LIST) w]
        puts $file "name,master,kind,threshold,cluster,x_um,y_um"
        foreach name [lsort -dictionary [dict keys $spares]] {
            dict with spares $name {
                set box [$inst getBBox]
                puts $file [format "%s,%s,%s,%s,%s,%.3f,%.3f" $name $master $kind $threshold $cluster \
                    [um [$box xMin]] [um [$box yMin]]]
            }
        }
        close $file
        puts "spares: wrote $::env(LIST)"
    }
} message]} {
    puts "spares: stopped: $message"
    puts "check-spares: FAIL"
    exit 1
}

# Summarize the failures by rule
if {[dict size $reasons]} {
    dict for {rule count} $reasons {
        puts "spares: rule $rule, $count [expr {$count == 1 ? "failure" : "failures"}]"
    }
    puts "check-spares: FAIL"
    exit 1
}
puts "check-spares: PASS"
