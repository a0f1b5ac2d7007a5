# Floorplan
source flow/setup.tcl
load_design $build/1_synth.v
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Keep four rows and twenty sites between the core and the die edge for
# the pins, so that neighbouring units can abut
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]

# Size the core at the planned utilization (54%) inside a 1.5:1 die. With the die
# width at 1.5 times its height, the core height h solves
# h * (1.5 h + 3 margin_y - 2 margin_x) = core area.
source flow/settings.tcl
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set extra [expr {$aspect * 2 * $margin_y - 2 * $margin_x}]
set height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [expr {round($height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# Take a fixed core size where one is given, so that a later release keeps
# an earlier one's die, macros and pins
if {[info exists ::env(FLOORPLAN_CORE_UM)] && $::env(FLOORPLAN_CORE_UM) ne ""} {
    lassign $::env(FLOORPLAN_CORE_UM) core_width core_height
    puts [format "floorplan: fixed core size, %.0f%% utilization" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place macros and pins
source flow/macros.tcl
source flow/pins.tcl

# Insert taps and cut rows around the macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage 2_floorplan
write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
