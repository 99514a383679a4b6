# Detailed routing of the globally routed partition

read_db $::env(PORT_BUILD)/10_global_route.odb
set start [clock seconds]

source [file dirname [info script]]/two_corners.tcl

# Pin access and the detailed router give results that depend on the thread count, so the
# count is fixed here rather than taken from the machine.
set_thread_count 6

setup_design
set report_dir $build_dir/reports
file mkdir $report_dir

detailed_route -output_drc $report_dir/10_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]

# ASAP7 has no antenna rules, so this finds nothing unless the kit gains them.
set antennas [check_antennas -report_file $report_dir/10_antennas.rpt]

set summary [open $report_dir/10_route_summary.txt w]
puts $summary "router violations $violations, antenna violations $antennas"
puts $summary [format "runtime %d s" [expr {[clock seconds] - $start}]]
close $summary

# Runs R3 and R4 each ended with 3 violations that 50 more iterations did not move: M4 spacing
# between the lowest pin of each upper SRAM of a stacked pair and the obstruction of the SRAM
# below, which it abuts. They need a gap between the SRAMs in the floorplan. So a few violations
# go on to sign-off's routing check, which reports them; more stop the flow here.
if {$violations > 10} { error "detailed routing left $violations violations" }
write_db $build_dir/10_detail_route.odb
