# Wires rewritten with another wire type, for nets that the detailed router must keep

# A wire's paths, each its layer and then its points, vias and patches in order. The router
# writes every segment, via and patch as a path of its own, so these are all a routed wire
# holds. A patch's offsets are read from the wire's data, since the decoder gives them to C++
# alone.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      if {[llength $path]} { lappend paths $path }
      set path [list [[$decoder getLayer] getName]]
      continue
    }
    if {![llength $path]} { error "a wire has shapes before its first path" }
    if {$op == $::odb::dbWireDecoder_POINT} {
      if {[$decoder getColor] ne "NULL"} { error "a wire has a mask colour, which is not rewritten" }
      lappend path [list point {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      if {[$decoder getColor] ne "NULL"} { error "a wire has a mask colour, which is not rewritten" }
      lappend path [list point {*}[$decoder getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend path [list via [[$decoder getTechVia] getName]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      set rect [list rect]
      for {set offset 0} {$offset < 4} {incr offset} { lappend rect [$wire getData [expr {$index + $offset}]] }
      lappend path $rect
    } else {
      error "a wire has a shape of decoder kind $op, which is not rewritten"
    }
  }
  if {[llength $path]} { lappend paths $path }
  return $paths
}

# The net's wire encoded again with the given type, checked to hold the same shapes
proc rewrite_wire {net type} {
  set wire [$net getWire]
  set paths [wire_paths $wire]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    $encoder newPath [$tech findLayer [lindex $path 0]] $type
    foreach item [lrange $path 1 end] {
      switch [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        via { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
  if {[lsort [wire_paths $wire]] ne [lsort $paths]} { error "the wire of [$net getName] changed when rewritten as $type" }
}
