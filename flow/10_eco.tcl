# Setup and hold ECO on the routed database
source flow/corners.tcl
source flow/eco_swaps.tcl
source flow/eco_route.tcl
load_design $build/10_route.odb
set_wire_parasitics
set_signal_layers
set_repair_cells
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $build/10_route.spef
}
set ::clock_tree_built 1
read_constraints
report_stage 10_eco_before

# Targets in ps, each settable from the environment
proc eco_setting {name default} {
    set value $default
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
    }
    if {![string is double -strict $value]} {
        error "eco: $name is '$value', not a number of ps"
    }
    return $value
}
set setup_target [eco_setting ECO_SETUP_TARGET_PS 3.0]
set hold_target [eco_setting ECO_HOLD_TARGET_PS 3.0]

# Endpoints that swaps leave under the floor get delay cells up to the
# target. The default target of 3 ps is a margin over sign-off's 0, so only
# endpoints under 0 get cells. A raised target is a requirement of the top,
# where hold reads worse than in the block alone, so every endpoint under it
# gets cells.
set default_floor [expr {$hold_target > 3.0 ? $hold_target : 0.0}]
set hold_floor [eco_setting ECO_HOLD_FLOOR_PS $default_floor]
set setup_keep 10.0
set delay_cell HB1xp67_ASAP7_75t_R
set max_cells_an_endpoint 4
set max_endpoints 2000
set max_delay_endpoints 200
puts "eco: setup target $setup_target ps, hold target $hold_target ps, delay cells under $hold_floor ps"

set log [open $reports/10_eco_changes.txt w]
puts $log "targets: setup $setup_target ps, hold $hold_target ps, delay cells under $hold_floor ps,\
    setup kept above $setup_keep ps"

# Swap for setup and slew. A threshold swap keeps every wire, so its slack
# is the extracted one, and the flow's figures lie within 1 ps of
# sign-off's.
set setup_swaps [eco_setup_swaps $setup_target $log]
set worst_setup [corner_slack [lindex $corners 0] max]
puts "eco: $setup_swaps cells swapped to SLVT, setup WNS $worst_setup ps at [lindex $corners 0]"
set slew_swaps [eco_slew_swaps $log]
puts "eco: $slew_swaps drivers swapped to SLVT for slew"

# Find the hold endpoints under the target at any corner
set endpoints [eco_hold_endpoints $hold_target $max_endpoints]
puts "eco: [llength $endpoints] endpoints under the hold target of $hold_target ps"
if {[llength $endpoints] >= $max_endpoints} {
    error "eco: $max_endpoints or more hold endpoints; this is a job for the flow's hold repair, not an ECO"
}

# Slow hold paths by threshold
set hold_swaps [eco_hold_swaps $endpoints $hold_target $setup_keep $log]
puts "eco: $hold_swaps hold swaps"

# Collect the endpoints under the floor. The ECO does not buffer ports.
set short {}
set unfixed {}
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend unfixed $name
        puts $log "$name: a port, left as it is"
    } elseif {[eco_pin_slack $pin min] < $hold_floor} {
        lappend short $name
    }
}
puts "eco: [llength $short] endpoints under the floor of $hold_floor ps take delay cells"
if {[llength $short] >= $max_delay_endpoints} {
    error "eco: $max_delay_endpoints or more endpoints need delay cells; this is a job for the flow's hold repair"
}

# Put delay cells in front of them, up to the target. The fillers make
# room and the incremental global route records every net that changes.
set inserted {}
set markers 0
if {[llength $short] > 0} {
    remove_fillers
    global_route -start_incremental
}
set count 0
foreach name $short {
    set pin [get_pins $name]
    set before [eco_pin_slack $pin min]
    set cells 0
    while {[eco_pin_slack $pin min] < $hold_target && $cells < $max_cells_an_endpoint} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lassign [$inst getLocation] x y
        # insert_buffer appends a number to the names given
        set buffer [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [expr {double($x) / 1000}] [expr {double($y) / 1000}]] \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count]]
        incr count
        if {[eco_pin_slack $pin max] < $setup_keep} {
            # Name the buffer exactly, since remove_buffers without a match
            # strips every buffer of the block
            if {[$block findInst $buffer] eq "NULL"} {
                error "eco: delay cell $buffer was not inserted"
            }
            remove_buffers [get_cells $buffer]
            puts $log "$name: a further delay cell would leave setup under $setup_keep ps"
            break
        }
        lappend inserted $buffer
        incr cells
    }
    set after [eco_pin_slack $pin min]
    puts $log [format "%s: hold %.2f ps before, %.2f ps after %d delay cells (unrouted), setup %.2f ps" \
        $name $before $after $cells [eco_pin_slack $pin max]]
    if {$after < $hold_floor} {
        lappend unfixed $name
    }
}
puts "eco: [llength $inserted] delay cells ($delay_cell) inserted"

if {[llength $short] > 0} {
    # Legalize the new cells alone: every other cell keeps its place
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $inserted [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Nets on the new cells' pins, which the route must redo
    set changed {}
    foreach name $inserted {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend changed [[$iterm getNet] getName]
            }
        }
    }
    set changed [lsort -unique $changed]

    # Route the changed nets globally. The router destroys the wires of the
    # nets that it routes again.
    global_route -end_incremental -verbose
    set unrouted [eco_unrouted_nets]
    set others {}
    foreach name $unrouted {
        if {[lsearch -exact $changed $name] < 0} {
            lappend others $name
        }
    }
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            error "eco: net $name changed but kept its wire through the global route"
        }
    }
    puts "eco: [llength $unrouted] nets to route, [llength $changed] of them changed by the ECO"
    puts $log "global route: [llength $changed] changed nets, [llength $others] other nets without a wire"
    foreach name $others {
        puts $log "global route: $name has no wire"
    }

    # Route with the clock tree's double-spacing rules taken off, and put
    # them back afterwards. Read back from the database, the tree's wires
    # beside the rails are checked against those rules and give markers that
    # no iteration clears. Sign-off holds such nets to the LEF's spacing.
    if {[llength $unrouted] > 0} {
        set rules {}
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL"} {
                lappend rules $net $rule
                $net setNonDefaultRule NULL
            }
        }
        puts "eco: [expr {[llength $rules] / 2}] nets routed without their non-default rule"
        set markers [eco_detailed_route $reports/10_eco_drc.rpt $log]
        foreach {net rule} $rules {
            $net setNonDefaultRule $rule
        }
        puts "eco: $markers DRC markers from the router"
    }

    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
        FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
}
puts $log "hold swaps $hold_swaps, delay cells inserted [llength $inserted], endpoints left under the floor [llength $unfixed]"

check_placement -verbose
source flow/slices.tcl
if {[check_slices] != 0} {
    error "eco: MAC array registers are off their slots"
}

# Extract in an OpenROAD process of its own. Extraction rewrites the wires
# and drops the router's patches, so this process must never run it: its
# database is written again after the last swaps.
write_db $build/final.odb
puts "eco: extracting parasitics of $build/final.odb"
exec openroad -no_splash -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
read_constraints
report_stage 10_eco_routed

# Swap once more on the extracted wires, which neither moves a cell nor
# changes a wire
set late_setup_swaps [eco_setup_swaps $setup_target $log]
set late_slew_swaps [eco_slew_swaps $log]
set late_endpoints [eco_hold_endpoints $hold_target $max_endpoints]
set late_hold_swaps [eco_hold_swaps $late_endpoints $hold_target $setup_keep $log]
puts "eco: after the route, $late_setup_swaps setup swaps, $late_slew_swaps slew swaps,\
    $late_hold_swaps hold swaps on [llength $late_endpoints] endpoints"
puts $log "after the route: $late_setup_swaps setup swaps, $late_slew_swaps slew swaps,\
    $late_hold_swaps hold swaps on [llength $late_endpoints] endpoints under the hold target"
close $log

report_stage 10_eco
report_worst_paths 10_eco
set report [open $reports/10_eco.txt a]
puts $report "delay cells [llength $inserted], router DRC markers $markers"
close $report

write_db $build/final.odb
write_def $build/final.def
puts "eco: wrote $build/final.odb and $build/final.def"

# Stop on any miss left
if {$markers > 0} {
    error "eco: the router left $markers DRC markers"
}
foreach corner $corners {
    foreach side {max min} {
        set slack [corner_slack $corner $side]
        if {$slack ne "none" && $slack < 0} {
            error "eco: [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps at $corner after the ECO"
        }
    }
}
