# Final database, DEF and GDS of the routed partition, and its timing on extracted parasitics

read_db $::env(PORT_BUILD)/12_fix.odb

source [file dirname [info script]]/two_corners.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Extraction drops the router's patches from the database, so both are written before it.
write_db $build_dir/final.odb

# The placement blockages over the SRAM pin channels served placement only, and the layer map
# has no layer for them, so the DEF for the stream leaves them out.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
write_def $build_dir/final.def

# GDS. KLayout reads the DEF with the platform's layer map and the LEF files, whose paths the
# technology file gives relative to the DEF's folder, then puts in the kit's cell layouts, so
# that every cell stays an instance. The SRAM has no layout and stays an empty cell.
set utils_dir $::env(FLOW_HOME)/util
exec python3 $utils_dir/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/final.lyt --reference-dir $build_dir \
  --lef-files $platform_dir/lef/asap7_tech_1x_201209.lef \
  {*}[glob $platform_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] $platform_dir/lef/fakeram_256x64.lef
set cell_layouts [join [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=amt_port -rd in_def=$build_dir/final.def -rd in_files=$cell_layouts \
  -rd seal_file= -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/final.lyt -rd layer_map= \
  -r $utils_dir/def2stream.py > $report_dir/final_stream.txt 2>@1

# Timing on extracted wires, each corner with its own SPEF reading
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
set ::clock_tree_built 1
read_constraints $flow_dir/func.sdc
check_constraints

set summary [open $report_dir/final_summary.txt w]
foreach scene {slow fast} {
  puts $summary [format "%s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
puts $summary [bin_address_line]
foreach scene {slow fast} {
  report_check_types -scenes $scene -max_slew -violators -digits 4 > $report_dir/final_slew_$scene.txt
  set report [open $report_dir/final_slew_$scene.txt]
  puts $summary [format "%s: %d pins over the slew limit" $scene [regexp -all VIOLATED [read $report]]]
  close $report
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $report_dir/final_hold_paths.txt
report_checks -path_delay min_max -scenes slow -format slack_only
report_checks -path_delay min_max -scenes fast -format slack_only

# Register clock-pin slew at TT against sign-off's 60 ps, which no repair judges
set env(CLOCK_SLEW_DB) $build_dir/final.odb
set env(CLOCK_SLEW_SPEF) $build_dir/final.spef
set env(CLOCK_SLEW_LIMIT) 60
set env(CLOCK_SLEW_REPORT) $report_dir/final_clock_slew_TT.txt
set env(CLOCK_SLEW_STRICT) 1
exec openroad -no_init -exit $flow_dir/clock_slew.tcl >@ stdout 2>@ stderr
