# Scan chains by location: eight chains, each from scan_in[j] on the west edge to scan_out[j]
# on the east edge. The flops are split into eight bands of equal count from south to north,
# and each band is walked west to east in 5 um columns, alternately up and down. All flops are
# on clk, so no chain changes clock and no lockup latch is needed.

read_db $::env(PORT_BUILD)/6_global_place.odb
source [file dirname [info script]]/session.tcl
setup_design
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
    foreach {x y} [$inst getLocation] {}
    lappend flops [list $inst $x $y]
  }
}
set chains 8
set count [llength $flops]
set by_height [lsort -integer -index 2 $flops]
set column_width [ord::microns_to_dbu 5.0]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band {}
  foreach flop [lrange $by_height $first $last] {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend band [list $inst $column $height]
  }
  set band [lsort -integer -index 2 $band]
  set band [lsort -integer -index 1 $band]

  set chain_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set chain_out [$block findBTerm "scan_out\[$chain\]"]
  set previous $chain_in
  foreach flop $band {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
  }

  # The RTL ties scan_out low; the chain's last flop takes over the port through a port buffer
  # of its own beside the pin, and a tie cell left with no load goes. The ports were buffered
  # before the chains existed.
  set tied [$chain_out getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $chain_out connect $port_net
  set pin_box [$chain_out getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {[$core xMax] - [[$buffer getMaster] getWidth]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  if {$tied ne "NULL" && ![llength [$tied getBTerms]] && ![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
  puts "chain $chain: [llength $band] flops"
}

read_constraints $flow_dir/func.sdc
check_constraints

write_db $build_dir/7_scan_stitch.odb
