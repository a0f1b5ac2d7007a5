# MAC array bit slices

source flow/settings.tcl

set slice_lanes 8
set slice_bits 32
# Pitch of one register slot: the widest SDFH (x4, 31 sites), so that any
# resized register still fits its slot
set slice_slot_sites 31
# South band kept for the sequencer, crossings and APB registers
set slice_south_rows 30

# Lane, kind, slot and bit of a MAC array register, from its name
proc slice_role {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {g_lane\[(\d+)\]\.u_lane\.key_q\[(\d+)\]} $name -> lane bit]} {
        return [list $lane key 0 $bit]
    }
    if {[regexp {g_lane\[(\d+)\]\.u_lane\.g_slot\[(\d+)\]\.(product|acc)_q\[(\d+)\]} $name -> lane slot kind bit]} {
        return [list $lane $kind $slot $bit]
    }
    return {}
}

# Slot of every MAC array register, as {instance x y} in DBU. Lane L owns
# column L, counted from the west edge of the array, and bit b of its
# registers sits in bit row b, counted from the south, so both follow
# key-bus order (key-bus bit 32L + b). Slots depend only on the macros and
# the core, so the same slots come out on any later database.
proc slice_slots {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set halo [expr {round($::macro_halo * $dbu)}]
    set channel [expr {round($::channel_width * $dbu)}]

    # Array region: east of the bank row, below the key FIFO row
    set bank_right [$core xMin]
    set bank_east_orient R0
    set fifo_bottom [$core yMax]
    set registers {}
    set slots_per_lane 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "fakeram_256x128" && [$box xMax] > $bank_right} {
            set bank_right [$box xMax]
            set bank_east_orient [$inst getOrient]
        } elseif {$master eq "fakeregfile_128x64"} {
            set fifo_bottom [expr {min($fifo_bottom, [$box yMin])}]
        } else {
            set role [slice_role [$inst getName]]
            if {[llength $role]} {
                lappend registers [list $inst {*}$role]
                set slots_per_lane [expr {max($slots_per_lane, [lindex $role 2] + 1)}]
            }
        }
    }
    if {$bank_east_orient eq "MY"} {
        set left [expr {$bank_right + $channel}]
    } else {
        set left [expr {$bank_right + $halo}]
    }
    set left [expr {[$core xMin] + ($left - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
    set right [$core xMax]
    set top [expr {$fifo_bottom - $halo}]
    set bottom [expr {[$core yMin] + $::slice_south_rows * $row_height}]

    # Column pitch and bit rows
    set column [expr {(($right - $left) / $::slice_lanes / $site_width) * $site_width}]
    set slot_width [expr {$::slice_slot_sites * $site_width}]
    # Leave one slot and a tap spare in each row, as a tap in the row
    # pushes the registers after it east by up to a slot
    set tap_width [expr {2 * $site_width}]
    set per_row [expr {($column - $slot_width - $tap_width) / $slot_width}]
    set per_bit [expr {1 + 2 * $slots_per_lane}]
    set register_rows [expr {($per_bit + $per_row - 1) / $per_row}]
    set rows_per_bit [expr {($top - $bottom) / $row_height / $::slice_bits}]
    if {$per_row < 1 || $rows_per_bit < $register_rows} {
        error "slices: $per_bit registers a bit do not fit a column of [expr {double($column) / $dbu}] um by $rows_per_bit rows"
    }
    set used [expr {min($per_bit, $per_row) * $slot_width + $slot_width + $tap_width}]
    set ::slice_geometry [list column_um [expr {double($column) / $dbu}] rows_per_bit $rows_per_bit \
        register_rows $register_rows per_row $per_row]

    # Taps and row orientations, by row
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    # Key first, then each slot's product and accumulator side by side,
    # stepping over any tap in the row
    set groups {}
    foreach entry $registers {
        lassign $entry inst lane kind slot bit
        set index [expr {$kind eq "key" ? 0 : 1 + 2 * $slot + ($kind eq "acc")}]
        set register_row [expr {$index / $per_row}]
        dict lappend groups [list $lane $bit $register_row] [list [expr {$index % $per_row}] $inst]
    }
    set slots {}
    dict for {group members} $groups {
        lassign $group lane bit register_row
        set band_row [expr {int(($register_row + 0.5) * $rows_per_bit / $register_rows)}]
        set y [expr {$bottom + ($bit * $rows_per_bit + $band_row) * $row_height}]
        set column_left [expr {$left + $lane * $column}]
        set x [expr {$column_left + ($column - $used) / 2 / $site_width * $site_width}]
        set row_taps [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
        foreach member [lsort -integer -index 0 $members] {
            set inst [lindex $member 1]
            foreach tap [lsort -integer -index 0 $row_taps] {
                lassign $tap tap_left tap_right
                if {$x < $tap_right && $x + $slot_width > $tap_left} {
                    set x $tap_right
                }
            }
            if {$x + $slot_width > $column_left + $column} {
                error "slices: [$inst getName] does not fit column $lane"
            }
            lappend slots [list $inst $x $y]
            set x [expr {$x + $slot_width}]
        }
    }
    return $slots
}

# Place every MAC array register on its slot and hold it there
proc place_slices {} {
    set block [ord::get_db_block]
    set orients {}
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set count 0
    foreach slot [slice_slots] {
        lassign $slot inst x y
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr count
    }
    puts "slices: placed $count registers ($::slice_geometry)"
    return $count
}

# Count the registers further than 2 um from their slots
proc check_slices {{limit 2.0}} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set slots [slice_slots]
    set misses 0
    set worst 0.0
    foreach slot $slots {
        lassign $slot inst x y
        set box [$inst getBBox]
        set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y) / $dbu}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $limit} {
            incr misses
            if {$misses <= 10} {
                puts [format "slices: %s is %.2f um from its slot" [$inst getName] $distance]
            }
        }
    }
    if {[llength $slots] == 0} {
        puts "slices: no MAC array registers found"
        return -1
    }
    puts [format "slices: %d registers, %d beyond %.1f um, worst %.2f um" \
        [llength $slots] $misses $limit $worst]
    return $misses
}
