# Clock of one register delayed by a buffer chain

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set register [$inst getName]
        break
    }
}
for {set step 0} {$step < 10} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $register/CLK] \
        -buffer_name skew_case_$step
}
puts "case: ten buffers in front of $register/CLK"
