# Abstract view

set design yumberry_ks
set build $::env(BUILD)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
file mkdir $views
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Write the stock abstract. It covers every layer that holds a shape with
# one obstruction over the whole block, M8 and M9 too.
set stock $views/$design.lef.stock
write_abstract_lef -bloat_occupied_layers $stock

# Collect the M8 straps of each supply
set straps {}
foreach net {VDD VSS} {
    set rects {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {[llength $rects] == 0} {
        error "abstract: $net has no M8 strap"
    }
    dict set straps $net $rects
    puts "abstract: $net has [llength $rects] M8 straps"
}

# Rewrite the supply pins and obstructions. M8 and M9 hold nothing but the
# supply straps, so the straps become pin shapes and those two layers lose
# their obstructions; the top can then run its own straps onto them.
set input [open $stock]
set lines [split [read $input] "\n"]
close $input
set output {}
set pin ""
set skip 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^  END } $line]} {
        set pin ""
    }
    if {$pin in {VDD VSS} && [regexp {^    END$} $line]} {
        lappend output "      LAYER M8 ;" {*}[dict get $straps $pin]
        dict unset straps $pin
    }
    if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
        set skip [expr {$pin eq "" && $layer in {M8 M9}}]
    } elseif {![regexp {^     RECT } $line]} {
        set skip 0
    }
    if {!$skip} {
        lappend output $line
    }
}
if {[dict size $straps] != 0} {
    error "abstract: no pin port found for [dict keys $straps]"
}
set lef [open $views/$design.lef w]
puts -nonewline $lef [join $output "\n"]
close $lef
file delete $stock
puts "abstract: wrote $views/$design.lef"
