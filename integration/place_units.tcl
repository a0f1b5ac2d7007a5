# Row placement of Yumberry-KS units

# Caller's settings, in um
if {![info exists units_origin]} {
    error "place_units: set units_origin {x y} (lower-left corner of the first unit, um) before sourcing"
}

set units_block [ord::get_db_block]
set units_tech [ord::get_db_tech]
set units_dbu [$units_tech getDbUnitsPerMicron]

proc units_um {value} {
    return [format %.3f [expr {double($value) / $::units_dbu}]]
}

proc units_gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc units_lcm {a b} {
    return [expr {$a / [units_gcd $a $b] * $b}]
}

# Smallest value from start upward that meets every {phase modulus} pair
proc units_snap {start constraints} {
    set constraints [lsort -integer -decreasing -index 1 $constraints]
    lassign [lindex $constraints 0] phase modulus
    set value [expr {$start + (($phase - $start) % $modulus + $modulus) % $modulus}]
    set period 1
    foreach pair $constraints {
        set period [units_lcm $period [lindex $pair 1]]
    }
    for {set tries 0} {$tries <= $period / $modulus} {incr tries} {
        set fits 1
        foreach pair $constraints {
            lassign $pair phase other
            if {($value - $phase) % $other != 0} {
                set fits 0
                break
            }
        }
        if {$fits} {
            return $value
        }
        incr value $modulus
    }
    error "place_units: no position meets every grid {phase step} in $constraints; check units_m9_offset,\
        and that your R0 rows lie an even number of rows above the die's lower edge"
}

# Place inside a procedure, so that the caller's own variables of the same
# names stay untouched
proc units_place {} {
    global units_origin units_master units_instances units_m9_offset units_channel_layers \
        units_channel_share units_pitch units_block units_tech units_dbu

    # Defaults of the settings
    foreach {name value} {
        units_master        yumberry_ks
        units_instances     {}
        units_m9_offset     {}
        units_channel_layers {M3 M5 M7}
        units_channel_share 0.5
        units_pitch         {}
    } {
        if {![info exists $name]} {
            set $name $value
        }
    }

    # Find the units
    set units_master_cell [[ord::get_db] findMaster $units_master]
    if {$units_master_cell eq "NULL"} {
        error "place_units: no master $units_master; read the block's LEF first"
    }
    if {[llength $units_instances] == 0} {
        foreach inst [$units_block getInsts] {
            if {[[$inst getMaster] getName] eq $units_master} {
                lappend units_instances [$inst getName]
            }
        }
        set units_instances [lsort -dictionary $units_instances]
    }
    if {[llength $units_instances] == 0} {
        error "place_units: the top has no instance of $units_master"
    }
    set unit_width [$units_master_cell getWidth]
    set unit_height [$units_master_cell getHeight]

    # Sort the block's pins by edge and layer
    set edge_pins {west 0 east 0 north 0 south 0}
    set pin_layers {}
    set supply_straps {}
    foreach mterm [$units_master_cell getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$supply} {
                    if {[$layer getName] eq "M9"} {
                        lappend supply_straps [list [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
                    }
                    continue
                }
                if {[$box xMin] == 0} {
                    dict incr edge_pins west
                } elseif {[$box xMax] == $unit_width} {
                    dict incr edge_pins east
                } elseif {[$box yMax] == $unit_height} {
                    dict incr edge_pins north
                } elseif {[$box yMin] == 0} {
                    dict incr edge_pins south
                } else {
                    error "place_units: pin [$mterm getName] is not on an edge of $units_master"
                }
                set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict set pin_layers [$layer getName] [list $centre_x $centre_y]
            }
        }
    }
    puts "place_units: $units_master pins west [dict get $edge_pins west], east [dict get $edge_pins east],\
    north [dict get $edge_pins north], south [dict get $edge_pins south], layers [dict keys $pin_layers]"

    # Rows: the unit's own rows start with an R0 row, so keep the row parity
    set first_row [lindex [$units_block getRows] 0]
    if {$first_row eq ""} {
        error "place_units: the top has no rows; run initialize_floorplan first"
    }
    lassign [$first_row getOrigin] row_x row_y
    set site [$first_row getSite]
    set x_grids [list [list $row_x [$site getWidth]]]
    set y_grids [list [list $row_y [expr {2 * [$site getHeight]}]]]
    if {[$first_row getOrient] ne "R0"} {
        lset y_grids 0 0 [expr {$row_y + [$site getHeight]}]
    }

    # Tracks of every pin layer, across the pins
    dict for {name centre} $pin_layers {
        set layer [$units_tech findLayer $name]
        set grid [$units_block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "place_units: the top has no tracks on $name; run make_tracks first"
        }
        lassign $centre centre_x centre_y
        if {[$layer getDirection] eq "VERTICAL"} {
            lassign [$grid getGridPatternX 0] origin count step
            lappend x_grids [list [expr {$origin - $centre_x}] $step]
        } else {
            lassign [$grid getGridPatternY 0] origin count step
            lappend y_grids [list [expr {$origin - $centre_y}] $step]
        }
    }

    # Top M9 grid: the unit's own strap pitch
    set strap_centres {}
    foreach strap $supply_straps {
        lassign $strap net centre
        if {$net eq "VSS"} {
            lappend strap_centres $centre
        }
    }
    set strap_centres [lsort -integer $strap_centres]
    if {[llength $strap_centres] < 2} {
        error "place_units: $units_master has fewer than two VSS straps on M9"
    }
    set m9_pitch [expr {[lindex $strap_centres 1] - [lindex $strap_centres 0]}]
    set first_strap [lindex $strap_centres 0]
    if {$units_m9_offset ne ""} {
        set m9_phase [expr {round($units_m9_offset * $units_dbu) - $first_strap}]
        lappend x_grids [list $m9_phase $m9_pitch]
    }

    # Channel: every LWE and accumulator net between two units takes one vertical track
    set channel_nets [expr {[dict get $edge_pins west] + [dict get $edge_pins east]}]
    set tracks_per_um 0.0
    foreach name $units_channel_layers {
        set grid [$units_block findTrackGrid [$units_tech findLayer $name]]
        lassign [$grid getGridPatternX 0] origin count step
        set tracks_per_um [expr {$tracks_per_um + double($units_dbu) / $step}]
    }
    set channel_min [expr {round($channel_nets / ($units_channel_share * $tracks_per_um) * $units_dbu)}]

    # Pitch: the lowest multiple of every x grid that leaves the channel
    set pitch_step $m9_pitch
    foreach pair $x_grids {
        set pitch_step [units_lcm $pitch_step [lindex $pair 1]]
    }
    set pitch_min [expr {$unit_width + $channel_min}]
    if {$units_pitch eq ""} {
        set pitch [expr {(($pitch_min + $pitch_step - 1) / $pitch_step) * $pitch_step}]
    } else {
        set pitch [expr {round($units_pitch * $units_dbu)}]
        if {$pitch % $pitch_step != 0 || $pitch < $pitch_min} {
            error "place_units: pitch [units_um $pitch] um must be a multiple of [units_um $pitch_step] um\
                and at least [units_um $pitch_min] um"
        }
    }
    puts "place_units: $channel_nets nets a channel at [format %.1f $tracks_per_um] tracks/um on\
    $units_channel_layers, [expr {round($units_channel_share * 100)}]% for them: at least [units_um $channel_min] um"
    puts "place_units: pitch [units_um $pitch] um (a multiple of [units_um $pitch_step] um), channel\
    [units_um [expr {$pitch - $unit_width}]] um"

    # Origin on every grid
    lassign $units_origin origin_x origin_y
    set x [units_snap [expr {round($origin_x * $units_dbu)}] $x_grids]
    set y [units_snap [expr {round($origin_y * $units_dbu)}] $y_grids]
    puts "place_units: first unit at ([units_um $x], [units_um $y]) um, asked for ($origin_x, $origin_y)"

    # Row must fit in the core
    set core [$units_block getCoreArea]
    set row_end [expr {$x + ([llength $units_instances] - 1) * $pitch + $unit_width}]
    if {$x < [$core xMin] || $y < [$core yMin] || $row_end > [$core xMax] || $y + $unit_height > [$core yMax]} {
        error "place_units: the row from ([units_um $x], [units_um $y]) to ([units_um $row_end],\
            [units_um [expr {$y + $unit_height}]]) um leaves the core"
    }

    # Place and fix each unit, unmirrored
    foreach name $units_instances {
        set inst [$units_block findInst $name]
        $inst setOrient R0
        $inst setLocation $x $y
        # FIRM is written to DEF as FIXED
        $inst setPlacementStatus FIRM
        puts "place_units: $name at ([units_um $x], [units_um $y]) um R0 fixed,\
    first VSS strap at [units_um [expr {$x + $first_strap}]] um"
        incr x $pitch
    }
}

units_place
