# Router check tiles and clock nets
foreach name {DATABASE GRID} {
    if {![info exists ::env($name)]} {
        puts "route-markers: $name is not set"
        puts "check-route-markers: FAIL"
        exit 1
    }
}
set database $::env(DATABASE)
set grid_file $::env(GRID)

puts "route-markers: reading $database"
if {[catch {read_db $database} message]} {
    puts "route-markers: cannot read $database: $message"
    puts "check-route-markers: FAIL"
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
    puts "route-markers: $database has no GCell grid"
    puts "check-route-markers: FAIL"
    exit 1
}

# Shift the GCell grid in this session only
# The router's check lays its tiles on this grid, so its edge markers must
# follow the shift while a real violation stays where it is.
set shift [expr {[info exists ::env(GCELL_SHIFT)] ? $::env(GCELL_SHIFT) : 0}]
if {$shift < 0 || [$gcells getNumGridPatternsX] != 1 || [$gcells getNumGridPatternsY] != 1} {
    puts "route-markers: needs one GCell pattern a direction and a shift of 0 or more"
    puts "check-route-markers: FAIL"
    exit 1
}
set lines_x [$gcells getGridX]
set lines_y [$gcells getGridY]
set step_x [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
set step_y [expr {[lindex $lines_y 1] - [lindex $lines_y 0]}]
set origin_x [expr {[lindex $lines_x 0] + $shift}]
set origin_y [expr {[lindex $lines_y 0] + $shift}]

# Drop the lines that the shift moves past
set count_x [expr {[llength $lines_x] - ($shift + $step_x - 1) / $step_x}]
set count_y [expr {[llength $lines_y] - ($shift + $step_y - 1) / $step_y}]
if {$shift != 0} {
    puts "route-markers: shifting the GCell grid by $shift DBU"
    $gcells resetGrid
    $gcells addGridPatternX $origin_x $count_x $step_x
    $gcells addGridPatternY $origin_y $count_y $step_y
}
puts "route-markers: GCell grid x $origin_x + $count_x x $step_x, y $origin_y + $count_y x $step_y"

# Take the non-default rules off in this session only
set ndr_dropped 0
if {[info exists ::env(DROP_NDR)] && $::env(DROP_NDR)} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_dropped
        }
    }
    puts "route-markers: took the non-default rule off $ndr_dropped nets"
}

# Collect clock, power and rule nets
proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set clock_nets {}
set power_nets {}
set rule_nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "CLOCK"} {
        lappend clock_nets [quote [$net getName]]
    } elseif {$type eq "POWER" || $type eq "GROUND"} {
        lappend power_nets [quote [$net getName]]
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend rule_nets "[quote [$net getName]]: [quote [$rule getName]]"
    }
}
puts "route-markers: [llength $clock_nets] clock nets, [llength $rule_nets] with a non-default rule"

# Collect spacings of every routing layer
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set rule_spacing 0
    foreach rule [$block getNonDefaultRules] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > $rule_spacing} {
            set rule_spacing [$layer_rule getSpacing]
        }
    }
    lappend layers "[quote [$layer getName]]: {\"spacing\": [$layer getSpacing], \"rule_spacing\": $rule_spacing}"
}

# Run the router's bare check when a report is asked for
if {[info exists ::env(REPORT)]} {
    set start [clock seconds]
    if {[catch {drt::check_drc -output_file $::env(REPORT)} message]} {
        puts "route-markers: check_drc stopped: $message"
        puts "check-route-markers: FAIL"
        exit 1
    }
    puts "route-markers: wrote $::env(REPORT) in [expr {[clock seconds] - $start}] s"
}

# Write the grid file
set die [$block getDieArea]
set out [open $grid_file w]
puts $out "{"
puts $out "  \"database\": [quote $database],"
puts $out "  \"dbu_per_micron\": [$block getDbUnitsPerMicron],"
puts $out "  \"die\": \[[$die xMin], [$die yMin], [$die xMax], [$die yMax]\],"
puts $out "  \"gcell_x\": {\"origin\": $origin_x, \"count\": $count_x, \"step\": $step_x},"
puts $out "  \"gcell_y\": {\"origin\": $origin_y, \"count\": $count_y, \"step\": $step_y},"
puts $out "  \"gcell_shift\": $shift,"
puts $out "  \"ndr_dropped\": $ndr_dropped,"
puts $out "  \"layers\": {[join $layers {, }]},"
puts $out "  \"power_nets\": \[[join $power_nets {, }]\],"
puts $out "  \"rule_nets\": {[join $rule_nets {, }]},"
puts $out "  \"clock_nets\": \[[join $clock_nets {, }]\]"
puts $out "}"
close $out
puts "route-markers: wrote $grid_file"
