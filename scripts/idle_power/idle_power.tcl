# Idle power against full load

source flow/setup.tcl
puts "power: cells at the slow corner (SS), as the flow reads them"
load_design $::env(DATABASE)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set limit $::env(LIMIT)

# Parasitics from sign-off when given, else estimated from placement
set_wire_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    puts "power: reading $::env(SPEF)"
    read_spef $::env(SPEF)
} else {
    puts "power: estimating parasitics from placement"
    estimate_parasitics -placement
}

# Find the SRAM macros, which the limit leaves out
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [sta::find_instance [$inst getName]]
    }
}
puts "power: [llength $macros] SRAM macros left out of the standard-cell figure"

# Count the pins that can carry activity
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
}
incr pins [llength [$block getBTerms]]

# Read one window and return its standard-cell power in mW
proc window_power {name vcd} {
    global scene macros pins
    puts "power: reading $vcd"
    sta::redirect_string_begin
    read_vcd -scope idle_power_replay/dut $vcd
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    regexp {vcd\s+(\d+)} $annotation -> annotated
    set coverage [expr {double($annotated) / $pins}]
    puts [format "power: %s: %d of %d pins annotated from the window (%.1f%%)" \
        $name $annotated $pins [expr {100.0 * $coverage}]]
    if {$coverage < 0.95} {
        puts "power: $name: fewer than 95% of the pins have activity from the window"
        incr ::failures
    }

    set total [lindex [sta::design_power $scene] 3]
    set macro_power 0.0
    foreach macro $macros {
        set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
    }
    set cells [expr {1000.0 * ($total - $macro_power)}]
    puts [format "power: %s: standard cells %.4f mW, SRAM macros %.4f mW, total %.4f mW" \
        $name $cells [expr {1000.0 * $macro_power}] [expr {1000.0 * $total}]]
    return $cells
}

set failures 0
set workload [window_power workload $::env(WORKLOAD_VCD)]
set results {}
foreach name {idle idle_started} variable {IDLE_VCD IDLE_STARTED_VCD} {
    lappend results $name [window_power $name $::env($variable)]
}

# Compare each idle state with full load
if {$workload <= 0.0} {
    puts "power: the workload window has no standard-cell power"
    incr failures
} else {
    foreach {name cells} $results {
        set ratio [expr {$cells / $workload}]
        set verdict [expr {$ratio <= $limit ? "within" : "over"}]
        puts [format "power: %s: %.2f%% of full load, %s the limit of %.1f%%" \
            $name [expr {100.0 * $ratio}] $verdict [expr {100.0 * $limit}]]
        if {$ratio > $limit} {
            incr failures
        }
    }
}

if {$failures} {
    puts "power: FAIL"
    exit 1
}
puts "power: PASS"
