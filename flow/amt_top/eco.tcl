# amt_top repair on the extracted routed database, detailed route again and filler cells

source [file join [file dirname [info script]] load.tcl]
source $flow/stage.tcl
read_db $build/route.odb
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
set_routing_layers -signal M2-M7 -clock M6-M7

# extracted wires at both corners
# Nets that the repair changes are estimated from placement. The SDC's port loads count only
# once the SPEF is read after them, so it is read again after the constraints.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
foreach pass {parasitics loads} {
  read_spef -corner slow $build/routed.spef
  read_spef -corner fast $build/routed.spef
  if {$pass eq "parasitics"} {
    set ::clock_tree_built 1
    read_sdc $flow/func.sdc
  }
}
set summary [open $report_dir/eco_summary.txt w]
puts $summary [timing_line "routed, extracted"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
  > $report_dir/eco_hold_paths_before.txt

# slew, setup and hold repair
# Hold keeps 15 ps of margin at FF, because flat timing across the hierarchy read hold inside a
# partition 4 to 6 ps worse than the partition's views do, and the lane inputs of ports 2 and 3
# were within 1 ps of a miss there in run M1. Pin swaps, gate cloning and buffer removal are left
# out, so that every change is a new or resized cell.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set old_cells [llength [$block getInsts]]
# The global router keeps its nets up to date while cells change, and a cell swap crashed in its
# callback (Signal 11 in GlobalRouter::addDirtyNet, run T7) when no incremental route was open.
global_route -start_incremental
set limits {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
# repair_design judges slew on its own wire estimates, not on the extracted wires, and it left
# wire1581/A at 323 ps against 320 ps where the router had put 164 um of one north-strip net
# on M2 (run T6). Every net longer than 100 um is therefore split, whatever its layers.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$limits
repair_timing -hold -hold_margin 15 -max_buffer_percent 60 {*}$limits
set added [expr {[llength [$block getInsts]] - $old_cells}]

# New and resized cells are legalized with every placed cell outside the column locked. The
# column's own cells may make room for them, since with all of them locked at 53% a resized flop
# found no site (DPL-0017, run T11).
set column_group [$block findGroup top_column]
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] ne $column_group} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_column
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental
puts $summary "[timing_line "repaired, with the changed nets estimated"], $added cells added, [llength $changed] new or resized"

report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
  > $report_dir/eco_hold_paths_after.txt

# reroute
# With only the changed nets' wires removed, the detailed router's track assignment took every
# net again and its first iteration stood at 53,000 violations when 70% through. After an
# incremental global route, which printed nothing, and a detailed route of every net, one
# north-strip net of 172 um came out with 33.4 fF of wire instead of 20.8 fF, and its load's
# slew at 323 ps at SS. Both were seen in run T5. So every signal wire is removed and the whole
# top is routed again, globally with the route stage's settings and then in detail.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_global_routing_layer_adjustment M2-M7 0.25
pin_access

# scan_en chain guides
# The column's clock nets route on M6 and M7 alone, and its delay stages stand packed at the west
# end of the north strip, so the global router starts with overflow there. Its rip-up then took
# scan_en_north_0 down the gap west of port 0, through the south strip and up the next channel,
# 600 um of guides for pins 92 um apart (run T18). A first route without rip-up gives each chain
# net its direct path, and a net that the full route takes past the chain's bound below gets
# those guides back before the detailed route.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set dbu [$block getDbUnitsPerMicron]
set chain_nets {}
foreach net [$block getNets] {
  if {[string match scan_en_north_* [$net getName]]} { lappend chain_nets $net }
}
global_route -congestion_iterations 0 -allow_congestion
set direct_guides {}
foreach net $chain_nets {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  dict set direct_guides [$net getName] $guides
}

global_route -congestion_iterations 50 -verbose -resistance_aware -critical_nets_percentage 1 \
  -congestion_report_file $report_dir/eco_congestion.rpt
set guide_line "scan_en chain guides"
foreach net $chain_nets {
  set length [guide_length $net]
  set span [pin_span $net]
  if {$length > 1.25 * $span + 20 * $dbu} {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach guide [dict get $direct_guides [$net getName]] {
      odb::dbGuide_create $net {*}$guide
    }
    append guide_line [format ", %s %.1f um taken back to %.1f um" [$net getName] \
      [expr {$length / double($dbu)}] [expr {[guide_length $net] / double($dbu)}]]
  }
}
puts $summary $guide_line
detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]

# scan_en chain after the route
# The chain's nets are dont_touch, so a detour taken here is past every repair and would only
# show as slew at sign-off. Each net must stay within a quarter of its pins' half-perimeter, which
# is the shortest route of a net of three pins or fewer, plus 20 um. That leaves room for the
# climbs to the pins and for a dip of about 8 um round the crowded west end of the strip, which a
# global route of run T15's repair stage gave the first net.
proc routed_length {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length 0
  set last {}
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} { incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
      set last [list $x $y]
    }
  }
  return $length
}

set detours {}
set chain_line "scan_en chain routed"
foreach net [$block getNets] {
  if {![string match scan_en_north_* [$net getName]]} continue
  set span [expr {[pin_span $net] / double($dbu)}]
  set length [expr {[routed_length $net] / double($dbu)}]
  append chain_line [format ", %s %.1f um (pins %.1f um)" [$net getName] $length $span]
  if {$length > 1.25 * $span + 20} { lappend detours [$net getName] }
}

# Filler cells in every gap of the rows, after routing so that they take no pin access. Each
# gap takes fillers of its neighbours' Vt, so that the implant layers stay continuous.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

puts $summary "every signal net routed again, router violations $violations"
puts $summary $chain_line
puts $summary [format "runtime %d s" [expr {[clock seconds] - $start}]]
close $summary
puts [exec cat $report_dir/eco_summary.txt]
if {$violations} { error "detailed routing after the repair left $violations violations" }
if {[llength $detours]} { error "the router took a detour on the dont_touch scan_en chain: $detours" }
write_db $build/eco.odb
