# ECO 1 on the release database
source flow/corners.tcl
source flow/eco_swaps.tcl
source flow/eco_route.tcl
source flow/settings.tcl
load_design $::env(START_DB)
set_wire_parasitics
set_signal_layers
set_repair_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(ECO1_EDITS)

set log [open $reports/eco1_changes.txt w]
set start_cells [llength [$block getInsts]]
puts $log "start: $::env(START_DB), $start_cells instances"

# Database names escape the brackets that the netlist writes plainly
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco1: the release database has no instance $name"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Net in the database that a leaf of the patched cones stands for
set new_nets {}
set new_cells {}
proc leaf_net {spec} {
    set kind [lindex $spec 0]
    switch -- $kind {
        net - new {
            set name [expr {$kind eq "net" ? [lindex $spec 1] : "eco1_q_[lindex $spec 1]"}]
            set net [$::block findNet [db_name $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [db_name $name]]
                lappend ::new_nets [$net getName]
            }
            return $net
        }
        register {
            set iterm [[find_inst [lindex $spec 1]] findITerm QN]
            if {[$iterm getNet] eq "NULL"} {
                error "eco1: register [lindex $spec 1] has no QN net"
            }
            return [$iterm getNet]
        }
        port {
            # Read an input behind its port buffer, as the release does
            set net [[$::block findBTerm [lindex $spec 1]] getNet]
            set loads [loads_of $net]
            if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        macro - reuse {
            return [[[find_inst [lindex $spec 1]] findITerm [lindex $spec 2]] getNet]
        }
        gate {
            return [[[find_inst [lindex $spec 1]] findITerm GCLK] getNet]
        }
        default {
            error "eco1: leaf $spec is not supported"
        }
    }
}

# Clock source of a register: the first clock gate or port behind its clock pin
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        if {[regexp {^ICG} [[$source getMaster] getName]]} {
            return [list gate [$source getName]]
        }
        set net [[$source findITerm A] getNet]
    }
    error "eco1: no clock source behind [$inst getName]"
}

global_route -start_incremental

# Create the new registers as scan flip-flops
set registers {}
foreach entry $eco1_registers {
    lassign $entry name cell_type source
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell_type -> strength flavor
    set master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavor]
    set inst [odb::dbInst_create $block $master [db_name $name]]
    [$inst findITerm QN] connect [leaf_net [list new $name]]
    lappend registers [list $inst $source]
    lappend new_cells [$inst getName]
}
puts "eco1: [llength $registers] registers added"

# Copy the patched cones
set gate_count 0
foreach entry $eco1_gates {
    lassign $entry name cell_type pins
    set inst [odb::dbInst_create $block [$db findMaster $cell_type] "eco1_[string trim $name _]"]
    foreach {pin spec} $pins {
        [$inst findITerm $pin] connect [leaf_net $spec]
    }
    lappend new_cells [$inst getName]
    incr gate_count
}
puts "eco1: $gate_count logic cells copied"

# Connect the endpoints, and keep the nets they leave for the sweep
set left {}
foreach entry $eco1_endpoints {
    lassign $entry point spec
    set net [leaf_net $spec]
    switch -- [lindex $point 0] {
        register {
            set iterm [[find_inst [lindex $point 1]] findITerm D]
        }
        output {
            # Drive the port's buffer, which stays in place
            set port [$block findBTerm [lindex $point 1]]
            set driver [driver_of [$port getNet]]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                error "eco1: output [lindex $point 1] has no buffer in front"
            }
            set iterm [[$driver getInst] findITerm A]
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend left [$old getName]
    }
    $iterm connect $net
    puts $log "endpoint: $point on [$net getName]"
}

# Sweep the gates that drive nothing now, back through their inputs
set removed {}
proc sweep {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return
    }
    if {[llength [$net getBTerms]] > 0 || [llength [loads_of $net]] > 0} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} $master]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend ::removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep $input
    }
}
foreach net $left {
    sweep $net
}
foreach entry $removed {
    puts $log "removed: $entry"
}
puts "eco1: [llength $removed] cells swept"

# Start each new cell at the middle of the placed cells it connects to
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM} || [dict exists $placed [$neighbour getName]]} {
                    lassign [center $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            dict set placed $name [list $x $y]
        }
    }
}
foreach name $new_cells {
    if {![dict exists $placed $name]} {
        error "eco1: new cell $name connects to nothing placed"
    }
}

# Put a buffer in front of each of the release's hold endpoints under the
# hold target, as read at one corner alone (release_hold.tcl). Their paths
# are at the slowest threshold already, so swaps cannot slow them, and the
# ECO's new clock loads move the clock's arrivals and the port budgets'
# reference by a fraction of a ps: in R17, without these buffers, hold at
# FF fell from the release's +2.21 ps to +1.98 ps at s_acc_tvalid to
# u_ingress.wake_q. A buffer adds several ps of hold, and each of these
# paths has hundreds of ps of setup slack. The buffers start on their
# register and are placed and routed with the ECO's other cells.
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set hold_pins {}
foreach listing [split $::env(RELEASE_HOLD)] {
    set channel [open $listing]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 4} {
            error "eco1: unreadable line in $listing: $line"
        }
        lassign $line corner slack pin start
        if {$pin ni $hold_pins} {
            lappend hold_pins $pin
            puts $log "hold: $pin at $slack ps at $corner in the release, from $start"
        }
    }
    close $channel
}
set hold_buffers 0
foreach pin [lsort $hold_pins] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> owner terminal]} {
        error "eco1: hold endpoint $pin is not a pin"
    }
    set inst [find_inst $owner]
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: hold endpoint $pin has no net"
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master "eco1_hold_buffer_$hold_buffers"]
    set out [odb::dbNet_create $block "eco1_hold_net_$hold_buffers"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    lassign [center $inst] x y
    $buffer setLocation $x $y
    dict set placed [$buffer getName] [list $x $y]
    lappend new_cells [$buffer getName]
    puts $log "hold: [$buffer getName] in front of $pin, on [$net getName]"
    incr hold_buffers
}
puts "eco1: $hold_buffers hold buffers in front of the release's endpoints under the hold target"

# Registers of the release by clock source, with their clock nets
set clock_of_net {}
set sinks {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [dict exists $placed [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of_net [$net getName]]} {
        dict set clock_of_net [$net getName] [clock_source $inst]
    }
    dict lappend sinks [dict get $clock_of_net [$net getName]] $inst
}

proc nearest {insts x y} {
    set best ""
    set distance 1e18
    foreach inst $insts {
        lassign [center $inst] ix iy
        set d [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$d < $distance} {
            set best $inst
            set distance $d
        }
    }
    return $best
}

# Join each new register to the nearest leaf of its clock
foreach entry $registers {
    lassign $entry inst source
    if {![dict exists $sinks $source]} {
        error "eco1: no register of the release is clocked from $source"
    }
    lassign [dict get $placed [$inst getName]] x y
    set neighbour [nearest [dict get $sinks $source] $x $y]
    set leaf [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    puts $log "clock: [$inst getName] on [$leaf getName] beside [$neighbour getName], source $source"
}

# Clock port behind a clock source
proc source_port {source} {
    lassign $source kind name
    while {$kind eq "gate"} {
        set gate [$::block findInst $name]
        lassign [clock_source_pin [$gate findITerm CLK]] kind name
    }
    return $name
}

proc clock_source_pin {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        if {[regexp {^ICG} [[$source getMaster] getName]]} {
            return [list gate [$source getName]]
        }
        set net [[$source findITerm A] getNet]
    }
    error "eco1: no clock source behind [[$iterm getInst] getName]"
}

# Read the release's chains: core_clk registers, then a lockup latch and
# the pclk tail where a chain has one
set chains {}
set listing [open $::env(START_CHAINS)]
foreach line [split [string trim [read $listing]] \n] {
    set fields [split $line " "]
    set chain [lindex $fields 0]
    if {[lindex $fields 1] eq "lockup"} {
        dict lappend chains $chain [list lockup [lindex $fields 2]]
    } else {
        dict lappend chains $chain [list register [lindex $fields 1]]
    }
}
close $listing

proc chain_length {entries} {
    set count 0
    foreach entry $entries {
        if {[lindex $entry 0] eq "register"} {
            incr count
        }
    }
    return $count
}

# Pin that takes the chain after an entry: the next register's SI, the
# latch's D, or the scan output's buffer
proc chain_input {entries index chain} {
    if {$index + 1 < [llength $entries]} {
        lassign [lindex $entries $index+1] kind name
        return [[$::block findInst $name] findITerm [expr {$kind eq "lockup" ? "D" : "SI"}]]
    }
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set driver [driver_of [$port getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "eco1: scan_out\[$chain\] has no buffer in front"
    }
    return [[$driver getInst] findITerm A]
}

proc chain_output {entry} {
    lassign $entry kind name
    set inst [$::block findInst $name]
    return [[$inst findITerm [expr {$kind eq "lockup" ? "Q" : "QN"}]] getNet]
}

# Put an entry into a chain after the entry at index
proc chain_insert {chain index entry} {
    set entries [dict get $::chains $chain]
    set pin [chain_input $entries $index $chain]
    set inst [$::block findInst [lindex $entry 1]]
    [$inst findITerm [expr {[lindex $entry 0] eq "lockup" ? "D" : "SI"}]] connect [chain_output [lindex $entries $index]]
    $pin disconnect
    $pin connect [chain_output $entry]
    dict set ::chains $chain [linsert $entries $index+1 $entry]
}

# Give every chain the same length, or one less. A chain with a pclk tail
# takes pclk registers first, and the others fill one chain at a time, so
# that few chains gain a lockup latch.
set total [llength $registers]
dict for {chain entries} $chains {
    incr total [chain_length $entries]
}
set base [expr {$total / [dict size $chains]}]
set longer [expr {$total % [dict size $chains]}]
set quota {}
foreach chain [lsort -decreasing -command {apply {{a b} {
    expr {[chain_length [dict get $::chains $a]] - [chain_length [dict get $::chains $b]]}
}}} [dict keys $chains]] {
    set target [expr {$base + ($longer > 0 ? 1 : 0)}]
    incr longer -1
    dict set quota $chain [expr {$target - [chain_length [dict get $chains $chain]]}]
    if {[dict get $quota $chain] < 0} {
        error "eco1: chain $chain is already longer than $target registers"
    }
}

# Registers by clock port, in name order, with their middle
set groups {core_clk {} pclk {}}
foreach entry $registers {
    lassign $entry inst source
    dict lappend groups [source_port $source] [$inst getName]
}
proc middle {names} {
    set xs {}
    set ys {}
    foreach name $names {
        lassign [dict get $::placed $name] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc chain_x {entries} {
    set xs {}
    foreach entry $entries {
        lappend xs [lindex [center [$::block findInst [lindex $entry 1]]] 0]
    }
    return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

set assigned {}
foreach port {pclk core_clk} {
    set names [lsort [dict get $groups $port]]
    if {[llength $names] == 0} {
        continue
    }
    lassign [middle $names] mx my
    set order {}
    dict for {chain entries} $chains {
        set tailed [expr {[lsearch -index 0 $entries lockup] >= 0}]
        lappend order [list $chain [expr {$port eq "pclk" && !$tailed}] [expr {abs([chain_x $entries] - $mx)}]]
    }
    set order [lsort -real -index 2 $order]
    set order [lsort -integer -index 1 $order]
    foreach item $order {
        set chain [lindex $item 0]
        while {[dict get $quota $chain] > 0 && [llength $names] > 0} {
            dict lappend assigned $chain [list $port [lindex $names 0]]
            set names [lrange $names 1 end]
            dict incr quota $chain -1
        }
    }
    if {[llength $names] > 0} {
        error "eco1: [llength $names] $port registers left over after the chains' quotas"
    }
}

# Walk a group from the register nearest a point, always to the nearest left
proc walk {names x y} {
    set ordered {}
    while {[llength $names] > 0} {
        set best 0
        set distance 1e18
        for {set index 0} {$index < [llength $names]} {incr index} {
            lassign [dict get $::placed [lindex $names $index]] nx ny
            set d [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$d < $distance} {
                set best $index
                set distance $d
            }
        }
        set name [lindex $names $best]
        lappend ordered $name
        lassign [dict get $::placed $name] x y
        set names [lreplace $names $best $best]
    }
    return $ordered
}

# Scan registers of the release on core_clk, through any gate
set core_sinks {}
dict for {source insts} $sinks {
    if {[source_port $source] eq "core_clk"} {
        lappend core_sinks {*}$insts
    }
}

# Put each chain's new registers of one clock in as one run, after the
# chain's register of that clock nearest to them, so that each run adds
# two long scan wires at most
set lockups 0
dict for {chain items} $assigned {
    foreach port {core_clk pclk} {
        set names {}
        foreach item $items {
            if {[lindex $item 0] eq $port} {
                lappend names [lindex $item 1]
            }
        }
        if {[llength $names] == 0} {
            continue
        }
        lassign [middle $names] mx my
        set entries [dict get $chains $chain]
        set lockup [lsearch -index 0 $entries lockup]
        if {$port eq "core_clk"} {
            set first 0
            set last [expr {$lockup < 0 ? [llength $entries] - 1 : $lockup - 1}]
        } elseif {$lockup < 0} {
            set first [expr {[llength $entries] - 1}]
            set last $first
        } else {
            set first [expr {$lockup + 1}]
            set last [expr {[llength $entries] - 1}]
        }
        set index $first
        set distance 1e18
        for {set candidate $first} {$candidate <= $last} {incr candidate} {
            lassign [center [$block findInst [lindex $entries $candidate 1]]] cx cy
            set d [expr {abs($cx - $mx) + abs($cy - $my)}]
            if {$d < $distance} {
                set index $candidate
                set distance $d
            }
        }

        # A chain's first pclk register comes after a lockup latch on
        # core_clk. The latch starts beside the chain's scan output, since
        # the chain's last core_clk register can sit among the array's
        # packed slots, and takes the nearest core_clk leaf there, which
        # in shift mode runs with every gate open like the register's own.
        if {$port eq "pclk" && $lockup < 0} {
            set last_register [$block findInst [lindex $entries $index 1]]
            set latch [odb::dbInst_create $block [$db findMaster $scan_lockup] "scan_lockup_$chain"]
            lassign [center [[chain_input $entries $index $chain] getInst]] lx ly
            set neighbour [nearest $core_sinks $lx $ly]
            [$latch findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
            puts $log "clock: [$latch getName] on [[[$neighbour findITerm CLK] getNet] getName] beside [$neighbour getName]"
            [$latch findITerm Q] connect [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            $latch setLocation $lx $ly
            dict set placed [$latch getName] [list $lx $ly]
            lappend new_cells [$latch getName]
            chain_insert $chain $index [list lockup [$latch getName]]
            incr index
            incr lockups
            puts $log "scan: lockup latch [$latch getName] after [$last_register getName]"
        }
        set after [lindex [dict get $chains $chain] $index 1]
        lassign [center [$block findInst $after]] ax ay
        foreach name [walk $names $ax $ay] {
            chain_insert $chain $index [list register $name]
            puts $log "scan: $name ($port) in chain $chain after [lindex [dict get $chains $chain] $index 1]"
            incr index
        }
    }
}

# Drive the new registers' scan enable from one buffer for each clock,
# fed from the scan enable net nearest to them, so that one net of the
# release's tree gains a load for each
set enable_master [$db findMaster BUFx4_ASAP7_75t_R]
foreach port {core_clk pclk} {
    set names [dict get $groups $port]
    if {[llength $names] == 0} {
        continue
    }
    lassign [middle $names] mx my
    set neighbour [nearest [concat {*}[dict values $sinks]] $mx $my]
    set buffer [odb::dbInst_create $block $enable_master "eco1_scan_en_buffer_$port"]
    [$buffer findITerm A] connect [[$neighbour findITerm SE] getNet]
    set net [odb::dbNet_create $block "eco1_scan_en_$port"]
    [$buffer findITerm Y] connect $net
    foreach name $names {
        [[$block findInst $name] findITerm SE] connect $net
    }
    $buffer setLocation $mx $my
    dict set placed [$buffer getName] [list $mx $my]
    lappend new_cells [$buffer getName]
    puts $log "scan: [$buffer getName] drives [llength $names] scan enables, fed from\
        [[[$neighbour findITerm SE] getNet] getName] beside [$neighbour getName]"
}

# Write the chains
set listing [open $build/scan_chains.txt w]
dict for {chain entries} $chains {
    foreach entry $entries {
        lassign $entry kind name
        puts $listing [expr {$kind eq "lockup" ? "$chain lockup $name" : "$chain $name"}]
    }
    puts "eco1: chain $chain, [chain_length $entries] registers"
}
close $listing
puts "eco1: $lockups lockup latches added"

# Free the sites around each new cell's start, since the fill covers every
# free site and the legalizer reads fillers as cells
set window_x [expr {round(6.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
dict for {name location} $placed {
    lassign $location x y
    set row [expr {$y / $row_height}]
    for {set offset -2} {$offset <= 2} {incr offset} {
        dict lappend windows [expr {$row + $offset}] [list [expr {$x - $window_x}] [expr {$x + $window_x}]]
    }
}
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set bounds [$inst getBBox]
    set row [expr {[$bounds yMin] / $row_height}]
    if {![dict exists $windows $row]} {
        continue
    }
    foreach window [dict get $windows $row] {
        lassign $window low high
        if {[$bounds xMax] > $low && [$bounds xMin] < $high} {
            puts $log "fill: removed [$inst getName]"
            odb::dbInst_destroy $inst
            incr fillers
            break
        }
    }
}
puts "eco1: $fillers fill cells removed around the new cells"

# Legalize the new cells alone: every start cell is locked
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set new_insts {}
foreach name [dict keys $placed] {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
}

# Space the new cells apart, since they land under the release's wires
# and their nets must find tracks between them
foreach inst $new_insts {
    dpl::set_padding_inst $inst 4 4
}
detailed_placement
foreach inst $new_insts {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved 0
dict for {name location} $placed {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] lx ly
    set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "eco1: new cells legalized, the farthest %.1f um from its start" [expr {double($moved) / $dbu}]]
filler_placement -prefix ECO1_FILL_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
source flow/slices.tcl
if {[check_slices] != 0} {
    error "eco1: MAC array registers are off their slots"
}

# Route the nets that the ECO changed
file mkdir $build/logs
global_route -end_incremental -verbose
set unrouted [eco_unrouted_nets]
puts "eco1: [llength $unrouted] nets without wires after the global route"
foreach name $unrouted {
    puts $log "route: $name has no wire after the global route"
}

# Markers of a router DRC report, each as type, layer and box, with the
# nets it names
proc read_markers {path} {
    set markers {}
    set report [open $path]
    set type ""
    set nets {}
    foreach line [split [read $report] \n] {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
            continue
        }
        if {[string match "srcs:*" $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                if {$name ni {VDD VSS}} {
                    lappend nets $name
                }
            }
            continue
        }
        if {[regexp {^bbox = (.*) on Layer (\S+)$} $line -> box layer]} {
            lappend markers [list "$type|$layer|$box" $nets]
        }
    }
    close $report
    return $markers
}

# Markers of the saved wires that the release's wires do not have, split
# into those of a kind that the release also shows and the rest. The
# router's check marks about 600 spots on the release, which passes
# sign-off's routing and DRC checks: spacing, corner, width and end-of-line
# markers a few nm across. A new marker of a type and layer that the
# release also shows is listed and left to sign-off's checks; any other,
# such as a short, fails the attempt.
proc new_markers {report} {
    set counts {}
    set kinds {}
    foreach marker [read_markers $::env(RELEASE_DRC)] {
        dict incr counts [lindex $marker 0]
        dict set kinds [join [lrange [split [lindex $marker 0] |] 0 1] |] 1
    }
    set found [read_markers $report]
    set known {}
    set fresh {}
    foreach marker $found {
        set key [lindex $marker 0]
        if {[dict exists $counts $key] && [dict get $counts $key] > 0} {
            dict incr counts $key -1
        } elseif {[dict exists $kinds [join [lrange [split $key |] 0 1] |]]} {
            lappend known $marker
        } else {
            lappend fresh $marker
        }
    }
    return [list [llength $found] $known $fresh]
}

# Route, save and check the written wires, up to four attempts. A DRT-1231
# stop frees the nets whose pins lost access; new markers on the saved
# wires free the nets they name. The router's own last list is kept as a
# log only, since it has named wires that the saved database does not hold.
# The clock tree's double-spacing rules are taken off for each route, as
# in the release's ECO, and put back before the database is saved.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend rules $net $rule
    }
}
set accepted 0
for {set attempt 1} {$attempt <= 4 && !$accepted} {incr attempt} {
    foreach {net rule} $rules {
        $net setNonDefaultRule NULL
    }
    set transcript $build/logs/eco1_route_$attempt.log
    set router_report $reports/eco1_router_drc_$attempt.rpt
    puts "eco1: detailed routing, attempt $attempt, on $::env(THREADS) threads"
    set start [clock seconds]
    set failed [catch {
        tee -file $transcript [list detailed_route -output_drc $router_report \
            -droute_end_iter 64 -save_guide_updates -verbose 1]
    } message]
    foreach {net rule} $rules {
        $net setNonDefaultRule $rule
    }
    puts $log "route attempt $attempt: [expr {[clock seconds] - $start}] s"
    if {$failed} {
        if {$message ne "DRT-1231"} {
            error "eco1: the detailed router stopped: $message"
        }
        set channel [open $transcript]
        set text [read $channel]
        close $channel
        set names {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set net [eco_pin_net $pin]
            if {$net eq "NULL"} {
                error "eco1: DRT-1231 names $pin, which has no net"
            }
            lappend names [$net getName]
            puts $log "route attempt $attempt: freed [$net getName], DRT-1231 on its pin $pin"
        }
        if {[llength [eco_free_nets $names]] == 0} {
            error "eco1: DRT-1231 again on nets that have no wire left"
        }
        continue
    }
    set router_markers [eco_count_markers $router_report]
    puts $log "route attempt $attempt: the router's last list holds $router_markers markers"

    # Judge the wires as written
    write_db $build/eco1_routed.odb
    set check_report $reports/eco1_check_drc_$attempt.rpt
    exec env DATABASE=$build/eco1_routed.odb REPORT=$check_report \
        openroad -no_splash -exit eco/eco1/check_route.tcl >@ stdout 2>@ stderr
    lassign [new_markers $check_report] found known fresh
    set line "route attempt $attempt: the router's check finds $found markers on the saved wires,\
        [llength $known] not on the release's but of its kinds, [llength $fresh] of other kinds"
    puts "eco1: $line"
    puts $log $line
    foreach marker $known {
        puts $log "route attempt $attempt: listed marker [lindex $marker 0] on [lindex $marker 1]"
    }
    if {[llength $fresh] == 0} {
        set accepted 1
        break
    }
    set names {}
    foreach marker $fresh {
        puts $log "route attempt $attempt: new marker [lindex $marker 0] on [join [lindex $marker 1] {, }]"
        lappend names {*}[lindex $marker 1]
    }
    foreach name [eco_free_nets [lsort -unique $names]] {
        puts $log "route attempt $attempt: freed $name, named by a new marker on the saved wires"
    }
}
if {!$accepted} {
    close $log
    error "eco1: the saved wires still have markers of kinds that the release's do not after four attempts"
}

# Extract in a process of its own, since extraction rewrites the wires
write_db $build/final.odb
exec openroad -no_splash -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints
report_stage eco1_routed
report_worst_paths eco1_routed

# Swap for setup, slew and hold on the extracted wires, which moves no cell
# and changes no wire
set setup_target 3.0
set hold_target 3.0
set setup_keep 10.0
set setup_swaps [eco_setup_swaps $setup_target $log]
set slew_swaps [eco_slew_swaps $log]
set endpoints [eco_hold_endpoints $hold_target 2000]
set hold_swaps [eco_hold_swaps $endpoints $hold_target $setup_keep $log]
puts "eco1: $setup_swaps setup swaps, $slew_swaps slew swaps, $hold_swaps hold swaps on [llength $endpoints] endpoints"
puts $log "swaps: setup $setup_swaps, slew $slew_swaps, hold $hold_swaps on [llength $endpoints] endpoints"
close $log

report_stage eco1
report_worst_paths eco1
write_db $build/final.odb
write_def $build/final.def
puts "eco1: wrote $build/final.odb and $build/final.def"

# Stop on any miss left
foreach corner $corners {
    foreach side {max min} {
        set slack [corner_slack $corner $side]
        if {$slack ne "none" && $slack < 0} {
            error "eco1: [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps at $corner after the ECO"
        }
    }
}
