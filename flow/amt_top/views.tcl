# Liberty timing view of the top at one corner (TOP_VIEW slow, typ or fast), on the final database
# and its extracted parasitics, with only that corner loaded

source [file join [file dirname [info script]] load.tcl]
read_db $build/final.odb
set view_dir $build/views
file mkdir $view_dir

# The SDC's port loads count only once the SPEF is read after them.
set ::clock_tree_built 1
set ::timing_view 1
read_spef $build/final.spef
read_sdc $flow/func.sdc
read_spef $build/final.spef

# write_timing_model would count a source latency into the model. It times every clocked output
# by the late analysis. The fast view, by which the chip judges hold at the block's outputs, takes
# the early analysis's arrivals instead (scripts/early_view.py); the others keep the late ones, and
# the arrivals file beside each view gives the difference at its corner.
set_clock_latency -source 0 [all_clocks]
set view $view_dir/amt_top_$::env(TOP_VIEW)
write_timing_model -library_name amt_top_$::env(TOP_VIEW) -cell_name amt_top $view.late_lib
source $flow/../../scripts/view_arrivals.tcl
write_output_arrivals $view.arrivals
set early_view [file normalize $flow/../../scripts/early_view.py]
if {$::env(TOP_VIEW) eq "fast"} {
  puts [exec python3 $early_view $view.late_lib $view.arrivals $view.lib]
} else {
  puts [exec python3 $early_view $view.late_lib $view.arrivals]
  file copy -force $view.late_lib $view.lib
}
