# Liberty timing view of the partition at one corner (PORT_CORNER SS, TT or FF), written with only
# that corner loaded, so that each view keeps its own clock-to-output. The routed view reads the
# extracted parasitics and the built tree; the placed view, for early top runs, estimates wires.

read_db $::env(PORT_VIEW_DB)
source [file dirname [info script]]/session.tcl
setup_design
set ::timing_view 1
if {$::env(PORT_VIEW_SPEF) ne ""} {
  read_spef $::env(PORT_VIEW_SPEF)
  set ::clock_tree_built 1
  read_constraints $flow_dir/func.sdc
} else {
  read_constraints $flow_dir/func.sdc
  estimate_parasitics -placement
}
check_constraints

# The mean clock arrival of the registers, from which the port budgets count, beside the view:
# the Liberty model states only the earliest and latest clock tree paths, and the top matches its
# own registers to this mean. A placed view has no tree and no such file.
if {$::env(PORT_VIEW_SPEF) ne ""} {
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] != 1} { error "clk has no mean register arrival at this corner" }
  set channel [open $::env(PORT_VIEW_DIR)/amt_port_$::env(PORT_VIEW).insertion w]
  puts $channel [format "%.2f" [sta::time_sta_ui [lindex [dict values $means] 0]]]
  close $channel
}

# write_timing_model would count a source latency into the model. It times every clocked output
# by the late analysis. The fast view, by which the top judges and repairs hold, takes the early
# analysis's arrivals instead (scripts/early_view.py); the others keep the late ones, and the
# arrivals file beside each view gives the difference at its corner.
set_clock_latency -source 0 [all_clocks]
set view $::env(PORT_VIEW_DIR)/amt_port_$::env(PORT_VIEW)
write_timing_model -library_name amt_port_$::env(PORT_VIEW) -cell_name amt_port $view.late_lib
source $flow_dir/../../scripts/view_arrivals.tcl
write_output_arrivals $view.arrivals
set early_view [file normalize $flow_dir/../../scripts/early_view.py]
if {$::env(PORT_VIEW) eq "fast"} {
  puts [exec python3 $early_view $view.late_lib $view.arrivals $view.lib]
} else {
  puts [exec python3 $early_view $view.late_lib $view.arrivals]
  file copy -force $view.late_lib $view.lib
}
