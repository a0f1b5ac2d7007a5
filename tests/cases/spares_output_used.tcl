# Use one spare gate in logic and unprotect another

set block [ord::get_db_block]

# Pick the first two spare NAND2 gates by name
set gates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^NAND2x} [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
set gates [lsort $gates]
if {[llength $gates] < 2} {
    error "case: fewer than two spare NAND2 gates found"
}
set used [$block findInst [lindex $gates 0]]
set unprotected [$block findInst [lindex $gates 1]]

# Find the functional cell input nearest the used gate
set box [$used getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set best 1e30
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set other [$inst getBBox]
    set distance [expr {hypot(([$other xMin] + [$other xMax]) / 2 - $x, ([$other yMin] + [$other yMax]) / 2 - $y)}]
    if {$distance >= $best} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set best $distance
            set load $iterm
            break
        }
    }
}

# Move that input onto the spare's output. The connection is refused on a
# dont_touch instance, so the flag comes off around it and goes back on.
set output [$used getFirstOutput]
set net [odb::dbNet_create $block spare_case_net]
$used setDoNotTouch 0
$load disconnect
$load connect $net
$output connect $net
$used setDoNotTouch 1
puts "case: [$used getName]/[[$output getMTerm] getName] drives [[$load getInst] getName]/[[$load getMTerm] getName]"

# Clear the second gate's dont_touch
$unprotected setDoNotTouch 0
puts "case: dont_touch cleared on [$unprotected getName]"
