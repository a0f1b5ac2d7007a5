# Threshold swaps for the routed ECO

# Slack of a pin, with a pin that no path reaches read as met
proc eco_pin_slack {pin side} {
    set slack [get_property $pin [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e9
    }
    return $slack
}

# Master of the same function at another threshold, or NULL
proc eco_twin {inst flavors flavor} {
    if {![regexp "^(.*)_ASAP7_75t_($flavors)\$" [[$inst getMaster] getName] -> base]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
}

# Swap the driving cells of paths under the setup target to their SLVT
# twins. A twin has the same footprint and pins, so no cell moves and no
# wire changes.
proc eco_setup_swaps {target log} {
    set swaps 0
    for {set round 0} {$round < 20} {incr round} {
        set changed 0
        foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 \
                          -endpoint_path_count 1 -slack_max $target] {
            foreach point [get_property $path points] {
                set iterm [sta::sta_to_db_pin [get_property $point pin]]
                if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set twin [eco_twin $inst {R|L} SL]
                if {$twin eq "NULL"} {
                    continue
                }
                $inst swapMaster $twin
                puts $log "swapped [$inst getName] [$twin getName] for setup"
                incr changed
            }
        }
        incr swaps $changed
        if {$changed == 0} {
            break
        }
    }
    return $swaps
}

# Swap the drivers of nets whose slew is within 10 ps of Liberty's 320 ps
# limit to SLVT, for the same reason. The tighter limit holds in this
# process only.
proc eco_slew_swaps {log} {
    set swapped {}
    set_max_transition 310 [current_design]
    with_output_to_variable slew_report {
        report_check_types -max_slew -violators -max_count 1000 -no_line_splits
    }
    foreach line [split $slew_report \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set inst [$other getInst]
            set twin [eco_twin $inst {R|L} SL]
            if {$twin ne "NULL" && [lsearch -exact $swapped [$inst getName]] < 0} {
                $inst swapMaster $twin
                lappend swapped [$inst getName]
                puts $log "swapped [$inst getName] [$twin getName] for slew"
            }
        }
    }
    return [llength $swapped]
}

# Endpoints under the hold target at any corner, ports included
proc eco_hold_endpoints {target limit} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count $limit \
                      -endpoint_path_count 1 -slack_max $target] {
        set name [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $endpoints $name] < 0} {
            lappend endpoints $name
        }
    }
    return $endpoints
}

# Slow the cells of each hold path to a higher threshold where the setup
# slack through them stays above setup_keep. This too keeps every
# footprint and wire.
proc eco_hold_swaps {endpoints target setup_keep log} {
    set swaps 0
    set slower {SL L L R}
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set before [eco_pin_slack $pin min]
        for {set attempt 0} {$attempt < 10 && [eco_pin_slack $pin min] < $target} {incr attempt} {
            set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
            set swapped 0
            foreach point [get_property $path points] {
                set iterm [sta::sta_to_db_pin [get_property $point pin]]
                if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set old [$inst getMaster]
                if {![regexp {_ASAP7_75t_(SL|L)$} [$old getName] -> flavor]} {
                    continue
                }
                set new [eco_twin $inst $flavor [dict get $slower $flavor]]
                if {$new eq "NULL"} {
                    continue
                }
                set current [eco_pin_slack $pin min]
                $inst swapMaster $new
                set output [get_pins [get_full_name [get_property $point pin]]]
                if {[eco_pin_slack $output max] < $setup_keep || [eco_pin_slack $pin min] <= $current} {
                    $inst swapMaster $old
                    continue
                }
                puts $log "swapped [$inst getName] [$new getName] for the hold of $name"
                incr swaps
                set swapped 1
                break
            }
            if {!$swapped} {
                break
            }
        }
        set line [format "%s: hold %.2f ps before, %.2f ps after the swaps" $name $before [eco_pin_slack $pin min]]
        puts $log $line
        puts "eco: $line"
    }
    return $swaps
}
