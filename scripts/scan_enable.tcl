# Scan enable report
source flow/corners.tcl
set database $::env(DATABASE)
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/$mode.sdc"}]
set corner [lindex $corners 0]

puts "scan_en: reading $database, mode $mode from $sdc, corner $corner"
read_db $database
set_wire_parasitics
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::flow_scan_free 0
read_sdc $sdc
set block [ord::get_db_block]

# Walk the buffer tree from the port
set tree_nets {}
set tree_buffers 0
set leaves {}
set other_loads {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            incr tree_buffers
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            lappend leaves "[$inst getName]/SE"
        } else {
            lappend other_loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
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
puts [format "scan_en: %s %s: %d of %d SE pins constant, %d timed, arrival %s to %s ps, worst slew %.1f ps,\
    largest load %.1f fF (%s), setup %s ps (%d under 0), hold %s ps (%d under 0), %d limit violations" \
    $mode $corner $constant [llength $leaves] $timed [figure $first_early] [figure $worst_late] $worst_slew \
    [expr {$worst_load * 1e15}] $worst_load_net [figure $worst_setup] $setup_misses [figure $worst_hold] $hold_misses $violations]
