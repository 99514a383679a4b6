# Detailed route of the ECO round, in a session of its own. A second detailed route in the session
# of a first one stayed at the first one's violations through every iteration (27 in a trial on
# the routed partition, over three routes), so each attempt starts afresh from the round's
# database, and nets that an earlier attempt named lose their wires first. An attempt that names
# new nets exits with status 3, and make starts the next one.

read_db $::env(PORT_BUILD)/11_eco_placed.odb
set start [clock seconds]

source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/eco_state.tcl
setup_design
set block [ord::get_db_block]
set report_dir $build_dir/reports
lassign [read_state $build_dir/start_state.txt] cells_before nets_before

set channel [open $build_dir/11_eco_round.txt]
set round [read $channel]
close $channel

source $flow_dir/route_attempt.tcl
set rip_file $build_dir/11_eco_rip.txt
set ripped [ripped_nets $block $rip_file]

# Nets named by an attempt, clock and supply nets aside, go to the next one.
proc round_nets {names} {
  set kept {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $::nets_before $name] && [lindex [dict get $::nets_before $name] 0] eq "CLOCK"} continue
    lappend kept $name
  }
  return $kept
}

# Clock tree wires held fixed
# The router reroutes kept nets where it works at a fault. It moved a stub of
# clknet_leaf_200_clk_regs on E8 in run X2, and on the gated tree it moved clknet_leaf_21_clk_regs
# and clknet_3_5_0_u_hist/grant_clk aside for the patch's nets; putting the old wires back after
# the route then shorted them to those nets. Each clock net's wire is therefore rewritten as FIXED,
# which the router keeps and routes around, and a copy of it is kept in a wire of no net.
source $flow_dir/fixed_wires.tcl
set held_wires {}
dict for {name entry} $nets_before {
  if {[lindex $entry 0] ne "CLOCK"} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set held_wires $name $copy
  rewrite_wire $net FIXED
}

# The router can stop with DRT-1231 (a pin without an access point) on a net that the round did
# not touch, such as scan_en's beside a register far from the patch. That net loses its wires in
# the next attempt.
set names [route_attempt $block $report_dir/11_eco_drc.rpt]
if {[llength $names]} {
  if {[rip_next [round_nets $names] $ripped $rip_file $report_dir/11_eco_summary.txt "pins without access point"]} { exit 3 }
  error "detailed routing after the patch stopped on pins without access point: [lrange $names 0 4]"
}

# Shorts and spacing faults that the router leaves on a net that the round routed: every signal
# net of such a fault loses its wires in the next attempt. A fault among kept nets alone is the
# start's (revision A's final route kept three between scan_en and the M5 straps at its pin), so
# it is left to sign-off's routing check, which judges both revisions alike.
set violations [detailed_route_num_drvs]
set own {}
foreach name [concat [dict get $round touched] $ripped] { dict set own $name 1 }
set names {}
set kept_faults 0
set channel [open $report_dir/11_eco_drc.rpt]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  set sources {}
  set mine 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    lappend sources $name
    if {[dict exists $own $name]} { set mine 1 }
  }
  if {$mine} { lappend names {*}$sources } else { incr kept_faults }
}
close $channel
if {[llength $names]} {
  if {[rip_next [round_nets $names] $ripped $rip_file $report_dir/11_eco_summary.txt \
        "[expr {$violations - $kept_faults}] violations on nets of the round"]} { exit 3 }
  error "detailed routing after the patch left [expr {$violations - $kept_faults}] violations on nets of the round"
}

# Clock wires back as they were
# A clock wire whose shapes differ from its copy is an error, since its new shapes were never
# checked against the round's nets. The others get their copies back, as routed wires with the
# start's encoding.
set changed_clocks {}
dict for {name copy} $held_wires {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [lsort [wire_paths [$net getWire]]] ne [lsort [wire_paths $copy]]} {
    lappend changed_clocks $name
    continue
  }
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append $copy
}
dict for {name copy} $held_wires { odb::dbWire_destroy $copy }
if {[llength $changed_clocks]} {
  error "the router changed the fixed wires of [llength $changed_clocks] clock nets, first [lindex $changed_clocks 0]"
}

# fillers back in
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set channel [open $build_dir/11_eco_round.txt]
set fill_removed [dict get [read $channel] fill_removed]
close $channel
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set fill_placed [check_fill $fill_removed $changed]
global_connect
check_placement -verbose

set summary [open $report_dir/11_eco_summary.txt a]
puts $summary "detailed route clean on the round's nets, router violations among kept nets alone $kept_faults,\
 nets that earlier attempts added [llength $ripped], fillers placed again $fill_placed"
puts $summary "clock nets held fixed through the route [dict size $held_wires], changed by the router 0"
puts $summary [format "runtime of the route %d s" [expr {[clock seconds] - $start}]]
close $summary
write_db $build_dir/11_eco_routed.odb
