# amt_top global route, repair on its parasitics and detailed route

source [file join [file dirname [info script]] load.tcl]
source $flow/stage.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
upper_layer_rc
set start [clock seconds]

# Pin access and the detailed router give results that depend on the thread count, so the
# count is fixed here rather than taken from the command line.
set_thread_count 6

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

# The clock layers bind only nets that reach no register, and a partition's clk pin counts as
# one, so each third-level net of the H-tree may take any layer. One of its two 83 um arms went
# on M2 and the other on M4, and port 1's clk pin came 17 ps after port 0's, which left -1.6 ps
# of hold at port 1's lane inputs that repair could not mend. Resistance-aware layer assignment
# keeps the clock and non-default-rule nets on the upper layers, and the spread of the eight
# clk pins stayed at the tree stage's 6 ps in a trial on the same database.
global_route -congestion_iterations 50 -verbose -resistance_aware -critical_nets_percentage 1 \
  -congestion_report_file $report_dir/route_congestion.rpt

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
# extracted ones, so here each chain is trimmed until its column registers are closest to their
# target at the worse corner. No stage is inserted, since insert_buffer crashed in the placer's
# macro check when the clk chain needed one stage more on E5's views (run T8). Instead a chain's
# stages are swapped for cells no wider than their BUFx4, so no cell moves. On these short nets
# BUFx2 and BUFx3 are a few ps faster than BUFx4 and the HB delay cells up to 50 ps slower, so a
# chain moves either way, and for larger steps it loses whole stages. The last stage drives the
# column tree's root and stays as built.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# stages of a chain from its head to the last
proc chain_of {clock branch_net} {
  set block [ord::get_db_block]
  set stages {}
  set inst [driver_of [$block findNet $branch_net]]
  while {$inst ne "" && [string match ${clock}_delay* [$inst getName]]} {
    set stages [linsert $stages 0 $inst]
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  return $stages
}

proc swap_stages {stages master} {
  foreach inst $stages {
    replace_cell [$inst getName] $master
  }
}

# candidate cells, LVT and RVT
set stage_master BUFx4_ASAP7_75t_L
set stage_width [[[ord::get_db] findMaster $stage_master] getWidth]
set candidates {}
foreach size {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach vt {L R} {
    set master ${size}_ASAP7_75t_$vt
    if {$master ne $stage_master && [[[ord::get_db] findMaster $master] getWidth] <= $stage_width} {
      lappend candidates $master
    }
  }
}

# A swapped stage must leave the next stage's input slew within the clock pins' limit at TT,
# which the slow corner's slew bounds from above.
set stage_slew_limit 60.0

# replace_cell leaves the swapped stages' nets marked for a new estimate, and the next resizer
# command stops on that mark (EST-0104). Only a placement estimate clears it.
proc settle_parasitics {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  read_sdc $::flow/func.sdc
  estimate_parasitics -global_routing
}

# The axi_clk chain is matched to the column's clk registers, so it is measured once the clk chain
# is trimmed and routed again.
foreach clock {clk axi_clk} branch_net {clk_column axi_clk_column} {
  global_route -start_incremental
  set stages [chain_of $clock $branch_net]
  if {[llength $stages] < 3} {
    error "$branch_net is not driven by a chain of three or more delay stages"
  }
  set last [lindex $stages end]
  set previous [lindex $stages end-1]
  set offsets [dict get [column_offsets] $clock]
  set last_arrival [arrival_at [$last getName]/A $clock]
  set previous_arrival [arrival_at [$previous getName]/A $clock]
  set removal {}
  foreach corner {slow fast} {
    dict set removal $corner [expr {[dict get $last_arrival $corner] - [dict get $previous_arrival $corner]}]
  }

  # Each candidate is tried on the first stage and on the first two, which gives the change of a
  # lone swapped stage and of each further one that follows a swapped stage.
  set swaps {}
  set built_masters {}
  foreach inst [lrange $stages 0 1] {
    lappend built_masters [[$inst getMaster] getName]
  }
  foreach master $candidates {
    set changes {}
    foreach count {1 2} {
      swap_stages [lrange $stages 0 [expr {$count - 1}]] $master
      set offset [dict get [column_offsets] $clock]
      set slew [get_property [get_pins [[lindex $stages $count] getName]/A] slew_max]
      foreach inst [lrange $stages 0 [expr {$count - 1}]] built [lrange $built_masters 0 [expr {$count - 1}]] {
        replace_cell [$inst getName] $built
      }
      lappend changes [dict create slow [expr {[dict get $offset slow] - [dict get $offsets slow]}] \
        fast [expr {[dict get $offset fast] - [dict get $offsets fast]}]]
      if {$slew > $stage_slew_limit} break
    }
    if {$slew > $stage_slew_limit} {
      puts [format "%s chain: %s passed over, %.1f ps of slew at the next stage" $clock $master $slew]
      continue
    }
    dict set swaps $master $changes
  }

  global_route -end_incremental
  settle_parasitics

  # Removals come off the second-last stage. Swaps run from the head, the first group of stages
  # to one cell and the next group to another, so that cells that slow down by different amounts
  # at the two corners can share out the offset between them. A trim is taken only where it betters
  # the one before by more than 0.1 ps, so fewer removals and swaps win a tie.
  set options [dict merge [dict create $stage_master {}] $swaps]
  set best {0 "" 0 "" 0}
  set best_offset ""
  for {set removed 0} {$removed <= [llength $stages] - 2} {incr removed} {
    set swappable [expr {[llength $stages] - $removed - 1}]
    dict for {first_master first_changes} $options {
      dict for {second_master second_changes} $options {
        if {$first_master ne $stage_master && $second_master eq $first_master} continue
        set first_limit [expr {$first_master eq $stage_master ? 0 : $swappable}]
        for {set first_count 0} {$first_count <= $first_limit} {incr first_count} {
          set second_limit [expr {$second_master eq $stage_master ? 0 : $swappable - $first_count}]
          for {set second_count 0} {$second_count <= $second_limit} {incr second_count} {
            set worst 0.0
            foreach corner {slow fast} {
              set offset [expr {[dict get $offsets $corner] - $removed * [dict get $removal $corner]}]
              foreach changes [list $first_changes $second_changes] count [list $first_count $second_count] {
                if {$count} {
                  set lone [dict get [lindex $changes 0] $corner]
                  set further [expr {[dict get [lindex $changes 1] $corner] - $lone}]
                  set offset [expr {$offset + $lone + ($count - 1) * $further}]
                }
              }
              set worst [expr {max($worst, abs($offset))}]
            }
            if {$best_offset eq "" || $worst < $best_offset - 0.1} {
              set best [list $removed $first_master $first_count $second_master $second_count]
              set best_offset $worst
            }
          }
        }
      }
    }
  }
  lassign $best removed first_master first_count second_master second_count
  puts $summary [format "global route, %s column offset slow %.1f ps, fast %.1f ps with %d stages: %d removed, %d to %s, %d to %s, %.1f ps expected" \
    $clock [dict get $offsets slow] [dict get $offsets fast] [llength $stages] $removed \
    $first_count $first_master $second_count $second_master $best_offset]

  global_route -start_incremental
  for {set count 0} {$count < $removed} {incr count} {
    remove_buffers [[lindex [chain_of $clock $branch_net] end-1] getName]
  }
  set stages [chain_of $clock $branch_net]
  if {$first_count} {
    swap_stages [lrange $stages 0 [expr {$first_count - 1}]] $first_master
  }
  if {$second_count} {
    swap_stages [lrange $stages $first_count [expr {$first_count + $second_count - 1}]] $second_master
  }
  global_route -end_incremental
  settle_parasitics
}
foreach inst [get_cells {clk_delay* axi_clk_delay*}] {
  [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}
puts $summary [timing_line "global route, chains trimmed"]
foreach line [clock_lines] {
  puts $summary "global route, chains trimmed, $line"
}
dict for {clock corners} [column_offsets] {
  dict for {corner offset} $corners {
    if {abs($offset) > 30.0} {
      close $summary
      error [format "%s in the column is %+.1f ps from its target at the %s corner after trimming" $clock $offset $corner]
    }
  }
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
