# Abstract LEF of the routed block

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

write_abstract_lef $::env(OUT_FILE)
puts "views: wrote $::env(OUT_FILE)"
