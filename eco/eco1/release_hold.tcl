# Hold endpoints of the release under the ECO's hold target, read at one
# corner alone with the release's extracted wires, as sign-off reads them.
# A session with both corners loaded reads the port paths' hold up to
# 0.5 ps better than sign-off does (R17: +2.43 against +1.98 ps at FF), so
# each corner runs in a session of its own (CORNERS=ss or CORNERS=ff).
#
# Environment: BUILD, CORNERS (one corner), START_DB, START_SPEF,
# TARGET_PS, OUTPUT. Each line of OUTPUT is "corner slack_ps pin start";
# endpoints at ports are left out, since the ECO does not buffer ports.
source flow/corners.tcl
source flow/settings.tcl
if {[llength $corners] != 1} {
    error "release_hold: load exactly one corner (CORNERS=ss or CORNERS=ff)"
}
set corner [lindex $corners 0]
set target $::env(TARGET_PS)
load_design $::env(START_DB)
read_spef -corner $corner $::env(START_SPEF)
set ::clock_tree_built 1
read_constraints

set output [open $::env(OUTPUT).new w]
puts $output "# release hold endpoints under $target ps at $corner, read with $corner alone"
set count 0
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max $target] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {[get_pins -quiet $name] eq ""} {
        puts $output "# port $name: $slack ps from $start, left as it is"
        continue
    }
    puts $output [format "%s %.3f %s %s" $corner $slack $name $start]
    incr count
}
close $output
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
puts "release_hold: $count endpoints under $target ps at $corner"
