# Slew, setup and hold repair on the routed partition with its extracted parasitics, legalized
# and globally routed again; the changed nets lose their wires, and eco_route.tcl routes them in
# sessions of its own. The router keeps every net that the repair leaves alone, so the extracted
# wires that the repair judged stay in place.

read_db $::env(PORT_BUILD)/10_detail_route.odb
set start [clock seconds]

source [file dirname [info script]]/two_corners.tcl

# Pin access and the detailed router give results that depend on the thread count, so the
# count is fixed here (8, as in every other stage) unless PORT_THREADS names one.
set_thread_count [expr {[info exists ::env(PORT_THREADS)] ? $::env(PORT_THREADS) : 8}]

setup_design
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Pins over the slew limit in one scene, listed in a report of their own
proc slew_pins {scene file} {
  report_check_types -scenes $scene -max_slew -violators -digits 4 > $file
  set count 0
  set report [open $file]
  foreach line [split [read $report] \n] { if {[string match *VIOLATED* $line]} { incr count } }
  close $report
  return $count
}

# extracted wires for both corners
# The extraction runs in a session of its own, since it drops the router's patches from the
# database that it reads, and the router then finds every kept net short of them (961,525
# violations a third of the way through the first iteration in a trial). Nets that the repair
# changes are estimated from placement.
set env(EXTRACT_DB) $build_dir/10_detail_route.odb
set env(EXTRACT_SPEF) $build_dir/11_routed.spef
exec openroad -no_init -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef -corner slow $build_dir/11_routed.spef
read_spef -corner fast $build_dir/11_routed.spef
set ::clock_tree_built 1
read_constraints $flow_dir/func.sdc
check_constraints

set before [timing_line "routed"]
# Endpoint hold slack on the extracted wires, before the repair, against the global-route
# stage's list of the same netlist (reports/10_hold_endpoints.txt)
source $flow_dir/hold_report.tcl
write_hold_endpoints $report_dir/11_hold_endpoints_routed.txt func
set bin_address_before [bin_address_line]
set slew_before "slew pins over the limit, routed: slow [slew_pins slow $report_dir/11_slew_before_slow.txt],\
 fast [slew_pins fast $report_dir/11_slew_before_fast.txt]"
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 \
  > $report_dir/11_hold_paths_before.txt

# repair
# Pin swaps, gate cloning and buffer removal are left out, so that every change is a new or
# resized cell. The global router follows each change from here until the incremental route
# ends, and gives guides only to the nets that changed.
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set old_cells [llength [$block getInsts]]
set limits {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
global_route -start_incremental

# clock pins over the typical corner's slew
# Sign-off holds register clock pins to 60 ps at TT, which the repairs at the slow and fast
# corners never judge. A pin over 58 ps on the routed tree hangs far from its leaf buffer (run
# M6: u_sampler/update_run_max[12] at 84.3 ps, 33 um from its buffer), so it moves to the nearest
# leaf net under the same clock root, and both nets are routed again.
set env(CLOCK_SLEW_DB) $build_dir/10_detail_route.odb
set env(CLOCK_SLEW_SPEF) $build_dir/11_routed.spef
set env(CLOCK_SLEW_LIMIT) 58
set env(CLOCK_SLEW_REPORT) $report_dir/11_clock_slew_routed.txt
exec openroad -no_init -exit $flow_dir/clock_slew.tcl >@ stdout 2>@ stderr
unset env(CLOCK_SLEW_DB) env(CLOCK_SLEW_SPEF) env(CLOCK_SLEW_LIMIT) env(CLOCK_SLEW_REPORT)

proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc leaf_drivers {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$driver ne "" && $registers && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net $driver [clock_root $net]]
    }
  }
  return $leaves
}
proc pin_distance {first second} {
  lassign [$first getAvgXY] found x1 y1
  lassign [$second getAvgXY] found x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set clock_moves {}
set clock_nets_moved {}
set report [open $report_dir/11_clock_slew_routed.txt]
set over_pins {}
foreach line [split [read $report] \n] {
  if {[lindex $line 0] eq "over"} { lappend over_pins [lrange $line 4 5] }
}
close $report
if {[llength $over_pins]} {
  set leaves [leaf_drivers $block]
  foreach name $over_pins {
    set inst [$block findInst [lindex $name 0]]
    if {$inst eq "NULL"} { error "clock pin $name not found" }
    set pin [$inst findITerm [lindex $name 1]]
    set name [join $name /]
    set net [$pin getNet]
    set root [clock_root $net]
    set old_distance ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set old_distance [pin_distance $pin $iterm] } }
    set best ""
    set best_distance $old_distance
    foreach leaf $leaves {
      lassign $leaf candidate driver candidate_root
      if {$candidate eq $net || $candidate_root ne $root} continue
      set distance [pin_distance $pin $driver]
      if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
    }
    if {$best eq ""} { puts "no nearer leaf net for $name"; continue }
    $pin disconnect
    $pin connect $best
    lappend clock_nets_moved [$net getName] [$best getName]
    lappend clock_moves [format "%s from %s (%.1f um) to %s (%.1f um)" $name [$net getName] \
      [expr {$old_distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

# The moves leave the estimator with changed nets that the repairs refuse (EST-0104), so the
# parasitics are set up again as above. The moved nets keep their extracted wires of before.
if {[llength $clock_moves]} {
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/11_routed.spef
  read_spef -corner fast $build_dir/11_routed.spef
}

# Slew is repaired against 272 ps, 15% under the Liberty limit of 320 ps, by a design limit
# that holds only for repair_design. Its -slew_margin finds more nets but still places each
# repeater where its own wire estimate reaches the full limit, and the routed wire then came
# out over it (u_regs/place6525/A at 320.4 ps in run E5). scan_en's repeater tree is repaired
# for the shift mode's slew, with its case analysis lifted.
unset_case_analysis [get_ports scan_en]
set_max_transition 272 [current_design]
repair_design
set_max_transition 320 [current_design]
set design_cells [expr {[llength [$block getInsts]] - $old_cells}]

# repair_design judges a net's load from its own estimate, which leaves out a detour round an
# SRAM column. A driver that still sees too much extracted wire and cannot be resized (a scan
# flop) gets a buffer beside it.
set overloaded {}
foreach scene {slow fast} {
  slew_pins $scene $report_dir/11_slew_repaired_$scene.txt
  set report [open $report_dir/11_slew_repaired_$scene.txt]
  foreach line [split [read $report] \n] {
    if {![string match *VIOLATED* $line]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [lindex $line 0]]] -filter "direction==output"]
    if {[llength $driver]} { lappend overloaded [get_full_name $driver] } else { puts "no cell drives [lindex $line 0]" }
  }
  close $report
}
set index 0
foreach name [lsort -unique $overloaded] {
  set driver [get_pins $name]
  set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
  insert_buffer -net [get_full_name [get_nets -of_objects $driver]] -buffer_cell BUFx6f_ASAP7_75t_R \
    -buffer_name slew_buffer_$index -net_name slew_net_$index \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  incr index
}
set_case_analysis 0 [get_ports scan_en]
set slew_buffers $index

# Setup is repaired to 10 ps, since the changed nets' routed wires come out slower than their
# placement estimate: up to 7 ps in run E10a, and 25 ps in run E10, whose last misses the
# fix stage mends by flavour swaps.
repair_timing -setup -setup_margin 10 -repair_tns 100 {*}$limits
set setup_cells [expr {[llength [$block getInsts]] - $old_cells - $design_cells - $slew_buffers}]

# Port paths keep 10 ps of hold for flat timing in the top, which moves them with the top's
# clock insertion. Other paths keep 10 ps too for the error of the changed nets' estimate: in
# run E10 the repair's 15 ps came out at 16.6 ps after the route, but in run K10 a repair to
# 3.9 ps at 3 ps came out at -4.0 ps on a scan input between two gated branches.
set names_before_hold [instance_names $block]
repair_hold_by_class {SI 10 D 10 SRAM 10 other 10 port 10} {*}$limits
set buffers [expr {[llength [$block getInsts]] - $old_cells - $design_cells - $slew_buffers - $setup_cells}]
set hold_kinds [hold_buffer_kinds $block $names_before_hold]

# Only new and resized cells move: every other placed cell is locked while they are legalized,
# and each changed cell keeps one free site on either side, to leave the router room for pin
# access beside the kept cells (the ECO round's method). The gaps are filled after the route.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moving $inst
  }
}
foreach inst $moving { dpl::set_padding_inst $inst 1 1 }
detailed_placement
foreach inst $moving { dpl::set_padding_inst $inst 0 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
set after [timing_line "repaired, with the changed nets estimated"]

# incremental route
# Every net on a new, resized or moved cell loses its wires, and the router routes those nets
# from their new guides while the others keep theirs. With -allow_congestion, a congested gcell
# leaves a warning, and the detailed router's count decides.
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $locations $name] eq [$inst getLocation]} continue
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}
set touched [lsort -unique [concat $touched $clock_nets_moved]]
global_route -end_incremental -allow_congestion

# The router keeps every net that the repair leaves alone and routes the changed ones again from
# their new guides. After repairs of thousands of hold buffers (runs E6 and E7) the incremental
# route stopped with DRT-1231 (a pin without an access point) on unchanged registers beside new
# cells at every attempt, so a repair of more than 1,000 cells removes every signal wire instead
# and the partition is routed again from the guides as a whole. Smaller repairs now keep a free
# site beside each changed cell, and a stop names its net for a fresh session (eco_route.tcl).
set incremental [expr {[llength $changed] <= 1000}]
if {$incremental} {
  set routed_again $touched
} else {
  set routed_again {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { lappend routed_again [$net getName] }
  }
}
foreach name $routed_again {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set summary [open $report_dir/11_eco_summary.txt w]
puts $summary $before
puts $summary $bin_address_before
puts $summary $slew_before
puts $summary "register clock pins over 58 ps at TT, routed, moved: [llength $clock_moves]"
foreach move $clock_moves { puts $summary "  $move" }
puts $summary "design repair cells $design_cells, buffers at drivers over the slew limit $slew_buffers,\
 setup repair cells $setup_cells, hold buffers $buffers"
puts $summary "hold repair (func mode, fast corner): $hold_kinds"
puts $summary "new, resized or moved cells [llength $changed], nets on them [llength $touched],\
 nets routed again [llength $routed_again] ([expr {$incremental ? "incremental" : "every signal net"}])"
puts $summary $after
puts $summary [bin_address_line]
source $flow_dir/columns.tcl
source $flow_dir/scan_enable_tree.tcl
set columns [sram_columns $block]
puts $summary "[scan_enable_slew_line $block {SS slow FF fast}] (changed nets estimated)"
puts $summary [format "runtime of the repair %d s" [expr {[clock seconds] - $start}]]
close $summary
set channel [open $build_dir/11_eco_round.txt w]
puts $channel [list incremental $incremental]
close $channel
file delete $build_dir/11_eco_rip.txt
write_db $build_dir/11_eco_placed.odb
