# Settings that plan the key stream on the south edge
source flow/settings.tcl
dict set pin_edges s_key_* south
