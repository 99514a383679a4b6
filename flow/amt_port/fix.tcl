# Last setup misses of the routed partition, mended by flavour swaps. A cell on a failing path
# takes its SLVT twin, which has the same footprint and pins, so the routed wires and their
# extraction stay as they are. The repair stage's own changes come out of routing up to 7 ps
# slower than their estimate (run E10a), and a second repair would route them again.

read_db $::env(PORT_BUILD)/11_eco.odb
set start [clock seconds]
source [file dirname [info script]]/two_corners.tcl
setup_design
set block [ord::get_db_block]
set report_dir $build_dir/reports

set env(EXTRACT_DB) $build_dir/11_eco.odb
set env(EXTRACT_SPEF) $build_dir/12_repaired.spef
exec openroad -no_init -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/12_repaired.spef
read_spef -corner fast $build_dir/12_repaired.spef
set ::clock_tree_built 1
read_constraints $flow_dir/func.sdc
check_constraints
set before [timing_line "repaired and routed"]

# Each round takes the worst path under the margin and swaps its slowest stage that has a twin.
# A swap that takes hold at FF under its floor is put back, and that cell is left alone. Port
# paths keep the 10 ps that the repair stage gave them, other paths what they had.
source $flow_dir/hold_report.tcl
set port_ends [dict values [port_path_endpoints]]
# A later search frees the path ends, so the port paths' slack is read first.
proc hold_slacks {} {
  set port_paths [find_timing_paths -path_delay min -scenes fast -to $::port_ends -group_path_count 1]
  set port [expr {[llength $port_paths] ? [get_property [lindex $port_paths 0] slack] : 1e6}]
  return [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] $port]
}
proc hold_short {} {
  lassign [hold_slacks] all port
  return [expr {$all < $::hold_floor || $port < $::port_hold_floor}]
}
set setup_margin 5.0
lassign [hold_slacks] hold_floor port_hold_floor
set port_hold_floor [expr {min(10.0, $port_hold_floor)}]
set swapped {}
set excluded [dict create]
set unmended {}
for {set round 0} {$round < 500} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -slack_max $setup_margin]
  if {![llength $paths]} break
  set path [lindex $paths 0]
  set best ""
  set best_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
      set delay [expr {$arrival - $previous}]
      if {$twin ne $master && ![string match SDF* $master] && ![dict exists $excluded [$inst getName]]
          && [[ord::get_db] findMaster $twin] ne "NULL" && $delay > $best_delay} {
        set best [list $inst $master $twin]
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    lappend unmended [get_full_name [get_property $path endpoint]]
    break
  }
  lassign $best inst master twin
  replace_cell [$inst getName] $twin
  if {[hold_short]} {
    replace_cell [$inst getName] $master
    dict set excluded [$inst getName] 1
    continue
  }
  lappend swapped "[$inst getName] $master -> $twin"
}
set after [timing_line "after [llength $swapped] flavour swaps"]

# Last hold misses
# A repair to 10 ps on the repair stage's estimate came out at -6.4 ps on a scan input between
# two gated branches (run K11). The worst hold path's data stage with a slower twin takes it
# (SLVT to LVT, LVT to RVT, the launching flop too), while setup at SS keeps 2 ps, since
# sign-off's setup slack has come within 1 ps of the flow's.
proc slower_flavour {master} {
  if {[string match *_ASAP7_75t_SL $master]} { return [regsub {_SL$} $master _L] }
  if {[string match *_ASAP7_75t_L $master]} { return [regsub {_L$} $master _R] }
  return ""
}
proc setup_slack {} { return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] }
set setup_floor [expr {min(2.0, [setup_slack])}]
set hold_swaps {}
set hold_tried [dict create]
for {set round 0} {$round < 100} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -slack_max 0.0]
  if {![llength $paths]} break
  set path [lindex $paths 0]
  set best ""
  set best_delay 0.0
  # The path starts at the launching flop's output, whose delay counts from the clock edge.
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      set slower [slower_flavour $master]
      set delay [expr {$arrival - $previous}]
      if {$slower ne "" && ![dict exists $hold_tried [$inst getName]]
          && [[ord::get_db] findMaster $slower] ne "NULL" && $delay > $best_delay} {
        set best [list $inst $master $slower]
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best eq ""} break
  lassign $best inst master slower
  dict set hold_tried [$inst getName] 1
  replace_cell [$inst getName] $slower
  if {[setup_slack] < $setup_floor} {
    replace_cell [$inst getName] $master
    puts "hold swap put back for setup: [$inst getName] $master -> $slower"
    continue
  }
  lappend hold_swaps "[$inst getName] $master -> $slower"
}
set after_hold [timing_line "after [llength $hold_swaps] swaps for hold"]
lassign [hold_slacks] hold_floor port_hold_floor
set port_hold_floor [expr {min(10.0, $port_hold_floor)}]

# Port registers' clock arrival
# Sign-off holds every register on a port path within 50 ps of the registers' mean at SS. Leaves at the
# east edge's request outputs came up to 58 ps early (run S5), and in run K11 the registers behind
# five leaves of the east edge's request and response ports came 45 to 57 ps late, fed over two long
# upper nets of the tree. An early register's clock buffers, from its leaf up, take their next slower
# flavour with the same footprint, and a late register's their next faster one. A swap is kept only
# when it lowers the worst offset or brings a register into the band, without taking another one
# out on the other side or setup or hold under its floor.
set port_flops [lmap inst [port_registers] {sta::sta_to_db_inst $inst}]
proc clock_arrival {inst} {
  set vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
}
# Sign-off measures the port registers against the mean of every register's arrival (its clock
# latency), which in run K11 lay 10 ps before the port registers' own mean.
set all_flops {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} continue
  lappend all_flops $inst
}
proc arrival_band {} {
  sta::worst_slack_cmd max
  set all [lmap inst $::all_flops {clock_arrival $inst}]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set times [lmap inst $::port_flops {clock_arrival $inst}]
  set early {}
  set late {}
  set worst 0.0
  foreach inst $::port_flops time $times {
    set worst [expr {max($worst, abs($time - $mean))}]
    if {$time < $mean - $::arrival_band} { lappend early $inst }
    if {$time > $mean + $::arrival_band} { lappend late $inst }
  }
  return [list $mean $worst $early $late]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc faster_flavour {master} {
  if {[string match *_ASAP7_75t_R $master]} { return [regsub {_R$} $master _L] }
  if {[string match *_ASAP7_75t_L $master]} { return [regsub {_L$} $master _SL] }
  return ""
}
proc band_swaps {side flavour} {
  set swaps {}
  set tried [dict create]
  lassign [arrival_band] mean worst early late
  for {set round 0} {$round < 40} {incr round} {
    set outside [expr {$side eq "early" ? $early : $late}]
    set candidate ""
    foreach flop $outside {
      set buffer [net_driver [[$flop findITerm CLK] getNet]]
      while {$buffer ne "" && [dict exists $tried [$buffer getName]]} {
        set input [$buffer findITerm A]
        set buffer [expr {$input eq "NULL" ? "" : [net_driver [$input getNet]]}]
      }
      if {$buffer ne ""} { set candidate $buffer; break }
    }
    if {$candidate eq ""} break
    dict set tried [$candidate getName] 1
    set master [[$candidate getMaster] getName]
    set twin [$flavour $master]
    if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
    replace_cell [$candidate getName] $twin
    lassign [arrival_band] new_mean new_worst new_early new_late
    set opposite [expr {$side eq "early" ? [llength $new_late] > [llength $late] : [llength $new_early] > [llength $early]}]
    set remaining [llength [expr {$side eq "early" ? $new_early : $new_late}]]
    set progress [expr {$new_worst < $worst - 0.01 || $remaining < [llength $outside]}]
    if {!$progress || $opposite || $new_worst > $worst || [hold_short] || [setup_slack] < 0.0} {
      replace_cell [$candidate getName] $master
      continue
    }
    lappend swaps "[$candidate getName] $master -> $twin"
    lassign [list $new_mean $new_worst $new_early $new_late] mean worst early late
  }
  return $swaps
}
set arrival_band 45.0
lassign [arrival_band] mean worst early late
set band_before [format "port registers %d, every register's clock arrival at SS %.1f ps on average, worst offset %.1f ps, %d early, %d late" \
  [llength $port_flops] $mean $worst [llength $early] [llength $late]]
set clock_swaps [concat [band_swaps early slower_flavour] [band_swaps late faster_flavour]]

lassign [arrival_band] mean worst early late
set band_after [format "port registers %d, every register's clock arrival at SS %.1f ps on average, worst offset %.1f ps, %d early, %d late" \
  [llength $port_flops] $mean $worst [llength $early] [llength $late]]
set after_clock [timing_line "after [llength $clock_swaps] clock buffer swaps"]

set summary [open $report_dir/12_fix_summary.txt w]
puts $summary $before
puts $summary "flavour swaps [llength $swapped], swaps put back for hold [dict size $excluded],\
 paths with no cell left to swap [llength $unmended] [lrange $unmended 0 4]"
foreach line $swapped { puts $summary "  $line" }
puts $summary $after
puts $summary "swaps for hold [llength $hold_swaps]"
foreach line $hold_swaps { puts $summary "  $line" }
puts $summary $after_hold
puts $summary $band_before
puts $summary "clock buffer swaps [llength $clock_swaps]"
foreach line $clock_swaps { puts $summary "  $line" }
puts $summary $band_after
puts $summary $after_clock
puts $summary [bin_address_line]
puts $summary [format "runtime %d s" [expr {[clock seconds] - $start}]]
close $summary
write_db $build_dir/12_fix.odb
