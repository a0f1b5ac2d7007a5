# Scan enable report
source flow/corners.tcl
set database $::env(DATABASE)
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/$mode.sdc"}]
set corner [lindex $corners 0]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# Limits, checked only when set
set limits {}
foreach name {MAX_LEVELS MAX_DELAY_PS} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        dict set limits $name $::env($name)
    }
}
set failures {}

proc fail {reason} {
    puts "scan_en: FAIL $reason"
    lappend ::failures $reason
}

# Stop with a FAIL line when a step cannot run, whether limits are set or not
proc stop {message} {
    puts "scan_en: $message"
    puts "check-scan-enable: FAIL"
    exit 1
}

puts "scan_en: reading $database, mode $mode from $sdc, corner $corner"
if {[catch {read_db $database} message]} {
    stop "cannot read $database: $message"
}
set block [ord::get_db_block]

# Apply an edit to the loaded database first, for the negative test
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    puts "scan_en: applying $::env(EDIT)"
    if {[catch {source $::env(EDIT)} message]} {
        stop "cannot apply $::env(EDIT): $message"
    }
}

# Read the SPEF before the constraints, because their port budgets are
# set against the clock arrival that the parasitics give. Without a SPEF
# the placement estimate needs the clocks first.
set_wire_parasitics
set ::clock_tree_built 1
set ::flow_scan_free 0
set estimated 0
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        stop "cannot read $spef: $message"
    }
}
if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
}
if {$spef eq ""} {
    puts "scan_en: no SPEF given, so every figure below is an estimate from placement"
    estimate_parasitics -placement
    set estimated 1
}

# Walk the buffer tree from the port, keeping the levels above each net
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no net on the scan_en port"
}
set tree_nets {}
set tree_buffers 0
set leaves {}
set leaf_levels {}
set other_loads {}
set pending [list [list [$port getNet] 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            incr tree_buffers
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            lappend leaves "[$inst getName]/SE"
            lappend leaf_levels $level
        } else {
            lappend other_loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $leaves] == 0} {
    stop "no SE pin found behind the scan_en port"
}
set scan_flops 0
set clock_gates 0
foreach name $leaves {
    if {[string match ICG* [[[$block findInst [file dirname $name]] getMaster] getName]]} {
        incr clock_gates
    } else {
        incr scan_flops
    }
}
puts "scan_en: tree of [llength $tree_nets] nets and $tree_buffers buffers, [llength $leaves] SE pins\
    ($scan_flops scan flip-flops, $clock_gates clock gates), [llength $other_loads] other loads"
foreach name [lrange $other_loads 0 9] {
    puts "scan_en: other load $name"
}

# Count the levels, the port buffer included
set most_levels [tcl::mathfunc::max {*}$leaf_levels]
set fewest_levels [tcl::mathfunc::min {*}$leaf_levels]
set deepest [lindex $leaves [lsearch -exact $leaf_levels $most_levels]]
puts "scan_en: $fewest_levels to $most_levels buffers and inverters from the port to an SE pin, deepest at $deepest"

# Find SE pins that the tree does not reach. Spare flip-flops have their
# SE pin tied in their cluster, so they are skipped by name.
set reached {}
foreach name $leaves {
    dict set reached $name 1
}
set missed {}
set spares 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {![dict exists $reached "[$inst getName]/SE"]} {
        lappend missed "[$inst getName]/SE"
    }
}
puts "scan_en: [llength $missed] SE pins outside the tree, $spares spare flip-flops skipped"
foreach name [lrange $missed 0 9] {
    puts "scan_en: outside the tree $name"
}

# Measure every SE pin
set constant 0
set timed 0
set untimed {}
set worst_late -1e9
set first_early 1e9
set worst_slew 0.0
set worst_setup 1e9
set worst_hold 1e9
set setup_misses 0
set hold_misses 0
foreach name $leaves {
    set pin [get_pins $name]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    set lates {}
    set earlies {}
    foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {$late ni {INF -INF}} {
            lappend lates $late
        }
        if {$early ni {INF -INF}} {
            lappend earlies $early
        }
    }
    if {[llength $lates] > 0} {
        set worst_late [tcl::mathfunc::max $worst_late {*}$lates]
        set first_early [tcl::mathfunc::min $first_early {*}$earlies]
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" && $hold eq "INF"} {
        lappend untimed $name
    } else {
        incr timed
    }
    if {$setup ne "INF"} {
        set worst_setup [expr {min($worst_setup, $setup)}]
        if {$setup < 0} { incr setup_misses }
    }
    if {$hold ne "INF"} {
        set worst_hold [expr {min($worst_hold, $hold)}]
        if {$hold < 0} { incr hold_misses }
    }
}

if {$constant == 0} {
    foreach name [lrange $untimed 0 9] {
        puts "scan_en: untimed $name"
    }
}

# Take the port arrival where the input delay puts it, late and early,
# before the driving cell of the constraints. The input delay and the
# clock reference drop out of the figures after the port, and the
# driving cell's delay into the port net stays in them.
set port_pin [sta::get_port_pin [get_ports scan_en]]
set port_late -1e9
set port_early 1e9
foreach edge {rise fall} {
    set late [get_property $port_pin arrival_max_$edge]
    set early [get_property $port_pin arrival_min_$edge]
    if {$late ni {INF -INF}} {
        set port_late [expr {max($port_late, $late)}]
    }
    if {$early ni {INF -INF}} {
        set port_early [expr {min($port_early, $early)}]
    }
}
set after_early 1e9
set after_late -1e9
if {$port_late != -1e9 && $worst_late != -1e9} {
    set after_late [expr {$worst_late - $port_late}]
    set after_early [expr {$first_early - $port_early}]
    puts [format "scan_en: port arrival %.1f ps late, %.1f ps early, taken before the driving cell" \
        $port_late $port_early]
} else {
    puts "scan_en: no arrival at the port or its SE pins, so nothing is measured after the port"
}

# Largest load in the tree
set worst_load 0.0
set worst_load_net ""
foreach net $tree_nets {
    set load [sta::Net_capacitance [sta::find_net [$net getName]] [sta::cmd_scene] max]
    if {$load > $worst_load} {
        set worst_load $load
        set worst_load_net [$net getName]
    }
}

# Limit violations on the tree
set tree_pins {}
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        dict set tree_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}
set violations 0
with_output_to_variable checks {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
}
foreach line [split $checks \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] && [dict exists $tree_pins $name]} {
        puts "scan_en: violation $line"
        incr violations
    }
}

# Print the summary row
proc figure {value {scale 1.0}} {
    if {$value == 1e9 || $value == -1e9} {
        return "untimed"
    }
    return [format %.1f [expr {$value * $scale}]]
}
puts [format "scan_en: %s %s: %d SE pins, %d constant, %d timed, %d to %d levels, %s to %s ps after the port,\
    arrival %s to %s ps, worst slew %.1f ps, largest load %.1f fF (%s), setup %s ps (%d under 0),\
    hold %s ps (%d under 0), %d limit violations%s" \
    $mode $corner [llength $leaves] $constant $timed $fewest_levels $most_levels \
    [figure $after_early] [figure $after_late] [figure $first_early] [figure $worst_late] $worst_slew \
    [expr {$worst_load * 1e15}] $worst_load_net [figure $worst_setup] $setup_misses [figure $worst_hold] \
    $hold_misses $violations [expr {$estimated ? ", estimated from placement" : ""}]]

if {[dict size $limits] == 0} {
    exit 0
}

# Hold the tree to the limits. Levels do not depend on the corner, while
# the delay limit applies to the corner read.
puts "scan_en: checking [join [lmap {name value} $limits {string cat "$name=$value"}] {, }]"
if {[llength $missed] > 0} {
    fail "[llength $missed] SE pins are not reached from the port through buffers and inverters"
}
if {[dict exists $limits MAX_LEVELS] && $most_levels > [dict get $limits MAX_LEVELS]} {
    fail "$most_levels levels at $deepest, limit [dict get $limits MAX_LEVELS]"
}
if {[dict exists $limits MAX_DELAY_PS]} {
    set limit [dict get $limits MAX_DELAY_PS]
    if {$after_late == -1e9} {
        fail "no arrival after the port to hold to $limit ps"
    } elseif {[llength $untimed] > 0} {
        fail "[llength $untimed] SE pins are untimed in mode $mode"
    } elseif {$after_late > $limit} {
        fail [format "latest arrival %.1f ps after the port at %s, limit %s ps" $after_late $corner $limit]
    }
}
if {[llength $failures] > 0} {
    puts "check-scan-enable: FAIL"
    exit 1
}
puts "check-scan-enable: PASS"
