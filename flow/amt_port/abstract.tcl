# LEF abstract of the partition for the top (outline, pins and obstructions on M1 to M5), and its
# gate netlist

read_db $::env(PORT_VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(PORT_VIEW_DIR)/amt_port.lef

# Filler, decap and tap cells carry no logic, so the netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(PORT_VIEW_DIR)/amt_port.v
