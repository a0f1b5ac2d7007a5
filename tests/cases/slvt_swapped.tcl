# Swap cells to their SLVT twins until 40% of the standard cells are SLVT
set db [ord::get_db]
set candidates {}
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr total
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavor]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            lappend candidates [list $inst $twin]
        }
    } elseif {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set swapped 0
foreach candidate $candidates {
    if {$slvt >= 0.40 * $total} break
    lassign $candidate inst twin
    $inst swapMaster $twin
    incr slvt
    incr swapped
}
puts "case: swapped $swapped cells to SLVT"
