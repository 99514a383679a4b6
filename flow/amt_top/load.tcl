# Libraries and views shared by the top's OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set port_views $::env(PORT_VIEWS)
set build $::env(TOP_BUILD)
set flow [file dirname [info script]]

# Liberty at the slow and fast corners, as the platform lists them. A timing view of the top
# loads its own corner alone (TOP_VIEW slow, typ or fast), because with several corners loaded
# write_timing_model gives every view the slow corner's clock-to-output.
set corners {slow SS typ TT fast FF}
if {[info exists ::env(TOP_VIEW)]} {
  set corners [list $::env(TOP_VIEW) [dict get $corners $::env(TOP_VIEW)]]
} else {
  set corners [dict remove $corners typ]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {RVT LVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $port_views/amt_port_$corner.lib
}
