# Scan stitching by location
source flow/setup.tcl
source flow/settings.tcl
load_design $build/5_gplace.odb
read_constraints

# Apply a test case's edit
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "stitch: no clock port found behind [$iterm getName]"
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, with its driver and any input nets
# that are left without loads
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        return
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan registers with their clock domains. Spare flip-flops
# (spare_*) have a tied clock and stay out of the chains.
set registers {}
set spares 0
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        lassign [center $inst] x y
        lappend registers [list $inst $x $y [clock_root [$inst findITerm CLK]]]
    }
}
set total [llength $registers]
puts "stitch: $total scan registers, $spares spare flip-flops skipped by name"

# Cut the die into one vertical stripe a chain, with equal counts
set registers [lsort -integer -index 1 $registers]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set stripe [lrange $registers $first $last]

    # Run up the west half of the stripe and back down the east half, so
    # that both ends of the chain lie near the south edge. Registers of
    # core_clk come first, so that a chain changes clock at most once.
    set middle [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 2 [lrange $stripe 0 $middle-1]]
    set east [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
    set ordered [concat $west $east]
    set by_clock {}
    foreach clock {core_clk pclk} {
        foreach entry $ordered {
            if {[lindex $entry 3] eq $clock} {
                lappend by_clock $entry
            }
        }
    }
    if {[llength $by_clock] != [llength $ordered]} {
        error "stitch: a scan register has a clock other than core_clk or pclk"
    }
    lappend chains $by_clock
}

# Connect the chains, with a lockup latch where the clock changes
set lockup_master [$db findMaster $scan_lockup]
set scan_enable [port_net scan_en]
set lockups 0
set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set previous_clock ""
    set previous_inst ""
    set chain_lockups 0
    foreach entry [lindex $chains $chain] {
        lassign $entry inst x y clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set latched [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latched
            set box [$previous_inst getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            puts $listing "$chain lockup $name"
            set previous $latched
            incr chain_lockups
        }
        [$inst findITerm SI] connect $previous
        puts $listing "$chain [$inst getName]"
        set previous [[$inst findITerm QN] getNet]
        set previous_clock $clock
        set previous_inst $inst
    }

    # Move the scan output from its tie-off to the chain's last register
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$output getNet]
    $output disconnect
    if {$tie_net ne "NULL"} {
        remove_unloaded $tie_net
    }
    $output connect $previous
    set lockups [expr {$lockups + $chain_lockups}]
    puts [format "stitch: chain %d, %d registers, %d lockup latches" $chain \
        [llength [lindex $chains $chain]] $chain_lockups]
}
close $listing
global_connect
puts "stitch: $lockups lockup latches in all"

set_wire_parasitics
estimate_parasitics -placement

report_stage 6_1_stitch
write_db $build/6_1_stitch.odb
puts "stitch: wrote $build/6_1_stitch.odb"
