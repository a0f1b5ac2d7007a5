# Two buffers between the scan_en port and its tree

set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]

# Free the port net and its loads, which the tree stage marks dont_touch,
# because insert_buffer refuses a dont_touch net
$port_net setDoNotTouch 0
set loads {}
foreach iterm [$port_net getITerms] {
    [$iterm getInst] setDoNotTouch 0
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Insert each buffer in front of the same loads, so the second lands between the first and the tree
for {set step 0} {$step < 2} {incr step} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -buffer_name scan_enable_case_$step
}
puts "case: two buffers between scan_en and [llength $loads] loads of its port net"
