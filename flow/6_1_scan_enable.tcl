# Scan enable buffer tree
source flow/setup.tcl
load_design $build/6_1_spares.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Fanout of each level from the SE pins up, and its buffer. The levels
# stop where one buffer remains, which the port drives. With about 6,300
# pins that is four levels, and the clock tree stage's port buffer makes
# five of the six allowed.
set levels {
    24 BUFx4_ASAP7_75t_R
    12 BUFx8_ASAP7_75t_R
    8  BUFx12_ASAP7_75t_R
    8  BUFx12_ASAP7_75t_R
    8  BUFx12_ASAP7_75t_R
}

# Take every SE pin off the port net and the buffers that placement put on
# it, and remove those buffers
set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set scan_flops 0
set clock_gates 0
set old_buffers {}
set pending [list $port_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^BUF} $master]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
            continue
        }
        if {$pin ne "SE" || ![regexp {^(SDFH|ICG)} $master]} {
            error "scan_enable: scan_en reaches [$inst getName]/$pin, not an SE pin"
        }
        if {[string match ICG* $master]} {
            incr clock_gates
        } else {
            incr scan_flops
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
    }
}
foreach sink $sinks {
    [lindex $sink 0] disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_enable: [llength $sinks] SE pins ($scan_flops scan flip-flops, $clock_gates clock gates),\
    [llength $old_buffers] buffers of placement removed"

# Split a list of {item x y} into count groups of equal size, cutting the
# wider side each time
proc partition {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set first_count [expr {$count / 2}]
    set split [expr {round(double([llength $items]) * $first_count / $count)}]
    return [concat [partition [lrange $sorted 0 $split-1] $first_count] \
                [partition [lrange $sorted $split end] [expr {$count - $first_count}]]]
}

# Move a buffer that lands on a macro or its halo to the nearest edge of
# that halo, since the legalizer would search far for a site
source flow/settings.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc inside_macro {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}
proc off_macros {x y} {
    set box [inside_macro $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }

    # Take the nearest halo edge that lies in the core and on no other macro
    lassign $box x0 y0 x1 y1
    set best ""
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $candidate cx cy
        if {$cx < [$::core xMin] || $cx > [$::core xMax] || $cy < [$::core yMin] || $cy > [$::core yMax]} continue
        if {[inside_macro $cx $cy] ne ""} continue
        set move [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $move < $best_move} {
            set best $candidate
            set best_move $move
        }
    }
    if {$best eq ""} {
        error "scan_enable: no place beside the macros near ($x, $y)"
    }
    return $best
}

# Build the levels from the pins up, each buffer at the centre of its loads
set loads $sinks
set level 0
set buffers 0
set tree_nets {}
set tree_buffers {}
foreach {fanout master_name} $levels {
    incr level
    set master [$db findMaster $master_name]
    set groups [partition $loads [expr {int(ceil(double([llength $loads]) / $fanout))}]]
    set next {}
    set index 0
    foreach group $groups {
        set name [format scan_enable_%d_%d $level $index]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        lassign [off_macros [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
        set x [expr {$x - [$master getWidth] / 2}]
        set y [expr {$y - [$master getHeight] / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree_buffers $buffer
        lappend tree_nets $net
        lappend next [list [$buffer findITerm A] [expr {$x + [$master getWidth] / 2}] \
            [expr {$y + [$master getHeight] / 2}]]
        incr buffers
        incr index
    }
    puts "scan_enable: level $level from the pins, [llength $groups] $master_name, up to $fanout loads each"
    set loads $next
    if {[llength $loads] == 1} break
}
if {[llength $loads] != 1} {
    error "scan_enable: [llength $loads] buffers left at the top after $level levels"
}
[lindex $loads 0 0] connect $port_net

# Keep placement repair off the tree, once its buffers have their supply
# pins, since global_connect skips dont_touch cells. This also keeps the
# clock tree stage's buffer_ports off the port.
global_connect
foreach object [concat $tree_buffers $tree_nets [list $port_net]] {
    $object setDoNotTouch 1
}
puts "scan_enable: $buffers buffers in $level levels below the port"

set_wire_parasitics
estimate_parasitics -placement
report_stage 6_1_scan_enable
write_db $build/6_1_scan_enable.odb
puts "scan_enable: wrote $build/6_1_scan_enable.odb"
