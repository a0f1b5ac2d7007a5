# OpenROAD stage setup

set design yumberry_ks
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# The kit's Liberty files warn on every output timing group
suppress_message STA 1212

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeregfile_128x64}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# Slow corner timing views
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $libdir/$macro.lib
}

# Load the previous stage
proc load_design {path} {
    puts "flow: reading $path"
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        read_verilog $path
        link_design $::design
    }
}

# Read the functional constraints with scan enable left free
proc read_constraints {} {
    set ::flow_scan_free 1
    read_sdc constraints/func.sdc
}

# Wire parasitics
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
    # Give M8 and M9 a resistance, because the kit leaves them without one
    # and the grid analysis stops on that (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Signal routing layers
proc set_signal_layers {} {
    source flow/settings.tcl
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
}

# Write the stage report
proc report_stage {stage} {
    set block [ord::get_db_block]
    set cells 0
    set flops 0
    set buffers 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[string match {*_SL} $name]} { incr slvt }
        if {[regexp {^(DFF|SDF)} $name]} { incr flops }
        if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set report [open $::reports/$stage.txt w]
    puts $report "stage $stage"
    puts $report [format "core %.2f x %.2f um" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    puts $report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
    puts $report "cells $cells, flip-flops $flops, buffers $buffers, without buffers [expr {$cells - $buffers}]"
    puts $report [format "SLVT %.1f%% of cells" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    foreach clock {core_clk apb_clk} {
        set path [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
        set wns [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        puts $report "$clock WNS $wns ps"
    }
    puts $report [format "TNS %.1f ps, WNS %.1f ps (SS, 5%% derate)" [total_negative_slack -max] [worst_negative_slack -max]]
    close $report
    set report [open $::reports/$stage.txt]
    puts -nonewline [read $report]
    close $report
}

# Write the worst core_clk paths, one for each endpoint
proc report_worst_paths {stage {count 5}} {
    set report [open $::reports/${stage}_paths.txt w]
    foreach path [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count $count \
                      -unique_paths_to_endpoint] {
        puts $report [format "%-70s %-70s %8.1f" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $report
    report_checks -path_group core_clk -path_delay max -fields {fanout cap slew} -digits 1 \
        > $::reports/${stage}_worst.txt
}
