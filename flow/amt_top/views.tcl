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

# write_timing_model would count a source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name amt_top_$::env(TOP_VIEW) -cell_name amt_top $view_dir/amt_top_$::env(TOP_VIEW).lib
