# Procedures shared by the top's tree, route and final stages

# New cells west of port 0 and level with the column join its group before each detailed
# placement, since the legalizer keeps cells of no group out of the fence and the gap between the
# column and port 0 has no rows.
proc join_column {} {
  set block [ord::get_db_block]
  set group [$block findGroup top_column]
  set column [lindex [[$group getRegion] getBoundaries] 0]
  set first_port [[[$block findInst u_port0] getBBox] xMin]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} continue
    lassign [$inst getLocation] x y
    if {$x < $first_port && $y >= [$column yMin] && $y < [$column yMax]} {
      $group addInst $inst
    }
  }
}

# The kit's fractional-drive cells stay barred, as in synthesis, except the HB delay cells: each
# AXI input needs about 90 ps of hold padding behind a 400 ps tree, and one HB4xp67 gives as much
# as three or four small buffers.
proc bar_cells {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}]
  foreach cell [get_lib_cells *xp*_ASAP7*] {
    if {![string match HB* [get_name $cell]]} { set_dont_use $cell }
  }
}

# M6 and M7 carry few wires over this die, and the extractor gives them about 0.1 fF/um, little
# more than half of the platform's figure, which suits crowded layers. Estimates on those layers,
# and on clock nets, which route there alone, use the extracted figure.
proc upper_layer_rc {} {
  set_layer_rc -layer M6 -resistance 1.18619e-2 -capacitance 0.1
  set_layer_rc -layer M7 -resistance 1.25311e-2 -capacitance 0.1
  set_wire_rc -clock -layer M6
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival (ps) of the rising edge at one pin, by corner
proc arrival_at {pin_name {clock clk}} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] $clock] {
    dict set times $corner [sta::time_sta_ui $time]
  }
  return $times
}

# Clock arrival (ps) at the active edge of every register of the top, by clock and corner
proc register_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
      dict set found $clock $corner $times
    }
  }
  return $found
}

proc partition_pins {corner} {
  set times {}
  foreach index {0 1 2 3 4 5 6 7} {
    lappend times [dict get [arrival_at u_port$index/clk] $corner]
  }
  return $times
}

# Inside a partition, the clock reaches its registers after the insertion of its own tree. The
# partition's views give its registers' mean arrival at each corner beside the Liberty view, which
# states only the earliest and latest clock tree paths; the port budgets of both levels count
# from the mean, and the port registers sit within a few ps of it. Matching the column to the
# latest path instead (routed trial R3: 337 ps at SS against a mean of 267 ps) made the lane
# inputs miss setup by 26 ps.
proc partition_insertion {file} {
  if {[catch {open $file} channel]} { error "the partition's views give no mean clock arrival: $channel" }
  set text [string trim [read $channel]]
  close $channel
  if {![string is double -strict $text]} { error "$file holds no arrival in ps: $text" }
  return $text
}

proc partition_insertions {} {
  return [dict create slow [partition_insertion $::port_views/amt_port_slow.insertion] \
    fast [partition_insertion $::port_views/amt_port_fast.insertion]]
}

# The column's clk registers against the mean partition clk pin plus the partition's insertion,
# and its axi_clk registers against its clk registers, in ps by corner
proc column_offsets {} {
  set insertion [partition_insertions]
  set registers [register_arrivals]
  set offsets {}
  foreach corner {slow fast} {
    set target [expr {[mean [partition_pins $corner]] + [dict get $insertion $corner]}]
    set column_clock [mean [dict get $registers clk $corner]]
    dict set offsets clk $corner [expr {$column_clock - $target}]
    dict set offsets axi_clk $corner [expr {[mean [dict get $registers axi_clk $corner]] - $column_clock}]
  }
  return $offsets
}

# Clock arrivals at the partitions and in the column, one line each by corner
proc clock_lines {} {
  set insertion [partition_insertions]
  set offsets [column_offsets]
  set registers [register_arrivals]
  set lines {}
  foreach corner {slow fast} {
    set pins [partition_pins $corner]
    lappend lines [format "%s: partition clk pins %s ps, spread %.1f ps, partition insertion %.1f ps" $corner \
      [join [lmap time $pins {format %.1f $time}] " "] \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] [dict get $insertion $corner]]
    foreach clock {clk axi_clk} {
      set times [dict get $registers $clock $corner]
      lappend lines [format "%s: %d %s registers in the column at %.1f ps on average, %.1f to %.1f ps" $corner \
        [llength $times] $clock [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    lappend lines [format "%s: column clk registers %+.1f ps from the partitions' registers, axi_clk %+.1f ps from clk" \
      $corner [dict get $offsets clk $corner] [dict get $offsets axi_clk $corner]]
  }
  return $lines
}

# Worst setup and hold slack and setup TNS at each corner, in one line
proc timing_line {label} {
  set line $label
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format ", %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $line
  return $line
}
