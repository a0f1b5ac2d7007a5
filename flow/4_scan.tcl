# Scan flip-flop swap
source flow/setup.tcl
load_design $build/3_pdn.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Follow a net back through buffers and inverters to its source instance
proc source_of {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        set net [$input getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc module_of {name} {
    set cut [string last . $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 $cut-1]}]
}

# Leave every reset synchronizer register, and the first stage of every
# other synchronizer, out of the chains. A synchronizer register is a first
# stage unless its data comes from a register of the same synchronizer.
proc is_unscanned_sync {inst} {
    set name [$inst getName]
    set module [module_of $name]
    if {![string match -nocase *sync* $module]} {
        return 0
    }
    if {[string match -nocase *reset_sync* $module]} {
        return 1
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 1
    }
    set source [source_of $data]
    if {$source ne "" && [module_of [$source getName]] eq $module} {
        return 0
    }
    return 1
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> strength flavor]} {
        if {[regexp {^DFF} $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    if {[is_unscanned_sync $inst]} {
        lappend kept "[$inst getName] (synchronizer)"
        continue
    }

    # Rebuild the register as its scan twin under the same name
    set twin [$db findMaster SDFHx${strength}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "scan: swapped $swapped registers to SDFH"
puts "scan: [llength $kept] registers stay out of the chains"
foreach line $kept {
    puts "scan:   $line"
}
set report [open $reports/4_scan_excluded.txt w]
puts $report [join $kept \n]
close $report

report_stage 4_scan
write_db $build/4_scan.odb
puts "scan: wrote $build/4_scan.odb"
