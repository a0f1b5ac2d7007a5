# Macro placement

# Find the macros by master, in slot and FIFO order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

proc micron {value} {
    return [expr {round($value * $::dbu)}]
}

proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [micron $x] [micron $y]

    # Lower the macro onto the M4 track grid. Its pins are M4 squares one
    # track wide, and off the tracks the detailed router finds no path to
    # some of them (DRT-0255).
    set tracks [[$::block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $pitch}]
    $inst setLocation [micron $x] [expr {[micron $y] - $offset}]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "macros: %-40s %s at (%.3f, %.3f)" [$inst getName] $orientation \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}

source flow/settings.tcl
set banks [macros_of fakeram_256x128]
set fifos [macros_of fakeregfile_128x64]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
puts "macros: [llength $banks] mask banks, [llength $fifos] key FIFO macros"
if {[llength $banks] < 3 || [llength $banks] > 5 || [llength $fifos] != 4} {
    error "macros: expected 3 to 5 fakeram_256x128 and 4 fakeregfile_128x64"
}

# Mask banks along the north edge from the west corner. Each pair faces
# one pin channel, and an odd last bank gets a channel of its own.
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set x $core_left
foreach bank $banks orientation [lrange $bank_orientations 0 [llength $banks]-1] {
    place_fixed $bank $x [expr {$core_top - $bank_height}] $orientation
    set x [expr {$x + $bank_width}]
    set bank_row_right $x
    if {$orientation eq "MY"} {
        set x [expr {$x + $channel_width}]
    }
}

# MAC array columns east of the bank row, and east of the last bank's
# channel where that bank faces east
set array_left [expr {$x == $bank_row_right ? $bank_row_right + $macro_halo : $x}]
set array_right $core_right
set group_width [expr {($array_right - $array_left) / 2}]

# Key FIFO macros in two mirrored pairs along the north edge, each pair
# centred over four lanes. Where the gap between the pairs would fall
# short of a channel, the pairs abut and the row is centred over the array.
set fifo_width [expr {double([[[lindex $fifos 0] getMaster] getWidth]) / $dbu}]
set fifo_height [expr {double([[[lindex $fifos 0] getMaster] getHeight]) / $dbu}]
set pair_width [expr {2 * $fifo_width + $channel_width}]
if {$group_width - $pair_width >= $channel_width} {
    set pair_lefts [list \
        [expr {$array_left + ($group_width - $pair_width) / 2}] \
        [expr {$array_left + $group_width + ($group_width - $pair_width) / 2}]]
} else {
    set row_left [expr {($array_left + $array_right) / 2 - $pair_width}]
    set pair_lefts [list $row_left [expr {$row_left + $pair_width}]]
}

# Keep the FIFO row a channel away from the banks, or flush with the east edge
set row_left [lindex $pair_lefts 0]
set row_right [expr {[lindex $pair_lefts 1] + $pair_width}]
set shift 0.0
if {$row_left < $bank_row_right + $channel_width} {
    set shift [expr {$bank_row_right + $channel_width - $row_left}]
}
if {$row_right + $shift > $core_right - $channel_width} {
    set shift [expr {$core_right - $row_right}]
}
set site 0.054
set first_left [expr {round(([lindex $pair_lefts 0] + $shift) / $site) * $site}]
set second_left [expr {round(([lindex $pair_lefts 1] + $shift) / $site) * $site}]
if {$second_left - $first_left < $pair_width + $channel_width} {
    set second_left [expr {$first_left + $pair_width}]
}
if {$core_right - $second_left - $pair_width < $channel_width} {
    set second_left [expr {$core_right - $pair_width}]
    if {$second_left - $first_left < $pair_width + $channel_width} {
        set first_left [expr {$second_left - $pair_width}]
    }
}
set fifo_top [expr {$core_top - $fifo_height}]
foreach pair {0 1} left [list $first_left $second_left] {
    place_fixed [lindex $fifos [expr {2 * $pair}]] $left $fifo_top [lindex $fifo_orientations [expr {2 * $pair}]]
    place_fixed [lindex $fifos [expr {2 * $pair + 1}]] [expr {$left + $fifo_width + $channel_width}] \
        $fifo_top [lindex $fifo_orientations [expr {2 * $pair + 1}]]
}
if {$first_left < $bank_row_right + $channel_width} {
    error "macros: the key FIFO row does not fit east of the bank row"
}

# Keep cells out of the halos, also during global placement
foreach inst [concat $banks $fifos] {
    set box [$inst getBBox]
    set halo [micron $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
puts "macros: [llength [$block getBlockages]] halo blockages"
