# SDC of one mode (TOP_MODE func or shift) as the tools hold it on the final database, so that
# each port delay names the register clock pin that stands for the registers' mean arrival

source [file join [file dirname [info script]] load.tcl]
read_db $build/final.odb
file mkdir $build/views
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set ::clock_tree_built 1
read_sdc $flow/$::env(TOP_MODE).sdc
write_sdc $build/views/amt_top_$::env(TOP_MODE).sdc
