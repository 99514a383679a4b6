# Libraries, wire parasitics and constraint reading shared by the partition's stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(PORT_BUILD)
set flow_dir [file dirname [info script]]
set_thread_count [expr {[info exists ::env(PORT_THREADS)] ? $::env(PORT_THREADS) : 8}]

# One corner a session: the slow one (SS, 0.63 V, 100 C) for the flow, and each in turn for
# the timing views. Stages that repair hold name two scenes in ::scenes instead. The kit's own
# Liberty warns on every output-pin timing group.
suppress_message STA 1212
set corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : "SS"}]
set lib_dir $platform_dir/lib/NLDM
proc read_kit_liberty {process args} {
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty {*}$args $::lib_dir/fakeram_256x64.lib
}
if {[info exists ::scenes]} {
  define_corners {*}[dict keys $::scenes]
  dict for {scene process} $::scenes { read_kit_liberty $process -corner $scene }
} else {
  read_kit_liberty $corner
}

# Every stage reads the SDC through this, so that a name that matches nothing stops the stage
# instead of leaving a constraint out with a warning.
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_allowed
  proc ::sta::sta_warn {id message} { error "constraint warning STA-$id in the SDC: $message" }
  set failed [catch {uplevel #0 [list read_sdc $file]} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_allowed ::sta::sta_warn
  if {$failed} { error "reading $file: $result" }
}

# A stage stops on an endpoint or a port that the SDC leaves untimed. Before the chains are
# stitched, scan inputs (SI) are open and are left out of the count.
proc check_constraints {{scan_inputs_open 0}} {
  set open 0
  foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects {}
    foreach object [lrange $problem 1 end] {
      if {$scan_inputs_open && [string match */SI $object]} continue
      lappend objects $object
    }
    if {![llength $objects]} continue
    puts [lindex $problem 0]
    foreach object $objects { puts "  $object" }
    incr open [llength $objects]
  }
  if {$open} { error "the constraints leave $open pins or ports untimed" }
}

# Wire parasitics, routing layers and the cells that the resizer may not pick, once a design is loaded.
# Clock nets are estimated on M5, where the tree runs.
proc setup_design {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}]
}

# The register behind a port, through at most three buffers or inverters (the port buffer and
# repair's): the load of an input ("in"), the driver of an output ("out"), or "" if there is none.
proc port_register {net direction {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "in" && [$iterm isInputSignal] || $direction eq "out" && [$iterm isOutputSignal]} {
      if {[string match SDFH* $master]} { return $inst }
      if {$depth < 3 && [regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {$other eq $iterm || [$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
          set found [port_register [$other getNet] $direction [expr {$depth + 1}]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}
