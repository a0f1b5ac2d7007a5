# SLVT share check

set database $::env(DATABASE)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 0.35}]
puts "slvt: reading $database"
if {[catch {read_db $database} message]} {
    puts "slvt: cannot read $database: $message"
    puts "check-slvt: FAIL"
    exit 1
}
set block [ord::get_db_block]

# Apply an edit to the loaded database first, for the negative test
if {[info exists ::env(EDIT)]} {
    puts "slvt: applying $::env(EDIT)"
    source $::env(EDIT)
}

# Count standard cells by flavor, leaving out macros, taps, fill and decap
set cells 0
array set flavors {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        incr flavors($flavor)
    } else {
        incr flavors(other)
    }
}

# Report the share against the limit
if {$cells == 0} {
    puts "slvt: no standard cells found in $database"
    puts "check-slvt: FAIL"
    exit 1
}
puts [format "slvt: %d standard cells: %d LVT, %d RVT, %d SLVT, %d other" \
    $cells $flavors(L) $flavors(R) $flavors(SL) $flavors(other)]
set share [expr {double($flavors(SL)) / $cells}]
puts [format "slvt: SLVT share %.2f%%, limit %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $limit}]]
if {$share > $limit} {
    puts "check-slvt: FAIL"
    exit 1
}
puts "check-slvt: PASS"
