# Pin placement

source flow/settings.tcl

# Spread a list of pins evenly between two offsets along one edge, on the
# tracks of the edge's pin layer, in list order
proc place_edge_pins {pins edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set width [expr {double([$die dx]) / $::dbu}]
    set height [expr {double([$die dy]) / $::dbu}]
    if {$edge in {north south}} {
        set layer M5
    } else {
        set layer M4
    }
    set pitch 0.048
    set offset 0.012
    set count [llength $pins]
    set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
    if {$step < 2 * $pitch} {
        error "pins: [llength $pins] pins do not fit on the $edge edge between $from and $to um"
    }
    set start [expr {($from + $to - ($count - 1) * $step) / 2}]
    set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
    foreach pin $pins {
        switch $edge {
            north { set location [list $start $height] }
            south { set location [list $start 0] }
            east  { set location [list $width $start] }
            west  { set location [list 0 $start] }
        }
        if {$edge in {north south}} {
            set size {0.024 0.432}
        } else {
            set size {0.432 0.024}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set start [expr {$start + $step}]
    }
    puts [format "pins: %3d on %-5s %s from %.3f um, pitch %.3f um" $count $edge $layer \
        [expr {$start - $count * $step}] $step]
}

# Expand a bus into its bits, least significant first
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set keepout $pin_corner_keepout

# Bank row extent
set bank_bottom $die_height
set bank_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set bank_bottom [expr {min($bank_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
        set bank_right [expr {max($bank_right, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}

# Key stream on the north edge, above the key FIFO and the MAC array
set key_pins [concat s_key_tvalid s_key_tready s_key_tlast [bus s_key_tdata 256]]
place_edge_pins $key_pins north $bank_right [expr {$die_width - $keepout}]

# Accumulator stream on the west edge, below the mask banks
set acc_pins [concat s_acc_tvalid s_acc_tready s_acc_tlast [bus s_acc_tdata 128]]
place_edge_pins $acc_pins west $keepout [expr {$bank_bottom - $macro_halo}]

# LWE output stream on the east edge
set lwe_pins [concat m_lwe_tvalid m_lwe_tready m_lwe_tlast [bus m_lwe_tid 3] [bus m_lwe_tuser 7] \
    [bus m_lwe_tdata 256]]
place_edge_pins $lwe_pins east $keepout [expr {$die_height - $keepout}]

# South edge: clocks and resets in the middle, APB to the east, scan to the west
set apb_pins [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_pstrb 4] [bus apb_pprot 3] apb_pready apb_pslverr [bus apb_prdata 32]]
set scan_pins [concat scan_en [bus scan_in 8] [bus scan_out 8]]
set clock_pins {core_rst_n core_clk pclk presetn}
set middle [expr {$die_width / 2}]
place_edge_pins $scan_pins south $keepout [expr {$middle - 10}]
place_edge_pins $clock_pins south [expr {$middle - 10}] [expr {$middle + 10}]
place_edge_pins $apb_pins south [expr {$middle + 10}] [expr {$die_width - $keepout}]

# Every port must have a pin now
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] was not placed"
    }
}
