# Row timing, flat or through the timing models

set view $::env(ROW_VIEW)
set corner $::env(ROW_CORNER)
set mode $::env(ROW_MODE)
set views $::env(ROW_VIEWS)
set work $::env(ROW_WORK)
set row_netlist $::env(ROW_NETLIST)
set results $::env(ROW_RESULTS)
if {$view ni {flat model} || $corner ni {ss ff} || $mode ni {func shift}} {
    error "row: ROW_VIEW flat|model, ROW_CORNER ss|ff and ROW_MODE func|shift, not $view $corner $mode"
}
set process [string toupper $corner]
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work
set start [clock seconds]
puts "row: $view timing at $process in $mode mode"

# Read the kit's Liberty
# Take each clock gate's falling-arc condition out of a run-time copy of
# the sequential Liberty. OpenSTA would otherwise pass no rising edge
# through a gate that scan enable holds open, and leave its registers
# untimed in shift mode, where sign-off times them.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
    }
    set source $libdir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    set copy $work/${view}_${corner}_${mode}_[file tail $source]
    set file [open $source]
    set text [read $file]
    close $file
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
    if {$mended eq $text} {
        error "row: no clock gate condition found in $source"
    }
    set file [open $copy w]
    puts -nonewline $file $mended
    close $file
    read_liberty $copy
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $libdir/$macro.lib
}

# Read the row
if {$view eq "flat"} {
    # Leave fill and tap cells out of the block netlist. They have no
    # timing view and only slow the link. Each session writes its own copy,
    # since the sessions of one corner run side by side.
    set file [open $views/yumberry_ks.v]
    set text [read $file]
    close $file
    set kept [regsub -all -line {^\s*(FILLER|TAPCELL)\S* \S+ \(\);\n} $text {}]
    set netlist $work/yumberry_ks_logic_${corner}_$mode.v
    set file [open $netlist w]
    puts -nonewline $file $kept
    close $file
    read_verilog $netlist
} else {
    # Read the late model for setup and the early one for hold
    read_liberty -max $views/yumberry_ks_$corner.lib
    read_liberty -min $views/yumberry_ks_${corner}_min.lib
}
read_verilog $row_netlist
link_design yumberry_ks_row
set copies [lsort -dictionary [lmap instance [get_cells u_unit_*] {get_full_name $instance}]]
if {![llength $copies]} {
    error "row: no copy u_unit_* in $row_netlist"
}
puts "row: [llength $copies] copies"

# Read each copy's parasitics, then the port nets'
if {$view eq "flat"} {
    set spef $views/yumberry_ks_$corner.spef
    foreach copy $copies {
        puts "row: parasitics of $copy"
        read_spef -path $copy $spef
    }
}
puts "row: parasitics of the port nets"
read_spef $::env(ROW_PORT_SPEF)

# Take the flat clock latency for the model
if {$view eq "model"} {
    set file [open $::env(ROW_LATENCY)]
    foreach line [split [read $file] \n] {
        if {[regexp {^latency\t(\S+)\t(\S+)$} $line -> clock time]} {
            set ::row_latency($clock) $time
        }
    }
    close $file
    foreach clock {core_clk apb_clk} {
        if {![info exists ::row_latency($clock)]} {
            error "row: no $clock latency in $::env(ROW_LATENCY)"
        }
    }
}

# Read the constraints
set ::clock_tree_built 1
set ::row_corner $corner
read_sdc scripts/flat_timing/row_$mode.sdc
report_checks -path_delay max -digits 2 > /dev/null
puts "row: timed after [expr {[clock seconds] - $start}] s"

set out [open $results.new w]
proc emit {args} {
    puts $::out [join $args \t]
}
proc ps {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# Check the parasitics
if {$view eq "flat"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set file [open $work/unannotated_${corner}_$mode.txt w]
    puts $file $text
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
        error "row: cannot read report_parasitic_annotation"
    }
    emit unannotated $missing
    puts "row: $missing drivers without parasitics"
}

# Record the clock latency and the slew at every input
foreach clock {core_clk apb_clk} {
    emit latency $clock [format %.3f $::row_latency($clock)]
}
foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    emit slew [get_full_name $port] [ps [$vertex slew rise max]] [ps [$vertex slew fall max]]
}

# Arrival, required time and check margin of a path end, and whether a
# set_max_delay or set_min_delay bounds it
proc figures {end} {
    list [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end margin]] [$end is_path_delay]
}

# Record the worst path to every endpoint
# Endpoints are sorted into copies by name. A path from a top port counts
# as an input path of the copy that it ends in.
foreach side {max min} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$end pin]
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name $pin]
        set start_port [[get_property $end startpoint] is_top_level_port]
        if {[$pin is_top_level_port]} {
            set kind output
        } elseif {$start_port} {
            set kind input
        } else {
            set kind internal
        }
        emit end $side $kind [ps [$end slack]] $from $to {*}[figures $end]
        incr count
    }
    if {!$count} {
        error "row: no $side path found"
    }
    puts "row: $count $side endpoints"
}

# Record the worst slack of every top port
# A port held by case analysis, or an input that reaches no cell, counts
# as untimed.
set count 0
foreach port [get_ports *] {
    set pin [sta::get_port_pin_error port $port]
    if {[sta::is_clock_src $pin]} continue
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    set direction [get_property $port direction]
    if {[sta::pin_sim_logic_value $pin] in {0 1} || ($direction eq "input" && !$loaded)} {
        emit port [get_full_name $port] $direction untimed untimed
    } else {
        emit port [get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min]
    }
    incr count
}
puts "row: $count ports"

emit end_of_results
close $out
file rename -force $results.new $results
puts "row: wrote $results after [expr {[clock seconds] - $start}] s"
