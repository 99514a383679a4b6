# Flat timing of amt_top with its eight partitions in sta, one corner and mode a session

set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set top_out [expr {[info exists ::env(FLAT_TOP_OUT)] ? $::env(FLAT_TOP_OUT) : "build/signoff/amt_top"}]
set port_out [expr {[info exists ::env(FLAT_PORT_OUT)] ? $::env(FLAT_PORT_OUT) : "build/signoff/amt_port"}]
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "flow/amt_top/$mode.sdc"}]
set report_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/flat_timing"}]
set no_parasitics [expr {[info exists ::env(FLAT_NO_PARASITICS)] && $::env(FLAT_NO_PARASITICS) eq "1"}]
set session "$mode $corner"
set failures {}

proc fail {message} {
  puts "FAIL  $message"
  lappend ::failures $message
}

proc need {file} {
  if {![file readable $file]} { error "$file is missing" }
  return $file
}

if {$corner ni {slow fast}} { error "FLAT_CORNER is $corner, not slow or fast" }
if {$no_parasitics} {
  puts "################################################################"
  puts "# PARASITICS MISSING: FLAT_NO_PARASITICS=1, no SPEF is read."
  puts "# Wires have no delay, so these figures are not a timing result."
  puts "################################################################"
}

# libraries
# The kit's Liberty warns on every output-pin timing group.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty [need $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz]
  read_liberty [need $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz]
  read_liberty [need $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz]
  read_liberty [need $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz]
  read_liberty [need $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
}
read_liberty [need $lib_dir/fakeram_256x64.lib]

# netlists
# The partition's netlist defines amt_port, so each copy links to its layout
# and not to the partition's timing view.
read_verilog [need $top_out/layout/final.v]
read_verilog [need $port_out/layout/final.v]
link_design amt_top

# unlinked instances
# Taps and fill have no Liberty view and no pins, so they link as empty black
# boxes and are left out. A black box with any pin is a cell that timing misses.
set physical 0
set unlinked {}
set clock_gates {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  set view [$instance liberty_cell]
  if {$view ne "NULL" && [string match ICG* [$view name]]} { lappend clock_gates $instance }
  if {$view ne "NULL"} continue
  set cell [[$instance cell] name]
  if {![llength [get_pins -quiet -of_objects $instance]] && [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $instance] ($cell)"
  }
}
$instances finish
if {[llength $unlinked]} { fail "[llength $unlinked] instances are unlinked: [lrange $unlinked 0 4]" }
puts "link: [sta::network_leaf_instance_count] leaf instances, $physical taps and fill without a view"

# partition copies
set copies {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {![$child is_leaf] && [[$child cell] name] eq "amt_port"} { lappend copies [get_full_name $child] }
}
$children finish
set copies [lsort $copies]
if {$copies ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
  fail "the top holds partition copies {$copies}, not u_port0 to u_port7"
}

# parasitics
source [file dirname [info script]]/annotation.tcl
if {!$no_parasitics} {
  read_spef [need $top_out/parasitics/$process.spef]
  set port_spef [need $port_out/parasitics/$process.spef]
  foreach copy $copies { read_spef -path $copy $port_spef }

  lassign [unannotated_drivers] unannotated loadless
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers are unannotated or partly annotated: [lrange $unannotated 0 4]"
  }
  puts "parasitics: top and [llength $copies] partition copies read, [llength $unannotated] drivers unannotated, $loadless without a load"
}

# open clock gates
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# as scan shift holds SE, so its registers would go unclocked. Such pins are
# set to don't-care, and the gate then passes the clock as it does in silicon.
# In shift mode the test enables are opened before the SDC is read, because
# its port budgets count from the mean clock arrival of the registers, and
# with the gates closed that mean leaves the gated registers out.
suppress_msg 1521
set opened [dict create]
if {$mode eq "shift"} {
  foreach gate $clock_gates {
    set pin [$gate find_pin SE]
    dict set opened [get_full_name $pin] $pin
  }
  set_logic_dc [dict values $opened]
}

# constraints
# Clocks are propagated as they are made, and the SDC's port budgets then
# count from the built trees.
set sta_propagate_all_clocks 1
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_allowed
proc ::sta::sta_warn {id message} { error "constraint warning STA-$id in the SDC: $message" }
set failed [catch {read_sdc [need $sdc_file]} result]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_allowed ::sta::sta_warn
if {$failed} { error "reading $sdc_file: $result" }
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { fail "clock [get_name $clock] is ideal" }
}

# gates still closed
# Any other enable pin that the SDC holds at 1 is opened the same way.
foreach gate $clock_gates {
  foreach name {ENA SE} {
    set pin [$gate find_pin $name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} { dict set opened [get_full_name $pin] $pin }
  }
}
if {[dict size $opened]} { set_logic_dc [dict values $opened] }
puts "clock gates: [llength $clock_gates], [dict size $opened] enable pins held at 1 set to don't-care"

# untimed endpoints
# The reset ports have a max delay and a hold false path, so sta lists their
# first synchronizer stage as unconstrained although setup times it, and the
# clock gates' don't-care pins have no data arrival. Only another endpoint
# without any setup check, or a register without a clock, fails.
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $problem 0]
  set objects [lrange $problem 1 end]
  puts "$message [lrange $objects 0 4]"
  if {[string match *unconstrained* $message]} {
    set untimed {}
    foreach pin $objects {
      if {![dict exists $opened $pin] && [get_property [get_pins $pin] slack_max] eq "INF"} { lappend untimed $pin }
    }
    if {[llength $untimed]} { fail "[llength $untimed] endpoints have no setup check: [lrange $untimed 0 4]" }
  } elseif {[string match {*no clock*} $message] || [string match *loop* $message]} {
    fail "$message [lrange $objects 0 4]"
  }
}

# The partitions repair hold inside them without a margin for the top's clock insertion, which
# holds only if the common clock path's pessimism is removed here.
puts "crpr: [expr {$::sta_crpr_enabled ? "enabled" : "disabled"}], mode $::sta_crpr_mode"
if {!$::sta_crpr_enabled} { fail "clock reconvergence pessimism removal is disabled" }

# slack
file mkdir $report_dir
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "slack: worst setup %.1f ps, TNS %.1f ps; worst hold %.1f ps, TNS %.1f ps" \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
if {$setup < 0} { fail [format "setup slack %.1f ps" $setup] }
if {$hold < 0} { fail [format "hold slack %.1f ps" $hold] }

# ten worst paths of each check
foreach {check delay} {setup max hold min} {
  set ends [lrange [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack] 0 9]
  set path_report $report_dir/${mode}_${corner}_$check.rpt
  sta::redirect_file_begin $path_report
  sta::report_path_ends $ends
  sta::redirect_file_end
  puts "ten worst $check paths, in full in $path_report:"
  foreach end $ends {
    puts [format "  %8.1f ps  %s -> %s" [sta::time_sta_ui [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
}

source [file dirname [info script]]/port_arrival.tcl

# verdict
puts [format "flat_timing %s: %.0f s" $session [elapsed_run_time]]
if {[llength $failures]} {
  puts "flat_timing $session: FAIL, [llength $failures] failed"
  exit 1
}
if {$no_parasitics} {
  puts "flat_timing $session: passed WITHOUT PARASITICS, which is no timing result"
} else {
  puts "flat_timing $session: PASS"
}
