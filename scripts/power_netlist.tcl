source flow/common.tcl
source flow/$level/settings.tcl

# Fill and tap cells are left out, as in the netlist without supplies.
read_db $::env(DATABASE)
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $::env(OUTPUT)
