# Trial top with a row of units

set views $::env(VIEWS)
set work $::env(WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
file mkdir $work

# Kit and block views, nothing from the block's build
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/yumberry_ks.lef
read_liberty $views/yumberry_ks_ss.lib
read_verilog $::env(ROW_NETLIST)
link_design yumberry_ks_row

# Size the floorplan for the row with a fifth of each unit's width for channels
set master [[ord::get_db] findMaster yumberry_ks]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set copies [llength [get_cells -filter "ref_name == yumberry_ks" *]]
set unit_width [expr {double([$master getWidth]) / $dbu}]
set unit_height [expr {double([$master getHeight]) / $dbu}]
set margin 10.8
set core_width [expr {ceil($copies * 1.2 * $unit_width)}]
set core_height [expr {ceil($unit_height + 8.64)}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts "row_top: $copies units in a core of $core_width x $core_height um"

# Place the row
set units_origin [list $::env(ORIGIN_X) $::env(ORIGIN_Y)]
set units_m9_offset $::env(TOP_M9_OFFSET)
source [file dirname [info script]]/place_units.tcl

write_db $work/row_placed.odb
write_def $work/row_placed.def
puts "row_top: wrote $work/row_placed.odb and row_placed.def"

# Apply a bad case's edit
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    puts "row_top: applying $::env(EDIT)"
    source $::env(EDIT)
    write_def $work/row_placed.def
}

source [file dirname [info script]]/check_row.tcl
