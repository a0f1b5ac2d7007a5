# Floorplan and scan check

source $::env(SETTINGS)
set failures 0
set section_failures 0

proc fail {message} {
    puts "check: FAIL $message"
    incr ::failures
}

proc pass {message} {
    if {$::failures == $::section_failures} {
        puts "check: pass $message"
    }
    set ::section_failures $::failures
}

proc open_database {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "cannot read $path: $message"
        puts "check-floorplan: FAIL"
        exit 1
    }
    return $db
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Databases
set floorplan_db [open_database $::env(FLOORPLAN_DB)]
set placed_db [open_database $::env(PLACED_DB)]
set floorplan [[$floorplan_db getChip] getBlock]
set block [[$placed_db getChip] getBlock]
set dbu [[$placed_db getTech] getDbUnitsPerMicron]
puts "check: floorplan $::env(FLOORPLAN_DB), placed $::env(PLACED_DB), settings $::env(SETTINGS)"

# Apply a test case's edit to the placed database
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    puts "check: applying $::env(EDIT)"
    if {[catch {source $::env(EDIT)} message]} {
        fail "cannot apply $::env(EDIT): $message"
        puts "check-floorplan: FAIL"
        exit 1
    }
}

# Utilization of the synthesized cells and macros at the floorplan. The
# core is snapped to whole rows and sites, which moves it by under 0.1
# points, so half a point is allowed.
set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core [$floorplan getCoreArea]
set percent [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($percent - 100.0 * $utilization) > 0.5} {
    fail [format "utilization %.2f%% at the floorplan, target %.1f%%" $percent [expr {100.0 * $utilization}]]
}
pass [format "utilization %.2f%% at the floorplan" $percent]

# Outline. Snapping the core to rows (0.27 um) and sites (0.054 um) moves
# the ratio by under 0.2%, so 0.5% is allowed.
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio / $aspect - 1) > 0.005} {
    fail [format "outline %.3f x %.3f um, ratio %.4f, target %.2f" [um [$die dx]] [um [$die dy]] $ratio $aspect]
}
set floorplan_die [$floorplan getDieArea]
if {[$floorplan_die dx] != [$die dx] || [$floorplan_die dy] != [$die dy]} {
    fail "the placed outline differs from the floorplan"
}
pass [format "outline %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]

# Macros in slot and FIFO order
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set banks [macros_of $block fakeram_256x128]
set fifos [macros_of $block fakeregfile_128x64]
set macros [concat $banks $fifos]
if {[llength $banks] < 3 || [llength $fifos] != 4} {
    fail "[llength $banks] mask banks and [llength $fifos] FIFO macros found"
}

# Orientations as planned
foreach group [list $banks $fifos] plan [list $bank_orientations $fifo_orientations] {
    foreach inst $group expected [lrange $plan 0 [llength $group]-1] {
        if {[$inst getOrient] ne $expected} {
            fail "[$inst getName] is [$inst getOrient], planned $expected"
        }
    }
}
pass "[llength $macros] macro orientations checked"

# Keep-outs: each macro flush with the core edge or a channel away, and
# likewise from every other macro it faces; no cell inside a halo
set core [$block getCoreArea]
set channel [expr {round($channel_width * $dbu) - 10}]
set halo [expr {round($macro_halo * $dbu)}]
proc gap_ok {gap} {
    return [expr {$gap <= 2 * $::halo || $gap >= $::channel}]
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                             south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {![gap_ok $gap]} {
            fail [format "%s leaves %.2f um of rows to the %s core edge" $name [um $gap] $side]
        }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
        set overlap_x [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
        if {$overlap_y > 0 && [$next xMin] >= [$box xMax] && ![gap_ok [expr {[$next xMin] - [$box xMax]}]]} {
            fail [format "%s and %s stand %.2f um apart" $name [$other getName] [um [expr {[$next xMin] - [$box xMax]}]]]
        }
        if {$overlap_x > 0 && [$next yMin] >= [$box yMax] && ![gap_ok [expr {[$next yMin] - [$box yMax]}]]} {
            fail [format "%s and %s stand %.2f um apart" $name [$other getName] [um [expr {[$next yMin] - [$box yMax]}]]]
        }
    }
}
# Halos: covered by a blockage and free of rows. Once the cells are
# legalized, none may overlap a halo either; global placement still lets a
# few cells overlap macros, which detailed placement moves out.
proc halo_box {macro} {
    set box [$macro getBBox]
    return [list [expr {[$box xMin] - $::halo}] [expr {[$box yMin] - $::halo}] \
        [expr {[$box xMax] + $::halo}] [expr {[$box yMax] + $::halo}]]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
foreach macro $macros {
    lassign [halo_box $macro] x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "the halo of [$macro getName] has no placement blockage"
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            fail "row [$row getName] runs into the halo of [$macro getName]"
            break
        }
    }
}
set rows {}
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getSite]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]] || ([$box xMin] - [$core xMin]) % $site_width} {
        set legal 0
        break
    }
}
if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        foreach macro $macros {
            if {[overlaps [$inst getBBox] {*}[halo_box $macro]]} {
                incr intruders
                if {$intruders <= 5} {
                    fail "[$inst getName] lies inside the halo of [$macro getName]"
                }
            }
        }
    }
} else {
    puts "check: note cells are not legalized yet, so halos are judged by rows and blockages"
}
pass "macro spacing and halos checked"

# Pin edges per interface
proc expected_edge {name} {
    foreach {pattern edge} $::pin_edges {
        if {[string match $pattern $name]} {
            return $edge
        }
    }
    return ""
}
set wrong 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected [expected_edge $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "$name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge ""
    if {[$box xMin] <= [$die xMin]} { set edge west }
    if {[$box xMax] >= [$die xMax]} { set edge east }
    if {[$box yMin] <= [$die yMin]} { set edge south }
    if {[$box yMax] >= [$die yMax]} { set edge north }
    if {$expected eq "" || $edge ne $expected} {
        incr wrong
        if {$wrong <= 10} {
            fail "$name is on the [expr {$edge eq {} ? {inside} : $edge}] edge, planned [expr {$expected eq {} ? {none} : $expected}]"
        }
    }
}
if {$wrong > 10} {
    fail "[expr {$wrong - 10}] more pins on the wrong edge"
}
pass "[llength [$block getBTerms]] pin edges checked"

# Routing layers: signals up to the specification's top layer, supply
# pins on M9 above it
set tech [$placed_db getTech]
set top [[$tech findLayer $max_signal_layer] getRoutingLevel]
if {$max_signal_layer ne "M7"} {
    fail "the flow routes signals up to $max_signal_layer, the limit is M7"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        if {[$net getName] ni {VDD VSS}} {
            fail "special net [$net getName] is not a supply"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            fail "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}
set supply_pins 0
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} { incr supply_pins }
            }
        }
    }
}
if {$supply_pins == 0} {
    fail "no supply pins on M9"
}
pass "signal layers up to $max_signal_layer, $supply_pins supply pins on M9"

# Scan chains: eight, balanced, with a lockup latch at each clock change
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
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
    return ""
}

# Scan input fed by a net, through any buffers that repair inserted
proc next_in_chain {net} {
    set nets [list $net]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {([regexp {^SDFH} $master] && $pin eq "SI") || ([regexp {^DLL} $master] && $pin eq "D")} {
                    return $iterm
                }
                if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
                    lappend next_nets [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

# Scan output reached from a net through buffers
proc reaches_output {net output} {
    set nets [list $net]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
        set next_nets {}
        foreach net $nets {
            if {$output in [$net getBTerms]} {
                return 1
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                    lappend next_nets [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    return 0
}

# Count the scan registers. Spare flip-flops (spare_*) have a tied clock
# and no chain, so they are left out by name.
set scan_registers 0
set spare_registers 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_registers
    } else {
        incr scan_registers
    }
}
puts "check: $scan_registers scan registers, $spare_registers spare flip-flops skipped by name"
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clock ""
    set reached 0
    while {$net ne "NULL"} {
        set iterm [next_in_chain $net]
        if {$iterm eq "" && [reaches_output $net [$block findBTerm "scan_out\[$chain\]"]]} {
            set reached 1
            break
        }
        if {$iterm eq ""} break
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            set this_clock [clock_root [$inst findITerm CLK]]
            if {$clock ne "" && $this_clock ne $clock} {
                fail "chain $chain changes from $clock to $this_clock at [$inst getName] without a lockup latch"
            }
            set clock $this_clock
            incr length
            set net [[$inst findITerm QN] getNet]
        } else {
            set clock ""
            set net [[$inst findITerm Q] getNet]
        }
        if {$length > $scan_registers} break
    }
    if {!$reached} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    lappend lengths $length
    incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    fail "chains are not balanced: $lengths"
}
if {$chained != $scan_registers} {
    fail "$chained of $scan_registers scan registers are in the chains"
}
pass "$scan_chains chains of $shortest to $longest registers"

if {$failures} {
    puts "check: $failures failures"
    puts "check-floorplan: FAIL"
    exit 1
}
puts "check: floorplan and scan targets met"
puts "check-floorplan: PASS"
