# Row placement check

set check_name check-integration-row
set check_block [ord::get_db_block]
set check_tech [ord::get_db_tech]
set check_dbu [$check_tech getDbUnitsPerMicron]
set check_errors 0
set check_copies [expr {[info exists ::env(COPIES)] ? $::env(COPIES) : 8}]
foreach name {TOP_M9_OFFSET TOP_M9_PITCH TOP_M9_WIDTH TOP_M9_VDD_SHIFT} {
    if {![info exists ::env($name)]} {
        puts "$check_name: FAIL, $name is not set"
        exit 1
    }
}

# Print the first few problems of each kind, and count them all
set check_kinds {}
proc check_fail {kind message} {
    incr ::check_errors
    dict incr ::check_kinds $kind
    if {[dict get $::check_kinds $kind] <= 3} {
        puts "$::check_name: $message"
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::check_dbu}]]
}

proc to_dbu {value} {
    return [expr {round($value * $::check_dbu)}]
}

# Map a master box into the top
proc top_box {inst box} {
    lassign [$inst getOrigin] x y
    set corners {}
    foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
            R0    { lappend corners [expr {$x + $px}] [expr {$y + $py}] }
            MY    { lappend corners [expr {$x - $px}] [expr {$y + $py}] }
            MX    { lappend corners [expr {$x + $px}] [expr {$y - $py}] }
            R180  { lappend corners [expr {$x - $px}] [expr {$y - $py}] }
            R90   { lappend corners [expr {$x - $py}] [expr {$y + $px}] }
            R270  { lappend corners [expr {$x + $py}] [expr {$y - $px}] }
            MXR90 { lappend corners [expr {$x + $py}] [expr {$y + $px}] }
            MYR90 { lappend corners [expr {$x - $py}] [expr {$y - $px}] }
        }
    }
    lassign $corners x1 y1 x2 y2
    return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

proc on_grid {value origin step count} {
    set index [expr {($value - $origin) / $step}]
    return [expr {($value - $origin) % $step == 0 && $index >= 0 && $index < $count}]
}

# Units in the top
set units {}
foreach inst [$check_block getInsts] {
    if {[[$inst getMaster] getName] eq "yumberry_ks"} {
        lappend units $inst
    }
}
if {[llength $units] != $check_copies} {
    check_fail count "[llength $units] units in the top, expected $check_copies"
}
if {[llength $units] == 0} {
    puts "$check_name: FAIL, nothing to check"
    exit 1
}
set master [[lindex $units 0] getMaster]
set unit_width [$master getWidth]
set unit_height [$master getHeight]

# Rows and core
set first_row [lindex [$check_block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
if {[$first_row getOrient] ne "R0"} {
    set row_y [expr {$row_y + $row_height}]
}
set core [$check_block getCoreArea]

# Channel the units need: one vertical track on M3, M5 or M7 for every
# LWE and accumulator net, with half of each layer for them
set edge_nets 0
foreach mterm [$master getMTerms] {
    if {[string match s_acc_* [$mterm getName]] || [string match m_lwe_* [$mterm getName]]} {
        incr edge_nets [llength [$mterm getMPins]]
    }
}
set tracks_per_um 0.0
foreach name {M3 M5 M7} {
    lassign [[$check_block findTrackGrid [$check_tech findLayer $name]] getGridPatternX 0] origin count step
    set tracks_per_um [expr {$tracks_per_um + double($check_dbu) / $step}]
}
set channel_min [expr {round($edge_nets / (0.5 * $tracks_per_um) * $check_dbu)}]
puts "$check_name: [llength $units] units, $edge_nets nets a channel, channel at least [um $channel_min] um"

# Placement: fixed, unmirrored, in the core, on the rows
foreach inst $units {
    set name [$inst getName]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed]} {
        check_fail status "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
        check_fail orientation "$name is [$inst getOrient], not R0"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_fail core "$name at ([um [$box xMin]], [um [$box yMin]]) leaves the core"
    }
    if {([$box xMin] - $row_x) % $site_width != 0} {
        check_fail site "$name x [um [$box xMin]] is off the site grid"
    }
    if {([$box yMin] - $row_y) % (2 * $row_height) != 0} {
        check_fail row "$name y [um [$box yMin]] is not on an R0 row"
    }
}

# Overlaps and channels between neighbours
set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $units]
for {set i 0} {$i < [llength $sorted]} {incr i} {
    set a [[lindex $sorted $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
        set b [[lindex $sorted $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            check_fail overlap "[[lindex $sorted $i] getName] overlaps [[lindex $sorted $j] getName]"
        }
    }
    if {$i > 0} {
        set left [[lindex $sorted [expr {$i - 1}]] getBBox]
        set channel [expr {[$a xMin] - [$left xMax]}]
        if {$channel < $channel_min} {
            check_fail channel "channel west of [[lindex $sorted $i] getName] is [um $channel] um"
        }
    }
}

# Detailed placement's own check of the blocks
suppress_message DPL 387
if {[catch {check_placement} message]} {
    check_fail check_placement "check_placement: $message"
}

# Pins on their edges and tracks, supply straps on the top's M9 grid
set m9_offset [to_dbu $::env(TOP_M9_OFFSET)]
set m9_pitch [to_dbu $::env(TOP_M9_PITCH)]
set m9_width [to_dbu $::env(TOP_M9_WIDTH)]
set m9_vdd_shift [to_dbu $::env(TOP_M9_VDD_SHIFT)]
foreach inst $units {
    set name [$inst getName]
    set unit_box [$inst getBBox]
    set pins 0
    set straps 0
    set seen 0
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        switch -glob $pin {
            s_key_* { set edge north }
            s_acc_* { set edge west }
            m_lwe_* { set edge east }
            default { set edge south }
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                incr seen
                lassign [top_box $inst $geometry] x1 y1 x2 y2
                set centre_x [expr {($x1 + $x2) / 2}]
                set centre_y [expr {($y1 + $y2) / 2}]
                if {$supply} {
                    if {[$layer getName] ne "M9"} {
                        continue
                    }
                    set phase [expr {$pin eq "VDD" ? $m9_offset + $m9_vdd_shift : $m9_offset}]
                    if {($centre_x - $phase) % $m9_pitch != 0 || $x2 - $x1 != $m9_width} {
                        check_fail m9_grid "$name $pin strap at x [um $x1] to [um $x2] is off the top M9 grid"
                    } else {
                        incr straps
                    }
                    continue
                }
                set touches [switch $edge {
                    north { expr {$y2 == [$unit_box yMax]} }
                    south { expr {$y1 == [$unit_box yMin]} }
                    west  { expr {$x1 == [$unit_box xMin]} }
                    east  { expr {$x2 == [$unit_box xMax]} }
                }]
                if {!$touches} {
                    check_fail edge "$name $pin is not on the $edge edge"
                    continue
                }
                set grid [$check_block findTrackGrid $layer]
                if {$grid eq "NULL"} {
                    check_fail tracks "no tracks on [$layer getName]"
                    continue
                }
                if {[$layer getDirection] eq "VERTICAL"} {
                    lassign [$grid getGridPatternX 0] origin count step
                    set centre $centre_x
                } else {
                    lassign [$grid getGridPatternY 0] origin count step
                    set centre $centre_y
                }
                if {![on_grid $centre $origin $step $count]} {
                    check_fail track "$name $pin at [um $centre] is off the [$layer getName] tracks"
                    continue
                }
                incr pins
            }
        }
    }
    puts "$check_name: [$inst getName] at ([um [$unit_box xMin]], [um [$unit_box yMin]]) [$inst getOrient]\
[expr {[$inst isFixed] ? "fixed" : "not fixed"}], $pins pins on edge and track, $straps M9 straps on the top grid"
    if {$seen == 0} {
        check_fail empty "$name has no pin to check"
    }
}

if {$check_errors > 0} {
    dict for {kind count} $check_kinds {
        puts "$check_name: $count problems of kind $kind"
    }
    puts "$check_name: FAIL, $check_errors problems"
    exit 1
}
puts "$check_name: PASS"
