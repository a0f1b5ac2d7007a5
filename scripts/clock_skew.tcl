# Core clock skew check
source flow/corners.tcl
set database $::env(DATABASE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set failures 0

proc fail {message} {
    puts "skew: FAIL $message"
    incr ::failures
}

puts "skew: reading $database at corner $corners, mode $mode"
if {[catch {read_db $database} message]} {
    puts "skew: cannot read $database: $message"
    puts "skew: FAIL"
    exit 1
}
set block [ord::get_db_block]

# Apply an edit to the loaded database first, for the negative test
if {[info exists ::env(EDIT)]} {
    puts "skew: applying $::env(EDIT)"
    source $::env(EDIT)
}

set ::clock_tree_built 1
set ::flow_scan_free 0
read_sdc constraints/$mode.sdc
set_wire_parasitics

# Parasitics: a given SPEF, else extraction of a routed database, else the
# placement estimate
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    puts "skew: reading parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} elseif {$routed} {
    # Annotate the extraction through a SPEF, since the extractor's own
    # corner reaches no timing corner
    puts "skew: extracting parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $database] skew_$corners.spef]
    write_spef $spef
    read_spef $spef
} else {
    puts "skew: estimating parasitics from placement"
    estimate_parasitics -placement
}

# Clock pins of every register and SRAM on core_clk
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[lsearch -exact [get_property $pin clocks] [get_clocks core_clk]] >= 0} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
}
puts "skew: [dict size $sinks] register and SRAM clock pins on core_clk"
if {[dict size $sinks] < 1000} {
    fail "too few clock pins found on core_clk"
}

# Spread of the late rising arrivals
set earliest ""
set latest ""
set unclocked 0
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e20 || $arrival > 1e20} {
        incr unclocked
        if {$unclocked <= 10} {
            puts "skew: no clock arrival at $name"
        }
        continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list $name $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $name $arrival]
    }
}
if {$unclocked} {
    fail "$unclocked clock pins have no arrival from core_clk"
}
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
puts [format "skew: earliest %7.1f ps at %s" [lindex $earliest 1] [lindex $earliest 0]]
puts [format "skew: latest   %7.1f ps at %s" [lindex $latest 1] [lindex $latest 0]]
puts [format "skew: core_clk skew %.1f ps at %s, limit %.1f ps" $skew $corners $limit]
if {$skew > $limit} {
    fail [format "core_clk skew %.1f ps exceeds %.1f ps" $skew $limit]
}

# Clock-path slew, where the constraints limit it. Every pin on a net of
# the clock tree is measured, gates and SRAM pins included.
set slew_limit ""
foreach file [glob constraints/*.sdc] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} continue
        foreach word [lrange $words 1 end] {
            if {[string is double -strict $word]} {
                set slew_limit $word
                break
            }
        }
    }
    close $handle
}
if {$slew_limit eq ""} {
    puts "skew: the constraints set no clock-path slew limit, so slew is not measured"
} else {
    # Nets of the tree, from the clock ports through buffers, inverters
    # and clock gates
    set pending [list [[$block findBTerm core_clk] getNet] [[$block findBTerm pclk] getNet]]
    set tree_nets {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $tree_nets [$net getName]]} continue
        dict set tree_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    set worst_slew 0.0
    set over 0
    set measured 0
    dict for {name net} $tree_nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            incr measured
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set worst_slew [expr {max($worst_slew, $slew)}]
            if {$slew > $slew_limit} {
                incr over
                if {$over <= 10} {
                    puts [format "skew: slew %.1f ps at %s" $slew [get_full_name $pin]]
                }
            }
        }
    }
    puts [format "skew: clock-path slew worst %.1f ps over %d pins, limit %s ps" $worst_slew $measured $slew_limit]
    if {$over} {
        fail "$over clock-tree pins exceed the $slew_limit ps slew limit"
    }
}

if {$failures} {
    puts "skew: FAIL"
    exit 1
}
puts "skew: PASS"
