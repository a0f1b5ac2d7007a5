# Placement checks for CI
source flow/setup.tcl
set database $::env(DATABASE)
load_design $database
set block [ord::get_db_block]

# Apply a test case's edit
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "ci: FAIL $message"
    incr ::failures
}

# Record every object query of the constraints that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::ci_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::ci_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

# Constraints as signed off, one mode a session
set mode $::env(MODE)
puts "ci: reading constraints/$mode.sdc"
read_sdc constraints/$mode.sdc
foreach query $unmatched {
    fail "$mode.sdc: $query matches nothing"
}

# Unconstrained endpoints, unclocked registers, loops and clock problems,
# in the mode whose constraints were read
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]

# Leave out the spare flip-flops' clock pins, which are tied off until
# a metal-only change uses them
set kept {}
set spare_clocks 0
foreach line [split $setup_report \n] {
    if {[regexp {^\s+spare_\d+_flop_\d+/CLK$} $line]} {
        incr spare_clocks
    } else {
        lappend kept $line
    }
}
set unclocked_header {^Warning: There are (\d+) unclocked register/latch pins\.$}
set setup_report {}
foreach line $kept {
    if {[regexp $unclocked_header $line -> count]} {
        if {$count == $spare_clocks} continue
        set line "Warning: There are [expr {$count - $spare_clocks}] other unclocked register/latch pins."
    }
    lappend setup_report $line
}
set setup_report [string trim [join $setup_report \n]]
puts "ci: $spare_clocks unclocked clock pins of spare flip-flops skipped by name"
if {$setup_report ne ""} {
    puts $setup_report
    fail "$mode.sdc: check_setup reports unconstrained or unclocked paths"
}

# Macros: fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "ci: checking [llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst &&
            [[$other getBBox] xMin] < [$box xMax] && [[$other getBBox] xMax] > [$box xMin] &&
            [[$other getBBox] yMin] < [$box yMax] && [[$other getBBox] yMax] > [$box yMin]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on its net. The grid itself and the macros'
# pins are checked for connection in the power grid stage, since placed
# cells reach the rails only once they are legalized.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr loose
            if {$loose <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$loose > 10} {
    fail "[expr {$loose - 10}] more supply pins are unconnected"
}

if {$failures} {
    puts "ci: $failures checks failed on $database"
    puts "check-ci-placement: FAIL"
    exit 1
}
puts "ci: constraints, macros and supplies pass on $database"
puts "check-ci-placement: PASS"
