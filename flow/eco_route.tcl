# Incremental route for the routed ECO

# Signal nets with two or more pins and no wire
proc eco_unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Net of a pin named by the router, an instance pin or a port
proc eco_pin_net {name} {
    set block [ord::get_db_block]
    set split [string last / $name]
    if {$split > 0} {
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
            if {$iterm ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    return NULL
}

# Markers in a router DRC report. Each marker opens with its type.
proc eco_count_markers {path} {
    set markers 0
    if {[file exists $path]} {
        set report [open $path]
        foreach line [split [read $report] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $report
    }
    return $markers
}

# Signal nets named by the markers of a router DRC report
proc eco_marker_nets {path} {
    set names {}
    set report [open $path]
    foreach line [split [read $report] \n] {
        if {![string match "srcs:*" [string trim $line]]} {
            continue
        }
        # Keep the escapes in the names, as the database holds them
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} {
                lappend names $name
            }
        }
    }
    close $report
    return [lsort -unique $names]
}

# Destroy the wires of the named nets, which keep their guides
proc eco_free_nets {names} {
    set freed {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: the router names net $name, which the database does not hold"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend freed $name
        }
    }
    return $freed
}

# Run the detailed router on the nets without wires. A routed block can
# stop it with DRT-1231 on a pin of a net that the ECO did not touch. Each
# such net loses its wire too, and the router runs again. Markers left at
# the end lie where a new wire was laid over an old one, which the router's
# later iterations do not undo, so the nets on both sides lose their wires
# and are routed again together.
proc eco_detailed_route {drc_report log} {
    set attempts 4
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set transcript $::build/logs/10_eco_route_$attempt.log
        puts "eco: detailed routing, attempt $attempt, on $::env(THREADS) threads"
        file delete $drc_report
        set start [clock seconds]
        set failed [catch {
            tee -file $transcript [list detailed_route -output_drc $drc_report \
                -droute_end_iter 64 -save_guide_updates -verbose 1]
        } message]
        set seconds [expr {[clock seconds] - $start}]

        # Markers by router iteration
        set channel [open $transcript]
        set text [read $channel]
        close $channel
        set iteration ""
        foreach line [split $text \n] {
            if {[regexp {Start (\d+)\S* (\S+) (?:tiles )?iteration} $line -> iteration]} {
                continue
            }
            if {[regexp {Number of violations = (\d+)} $line -> count] && $iteration ne ""} {
                puts $log "route attempt $attempt: iteration $iteration, $count markers"
            }
        }
        puts $log "route attempt $attempt: $seconds s"
        puts "eco: attempt $attempt took $seconds s"
        if {!$failed} {
            set markers [eco_count_markers $drc_report]
            puts $log "route attempt $attempt: $markers markers at the end"
            if {$markers == 0 || $attempt == $attempts} {
                return $markers
            }
            set freed [eco_free_nets [eco_marker_nets $drc_report]]
            if {[llength $freed] == 0} {
                return $markers
            }
            foreach name $freed {
                puts $log "route attempt $attempt: $name named by a marker, routed again"
            }
            puts "eco: $markers markers left, [llength $freed] nets on them routed again"
            continue
        }
        if {$message ne "DRT-1231"} {
            error "eco: the detailed router stopped: $message"
        }

        # Free the nets whose pins lost their access
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        set names {}
        foreach {match pin} $pins {
            set net [eco_pin_net $pin]
            if {$net eq "NULL"} {
                error "eco: DRT-1231 names $pin, which has no net"
            }
            lappend names [$net getName]
            puts $log "route attempt $attempt: DRT-1231 on $pin, net [$net getName]"
        }
        set freed [eco_free_nets $names]
        if {[llength $freed] == 0} {
            error "eco: DRT-1231 again on nets that have no wire left"
        }
        puts "eco: DRT-1231 on [llength $freed] nets, whose wires are destroyed for another attempt"
    }
    error "eco: the detailed router stopped with DRT-1231 in its last of $attempts attempts"
}
