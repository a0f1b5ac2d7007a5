# Parasitics of the ECO's routed database
set build $::env(BUILD)
set_thread_count $::env(THREADS)
puts "extract: reading $build/final.odb"
read_db $build/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
puts "extract: wrote $build/final.spef"
