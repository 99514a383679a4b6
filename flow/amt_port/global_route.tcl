# Global route, and repair on its parasitics

read_db $::env(PORT_BUILD)/9_cts.odb

source [file dirname [info script]]/two_corners.tcl

# Pin access and the detailed router give results that depend on the thread count, so the
# count is fixed here rather than taken from the machine.
set_thread_count 6

setup_design
set ::clock_tree_built 1
read_constraints $flow_dir/func.sdc
check_constraints
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# global route
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/10_congestion.rpt

# Setup and hold repair on global-route parasitics, with the port budgets measured again on them
estimate_parasitics -global_routing
read_constraints $flow_dir/func.sdc
check_constraints
estimate_parasitics -global_routing
set before_repair [timing_line "global route"]
set cells [llength [$block getInsts]]
# Legalizing and routing the repair's cells again moves some wires: at run G3 one input's
# repeater then drove a longer wire with 384 ps of slew and missed setup by 68 ps. So both
# repairs run twice, the second time on the rerouted wires.
# scan_en is released from its case analysis for design repair, so that its repeater tree is
# repaired for the shift mode's slew on routed wires too.
foreach round {1 2} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -setup_margin 5
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/10_congestion_repair.rpt
  estimate_parasitics -global_routing
}
set repair_cells [expr {[llength [$block getInsts]] - $cells}]
check_placement -verbose
set after_repair [timing_line "global route repaired"]
set summary [open $report_dir/10_summary.txt w]
puts $summary $before_repair
puts $summary "$after_repair, $repair_cells cells added"
puts $summary [bin_address_line]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/10_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/10_hold_paths.txt

# Detailed routing takes half an hour (run R4), so it starts only from setup that is nearly met,
# and a database that misses is kept under another name for diagnosis. Hold is left to the routed
# database (eco.tcl): hold repair on global-route parasitics added about 100 buffers in 30
# minutes at run G2.
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup_slack < -20} {
  write_db $build_dir/10_global_route_rejected.odb
  error [format "setup after global route is too far off for detailed routing: %.1f ps" $setup_slack]
}
write_db $build_dir/10_global_route.odb

