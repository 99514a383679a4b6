# SDC of one mode (PORT_VIEW_MODE func or shift) as the tools hold it on the routed partition, so
# that each port delay names the register clock pin that stands for the registers' mean arrival

read_db $::env(PORT_VIEW_DB)
source [file dirname [info script]]/two_corners.tcl
read_spef -corner slow $::env(PORT_VIEW_SPEF)
read_spef -corner fast $::env(PORT_VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $flow_dir/$::env(PORT_VIEW_MODE).sdc
write_sdc $::env(PORT_VIEW_DIR)/amt_port_$::env(PORT_VIEW_MODE).sdc
