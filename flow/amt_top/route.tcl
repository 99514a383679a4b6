# amt_top global route, repair on its parasitics and detailed route

source [file join [file dirname [info script]] load.tcl]
source $flow/stage.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
upper_layer_rc
set start [clock seconds]

# Pin access and the detailed router give results that depend on the thread count, so the
# count is fixed here rather than taken from the command line.
set_thread_count 4

set block [ord::get_db_block]
set report_dir $build/reports
file mkdir $report_dir
bar_cells

# global route
# The partitions own M1 to M5 under their outlines, so over them the top routes on M6 and M7 only.
# The router keeps clock nets to their layers only when the timer knows the clocks: without the
# constraints it found no clock net (GRT-0019, runs T4 to T7) and routed the trees on M2 to M7.
set ::clock_tree_built 1
read_sdc $flow/func.sdc
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -verbose -congestion_report_file $report_dir/route_congestion.rpt

# Port budgets are measured again on the routed clock wires.
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $flow/func.sdc
estimate_parasitics -global_routing
set summary [open $report_dir/route_summary.txt w]
puts $summary [timing_line "global route"]
foreach line [clock_lines] {
  puts $summary "global route, $line"
}

# delay chains
# The tree stage sized the chains on placement estimates, which put the partitions' clk pins about
# 20 ps later than the routed wires do. Global-route parasitics come within a few ps of the
# extracted ones, so here each chain loses or gains stages until its column registers are closest
# to their target at the worse corner. A stage's delay is measured across the second-last stage,
# which drives only the last, and that stage is the one removed.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

foreach clock {clk axi_clk} branch_net {clk_column axi_clk_column} {
  set last [driver_of [$block findNet $branch_net]]
  set previous [driver_of [[$last findITerm A] getNet]]
  if {![string match ${clock}_delay* [$last getName]] || ![string match ${clock}_delay* [$previous getName]]} {
    error "$branch_net is not driven by a chain of delay stages"
  }
  set offsets [dict get [column_offsets] $clock]
  set last_arrival [arrival_at [$last getName]/A $clock]
  set previous_arrival [arrival_at [$previous getName]/A $clock]
  set stages [llength [get_cells ${clock}_delay*]]
  set best_change 0
  set best_offset ""
  for {set change [expr {1 - $stages}]} {$change <= 10} {incr change} {
    set worst 0.0
    foreach corner {slow fast} {
      set stage [expr {[dict get $last_arrival $corner] - [dict get $previous_arrival $corner]}]
      set worst [expr {max($worst, abs([dict get $offsets $corner] + $change * $stage))}]
    }
    if {$best_offset eq "" || $worst < $best_offset} {
      set best_change $change
      set best_offset $worst
    }
  }
  puts $summary [format "global route, %s column offset slow %.1f ps, fast %.1f ps with %d stages, %+d stages" \
    $clock [dict get $offsets slow] [dict get $offsets fast] $stages $best_change]
  if {$best_change == 0} continue

  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  lassign [$last getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set master [[$last getMaster] getName]
  for {set count 0} {$count < abs($best_change)} {incr count} {
    if {$best_change < 0} {
      remove_buffers [[driver_of [[[driver_of [$block findNet $branch_net]] findITerm A] getNet]] getName]
    } else {
      insert_buffer -buffer_cell $master -net $branch_net -location $location \
        -buffer_name ${clock}_delay -net_name ${clock}_delayed
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  read_sdc $flow/func.sdc
  estimate_parasitics -global_routing
}
foreach inst [get_cells {clk_delay* axi_clk_delay*}] {
  [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}
puts $summary [timing_line "global route, chains trimmed"]
foreach line [clock_lines] {
  puts $summary "global route, chains trimmed, $line"
}

# setup and hold repair at the slow and fast corners on global-route parasitics
# Extracted wires took 12 ps of hold from a response pin of port 0 and put one slew 7 ps over its
# limit, hence the margins.
set cells [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 20 -max_buffer_percent 60
set repair_cells [expr {[llength [$block getInsts]] - $cells}]
global_route -start_incremental
join_column
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts $summary "[timing_line "global route repaired"], $repair_cells cells added"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report_dir/route_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $report_dir/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/global_route.odb

# Detailed routing starts only from timing that is nearly met.
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup_slack < -20 || $hold_slack < 0} {
  error [format "timing after global route is too far off for detailed routing: setup %.1f ps, hold %.1f ps" \
    $setup_slack $hold_slack]
}

# detailed route
# Filler cells come in the repair stage after this one, which routes again.
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]

set summary [open $report_dir/route_summary.txt a]
puts $summary "router violations $violations"
puts $summary [format "runtime %d s" [expr {[clock seconds] - $start}]]
close $summary
puts [exec cat $report_dir/route_summary.txt]
if {$violations} { error "detailed routing left $violations violations" }
write_db $build/route.odb
