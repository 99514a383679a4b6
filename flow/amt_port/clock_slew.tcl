# Register clock-pin slew at the typical corner, which sign-off holds to 60 ps, on a routed
# database (CLOCK_SLEW_DB) with its extracted parasitics (CLOCK_SLEW_SPEF). Writes the worst
# pins to CLOCK_SLEW_REPORT, those over CLOCK_SLEW_LIMIT (ps) marked "over", and with
# CLOCK_SLEW_STRICT set fails when any pin is over.

set ::env(PORT_CORNER) TT
read_db $::env(CLOCK_SLEW_DB)
source [file dirname [info script]]/session.tcl
read_spef $::env(CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
read_constraints $flow_dir/func.sdc

set rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  lappend rows [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
if {![llength $rows]} { error "no register clock pin found" }
set rows [lsort -real -decreasing -index 0 $rows]

set limit $::env(CLOCK_SLEW_LIMIT)
set over 0
set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report [format "register clock pins at TT: %d, worst %.1f ps, limit %.1f ps" [llength $rows] [lindex $rows 0 0] $limit]
set index 0
foreach row $rows {
  lassign $row slew pin net inst mterm
  if {$slew > $limit} { incr over } elseif {$index >= 20} break
  puts $report [list [expr {$slew > $limit ? "over" : "under"}] [format %.1f $slew] $pin $net $inst $mterm]
  incr index
}
puts $report "pins over the limit: $over"
close $report

if {$over && [info exists ::env(CLOCK_SLEW_STRICT)]} {
  error "$over register clock pins over $limit ps at TT (see $::env(CLOCK_SLEW_REPORT))"
}
