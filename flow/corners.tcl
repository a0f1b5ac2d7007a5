# Two-corner stage setup

set design yumberry_ks
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set_thread_count $::env(THREADS)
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

# Timing views by corner, SS for setup and hold, FF for hold. A session
# that writes a view loads one corner alone (CORNERS=ss or CORNERS=ff).
set corners {ss ff}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
# Name the library releases, since the FF corner ships two of SIMPLE RVT
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach corner $corners {
    set process [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        dict for {group release} $releases {
            read_liberty -corner $corner $libdir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    # The macros have a typical view only, derated in the constraints
    foreach macro $macro_masters {
        read_liberty -corner $corner $libdir/$macro.lib
    }
}

proc load_design {path} {
    puts "flow: reading $path"
    read_db $path
}

# Read the functional constraints with scan enable left free
proc read_constraints {} {
    set ::flow_scan_free 1
    read_sdc constraints/func.sdc
}

# Wire parasitics, with M5 for clock wires
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
    # Give M8 and M9 a resistance, because the kit leaves them without one
    # and the grid analysis stops on that (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
    # Estimate clock wires as M5, where the tree is routed, instead of the
    # kit's average of 51 ohm/um, which overstates the insertion delay.
    set_wire_rc -clock -layer M5
}

proc set_signal_layers {} {
    source flow/settings.tcl
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
}

# Repair cell set. The HB delay cells are freed for hold repair.
proc set_repair_cells {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}]
    unset_dont_use [get_lib_cells {HB*_ASAP7*}]
}

# Worst slack and total negative slack of one corner
proc corner_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    return $worst
}

# Write the stage report, with setup and hold at each corner
proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set flops 0
    set buffers 0
    set clock_buffers 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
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
        if {[string match clkbuf* [$inst getName]] || [string match *clk*buf* [$inst getName]]} {
            incr clock_buffers
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set report [open $::reports/$stage.txt w]
    puts $report "stage $stage"
    puts $report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
    puts $report "cells $cells, flip-flops $flops, buffers $buffers, clock buffers $clock_buffers"
    puts $report [format "SLVT %.1f%% of cells" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    foreach corner $::corners {
        set setup [corner_slack $corner max]
        set hold [corner_slack $corner min]
        puts $report "$corner setup WNS $setup ps, hold WNS $hold ps"
    }
    puts $report [format "TNS %.1f ps setup, %.1f ps hold (all corners)" \
        [total_negative_slack -max] [total_negative_slack -min]]
    close $report
    set report [open $::reports/$stage.txt]
    puts -nonewline [read $report]
    close $report
}

proc report_worst_paths {stage} {
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $::reports/${stage}_setup.txt
    report_checks -path_delay min -fields {fanout cap slew} -digits 1 > $::reports/${stage}_hold.txt
}
