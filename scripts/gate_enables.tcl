# Clock gates of the final partition: the setup and hold slack at every gate's enable, timed to
# the gate's own clock pin, against the registers' paths, and the slack of the lane-state loop
# (the lock's stage 2 registers back to themselves). Slow setup and fast hold on the partition's
# extracted wires, with the flow's functional SDC. Fails on a missing file, a design without
# gates, a gate whose enable has no timed path, or a negative slack.

set build $::env(GATE_PORT_BUILD)
set failures {}
proc fail {message} {
  puts "FAIL  $message"
  lappend ::failures $message
}
proc need {file} {
  if {![file readable $file]} { error "$file is missing" }
  return $file
}

read_db [need $build/final.odb]
set ::env(PORT_BUILD) $build
source flow/amt_port/two_corners.tcl
setup_design
read_spef -corner slow [need $build/final.spef]
read_spef -corner fast $build/final.spef
set ::clock_tree_built 1
read_constraints $flow_dir/func.sdc

# the gates and their enable pins
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend enables [get_pins [$inst getName]/ENA] }
}
if {![llength $enables]} { error "no clock gate in $build/final.odb" }

# worst setup at SS and hold at FF at each enable
proc worst {pin check scene} {
  set paths [find_timing_paths -path_delay $check -scenes $scene -to $pin -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}
set setup {}
set hold {}
foreach pin $enables {
  set name [get_full_name $pin]
  set s [worst $pin max slow]
  set h [worst $pin min fast]
  if {$s eq "" || $h eq ""} {
    fail "$name has no timed path at [expr {$s eq "" ? "SS (setup)" : "FF (hold)"}]"
    continue
  }
  lappend setup [list $s $name]
  lappend hold [list $h $name]
}
set setup [lsort -real -index 0 $setup]
set hold [lsort -real -index 0 $hold]
puts [format "clock gates: %d, enables timed: %d" [llength $enables] [llength $setup]]
if {[llength $setup]} {
  puts [format "enable setup at SS: worst %.1f ps at %s, median %.1f ps" {*}[lindex $setup 0] \
    [lindex $setup [expr {[llength $setup] / 2}] 0]]
  puts [format "enable hold at FF: worst %.1f ps at %s, median %.1f ps" {*}[lindex $hold 0] \
    [lindex $hold [expr {[llength $hold] / 2}] 0]]
  foreach entry [lrange $setup 0 4] { puts [format "  setup %.1f ps  %s" {*}$entry] }
  if {[lindex $setup 0 0] < 0} { fail "an enable misses setup at SS" }
  if {[lindex $hold 0 0] < 0} { fail "an enable misses hold at FF" }
}

# the lane-state loop: stage 2's lane registers of both locks, from and to themselves
# (release 1.0 held them in arrays, lane_state and the rest, and release 1.1 in each lane's block)
set lane_regs [get_cells -quiet {u_lock*/g_lane*state* u_lock*/g_lane*next_block* u_lock*/g_lane*parity*
  u_lock*/g_lane*expected* u_lock*/g_lane*invalid* u_lock*/g_lane*pcs*
  u_lock*/lane_state* u_lock*/lane_next* u_lock*/lane_parity* u_lock*/lane_expected* u_lock*/lane_invalid* u_lock*/lane_pcs*}]
if {![llength $lane_regs]} { fail "no lane-state register found" } else {
  set ends [get_pins -of_objects $lane_regs -filter "direction == input && name == D"]
  set starts [get_pins -of_objects $lane_regs -filter "name == CLK"]
  set paths [find_timing_paths -path_delay max -scenes slow -from $starts -to $ends -group_path_count 1]
  if {![llength $paths]} { fail "no path of the lane-state loop is timed" } else {
    set path [lindex $paths 0]
    puts [format "lane-state loop: %d registers, worst setup slack at SS %.1f ps, %s -> %s" [llength $lane_regs] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

if {[llength $failures]} { error "gate enables: [llength $failures] failures" }
puts "gate enables: pass"
