# Clock arrival at the partitions' clk pins and at the column's registers of the final top, one corner a session

set corner $::env(ARRIVAL_CORNER)
if {$corner ni {slow typ fast}} { error "ARRIVAL_CORNER is $corner, not slow, typ or fast" }
set failures {}

proc fail {message} {
  puts "FAIL  $message"
  lappend ::failures $message
}

proc need {file} {
  if {![file readable $file]} { error "$file is missing" }
  return $file
}

# libraries
# The kit's Liberty warns on every output-pin timing group. load.tcl loads the corner that
# TOP_VIEW names and no other, as the top's Liberty views do, so that no figure mixes corners.
suppress_msg 1212
set ::env(TOP_VIEW) $corner
source flow/amt_top/load.tcl
source $flow/stage.tcl
source scripts/annotation.tcl

# database and parasitics
# The SDC's port loads count only once the SPEF is read after them, as in the final stage.
read_db [need $build/final.odb]
set ::clock_tree_built 1
read_spef [need $build/final.spef]
read_sdc $flow/func.sdc
read_spef $build/final.spef

lassign [unannotated_drivers] unannotated loadless
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers are unannotated or partly annotated: [lrange $unannotated 0 4]"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { fail "clock [get_name $clock] is ideal" }
}
puts "$corner: $build/final.odb with its SPEF, [llength $unannotated] drivers unannotated, $loadless without a load"

# slack
# Finding the worst slack times the design, which the arrivals below then read.
puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# partition pins
# Each arrival is the midpoint of the early and late rising edge, as the final stage reports it,
# and a partition's registers follow its pin by the mean insertion that its views give.
set insertion [partition_insertion [need $port_views/amt_port_$corner.insertion]]
set pins {}
foreach index {0 1 2 3 4 5 6 7} {
  set pin u_port$index/clk
  if {[catch {dict get [arrival_at $pin] $corner} time]} {
    fail "$pin has no clock arrival at $corner: $time"
    continue
  }
  lappend pins $time
  puts [format "%s: %s %.1f ps, registers %.1f ps" $corner $pin $time [expr {$time + $insertion}]]
}
if {[llength $pins] == 8} {
  set low [tcl::mathfunc::min {*}$pins]
  set high [tcl::mathfunc::max {*}$pins]
  puts [format "%s: partition clk pins %.1f to %.1f ps, spread %.1f ps, mean %.1f ps; partition insertion %.2f ps" \
    $corner $low $high [expr {$high - $low}] [mean $pins] $insertion]
}

# column registers
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk axi_clk} {
  if {![dict exists $latencies $clock]} {
    fail "no register of the column is clocked by $clock"
    continue
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  puts [format "%s: %d %s registers in the column at %.1f ps on average, %.1f to %.1f ps" $corner \
    [llength $times] $clock [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# verdict
if {[llength $failures]} {
  puts "clock_arrival $corner: FAIL, [llength $failures] failed"
  exit 1
}
puts "clock_arrival $corner: PASS"
