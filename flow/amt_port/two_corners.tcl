# Slow and fast corners in one session, so that hold buffers are checked against setup
set scenes {slow SS fast FF}
source [file dirname [info script]]/session.tcl

# worst slack and TNS of both checks at both corners, on one line
proc timing_line {label} {
  set line $label
  foreach scene {slow fast} {
    append line [format ", %s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
  }
  puts $line
  return $line
}

# The overflow-rule revision adds logic ahead of the histogram's read-stage registers, so each
# stage reports how much setup slack that path keeps at the slow corner.
proc bin_address_line {} {
  set ends [get_pins {u_hist/read_address*/D u_hist/read_half*/D u_hist/read_valid*/D}]
  set paths [find_timing_paths -path_delay max -scenes slow -to $ends -group_path_count 1]
  if {![llength $paths]} { error "no timing path ends at the histogram's read-stage registers" }
  set path [lindex $paths 0]
  set line [format "bin-address path: worst setup slack %.1f ps at the slow corner, %s -> %s" \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts $line
  return $line
}
