# Clock tree
source flow/corners.tcl
source flow/mirror_cells.tcl
load_design $build/7_dplace.odb
read_constraints
set_wire_parasitics
set_signal_layers
set block [ord::get_db_block]

proc distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2 +
                  abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
}

# Nets below a clock net through the tree's buffers that drive registers
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                }
            }
        } elseif {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

# Buffer every port, so that no port meets logic directly and the output
# ports are driven by a buffer sized for their load
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Give every tie-off load its own tie cell. The write masks of the four
# FIFO macros share one TIEHI, and that 256-pin net along their pin faces
# leaves the detailed router no path to the neighbouring pins (DRT-0255).
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# Upsize every clock gate to ICGx4. An ICGx1 driving the trunk of its
# region takes 130 ps at SS with a 270 ps slew, and the tree builder then
# pads the other regions to match it.
foreach inst [$block getInsts] {
    if {[regexp {^ICGx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavor]
    }
}

# Hold the root clock gates next to the clock port. Placement spreads them
# towards their enables, and the tree builder would move them to the middle
# of their sinks, so they are fixed for the build.
set port [$block findBTerm core_clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_gates {}
foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend root_gates $inst
    }
}
set x [expr {$port_x - [llength $root_gates] * 1000}]
foreach inst $root_gates {
    $inst setLocation $x [expr {[$core yMin] + 2 * $row_height}]
    set x [expr {$x + 2000}]
}
detailed_placement
foreach inst $root_gates {
    $inst setPlacementStatus FIRM
    puts "cts: root gate [$inst getName] fixed next to core_clk"
}

# Detach SRAM clock pins that share a gated net with registers. The tree
# builder would put them on a macro branch of their own, clocked well ahead
# of the registers. Banks alone on their gate keep their pins, since no
# register shares that net.
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        if {[llength [leaf_nets $net]] == 0} continue
        dict lappend detached $inst [list $iterm $net]
        $iterm disconnect
    }
}
puts "cts: detached the clock pins of [dict size $detached] SRAMs"

# Build the tree from core_clk
puts "cts: building the clock tree"
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
foreach inst $root_gates {
    $inst setPlacementStatus PLACED
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Give each detached SRAM a leaf buffer of its own, beside the leaf nearest
# to it on its own gated tree. Two 25 fF clock pins on a register leaf would
# make that leaf 35 ps late.
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {inst pins} $detached {
    lassign [lindex $pins 0] first_pin root
    set nearest ""
    foreach leaf [leaf_nets $root] {
        set driver [driver_of $leaf]
        if {$driver eq ""} continue
        set gap [distance $driver $first_pin]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $driver
            set nearest_gap $gap
        }
    }
    set leaf_driver [$nearest getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [lindex $pin 0] connect $net
    }
    set pin_box [$first_pin getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked by $name from [$parent getName]"
}
global_connect
detailed_placement

# Give a register that the tree builder hung on a trunk net, beside the
# trunk's buffers, a clock buffer of its own where one is named. Such a
# register is clocked a level ahead of its neighbours.
if {[info exists ::env(CTS_TRUNK_SINK_BUFFER)] && $::env(CTS_TRUNK_SINK_BUFFER) ne ""} {
    set trunk_sinks {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set tree_buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
                    incr tree_buffers
                }
            } elseif {[regexp {^(SDF|DFF|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $inst
            }
        }
        if {$tree_buffers > 0} {
            lappend trunk_sinks {*}$registers
        }
    }
    foreach inst $trunk_sinks {
        set location [[$inst findITerm CLK] getBBox]
        insert_buffer -buffer_cell $::env(CTS_TRUNK_SINK_BUFFER) -load_pins [get_pins "[$inst getName]/CLK"] \
            -buffer_name clkbuf_trunk_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _] \
            -location [list [expr {[$location xMin] / 1000.0}] [expr {[$location yMin] / 1000.0}]]
        puts "cts: [$inst getName] on a trunk net, given a clock buffer"
    }
    puts "cts: [llength $trunk_sinks] registers on trunk nets given a clock buffer"
    detailed_placement
}
estimate_parasitics -placement

# Clock pins of registers and SRAMs below a clock net
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
            set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[clock_sinks $next]
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Middle of the latest slow-corner arrivals below a root gate
proc gate_window {gate} {
    set low 1e9
    set high -1e9
    foreach name [clock_sinks [[$gate findITerm GCLK] getNet]] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

# Delay the early root gates. Their trees differ in depth, and the tree
# builder leaves up to 100 ps between them. Each step puts one more buffer
# in front of the gate until its window centre is within 8 ps of the latest.
set windows {}
foreach gate $root_gates {
    dict set windows $gate [gate_window $gate]
}
set target -1e9
dict for {gate window} $windows {
    set target [expr {max($target, ([lindex $window 0] + [lindex $window 1]) / 2)}]
}
set delay_cell BUFx2_ASAP7_75t_L
foreach gate $root_gates {
    set clock_pin "[$gate getName]/CLK"
    for {set step 0} {$step < 12} {incr step} {
        lassign [gate_window $gate] low high
        set centre [expr {($low + $high) / 2}]
        if {$centre > $target - 8} break
        set location [[$gate findITerm CLK] getBBox]
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $clock_pin] \
            -buffer_name clkdelay_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_$step \
            -location [list [expr {[$location xMin] / 1000.0}] [expr {[$location yMin] / 1000.0}]]
        estimate_parasitics -placement
    }
    lassign [gate_window $gate] low high
    puts [format "cts: %s, %d delay buffers, sinks %.1f to %.1f ps" [$gate getName] $step $low $high]
}

puts "cts: legalizing the tree"
detailed_placement
estimate_parasitics -placement
report_stage 8_cts_tree
report_clock_skew -setup > $reports/8_cts_skew.txt
report_clock_skew -hold >> $reports/8_cts_skew.txt
foreach corner $corners {
    report_clock_latency -clocks core_clk -scenes $corner >> $reports/8_cts_skew.txt
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set_repair_cells

puts "cts: repairing setup"
repair_timing -setup -repair_tns 100 -max_passes 10
# Repair hold at both corners with 10 ps over the constraint. It covers the
# 4 to 6 ps that hold loses when the block is timed flat in a top, and the
# difference between estimated and extracted parasitics.
puts "cts: repairing hold"
set hold_cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set hold_cells [expr {[llength [$block getInsts]] - $hold_cells_before}]

# Recover setup lost to the hold buffers, keeping them
repair_timing -setup -skip_buffer_removal -repair_tns 100 -max_passes 5
puts "cts: hold repair added $hold_cells cells"

puts "cts: legalizing"
detailed_placement
mirror_cells
check_placement -verbose
source flow/slices.tcl
if {[check_slices] != 0} {
    error "cts: MAC array registers are off their slots"
}

estimate_parasitics -placement
report_stage 8_cts
set report [open $reports/8_cts.txt a]
puts $report "hold repair added $hold_cells cells"
close $report
report_worst_paths 8_cts
report_clock_skew -setup > $reports/8_cts_skew.txt
report_clock_skew -hold >> $reports/8_cts_skew.txt
foreach corner $corners {
    report_clock_latency -clocks core_clk -scenes $corner >> $reports/8_cts_skew.txt
}
write_db $build/8_cts.odb
puts "cts: wrote $build/8_cts.odb"
