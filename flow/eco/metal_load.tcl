set_thread_count $::env(THREADS)
source flow/common/corners.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
source flow/top/stages.tcl
read_macro_lefs
read_macro_corner_libraries

# The spliced layout becomes the database that the released final stage reads.
read_def $::env(IN_DEF)
write_db $::env(OUT)/essence_bf.odb
