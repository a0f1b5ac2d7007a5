# MAC array slice check
source flow/setup.tcl
load_design $::env(DATABASE)
source flow/slices.tcl

# Apply an edit to the loaded database first, for the negative test
if {[info exists ::env(EDIT)]} {
    puts "slices: applying $::env(EDIT)"
    source $::env(EDIT)
}

if {[check_slices] != 0} {
    puts "slices: FAIL"
    exit 1
}
puts "slices: every register lies within 2 um of its slot"
