# LEF abstract of the top (outline, pins and obstructions) and its gate netlist

set build $::env(TOP_BUILD)
read_db $build/final.odb
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/amt_top.lef

# Filler, decap and tap cells carry no logic, so the netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/views/amt_top.v
