# Setup and hold repair on the routed partition with its extracted parasitics, then detailed
# routing again. The tree stage repairs hold on estimated wires; the routed tree and the routed
# data wires move some endpoints back under the margin, and they are repaired here, where the
# wires are known.

read_db $::env(PORT_BUILD)/10_detail_route.odb
set start [clock seconds]

source [file dirname [info script]]/two_corners.tcl

# Pin access and the detailed router give results that depend on the thread count, so the
# count is fixed here rather than taken from the machine.
set_thread_count 6

setup_design
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Extracted wires for both corners. Nets that the repair changes are estimated from placement.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_routed.spef
read_spef -corner slow $build_dir/11_routed.spef
read_spef -corner fast $build_dir/11_routed.spef
set ::clock_tree_built 1
read_constraints $flow_dir/func.sdc
check_constraints

set before [timing_line "routed"]
set bin_address_before [bin_address_line]
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 \
  > $report_dir/11_hold_paths_before.txt

# Setup, then hold, on the extracted wires. Pin swaps, gate cloning and buffer removal are left
# out, so that every change is a new or resized cell.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set old_cells [llength [$block getInsts]]
set limits {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
global_route -start_incremental

# scan_en's repeater tree is repaired for the shift mode's slew on the extracted wires.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set design_cells [expr {[llength [$block getInsts]] - $old_cells}]

# Hold is repaired with 12 ps to spare, since flat timing in the top reads hold inside a
# partition 4 to 6 ps worse than here, and the final routing moved it by 2.5 ps at run E4.
repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$limits
set setup_cells [expr {[llength [$block getInsts]] - $old_cells - $design_cells}]
repair_timing -hold -hold_margin 12 {*}$limits
set buffers [expr {[llength [$block getInsts]] - $old_cells - $design_cells - $setup_cells}]

# Only new and resized cells move: every other placed cell is locked while they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set after [timing_line "repaired, with the changed nets estimated"]

# Global routing gives the changed nets new guides. Run on the routed database with only the
# changed nets' wires removed, the detailed router reported 1.6 million violations part way
# through its first iteration in a trial on R3, in 27 GB, so every signal wire is removed and
# the whole partition is routed again from the guides. The router stops after 20 iterations,
# since the last violations at run E4 did not move after the sixth.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}
set touched [lsort -unique $touched]
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -output_drc $report_dir/11_eco_drc.rpt -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set summary [open $report_dir/11_eco_summary.txt w]
puts $summary $before
puts $summary $bin_address_before
puts $summary "design repair cells $design_cells, setup repair cells $setup_cells, hold buffers $buffers"
puts $summary "new or resized cells [llength $changed] on [llength $touched] nets, router violations $violations"
puts $summary $after
puts $summary [bin_address_line]
puts $summary [format "runtime %d s" [expr {[clock seconds] - $start}]]
close $summary
if {$violations > 10} { error "detailed routing after the repair left $violations violations" }
write_db $build_dir/11_eco.odb
