# Key register of lane 3, bit 17, moved 3 um east
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {[lrange [slice_role [$inst getName]] 0 3] eq {3 key 0 17}} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + 3 * $dbu}] [$box yMin]
        puts "case: moved [$inst getName] by 3 um"
    }
}
