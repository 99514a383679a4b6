# Arrivals at a block's clocked outputs, early and late, for its Liberty timing view at one corner.
#
# write_timing_model builds each clock-to-output arc from the latest arrival at the output (the
# late analysis) at every corner. At the fast corner hold binds, and a launch read late hides hold
# misses in the next level, so scripts/early_view.py moves the fast view's arcs to the early
# analysis's arrivals, which this writes. It measures under the conditions that
# write_timing_model sets for itself: no derates, no source latency, and no load outside the block.
# Call it after write_timing_model, in the same session, with one corner loaded.
#
# Each line: output pin, output edge (rise or fall), earliest and latest arrival in ps over the
# paths launched by the block's registers. Paths that start at an input port are left out, as the
# model leaves them out of its clocked arcs.

proc write_output_arrivals {file} {
  unset_timing_derate
  set_load 0 [all_outputs]
  set_clock_latency -source 0 [all_clocks]
  sta::find_timing -full_update
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
  }
  set from_inputs 0
  set channel [open $file w]
  puts $channel "# pin edge early_ps late_ps"
  set written 0
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      set times {}
      foreach min_max {min max} {
        set best ""
        set iterator [$vertex path_iterator $rf $min_max]
        while {[$iterator has_next]} {
          set path [$iterator next]
          # A path's pins run from its end back to its start, and a launch from a register starts
          # at the clock's source, since the path includes the tree.
          set start [lindex [$path pins] end]
          if {[$start is_top_level_port] && [get_full_name $start] ni $clock_sources} {
            incr from_inputs
            continue
          }
          set time [sta::time_sta_ui [$path arrival]]
          if {$best eq "" || ($min_max eq "min" ? $time < $best : $time > $best)} { set best $time }
        }
        $iterator finish
        lappend times $best
      }
      lassign $times early late
      if {$early eq "" && $late eq ""} continue
      if {$early eq "" || $late eq ""} {
        close $channel
        error "[get_full_name $port] $rf has a clocked arrival in one analysis only"
      }
      puts $channel [format "%s %s %.5f %.5f" [get_full_name $port] $rf $early $late]
      incr written
    }
  }
  close $channel
  if {!$written} { error "no clocked output arrival found for $file" }
  puts "write_output_arrivals: $written output edges in $file, $from_inputs paths from input ports left out"
}
