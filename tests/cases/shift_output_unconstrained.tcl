# Shift-mode constraints that leave scan_out[0] without an output delay
#
# Sourced before the constraints are read. Every set_output_delay of the
# constraints then skips scan_out[0], so the port is an unconstrained
# endpoint of the mode, as it would be if the shift constraints named the
# chain outputs wrongly.

set case_port {scan_out[0]}
rename ::set_output_delay ::case_set_output_delay
proc ::set_output_delay {args} {
    set objects [lindex $args end]
    set kept {}
    set dropped 0
    foreach object $objects {
        if {[get_full_name $object] eq $::case_port} {
            incr dropped
        } else {
            lappend kept $object
        }
    }
    if {$dropped} {
        puts "case: set_output_delay left out $::case_port"
    }
    if {[llength $kept] == 0} {
        return
    }
    ::case_set_output_delay {*}[lrange $args 0 end-1] $kept
}
